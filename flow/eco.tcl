source flow/settings.tcl
stage_hook eco
source flow/corners.tcl
read_db $result_dir/5_route.odb
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]
source flow/clock_report.tcl
set reports $result_dir/reports
file mkdir $reports
set rules $platform/rcx_patterns.rules

proc extract {spef} {
  extract_parasitics -ext_model_file $::rules
  write_spef $spef
  read_spef $spef
}

proc timing_summary {name} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  puts [format "eco: %s setup %.1f ps, tns %.1f ps, hold %.1f ps, tns %.1f ps" $name $setup \
    [sta::total_negative_slack -max] $hold [sta::total_negative_slack -min]]
  return [list $setup $hold]
}

extract $result_dir/5_route.spef
lassign [timing_summary "routed:"] setup hold
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_eco_limits_before.rpt

# Repairs on extracted wires, placed and routed again where they touched. Only what the repairs
# changed is routed anew, and the rest of the wiring stays.
if {$setup < 0 || $hold < 0} {
  global_route -start_incremental
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin 0
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $reports/6_eco_drc.rpt -verbose 1
  extract $result_dir/6_eco.spef
  timing_summary "after the repair:"
}
check_antennas -report_file $reports/6_eco_antennas.rpt
global_connect

save_stage 6_eco
clock_report $reports/6_eco_clocks.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_eco_limits.rpt
foreach corner {slow fast} {
  report_checks -path_delay max -scene $corner -group_path_count 5 > $reports/6_eco_setup_$corner.rpt
  report_checks -path_delay min -scene $corner -group_path_count 5 > $reports/6_eco_hold_$corner.rpt
}
