# as for the shift stage
check_run -allow {STA-1140 STA-1122 STA-1556 STA-9764} {clocked}
