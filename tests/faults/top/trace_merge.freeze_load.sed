# the freeze at wrap bit loaded from the restart bit
# run: +test=freeze_cases
# expect: TRACE_CTRL after writing 0x4
s/^        freeze_at_wrap <= reg_wdata\[2\];$/        freeze_at_wrap <= reg_wdata[1];/
