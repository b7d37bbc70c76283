check_run {placement power_grid routed}
