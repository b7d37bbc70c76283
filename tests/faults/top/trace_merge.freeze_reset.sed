# the freeze at wrap bit kept through an mclk reset
# run: +test=freeze_at_wrap
# expect: freeze at wrap through the reset of mclk: TRACE_CTRL
/^      freeze_at_wrap <= 1'b0;$/d
