proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "handoff_timing: $name is not set"
  }
  return $default
}

# the tool set's own settings for the session, where it has any
if {[info exists ::env(PNR_HOOK_DIR)] && [file exists $::env(PNR_HOOK_DIR)/handoff_timing.tcl]} {
  source $::env(PNR_HOOK_DIR)/handoff_timing.tcl
}

set design [setting DESIGN_NAME hawea_dbg]
set corner [setting CHECK_CORNER]
set sdc_file [setting CHECK_SDC]
set spef [setting CHECK_SPEF]
set flow_constraints [expr {[setting CHECK_SIDE] eq "flow"}]

# views, the cells first because the first library sets the units
foreach lef [concat [setting TECH_LEF] [setting SC_LEF] [setting ADDITIONAL_LEFS]] {
  read_lef $lef
}
foreach lib [setting SLOW_LIB_FILES] {
  set corner_lib [string map [list _SS_ _${corner}_] $lib]
  if {![file exists $corner_lib]} {
    error "handoff_timing: no $corner view $corner_lib"
  }
  read_liberty $corner_lib
}
foreach lib [setting MACRO_LIB_FILES] {
  read_liberty $lib
}
read_verilog [setting CHECK_NETLIST]
link_design $design
read_spef $spef

# The flow's constraints pick their reference pins here, on the extracted wires of this corner alone,
# as sign-off does. The hand-off constraints must stand without the tree flag and the clock settings.
if {$flow_constraints} {
  set ::clock_tree_built 1
}
read_sdc $sdc_file
if {$flow_constraints} {
  set_propagated_clock [all_clocks]
}

# worst slack of every endpoint, with its path group, in tab-separated columns
set report [open [setting CHECK_OUTPUT] w]
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
    puts $report [format "%s\t%s\t%s\t%.4f" $side [$end path_group_name] [get_full_name [$end pin]] [expr {[$end slack] * 1e12}]]
  }
}
close $report
