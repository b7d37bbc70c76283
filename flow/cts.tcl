source flow/settings.tcl
stage_hook cts
source flow/corners.tcl
read_db $result_dir/3_detail_place.odb
load_timing
set_wire_rc -clock -layer M5
source flow/clock_report.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc port_net_name {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in $::clock_ports} {
      return [$bterm getName]
    }
  }
  return {}
}

# sram clock pins leave the tree, each with the registers that launch into its macro
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [port_net_name $net] ne ""} {
      dict set clock_pins [$net getName] $iterm
    }
  }
  set launch {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [dict exists $clock_pins [$net getName]]} {
      continue
    }
    foreach register [launch_registers $iterm] {
      dict set launch [[[$register findITerm CLK] getNet] getName] [$register getName] $register
    }
  }
  dict for {clock iterm} $clock_pins {
    if {![dict exists $launch $clock]} {
      error "cts: no register of $clock launches into [$iterm getName]"
    }
    lappend sram_clocks [list $iterm [$block findNet $clock] [dict values [dict get $launch $clock]]]
    $iterm disconnect
  }
}
puts "cts: [llength $sram_clocks] sram clock pins taken off the tree"

# register tree
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_buffer_cells -apply_ndr none {*}$tree_options
set_propagated_clock [all_clocks]

# Two stages in front of every load of each root net hold the registers back, so that sram branches
# taken from the root net ahead of them lead their launch registers. The second is sized later.
set held_stages {}
set root_nets {}
foreach port $clock_ports {
  set root {}
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $clock_root_cell} {
      set root [$iterm getInst]
    }
  }
  if {$root eq ""} {
    error "cts: no root buffer on $port"
  }
  # the first net that branches, where a root drives a single buffer
  set root_net [[$root findITerm Y] getNet]
  while {1} {
    set loads {}
    foreach iterm [$root_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1 || [[lindex $loads 0] findITerm Y] eq "NULL"} {
      break
    }
    set root_net [[[lindex $loads 0] findITerm Y] getNet]
  }
  dict set root_nets $port $root_net
  set index 0
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set location [[$iterm getInst] getLocation]
    set delay_net [odb::dbNet_create $block clknet_delay_${index}_$port]
    set held_net [odb::dbNet_create $block clknet_held_${index}_$port]
    $delay_net setSigType CLOCK
    $held_net setSigType CLOCK
    $iterm disconnect
    $iterm connect $held_net
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $clock_held_cell] clkbuf_delay_${index}_$port]
    set stage [odb::dbInst_create $block [[ord::get_db] findMaster $clock_held_cell] clkbuf_held_${index}_$port]
    foreach inst [list $delay $stage] input [list $root_net $delay_net] output [list $delay_net $held_net] {
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $input
      [$inst findITerm Y] connect $output
    }
    dict lappend held_stages $port $stage
    incr index
  }
}

# The trunk, every tree net above the leaves, gets double spacing. The width tables of M5 to M7 go
# from 24 nm straight to 120 nm and the vias have no wider cuts, so the router would write a double
# width as a taper of the least width anyway.
create_ndr -name clock_trunk -width *1 -spacing {M1:M4 *1 M5:M7 *2 M8:Pad *1}
set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && [port_net_name $net] eq ""} {
    continue
  }
  set loads 0
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      if {[[[$iterm getInst] getMaster] getName] in [concat $clock_buffer_cells $clock_root_cell]} {
        incr buffers
      }
    }
  }
  if {$loads > 0 && $buffers == $loads} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    lappend trunk_nets [$net getName]
  }
}
puts "cts: [llength $trunk_nets] trunk nets on the double rule"

# sram branches
# Each sram clock pin gets a branch of one or two buffers, the first beside a held stage and fed
# from the root net, the second beside the pin or halfway there. Like the tree's own stages the
# branch slows down at the slow corner, so the lead grows with the tree. Of the places and sizes that
# lead every launch register by the set amount at the fast corner, the one with the least lead at
# the slow corner is kept, because that lead counts fully in the skew there. Where none reaches the
# lead within the skew, the longest is kept and hold repair makes up the rest.
proc mid_arrival {iterm corner} {
  lassign [rise_arrival [sta::find_pin [$iterm getName]] $corner] clock early late
  return [list $clock [expr {($early + $late) / 2.0}]]
}

