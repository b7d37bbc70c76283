# As for the clock tree. The model leaves out the exceptions to scan_out, so it is tighter there than
# the block.
check_run -allow {STA-1140 STA-1122 STA-1556 STA-9764 LPN-0006} {clocked}
