# the hold started by a fall only, so a stop command or trace stop that a RESUME or ARM drops in the next
# mclk cycle is high for one cycle, which a cclk or fclk synchronizer can miss
# run: +test=stop_pulse
# expect: stop marker bits 0x
s/^  assign command_change = (stop_command_next ^ stop_cmd) | (trace_stop_command_next ^ trace_stop_cmd);$/  assign command_change = (stop_cmd \& !stop_command_next) | (trace_stop_cmd \& !trace_stop_command_next);/