proc earliest_arrival {registers corner} {
  set earliest {}
  foreach register $registers {
    set arrival [lindex [mid_arrival [$register findITerm CLK] $corner] 1]
    set earliest [expr {$earliest eq "" ? $arrival : min($earliest, $arrival)}]
  }
  return $earliest
}

proc new_branch_buffer {block name input output} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::sram_branch_cells 0]] $name]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $buffer
}

# held stages sized
# The taps load the root net unevenly, so each held stage is sized to bring the registers behind it
# back in line with the latest group at both corners, judged on a sample of them. It runs before the
# sram branches are chosen, since a resized stage moves their launch registers, and again after.
proc registers_behind {net count} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0 && [llength $found] < $count} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        lappend found $iterm
      } elseif {[[$iterm getInst] findITerm Y] ne "NULL"} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return [lrange $found 0 [expr {$count - 1}]]
}

proc mean_arrival {iterms corner} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [lindex [mid_arrival $iterm $corner] 1]}]
  }
  return [expr {$total / [llength $iterms]}]
}

set held_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

proc size_held_stages {} {
  global held_stages held_sizes clock_ports
  foreach port $clock_ports {
    set samples {}
    set marks {slow {} fast {}}
    foreach stage [dict get $held_stages $port] {
      dict set samples $stage [registers_behind [[$stage findITerm Y] getNet] 24]
      $stage swapMaster [[ord::get_db] findMaster [lindex $held_sizes end]]
    }
    foreach stage [dict get $held_stages $port] {
      foreach corner {slow fast} {
        set arrival [mean_arrival [dict get $samples $stage] $corner]
        dict set marks $corner [expr {[dict get $marks $corner] eq "" ? $arrival : max([dict get $marks $corner], $arrival)}]
      }
    }
    set spread {}
    foreach stage [dict get $held_stages $port] {
      set best {}
      foreach cell $held_sizes {
        $stage swapMaster [[ord::get_db] findMaster $cell]
        set slow [mean_arrival [dict get $samples $stage] slow]
        set fast [mean_arrival [dict get $samples $stage] fast]
        set cost [expr {abs($slow - [dict get $marks slow]) + abs($fast - [dict get $marks fast])}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $cell $slow]
        }
      }
      $stage swapMaster [[ord::get_db] findMaster [lindex $best 1]]
      lappend spread [lindex $best 2]
    }
    puts [format "cts: %s held stages sized, their registers start within %.1f ps at the slow corner" $port \
      [expr {[tcl::mathfunc::max {*}$spread] - [tcl::mathfunc::min {*}$spread]}]]
  }
}

estimate_parasitics -placement
size_held_stages

