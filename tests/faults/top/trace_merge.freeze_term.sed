# the freeze at wrap left out of the freeze
# run: +test=freeze_cases
# expect: case freeze_wrap: freeze
s/^      frozen <= base_frozen | (freeze_at_wrap & base_wrapped) | count_reached | all_drained;$/      frozen <= base_frozen | count_reached | all_drained;/
