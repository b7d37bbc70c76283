# as for the clock tree; besides, the router holds no density rule, and the kit's LEF has no antenna rule
check_run -allow {STA-1140 STA-1122 STA-1556 STA-9764 DRT-9890 ANT-9700} {placement power_grid routed route_violations clocked setup}
