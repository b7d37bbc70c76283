proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "shift_hold_removed: $name is not set"
  }
  return $default
}

if {[info exists ::env(PNR_HOOK_DIR)] && [file exists $::env(PNR_HOOK_DIR)/shift_hold_removed.tcl]} {
  source $::env(PNR_HOOK_DIR)/shift_hold_removed.tcl
}

set release [setting RELEASE build]
set sdc_dir [setting RELEASE_SDC_DIR]
set corner [setting HOLD_CORNER FF]
set shift_margin 10.0

# hold cells that the shift stage put in: in its layout and not in the clock tree's
proc hold_cells_in {def} {
  set found {}
  set in [open $def]
  while {[gets $in line] >= 0} {
    if {[string match "END COMPONENTS*" $line]} {
      break
    }
    if {[regexp {^\s*- (hold[0-9]+) } $line -> name]} {
      lappend found $name
    }
  }
  close $in
  return $found
}
set before [hold_cells_in $release/pnr/4_cts.def]
set cells [lmap name [hold_cells_in $release/pnr/4_shift.def] { if {$name in $before} continue; set name }]

# final layout in shift mode at this corner
foreach lef [concat [setting TECH_LEF] [setting SC_LEF] [setting ADDITIONAL_LEFS]] {
  read_lef $lef
}
read_def $release/pnr/final.def
foreach lib [concat [string map [list _SS_ _${corner}_] [setting SLOW_LIB_FILES]] [setting MACRO_LIB_FILES]] {
  read_liberty $lib
}
read_sdc $sdc_dir/shift_$corner.sdc
read_spef $release/handoff/hawea_dbg.spef

# ends behind the cells, timed with them
set ends {}
foreach name $cells {
  set end [lindex [find_timing_paths -path_delay min -through [get_pins $name/Y]] 0]
  set pin [get_full_name [$end pin]]
  if {![dict exists $ends $pin]} {
    set kind [expr {[string match */SI $pin] ? ([get_property [[[$end path] start_path] pin] is_port] ? "head" : "link") : "data"}]
    dict set ends $pin [list $kind [get_property [get_pins $pin] slack_min]]
  }
}

# The merged nets keep the parasitics of one side only, so the slack without the cells is a
# little low on those nets.
remove_buffers [get_cells $cells]

set report [open [setting REMOVED_REPORT] w]
puts $report "Shift hold at $corner on $release/pnr/final.def, with and without the [llength $cells] cells of the shift stage."
puts $report ""
puts $report [format "%-62s %-5s %8s %8s" endpoint kind with without]
set counts {}
dict for {pin entry} $ends {
  lassign $entry kind with
  set without [get_property [get_pins $pin] slack_min]
  puts $report [format "%-62s %-5s %8.1f %8.1f" [string range $pin end-61 end] $kind $with $without]
  dict incr counts "$kind ends"
  if {$without < $shift_margin} {
    dict incr counts "$kind ends under $shift_margin ps without"
  }
  if {$without < 0} {
    dict incr counts "$kind ends under 0 ps without"
  }
}
puts $report ""
dict for {key count} [lsort -stride 2 $counts] {
  puts $report [format "%-36s %4d" $key $count]
}
close $report
