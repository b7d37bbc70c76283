# as for routing
check_run -allow {STA-1140 STA-1122 STA-1556 STA-9764 DRT-9890 ANT-9700} {placement power_grid routed route_violations clocked setup hold limits}
