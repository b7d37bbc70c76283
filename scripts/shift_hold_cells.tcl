proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "shift_hold_cells: $name is not set"
  }
  return $default
}

# the tool set's own settings for the session, where it has any
if {[info exists ::env(PNR_HOOK_DIR)] && [file exists $::env(PNR_HOOK_DIR)/shift_hold_cells.tcl]} {
  source $::env(PNR_HOOK_DIR)/shift_hold_cells.tcl
}

source scripts/hold_paths.tcl
set release [setting RELEASE build]
set sdc_dir [setting RELEASE_SDC_DIR]
set corner [setting HOLD_CORNER FF]
set hold_cell_names [setting HOLD_CELL_NAMES {hold[0-9]*}]
# the stages keep this much hold slack in hand, and the shift stage times scan_in this much earlier
set hold_margin 3.0
set shift_margin 10.0
set head_allowance 30.0

# stage that put in each hold cell, from the first stage layout that holds it
set stage_of {}
foreach stage {4_cts 4_shift 5_route 6_eco} {
  set in [open $release/pnr/$stage.def]
  while {[gets $in line] >= 0} {
    if {[string match "END COMPONENTS*" $line]} {
      break
    }
    if {[regexp {^\s*- (hold[0-9]+) } $line -> name] && ![dict exists $stage_of $name]} {
      dict set stage_of $name $stage
    }
  }
  close $in
}

# chain of each scan flop
set chain_of {}
set in [open $release/pnr/chains.txt]
while {[gets $in line] >= 0} {
  if {[regexp {^chain (\d+) domain (\S+)} $line -> index domain]} {
    continue
  }
  if {$line ne "" && ![string match #* $line] && $line ne "end"} {
    dict set chain_of [string map {\\ ""} [string trim $line]] "$index $domain"
  }
}
close $in

# final layout, this corner's views and the hand-off constraints of both modes
foreach lef [concat [setting TECH_LEF] [setting SC_LEF] [setting ADDITIONAL_LEFS]] {
  read_lef $lef
}
read_def $release/pnr/final.def
set corner_libs [string map [list _SS_ _${corner}_] [setting SLOW_LIB_FILES]]
lappend corner_libs {*}[setting MACRO_LIB_FILES]
foreach lib $corner_libs {
  read_liberty $lib
}
read_sdc -mode func $sdc_dir/func_$corner.sdc
read_sdc -mode shift $sdc_dir/shift_$corner.sdc
read_spef -name extracted $release/handoff/hawea_dbg.spef
define_scene func -mode func -liberty $corner_libs -spef extracted
define_scene shift -mode shift -liberty $corner_libs -spef extracted

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set outputs {}
foreach inst [$block getInsts] {
  if {[string match $hold_cell_names [$inst getName]]} {
    lappend outputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  }
}

# paths through hold cells, and the class each cell is charged to, as the hold summary does
set paths {}
foreach scene {func shift} {
  lappend paths {*}[hold_paths $scene [expr {$scene eq "shift"}] $outputs]
}
set worst [worst_path_of_cells $paths]
set scan_cells [lsort -dictionary [lmap {name entry} $worst { if {[lindex $entry 0] ne "scan"} continue; set name }]]

# worst path through each scan cell in each mode, with the hold cells on it
set rows {}
foreach scene {func shift} {
  prepare_path_reports $scene
  foreach name $scan_cells {
    set end [lindex [find_timing_paths -path_delay min -scenes $scene -through [get_pins $name/Y] \
      -group_path_count 1 -endpoint_path_count 1] 0]
    if {$end eq ""} {
      continue
    }
    set finish [get_full_name [$end pin]]
    set cells [hold_cells_on $end]
    set chain [expr {[dict exists $chain_of [file dirname $finish]] ? [dict get $chain_of [file dirname $finish]] : "- -"}]
    dict set rows $name $scene [dict create slack [expr {[$end slack] * 1e12}] finish $finish chain $chain \
      own [lindex [lsearch -inline -index 0 $cells $name] 1] delay [tcl::mathop::+ 0.0 {*}[lmap cell $cells { lindex $cell 1 }]] \
      head [get_property [[[$end path] start_path] pin] is_port]]
  }
}

# scan_in to the first flop, one flop to the next, or into a data pin
proc path_kind {row} {
  if {[string match */SI [dict get $row finish]]} {
    return [expr {[dict get $row head] ? "head" : "link"}]
  }
  return data
}

# a mode's slack with and without the hold cells on its path
proc mode_figures {entry scene} {
  if {![dict exists $entry $scene]} {
    return [list "-" "-"]
  }
  set row [dict get $entry $scene]
  list [format %.1f [dict get $row slack]] [format %.1f [expr {[dict get $row slack] - [dict get $row delay]}]]
}

set report [open [setting SHIFT_HOLD_REPORT] w]
puts $report "Hold cells charged to scan shift at $corner, on $release/pnr/final.def with the hand-off SPEF and constraints."
puts $report ""
puts $report [format "%-9s %-19s %-7s %5s %-5s %5s %-50s %-4s %5s %6s %6s %6s %6s" cell master stage um2 worst chain endpoint kind own \
  shift without func without]
set totals {}
foreach name $scan_cells {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set stage [expr {[dict exists $stage_of $name] ? [dict get $stage_of $name] : "-"}]
  dict incr totals "$stage [$master getName]"
  set entry [dict get $rows $name]
  set scene [lindex [lsort -real -index 1 [lmap mode {shift func} { if {![dict exists $entry $mode]} continue; list $mode [dict get $entry $mode slack] }]] 0 0]
  set row [dict get $entry $scene]
  puts $report [format "%-9s %-19s %-7s %5.3f %-5s %5s %-50s %-4s %5.1f %6s %6s %6s %6s" $name [string map {_ASAP7_75t_R ""} [$master getName]] \
    $stage $area $scene [lindex [dict get $row chain] 0] [string range [dict get $row finish] end-49 end] \
    [path_kind $row] [dict get $row own] {*}[mode_figures $entry shift] {*}[mode_figures $entry func]]
}

puts $report ""
puts $report "cells by stage and master"
dict for {key count} $totals {
  puts $report [format "  %-30s %3d" $key $count]
}

# cells needed under the summary's rule and under the shift stage's own yardstick
puts $report ""
puts $report "scan cells needed at $corner"
set scan_paths [lmap path $paths { if {[lindex $path 1] ne "scan"} continue; set path }]
foreach {label margin allowance} [list "summary, 0 ps margin" 0.0 0.0 "functional stages' margin, $hold_margin ps" $hold_margin 0.0 \
    "shift stage margin, $shift_margin ps" $shift_margin 0.0 \
    "shift stage margin and scan_in $head_allowance ps earlier" $shift_margin $head_allowance] {
  set shifted {}
  foreach path $scan_paths {
    lassign $path endpoint class slack cells
    set head 0
    dict for {name entry} $rows {
      dict for {scene row} $entry {
        if {[dict get $row finish] eq $endpoint && [dict get $row head]} {
          set head 1
        }
      }
    }
    lappend shifted [list $endpoint $class [expr {$slack - $margin - ($head ? $allowance : 0.0)}] $cells]
  }
  set needed [dict keys [needed_cells $shifted]]
  set from_shift [llength [lmap name $needed { if {![dict exists $stage_of $name] || [dict get $stage_of $name] ne "4_shift"} continue; set name }]]
  puts $report [format "  %-52s %3d cells, %3d of them from the shift stage" $label [llength $needed] $from_shift]
}
close $report