set branch_places 3
set branch_slew_limit 50.0
# The skew at the slow corner holds the lead and the spread of the registers. Behind the clock gates
# of release 2.1 the mclk registers spread over about 30 ps at the slow corner, and extraction added
# up to 11 ps to the estimated lead there.
set most_slow_lead 50.0
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set branch_index 0
set branches {}
foreach sram_clock $sram_clocks {
  lassign $sram_clock iterm clock_net registers
  set clock [$clock_net getName]

  # held stages of the clock, the nearest first
  lassign [$iterm getAvgXY] found pin_x pin_y
  set places {}
  foreach stage [dict get $held_stages $clock] {
    lassign [$stage getLocation] x y
    lappend places [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $stage]
  }
  set places [lrange [lsort -integer -index 0 $places] 0 [expr {$branch_places - 1}]]

  # the second buffer stands outside the halo, level with the pin
  set macro_box [[$iterm getInst] getBBox]
  set side [expr {abs($pin_x - [$macro_box xMin]) < abs($pin_x - [$macro_box xMax]) ? -1 : 1}]
  set edge [expr {$side < 0 ? [$macro_box xMin] : [$macro_box xMax]}]
  set near_x [expr {$edge + $side * round(($macro_halo + 1.0) * $dbu)}]
  set near_y [expr {$pin_y - $pin_y % $row_height}]

  set name sram_clock_$branch_index
  set middle [odb::dbNet_create $block ${name}_middle]
  set pin_net [odb::dbNet_create $block $name]
  $middle setSigType CLOCK
  $pin_net setSigType CLOCK
  set first [new_branch_buffer $block ${name}_tap $clock_net $middle]
  set second [new_branch_buffer $block ${name}_pin $middle $pin_net]
  $iterm connect $pin_net

  set root_net [dict get $root_nets $clock]
  set best {}
  set leading {}
  set longest {}
  # Each branch starts from the root net, or one or two buffers later, between the held stage and its
  # delay buffer or behind the held stage. A later start leaves more of the branch's delay in cells,
  # which slow down at the slow corner as the register tree does, where long wires do not.
  set starts {}
  foreach place $places {
    set stage [lindex $place 1]
    lappend starts [list $stage $root_net] [list $stage [[$stage findITerm A] getNet]] \
      [list $stage [[$stage findITerm Y] getNet]]
  }
  foreach start $starts {
    lassign $start stage feed_net
    $first setLocation {*}[$stage getLocation]
    [$first findITerm A] disconnect
    [$first findITerm A] connect $feed_net
    # one buffer, or a second beside the pin or halfway there, which halves the long wire
    lassign [$stage getLocation] stage_x stage_y
    set halfway [list [expr {($stage_x + $near_x) / 2}] [expr {($stage_y + $near_y) / 2 - ($stage_y + $near_y) / 2 % $row_height}]]
    foreach {stages second_place} [list 1 {} 2 [list $near_x $near_y] 2 $halfway] {
      $iterm disconnect
      [$second findITerm A] disconnect
      if {$stages == 1} {
        $iterm connect $middle
        set second_cells {{}}
      } else {
        $second setLocation {*}$second_place
        [$second findITerm A] connect $middle
        $iterm connect $pin_net
        set second_cells $sram_pin_cells
      }
      estimate_parasitics -placement
      set fast_launch [earliest_arrival $registers fast]
      set slow_launch [earliest_arrival $registers slow]
      foreach first_cell $sram_branch_cells {
        $first swapMaster [[ord::get_db] findMaster $first_cell]
        foreach second_cell $second_cells {
          if {$second_cell ne ""} {
            $second swapMaster [[ord::get_db] findMaster $second_cell]
          }
          set fast_lead [expr {$fast_launch - [lindex [mid_arrival $iterm fast] 1]}]
          if {$fast_lead < $sram_clock_lead && $longest ne "" && $fast_lead <= [lindex $longest 1]} {
            continue
          }
          set slew [get_property [sta::find_pin [$iterm getName]] slew_max]
          set middle_slew [get_property [sta::find_pin [[$first findITerm Y] getName]] slew_max]
          if {max($slew, $middle_slew) > $branch_slew_limit} {
            continue
          }
          set slow_lead [expr {$slow_launch - [lindex [mid_arrival $iterm slow] 1]}]
          set choice [list $slow_lead $fast_lead $stage $first_cell $second_cell $slew $second_place $feed_net]
          if {$fast_lead >= $sram_clock_lead && $slow_lead <= $most_slow_lead
              && ($best eq "" || $slow_lead < [lindex $best 0])} {
            set best $choice
          }
          if {$fast_lead >= $sram_clock_lead && ($leading eq "" || $slow_lead < [lindex $leading 0])} {
            set leading $choice
          }
          if {$longest eq "" || $fast_lead > [lindex $longest 1]} {
            set longest $choice
          }
        }
      }
    }
  }
  if {$best eq "" && $leading ne ""} {
    puts "cts: no branch leads [$iterm getName] by $sram_clock_lead ps within $most_slow_lead ps at the slow corner, so the one with the least slow lead is kept"
    set best $leading
  }
  if {$best eq ""} {
    if {$longest eq ""} {
      error "cts: no branch to [$iterm getName] keeps the slew under $branch_slew_limit ps"
    }
    puts "cts: no branch gives [$iterm getName] a lead of $sram_clock_lead ps at the fast corner within the skew, so hold repair makes up the rest"
    set best $longest
  }
  lassign $best slow_lead fast_lead stage first_cell second_cell slew second_place feed_net
  $first setLocation {*}[$stage getLocation]
  [$first findITerm A] disconnect
  [$first findITerm A] connect $feed_net
  $first swapMaster [[ord::get_db] findMaster $first_cell]
  $iterm disconnect
  [$second findITerm A] disconnect
  if {$second_cell eq ""} {
    [$second findITerm Y] disconnect
    odb::dbInst_destroy $second
    odb::dbNet_destroy $pin_net
    $iterm connect $middle
  } else {
    $second setLocation {*}$second_place
    [$second findITerm A] connect $middle
    $second swapMaster [[ord::get_db] findMaster $second_cell]
    $iterm connect $pin_net
  }
  lappend branches [list $iterm $first [expr {$second_cell eq "" ? "" : $second}] $registers]
  puts [format "cts: %-46s %s %s from %s beside %s lead %d launch registers by %.1f ps fast, %.1f ps slow, slew %.1f ps" \
    [$iterm getName] $first_cell $second_cell [$feed_net getName] [$stage getName] [llength $registers] $fast_lead $slow_lead $slew]
  incr branch_index
}
detailed_placement
estimate_parasitics -placement

