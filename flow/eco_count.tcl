source flow/settings.tcl
stage_hook eco_count
source flow/corners.tcl
set result_dir [setting ECO_RESULT_DIR]
set reports $result_dir/reports
file mkdir $reports
read_db [setting ECO_START]
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set prefix eco1

# the changes, from the two syntheses
set changes $result_dir/changes.txt
exec python3 -B flow/eco_cones.py --old [setting ECO_OLD_NETLIST] --new [setting ECO_NEW_NETLIST] \
  --liberty {*}[setting SLOW_LIB_FILES] {*}[setting MACRO_LIB_FILES] --prefix $prefix --out $changes \
  >@ stdout 2>@ stderr

# the start, for the counts at the end
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin]]
}
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set start_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set start_nets [$net getName] [net_signature $net]
  }
}

remove_fillers
global_route -start_incremental

# references in the change list
proc found_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the database"
  }
  return $inst
}
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "$::prefix\_net_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}
proc referenced_net {reference} {
  set kind [lindex [split $reference :] 0]
  set rest [string range $reference [expr {[string length $kind] + 1}] end]
  switch $kind {
    net {
      set net [$::block findNet $rest]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $rest]
      }
      return $net
    }
    register - cell {
      set pin [lindex [split $rest :] end]
      set name [string range $rest 0 end-[expr {[string length $pin] + 1}]]
      return [output_net [found_inst $name] $pin]
    }
    port {
      # a port's logic hangs behind its buffer
      set net [[$::block findBTerm $rest] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
          return [[[$iterm getInst] findITerm Y] getNet]
        }
      }
      return $net
    }
  }
  error "eco: unknown reference $reference"
}

# chains of release 1.0
set chain_of {}
set chain_length {}
set in [open [setting ECO_START_CHAINS] r]
while {[gets $in line] >= 0} {
  if {[regexp {^chain (\d+) domain \S+ length (\d+)} $line - chain length]} {
    dict set chain_length $chain $length
  } elseif {[string index $line 0] ne "#" && [string trim $line] ne "end"} {
    dict set chain_of [string trim $line] $chain
  }
}
close $in

# new cells and registers
array set scan_twin $scan_twins
set added {}
set new_registers {}
set rewired {}
set in [open $changes r]
set records [split [read $in] \n]
close $in
foreach record $records {
  set words [split $record " "]
  switch [lindex $words 0] {
    cell {
      lassign $words - name master
      lappend added [odb::dbInst_create $block [$db findMaster $master] $name]
    }
    register {
      set neighbours [lassign $words - name master]
      regexp {^(\w+)_ASAP7} $master - base
      set scan_master [string map [list $base $scan_twin($base)] $master]
      # the database keeps the brackets of flattened names escaped
      set inst [odb::dbInst_create $block [$db findMaster $scan_master] [string map {[ \\[ ] \\]} $name]]
      lappend added $inst
      # the candidate in the shortest chain of the moment, so that a chain takes one flag at most
      set neighbour {}
      foreach candidate $neighbours {
        set chain [dict get $chain_of [[found_inst $candidate] getName]]
        if {$neighbour eq "" || [dict get $chain_length $chain] < $shortest} {
          set neighbour $candidate
          set shortest [dict get $chain_length $chain]
        }
      }
      dict incr chain_length [dict get $chain_of [[found_inst $neighbour] getName]]
      lappend new_registers [list $inst [found_inst $neighbour]]
    }
  }
}
foreach record $records {
  set words [split $record " "]
  switch [lindex $words 0] {
    pin {
      lassign $words - name pin reference
      [[found_inst $name] findITerm $pin] connect [referenced_net $reference]
    }
    output {
      lassign $words - name pin
      output_net [found_inst $name] $pin
    }
    rewire {
      lassign $words - name pin reference
      set iterm [[found_inst $name] findITerm $pin]
      lappend rewired [[$iterm getNet] getName]
      $iterm disconnect
      $iterm connect [referenced_net $reference]
    }
  }
}
# outputs of copied cells that named their net before any load did
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
      error "eco: [$inst getName]/[[$iterm getMTerm] getName] drives nothing"
    }
  }
}

# new registers on their neighbour's clock leaf and scan enable, and ahead of it in its chain
set chain_inserts {}
foreach entry $new_registers {
  lassign $entry inst neighbour
  foreach pin {CLK SE} {
    [$inst findITerm $pin] connect [[$neighbour findITerm $pin] getNet]
  }
  set scan_in [$neighbour findITerm SI]
  set chain_net [$scan_in getNet]
  $scan_in disconnect
  [$inst findITerm SI] connect $chain_net
  $scan_in connect [[$inst findITerm QN] getNet]
  dict set chain_inserts [$neighbour getName] [$inst getName]
}

# logic that the rewired inputs leave without a load
set removed {}
set nets $rewired
while {[llength $nets] > 0} {
  set nets [lassign $nets net_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loaded 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set loaded 1
    } elseif {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {$loaded} {
    continue
  }
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE"} {
      continue
    }
    set unloaded 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach other [[$iterm getNet] getITerms] {
          if {[$other isInputSignal]} {
            set unloaded 0
          }
        }
      }
    }
    if {!$unloaded} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getNet] getName]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $added] cells added, [llength $new_registers] of them registers, [llength $removed] cells removed"

