# a dropped stop command held low for one mclk cycle only, which a cclk or fclk synchronizer can miss
# run: +test=stop_dip
# expect: TRACE_STATUS after the stop came back
s/^  localparam int COMMAND_HOLD_CYCLES = 4;$/  localparam int COMMAND_HOLD_CYCLES = 1;/
