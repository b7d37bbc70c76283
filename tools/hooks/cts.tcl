# The macros' one typical view is read again for the fast corner, and the fast RVT library adds an
# unconditional XOR and XNOR arc beside the conditional ones that both corners share. The end checks
# name no corner, so they take the first. Once the port budgets follow the tree, ahb_htrans[0], which
# drives nothing, counts as an unconstrained endpoint and as an end that is not timed.
check_run -allow {STA-1140 STA-1122 STA-1556 STA-9764} {placement power_grid clocked setup hold}
# the tree builder spends skew on timing unless it is bounded
set ::tree_options [list -max_skew $::clock_skew_target]
# The repair pads ends that already meet the hold margin, against coupling and variation that the
# sign-off does not time. On global routes that took 830 cells for 14 ends that missed by 0.1 ps.
set ::hold_repair_options {-hold_missed_only}
