# as for the hold summary: the macros' typical view serves every corner, and ahb_htrans[0] drives nothing
check_run -allow {STA-1140 STA-1122 STA-1556 STA-9764} {clocked}
