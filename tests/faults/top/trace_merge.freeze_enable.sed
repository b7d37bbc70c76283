# the freeze at wrap taken only while the trace is enabled
# run: +test=freeze_at_wrap
# expect: bit set while disabled: TRACE_STATUS
s/^      frozen <= base_frozen | (freeze_at_wrap & base_wrapped) | count_reached | all_drained;$/      frozen <= base_frozen | (freeze_at_wrap \& enable \& base_wrapped) | count_reached | all_drained;/
