# as for the last repairs of the flow
check_run -allow {STA-1140 STA-1122 STA-1556 STA-9764 DRT-9890 ANT-9700} {placement power_grid routed route_violations clocked setup hold limits}
# The repair pads ends that already meet the hold margin, against coupling and variation that the
# sign-off does not time. On global routes that took 830 cells for 14 ends that missed by 0.1 ps.
set ::hold_repair_options {-hold_missed_only}
