proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "setup_paths: $name is not set"
  }
  return $default
}

set release [setting RELEASE build]
set sdc_dir [setting RELEASE_SDC_DIR]
set design [setting DESIGN_NAME hawea_dbg]
set corner [setting PATH_CORNER SS]
set group [setting PATH_GROUP mclk]
set run [setting PATH_RUN]
set out [setting PATH_OUT]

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

# the tool set's own settings for the session
# Joint and apart inputs are set there, so without the file both runs would time alike.
set hook [setting PNR_HOOK_DIR tools/hooks]/setup_paths.tcl
if {[file exists $hook]} {
  source $hook
} elseif {[info exists ::env(PATH_JOINT_INPUTS)]} {
  error "setup_paths: PATH_JOINT_INPUTS is set, but there is no $hook to apply it"
}

proc pin_named {name} {
  if {[string first / $name] < 0} {
    return [get_ports $name]
  }
  return [get_pins $name]
}

# pins and ports of a path report, clock pins included, in path order
proc path_pins {text} {
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {\s[v^]\s+(\S+)\s+\((in|out|[A-Za-z0-9_]+)\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc path_nets {pins} {
  set nets {}
  foreach pin $pins {
    if {[string first / $pin] < 0} {
      set net $pin
    } else {
      set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
    }
    if {$net ni $nets} {
      lappend nets $net
    }
  }
  return $nets
}

set fields {-format full_clock_expanded -fields {input_pin slew cap} -digits 3}

if {![info exists ::env(PATH_NAMED)]} {
  # the worst paths, every pin with its slew and load
  set report [open $out/${group}_$run.rpt w]
  set ends [find_timing_paths -path_delay max -path_group $group -group_path_count 30 -endpoint_path_count 1]
  if {![llength $ends]} {
    error "setup_paths: no $group setup path"
  }
  puts $report "worst $group setup endpoints at $corner"
  foreach end $ends {
    puts $report [format "  %8.2f  %s" [expr {[$end slack] * 1e12}] [get_full_name [$end pin]]]
  }
  puts $report ""
  close $report
  report_checks -path_delay max -path_group $group -group_path_count 3 {*}$fields >> $out/${group}_$run.rpt

  # the worst path by its start and end pins, then the cell inputs between them, to name it in the other runs
  set worst [lindex $ends 0]
  set from [get_full_name [get_property $worst startpoint]]
  set to [get_full_name [$worst pin]]
  with_output_to_variable text [list report_checks -path_delay max -path_group $group {*}$fields]
  set pins [path_pins $text]
  set through {}
  foreach pin [lrange $pins [expr {[lsearch -exact $pins $from] + 1}] [expr {[lsearch -exact $pins $to] - 1}]] {
    if {[string first / $pin] >= 0 && [get_property [get_pins $pin] direction] eq "input"} {
      lappend through $pin
    }
  }
  set named [open $out/${group}_$run.worst w]
  puts $named [join [concat [list $from $to] $through] " "]
  close $named
} else {
  # each named path, a line of label, start pin, end pin and, to pin it down, the cell inputs between
  set exact [expr {[setting PATH_EXACT 0] == 1}]
  set named [open [setting PATH_NAMED]]
  foreach line [split [string trim [read $named]] \n] {
    set line [split $line " "]
    set label [lindex $line 0]
    set from [pin_named [lindex $line 1]]
    set to [pin_named [lindex $line 2]]
    set through {}
    if {$exact} {
      foreach pin [lrange $line 3 end] {
        lappend through -through [get_pins $pin]
      }
    }
    set found [find_timing_paths -path_delay max -from $from {*}$through -to $to]
    if {![llength $found]} {
      error "setup_paths: no setup path from [get_full_name $from] to [get_full_name $to]"
    }
    with_output_to_variable text [list report_checks -path_delay max -from $from {*}$through -to $to {*}$fields]
    set report [open $out/${group}_${label}_$run.rpt w]
    puts $report "$group setup path $label at $corner: [get_full_name $from] to [get_full_name $to],\
      [expr {$exact ? "through [expr {[llength $through] / 2}] named cell inputs" : "the worst path between them"}]"
    puts $report ""
    puts $report $text
    close $report

    set nets [open $out/${group}_${label}_$run.nets w]
    puts $nets [join [path_nets [path_pins $text]] \n]
    close $nets
  }
  close $named
}
