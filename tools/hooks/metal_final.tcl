# the spliced layout, as the routed repair's end checks without its timing ends, which the sign-off
# judges on the changed layout
check_run -allow {STA-1140 STA-1122 STA-1556 STA-9764 DRT-9890 ANT-9700} {placement power_grid routed route_violations clocked}
