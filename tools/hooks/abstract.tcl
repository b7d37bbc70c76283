check_run {placement routed}
