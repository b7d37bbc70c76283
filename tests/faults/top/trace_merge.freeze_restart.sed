# the freeze taken from the wrapped bit before a restart clears it
# run: +test=freeze_at_wrap
# expect: restart of a frozen, wrapped trace: TRACE_STATUS
s/^      frozen <= base_frozen | (freeze_at_wrap & base_wrapped) | count_reached | all_drained;$/      frozen <= base_frozen | (freeze_at_wrap \& wrapped) | count_reached | all_drained;/