# places beside the logic that each new cell serves, three passes for cells that meet only new cells
set added_names {}
foreach inst $added {
  dict set added_names [$inst getName] 1
}
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || ([dict exists $added_names [$other_inst getName]] && $pass == 0)} {
          continue
        }
        lassign [$other_inst getOrigin] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 0} {
      $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setPlacementStatus PLACED
    }
  }
}

# start cells stay where they are through every repair and legalization
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $added_names [$inst getName]] && [$inst getPlacementStatus] in {PLACED FIRM}} {
    lappend held [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
proc legalize {} {
  detailed_placement
}
legalize
save_stage eco_edit 0

# repairs of the new logic only
proc name_new_cells {} {
  set count 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_cells $name] && ![dict exists $::added_names $name]} {
      # hold cells keep their names, by which the hold summary finds them
      if {[string match {hold[0-9]*} $name]} {
        dict set ::added_names $name 1
        continue
      }
      set new_name "$::prefix\_repair_[incr ::repair_count]"
      $inst rename $new_name
      dict set ::added_names $new_name 1
      incr count
    }
  }
  return $count
}
set repair_count 0
foreach inst [$block getInsts] {
  if {![dict exists $added_names [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

proc timing_summary {name} {
  puts [format "eco: %s setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" $name \
    [sta::worst_slack -max] [sta::worst_slack -min] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc repair_new_logic {} {
  repair_design -slew_margin 5
  repair_timing -setup -setup_margin $::setup_margin
  repair_hold $::hold_margin
  puts "eco: repairs added [name_new_cells] cells"
  legalize
}

# touched nets lose their wires and are routed again
proc reroute_touched {} {
  set count 0
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::start_nets $name] || [dict get $::start_nets $name] ne [net_signature $net]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set ::rerouted $name 1
      incr count
    }
  }
  global_route -end_incremental -congestion_report_file $::reports/eco_congestion.rpt
  detailed_route -output_drc $::reports/eco_drc.rpt -verbose 1
  puts "eco: $count nets routed again"
}
set rerouted {}

estimate_parasitics -placement
timing_summary "placed:"
repair_new_logic
reroute_touched
set rules $platform/rcx_patterns.rules
proc extract {} {
  extract_parasitics -ext_model_file $::rules
  write_spef $::result_dir/eco.spef
  read_spef $::result_dir/eco.spef
}
extract
timing_summary "routed:"
save_stage eco_route 0

# a second round on extracted wires where the first left a miss
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0 || [sta::max_slew_violation_count] > 0
    || [sta::max_capacitance_violation_count] > 0} {
  global_route -start_incremental
  set start_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set start_nets [$net getName] [net_signature $net]
    }
  }
  repair_new_logic
  reroute_touched
  extract
  timing_summary "routed again:"
  save_stage eco_route 0
}
check_antennas -report_file $reports/eco_antennas.rpt

# fill, supplies and the views
set fillers {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER* [$master getName]]} {
      lappend fillers [$master getName]
    }
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach entry $held {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
save_stage final
write_verilog -remove_cells [concat $tap_master $fillers] $result_dir/final.v

# the chains with the new registers, each ahead of its neighbour
set in [open [setting ECO_START_CHAINS] r]
set out [open $result_dir/chains.txt w]
set pending {}
set chain_lines {}
while {[gets $in line] >= 0} {
  lappend chain_lines $line
}
close $in
set lengths {}
set chain {}
foreach line $chain_lines {
  if {[regexp {^chain (\d+)} $line - chain]} {
    continue
  }
  set name [string trim $line]
  if {[dict exists $chain_inserts $name]} {
    dict incr lengths $chain
  }
}
foreach line $chain_lines {
  if {[regexp {^chain (\d+) domain (\S+) length (\d+)} $line - chain domain length]} {
    set extra [expr {[dict exists $lengths $chain] ? [dict get $lengths $chain] : 0}]
    puts $out "chain $chain domain $domain length [expr {$length + $extra}]"
    continue
  }
  set name [string trim $line]
  if {[dict exists $chain_inserts $name]} {
    puts $out [dict get $chain_inserts $name]
  }
  puts $out $line
}
close $out

# what changed against the start
set cells_added 0
set cells_resized 0
set cells_moved 0
set moved {}
set final_names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  dict set final_names $name 1
  if {![dict exists $start_cells $name]} {
    incr cells_added
    continue
  }
  lassign [dict get $start_cells $name] master origin
  if {$master ne [[$inst getMaster] getName]} {
    incr cells_resized
  }
  if {$origin ne [$inst getOrigin]} {
    incr cells_moved
    lappend moved "$name from $origin to [$inst getOrigin]"
  }
}
set cells_removed 0
dict for {name entry} $start_cells {
  if {![string match FILLER* [lindex $entry 0]] && ![dict exists $final_names $name]} {
    incr cells_removed
  }
}
set summary [open $reports/eco_summary.txt w]
puts $summary "cells_added $cells_added"
puts $summary "cells_removed $cells_removed"
puts $summary "cells_resized $cells_resized"
puts $summary "cells_moved $cells_moved"
puts $summary "nets_rerouted [dict size $rerouted]"
puts $summary "registers_added [llength $new_registers]"
close $summary
set listing [open $reports/eco_cells.txt w]
foreach name [lsort $removed] {
  puts $listing "removed $name"
}
foreach entry $moved {
  puts $listing "moved $entry"
}
foreach entry $new_registers {
  lassign $entry inst neighbour
  puts $listing "register [$inst getName] beside [$neighbour getName]"
}
close $listing
puts "eco: [exec cat $reports/eco_summary.txt]"
