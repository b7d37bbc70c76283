# the freeze at wrap bit left out of the control read value
# run: +test=freeze_cases
# expect: TRACE_CTRL after writing 0x4
s/^      register_value = {29'd0, freeze_at_wrap, 1'b0, enable};$/      register_value = {31'd0, enable};/