# held stages sized again, with the branches' taps on the root nets
size_held_stages

# branches sized again
# The second sizing moves the launch registers by a few ps, so each branch keeps its place and
# takes the sizes that lead them again as the first choice did.
estimate_parasitics -placement
foreach branch $branches {
  lassign $branch iterm first second registers
  set fast_launch [earliest_arrival $registers fast]
  set slow_launch [earliest_arrival $registers slow]
  set best {}
  set leading {}
  set longest {}
  foreach first_cell $sram_branch_cells {
    $first swapMaster [[ord::get_db] findMaster $first_cell]
    foreach second_cell [expr {$second eq "" ? {{}} : $sram_pin_cells}] {
      if {$second_cell ne ""} {
        $second swapMaster [[ord::get_db] findMaster $second_cell]
      }
      set fast_lead [expr {$fast_launch - [lindex [mid_arrival $iterm fast] 1]}]
      set slow_lead [expr {$slow_launch - [lindex [mid_arrival $iterm slow] 1]}]
      set slew [get_property [sta::find_pin [$iterm getName]] slew_max]
      set middle_slew [get_property [sta::find_pin [[$first findITerm Y] getName]] slew_max]
      if {max($slew, $middle_slew) > $branch_slew_limit} {
        continue
      }
      set choice [list $slow_lead $fast_lead $first_cell $second_cell]
      if {$fast_lead >= $sram_clock_lead && $slow_lead <= $most_slow_lead
          && ($best eq "" || $slow_lead < [lindex $best 0])} {
        set best $choice
      }
      if {$fast_lead >= $sram_clock_lead && ($leading eq "" || $slow_lead < [lindex $leading 0])} {
        set leading $choice
      }
      if {$longest eq "" || $fast_lead > [lindex $longest 1]} {
        set longest $choice
      }
    }
  }
  if {$best eq ""} {
    set best [expr {$leading ne "" ? $leading : $longest}]
  }
  if {$best eq ""} {
    error "cts: no sizes of the branch to [$iterm getName] keep the slew under $branch_slew_limit ps"
  }
  lassign $best slow_lead fast_lead first_cell second_cell
  $first swapMaster [[ord::get_db] findMaster $first_cell]
  if {$second_cell ne ""} {
    $second swapMaster [[ord::get_db] findMaster $second_cell]
  }
  puts [format "cts: %-46s sized again %s %s, lead %.1f ps fast, %.1f ps slow" [$iterm getName] $first_cell \
    $second_cell $fast_lead $slow_lead]
}

