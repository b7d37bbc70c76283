# early freeze cleared when the freeze at wrap meets the last drained marker
# run: +test=freeze_cases
# expect: case wrap_early: TRACE_STATUS
s/^      early_freeze <= base_early_freeze | (~base_frozen & ~count_reached & all_drained);$/      early_freeze <= base_early_freeze | (~base_frozen \& ~(freeze_at_wrap \& base_wrapped) \& ~count_reached \& all_drained);/
