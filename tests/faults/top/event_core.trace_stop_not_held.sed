# the trace stop condition not held after its action, so that the command falls when its hold ends and a
# later stop brings new stop markers
# run: +test=stop_pulse
# expect: held trace stop: TRACE_STATUS
s/^  assign trace_stop_next = (trace_stop_state & !resume & !arm) | trace_stop_request;$/  assign trace_stop_next = trace_stop_request;/
