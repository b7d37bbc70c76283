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
# can leave from its chain's last flop, so each gets a buffer at its pin. Placement leaves an input
# that meets only a tap flop to hold repair, and one that hold repair passes by also gets a buffer
# here, since sign-off takes a flop's data pin for logic. An input that meets only buffers or
# inverters keeps none, and so does an output driven by a buffer or an inverter.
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
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
      lappend unbuffered $bterm
      break
    }
  }
}

# sram branches sized again on extracted wires
# The tree stage sizes each branch on estimated wires, and a long branch from the root net came out up
# to 11 ps earlier once routed, which at the slow corner broke the 80 ps skew of mclk. Each branch keeps
# its cells' places and takes the sizes that lead the macro's launch registers by the set amount at
# the fast corner with the least lead at the slow one.
proc mid_rise {pin corner} {
  lassign [rise_arrival $pin $corner] clock early late
  return [list $clock [expr {($early + $late) / 2.0}]]
}

# the reroute after the resize took up to 1.3 ps of lead at the fast corner
set routed_lead [expr {$sram_clock_lead + 2}]
set branch_sizes {}
foreach tap [$block getInsts] {
  if {![regexp {^(sram_clock_[0-9]+)_tap$} [$tap getName] -> name]} {
    continue
  }
  set second [$block findInst ${name}_pin]
  set pin_net [$block findNet [expr {$second eq "NULL" ? "${name}_middle" : $name}]]
  set macro_pin {}
  foreach iterm [$pin_net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      set macro_pin $iterm
    }
  }
  if {$macro_pin eq ""} {
    error "eco: no macro clock pin on [$pin_net getName]"
  }
  set pin [sta::find_pin [$macro_pin getName]]
  set clock [lindex [mid_rise $pin fast] 0]
  set registers {}
  foreach iterm [[$macro_pin getInst] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [$iterm getNet] eq $pin_net} {
      continue
    }
    foreach register [launch_registers $iterm] {
      set clock_pin [sta::find_pin [[$register findITerm CLK] getName]]
      if {[lindex [mid_rise $clock_pin fast] 0] eq $clock} {
        dict set registers [$register getName] $clock_pin
      }
    }
  }
  set launch {}
  foreach corner {fast slow} {
    set earliest {}
    foreach clock_pin [dict values $registers] {
      set arrival [lindex [mid_rise $clock_pin $corner] 1]
      set earliest [expr {$earliest eq "" ? $arrival : min($earliest, $arrival)}]
    }
    dict set launch $corner $earliest
  }
  set first_cell [[$tap getMaster] getName]
  set second_cell [expr {$second eq "NULL" ? "" : [[$second getMaster] getName]}]
  set best {}
  set leading {}
  foreach first_size $sram_branch_cells {
    $tap swapMaster [[ord::get_db] findMaster $first_size]
    foreach second_size [expr {$second eq "NULL" ? {{}} : $sram_pin_cells}] {
      if {$second_size ne ""} {
        $second swapMaster [[ord::get_db] findMaster $second_size]
      }
      set fast_lead [expr {[dict get $launch fast] - [lindex [mid_rise $pin fast] 1]}]
      set slow_lead [expr {[dict get $launch slow] - [lindex [mid_rise $pin slow] 1]}]
      if {[get_property $pin slew_max] > 50.0} {
        continue
      }
      set choice [list $slow_lead $fast_lead $first_size $second_size]
      if {$fast_lead >= $routed_lead && ($leading eq "" || $slow_lead < [lindex $leading 0])} {
        set leading $choice
      }
    }
  }
  $tap swapMaster [[ord::get_db] findMaster $first_cell]
  if {$second_cell ne ""} {
    $second swapMaster [[ord::get_db] findMaster $second_cell]
  }
  if {$leading eq "" || ([lindex $leading 2] eq $first_cell && [lindex $leading 3] eq $second_cell)} {
    continue
  }
  lassign $leading slow_lead fast_lead first_size second_size
  lappend branch_sizes [list $tap $first_size $second $second_size]
  puts [format "eco: %-46s %s %s, lead %.1f ps fast, %.1f ps slow" [$macro_pin getName] $first_size $second_size \
    $fast_lead $slow_lead]
}

set eco_changes [expr {[llength $unbuffered] + [llength $branch_sizes]}]
set slew_violations [sta::max_slew_violation_count]
if {$setup < $setup_margin || $hold < 0 || $eco_changes > 0 || $slew_violations > 0} {
  global_route -start_incremental
  foreach change $branch_sizes {
    lassign $change tap first_size second second_size
    $tap swapMaster [[ord::get_db] findMaster $first_size]
    if {$second_size ne ""} {
      $second swapMaster [[ord::get_db] findMaster $second_size]
    }
  }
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
  # The routed repair keeps the flow's setup margin too. At 0, a port buffer that it adds could leave a
  # path at +12.9 ps at sign-off, under the margin that covers the hand-off views.
  repair_timing -setup -setup_margin $setup_margin
  repair_hold $hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $reports/6_eco_drc.rpt -verbose 1
  extract $result_dir/6_eco.spef
  timing_summary "after the repair:"
}
check_antennas -report_file $reports/6_eco_antennas.rpt
global_connect
check_spares

save_stage 6_eco
clock_report $reports/6_eco_clocks.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_eco_limits.rpt
foreach corner {slow fast} {
  report_checks -path_delay max -scene $corner -group_path_count 5 > $reports/6_eco_setup_$corner.rpt
  report_checks -path_delay min -scene $corner -group_path_count 5 > $reports/6_eco_hold_$corner.rpt
}
