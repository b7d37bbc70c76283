source flow/settings.tcl
stage_hook route
source flow/corners.tcl
read_db $result_dir/4_shift.odb
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]
set reports $result_dir/reports
file mkdir $reports

# the tree's upper nets stay on M5 and above, under their double rule
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

# global route, which stops on overflow
global_route -congestion_report_file $reports/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min

# repairs on global routes, then the routes of what they touched
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_route_congestion_repaired.rpt
save_stage 5_global_route 0

# detailed route
detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1
check_antennas -report_file $reports/5_route_antennas.rpt
check_spares

save_stage 5_route
