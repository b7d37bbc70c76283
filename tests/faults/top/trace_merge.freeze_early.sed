# the freeze taken from the wrap of the cycle itself, one cycle early
# run: +test=freeze_cases
# expect: case freeze_wrap: WRITE_ADDR
s/^      frozen <= base_frozen | (freeze_at_wrap & base_wrapped) | count_reached | all_drained;$/      frozen <= base_frozen | (freeze_at_wrap \& (base_wrapped | address_sum[11])) | count_reached | all_drained;/
