proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "gate_enable_paths: $name is not set"
  }
  return $default
}

# the tool set's own settings for a session on the hand-off views, where it has any
if {[info exists ::env(PNR_HOOK_DIR)] && [file exists $::env(PNR_HOOK_DIR)/handoff_timing.tcl]} {
  source $::env(PNR_HOOK_DIR)/handoff_timing.tcl
}

set design [setting DESIGN_NAME hawea_dbg]

# the hand-off views at SS
foreach lef [concat [setting TECH_LEF] [setting SC_LEF] [setting ADDITIONAL_LEFS]] {
  read_lef $lef
}
foreach lib [concat [setting SLOW_LIB_FILES] [setting MACRO_LIB_FILES]] {
  read_liberty $lib
}
read_verilog [setting CHECK_NETLIST]
link_design $design
read_spef [setting CHECK_SPEF]
read_sdc [setting CHECK_SDC]

# enable pins of the clock gates, by the clock at their clock pin
set enables {}
foreach inst [get_cells -hierarchical *] {
  if {![string match ICG* [get_property $inst ref_name]]} {
    continue
  }
  set clocks [get_property [get_pins -of_objects $inst -filter "lib_pin_name == CLK"] clocks]
  if {[llength $clocks] == 0} {
    error "gate_enable_paths: [get_full_name $inst] has no clock"
  }
  dict lappend enables [get_property [lindex $clocks 0] name] [get_pins -of_objects $inst -filter "lib_pin_name == ENA"]
}

set report [open [setting CHECK_OUTPUT] w]
foreach clock [lsort [dict keys $enables]] {
  set paths [find_timing_paths -path_delay max -to [dict get $enables $clock] -group_path_count 1]
  if {[llength $paths] == 0} {
    error "gate_enable_paths: no path to the gate enables of $clock"
  }
  set path [lindex $paths 0]
  puts $report [format "%s\t%d gates\t%.1f ps\t%s\t%s" $clock [llength [dict get $enables $clock]] \
    [expr {[$path slack] * 1e12}] [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
}
close $report