# trees in line
# In shift one scan clock drives all three trees, and scan_in is timed against the mean arrival over
# all of them, so the earlier trees get a stage or two behind their roots, sized to start with the
# latest one at the fast corner. The sram branches hang behind those stages too and keep their leads.
set align_sizes {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set means {}
set tree_samples {}
foreach port $clock_ports {
  set registers [registers_behind [dict get $root_nets $port] 100000]
  set step [expr {max(1, [llength $registers] / 1000)}]
  set sample {}
  for {set index 0} {$index < [llength $registers]} {incr index $step} {
    lappend sample [lindex $registers $index]
  }
  dict set tree_samples $port $sample
  dict set means $port [mean_arrival $sample fast]
}
set latest [tcl::mathfunc::max {*}[dict values $means]]
foreach port $clock_ports {
  set root_net [dict get $root_nets $port]
  set root [[net_driver $root_net] getInst]
  set added {}
  set gap [expr {$latest - [dict get $means $port]}]
  while {$gap > 0} {
    set net [odb::dbNet_create $block clknet_align_[llength $added]_$port]
    $net setSigType CLOCK
    assign_ndr -ndr clock_trunk -net [$net getName]
    set stage [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $align_sizes 0]] clkbuf_align_[llength $added]_$port]
    $stage setLocation {*}[$root getLocation]
    $stage setPlacementStatus PLACED
    [$root findITerm Y] disconnect
    [$root findITerm Y] connect $net
    [$stage findITerm A] connect $net
    [$stage findITerm Y] connect $root_net
    estimate_parasitics -placement
    set best {}
    foreach cell $align_sizes {
      $stage swapMaster [[ord::get_db] findMaster $cell]
      set new_gap [expr {$latest - [mean_arrival [dict get $tree_samples $port] fast]}]
      if {$best eq "" || abs($new_gap) < abs([lindex $best 0])} {
        set best [list $new_gap $cell]
      }
    }
    if {abs([lindex $best 0]) >= abs($gap)} {
      # the stage brings the tree no nearer: take it out again
      [$stage findITerm Y] disconnect
      [$stage findITerm A] disconnect
      [$root findITerm Y] disconnect
      odb::dbInst_destroy $stage
      odb::dbNet_destroy $net
      [$root findITerm Y] connect $root_net
      break
    }
    $stage swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    lappend added [lindex $best 1]
    set root $stage
    set gap [lindex $best 0]
  }
  puts [format "cts: %s starts %.1f ps from the latest tree at the fast corner, behind %s" $port $gap \
    [expr {[llength $added] ? [join $added ", "] : "no more stages"}]]
}

set reports $result_dir/reports
file mkdir $reports
clock_report $reports/4_cts_clocks_before_repair.rpt

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# setup, then hold at both corners
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
set before_hold [llength [$block getInsts]]
set area_before_hold [rsz::design_area]
repair_hold $hold_margin
puts [format "cts: hold repair added %d cells, %.2f um2" [expr {[llength [$block getInsts]] - $before_hold}] \
  [expr {([rsz::design_area] - $area_before_hold) * 1e12}]]
detailed_placement
check_placement -verbose
global_connect

# scan_en reaches every scan flop through a tree of buffers and inverter pairs
set nets [list [[$block findBTerm scan_en] getNet]]
set buffers 0
set widest 0
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      incr buffers
      lappend nets [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set widest [expr {max($widest, $loads)}]
}
puts "cts: scan_en reaches its loads through $buffers buffers and inverters, at most $widest loads on a net"
check_spares

save_stage 4_cts
estimate_parasitics -placement
clock_report $reports/4_cts_clocks.rpt
report_tns
report_wns
report_worst_slack -min
