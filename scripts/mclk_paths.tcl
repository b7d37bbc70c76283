proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "mclk_paths: $name is not set"
  }
  return $default
}

set release [setting RELEASE build]
set sdc_dir [setting RELEASE_SDC_DIR]
set design [setting DESIGN_NAME hawea_dbg]
set corner [setting PATH_CORNER SS]
set group [setting PATH_GROUP mclk]

# hand-off netlist and constraints at this corner, with the parasitics asked for
foreach lef [concat [setting TECH_LEF] [setting SC_LEF] [setting ADDITIONAL_LEFS]] {
  read_lef $lef
}
foreach lib [string map [list _SS_ _${corner}_] [setting SLOW_LIB_FILES]] {
  read_liberty $lib
}
foreach lib [setting MACRO_LIB_FILES] {
  read_liberty $lib
}
read_verilog $release/handoff/$design.v
link_design $design
read_spef [setting PATH_SPEF $release/handoff/$design.spef]
read_sdc $sdc_dir/func_$corner.sdc

# the tool set's own settings for the session, where it has any
if {[info exists ::env(PNR_HOOK_DIR)] && [file exists $::env(PNR_HOOK_DIR)/mclk_paths.tcl]} {
  source $::env(PNR_HOOK_DIR)/mclk_paths.tcl
}

# the worst paths, every pin with its slew and load
set report [open [setting PATH_REPORT] w]
set ends [find_timing_paths -path_delay max -path_group $group -group_path_count 30 -endpoint_path_count 1]
puts $report "worst $group setup endpoints at $corner"
foreach end $ends {
  puts $report [format "  %8.2f  %s" [expr {[$end slack] * 1e12}] [get_full_name [$end pin]]]
}
puts $report ""
close $report
report_checks -path_delay max -path_group $group -group_path_count 3 -format full_clock_expanded \
  -fields {input_pin slew cap} -digits 3 >> [setting PATH_REPORT]

# nets of the worst path, clock nets included, in path order
set nets {}
with_output_to_variable text [list report_checks -path_delay max -path_group $group -format full_clock_expanded -fields input_pin]
foreach line [split $text \n] {
  if {[regexp {\s[v^]\s+(\S+)\s+\((in|[A-Za-z0-9_]+)\)} $line -> pin kind] && $kind ne "in"} {
    set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
    if {$net ni $nets} {
      lappend nets $net
    }
  } elseif {[regexp {\s[v^]\s+(\S+)\s+\(in\)} $line -> port] && $port ni $nets} {
    lappend nets $port
  }
}
set out [open [setting PATH_NETS] w]
puts $out [join $nets \n]
close $out
