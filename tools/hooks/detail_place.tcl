# before the clock tree only placement, grid and setup on ideal clocks mean anything
check_run {placement power_grid clocked timed setup}
