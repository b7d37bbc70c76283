proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "change_paths: $name is not set"
  }
  return $default
}

# the layout at one corner with the sign-off's parasitics, in one mode
set corner [setting PATHS_CORNER SS]
foreach lef [concat [setting TECH_LEF] [setting SC_LEF] [setting ADDITIONAL_LEFS]] {
  read_lef $lef
}
foreach lib [string map [list _SS_ _${corner}_] [setting SLOW_LIB_FILES]] {
  read_liberty $lib
}
foreach lib [setting MACRO_LIB_FILES] {
  read_liberty $lib
}
set layout [setting PATHS_LAYOUT]
foreach needed [list $layout [setting PATHS_SPEF] [setting PATHS_SDC]] {
  if {![file exists $needed]} {
    error "change_paths: $needed is missing"
  }
}
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_def $layout
}
read_sdc [setting PATHS_SDC]
set_propagated_clock [all_clocks]
read_spef [setting PATHS_SPEF]

# setup at the slow corner, hold at the fast one, the worst path through each pin
set check [expr {$corner eq "FF" ? "min" : "max"}]
set out [open [setting PATHS_OUT] w]
puts $out "# [setting PATHS_LABEL layout] at $corner, [file tail [setting PATHS_SDC]], [expr {$check eq "max" ? "setup" : "hold"}] slack in ps"
foreach name [setting PATHS_PINS] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts $out [format "%-60s %10s" $name absent]
    continue
  }
  set ends [find_timing_paths -path_delay $check -through $pin -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    puts $out [format "%-60s %10s" $name untimed]
    continue
  }
  set end [lindex $ends 0]
  puts $out [format "%-60s %10.1f  %s -> %s" $name [sta::time_sta_ui [$end slack]] \
    [get_full_name [[[$end path] start_path] pin]] [get_full_name [$end pin]]]
}
close $out
puts "change_paths: [setting PATHS_OUT]"
