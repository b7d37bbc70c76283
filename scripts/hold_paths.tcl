# The class of a functional hold path comes from its two ends. Scan shift takes every hold path of the
# shift mode, and the functional paths into scan inputs, whose hold checks stay in that mode.
proc path_class {end shift} {
  if {$shift} {
    return scan
  }
  set start [[[$end path] start_path] pin]
  set finish [$end pin]
  foreach pin [list $start $finish] {
    if {[get_property $pin is_port]} {
      return io
    }
  }
  foreach pin [list $start $finish] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      return macro
    }
  }
  if {[get_property $finish lib_pin_name] eq "SI"} {
    return scan
  }
  return domain
}

# {cell delay} in ps of each hold cell on the path, read from the path's own report, so that the
# delay is the one of the edge and the derate that the path takes
proc hold_cells_on {end} {
  with_output_to_variable text [list sta::report_path_end $end]
  set found {}
  set last {}
  foreach line [split $text \n] {
    if {![regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]\s+(\S+)/(\S+) \(} $line -> delay inst pin]} {
      continue
    }
    if {$inst eq $last && [string match $::hold_cell_names $inst]} {
      lappend found [list $inst $delay]
    }
    set last $inst
  }
  return $found
}

# The report of a path end takes its fields from the last report_checks, which here adds the input
# pins, so that each hold cell's own delay stands on its output line.
proc prepare_path_reports {scene} {
  with_output_to_variable text [list report_checks -path_delay min -scenes $scene -fields input_pin -digits 3 -format full]
}

# hold paths through hold cells at a scene: the worst through each cell and the worst few into each
# endpoint, as {endpoint class slack cells}, slacks in ps
proc hold_paths {scene shift outputs} {
  prepare_path_reports $scene
  set ends [find_timing_paths -path_delay min -scenes $scene -through $outputs -group_path_count 1000000 \
    -endpoint_path_count 4 -unique_paths_to_endpoint]
  foreach output $outputs {
    lappend ends {*}[find_timing_paths -path_delay min -scenes $scene -through $output -group_path_count 1 \
      -endpoint_path_count 1]
  }
  set paths {}
  foreach end $ends {
    set cells [hold_cells_on $end]
    set endpoint [get_full_name [$end pin]]
    set slack [format %.3f [expr {[$end slack] * 1e12}]]
    dict set paths [list $endpoint $slack [lmap cell $cells { lindex $cell 0 }]] \
      [list $endpoint [path_class $end $shift] $slack $cells]
  }
  return [dict values $paths]
}

# {cell {class slack}} of the worst path through each hold cell
proc worst_path_of_cells {paths} {
  set worst {}
  foreach path $paths {
    lassign $path endpoint class slack cells
    foreach cell $cells {
      set name [lindex $cell 0]
      if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 1]} {
        dict set worst $name [list $class $slack]
      }
    }
  }
  return $worst
}

# the slack of a path with the delay of its hold cells taken out
proc bare_slack {path} {
  lassign $path endpoint class slack cells
  expr {$slack - [tcl::mathop::+ 0.0 {*}[lmap cell $cells { lindex $cell 1 }]]}
}

# A path that would fail without its hold cells needs the fewest of them, longest delay first, that
# cover its shortfall. Counting a cell only where its own delay decides misses every chain of cells
# that are needed together. Returns {cell class} of the cells that some path needs.
proc needed_cells {paths} {
  set needed {}
  foreach path $paths {
    set shortfall [expr {-[bare_slack $path]}]
    if {$shortfall <= 0} {
      continue
    }
    lassign $path endpoint class slack cells
    foreach cell [lsort -real -decreasing -index 1 $cells] {
      if {$shortfall <= 0} {
        break
      }
      lassign $cell name delay
      if {![dict exists $needed $name]} {
        dict set needed $name $class
      }
      set shortfall [expr {$shortfall - $delay}]
    }
  }
  return $needed
}
