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

# ports that still meet logic
# The reset inputs reach their synchronizers' set pins, HRESP leaves from a gate and a scan output
# can leave from its chain's last flop, so each gets a buffer at its pin. An input that meets only
# buffers, inverters or a flop's data pin keeps none, and so does an output driven by a buffer or
# an inverter.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set unbuffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in $clock_ports || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  foreach iterm [$net getITerms] {
    if {$output != [$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set buffer [expr {[regexp {^(BUF|INV|HB)} [$master getName]]}]
    set flop_end [expr {!$output && [$master isSequential] && [[$iterm getMTerm] getName] in {D SI}}]
    if {!$buffer && !$flop_end} {
      lappend unbuffered $bterm
      break
    }
  }
}

set eco_changes [llength $unbuffered]
set slew_violations [sta::max_slew_violation_count]
if {$setup < 0 || $hold < 0 || $eco_changes > 0 || $slew_violations > 0} {
  global_route -start_incremental
  foreach bterm $unbuffered {
    lassign [$bterm getFirstPinLocation] found x y
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell $port_buffer_cell -buffer_name eco_port_buffer \
      -net_name eco_port_net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    puts "eco: buffer on port [$bterm getName]"
  }

  # slew on extracted wires, the scan_en tree included
  # The timer gives the nets of a port held by case analysis no slew, so the scan_en tree is repaired
  # with the case taken off; sign-off read one of its SE nets at 334 ps against the 320 ps limit.
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 5 -case_ports
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin 0
  repair_hold $hold_margin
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
