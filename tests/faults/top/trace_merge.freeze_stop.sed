# a stop that rises in the freezing cycle taken as rising while frozen
# run: +test=freeze_cases
# expect: case wrap_stop: TRACE_STATUS
s/^  assign stop_rise = stop_cmd & ~stop_cmd_seen & ~base_frozen;$/  assign stop_rise = stop_cmd \& ~stop_cmd_seen \& ~base_frozen \& ~(freeze_at_wrap \& base_wrapped);/
s/^  assign trace_stop_rise = trace_stop_cmd & ~trace_stop_cmd_seen & ~base_frozen;$/  assign trace_stop_rise = trace_stop_cmd \& ~trace_stop_cmd_seen \& ~base_frozen \& ~(freeze_at_wrap \& base_wrapped);/
