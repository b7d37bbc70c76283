proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "hold_summary: $name is not set"
  }
  return $default
}

source [file join [file dirname [info script]] hold_paths.tcl]
set corner [setting HOLD_CORNER]
set hold_cell_names [setting HOLD_CELL_NAMES {hold[0-9]*}]

# the final layout, this corner's views and the hand-off constraints of both modes
foreach lef [concat [setting TECH_LEF] [setting SC_LEF] [setting ADDITIONAL_LEFS]] {
  read_lef $lef
}
read_def [setting HOLD_LAYOUT]
foreach lib [setting SLOW_LIB_FILES] {
  set corner_lib [string map [list _SS_ _${corner}_] $lib]
  if {![file exists $corner_lib]} {
    error "hold_summary: no $corner view $corner_lib"
  }
  lappend corner_libs $corner_lib
}
# the macros have a typical view only, which serves every corner
lappend corner_libs {*}[setting MACRO_LIB_FILES]
foreach lib $corner_libs {
  read_liberty $lib
}
read_sdc -mode func [setting HOLD_FUNC_SDC]
read_sdc -mode shift [setting HOLD_SHIFT_SDC]
read_spef -name extracted [setting HOLD_SPEF]
define_scene func -mode func -liberty $corner_libs -spef extracted
define_scene shift -mode shift -liberty $corner_libs -spef extracted

# standard cells and hold cells, taps counted and fill left out
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [string match DECAP* $name] || [string match FILL* $name]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match $hold_cell_names [$inst getName]]} {
    dict set hold_cells [$inst getName] $area
  }
}
set outputs [lmap name [dict keys $hold_cells] { get_pins -of_objects [get_cells $name] -filter "direction == output" }]

set report [open [setting HOLD_REPORT] w]
puts $report [format "standard_cells\t%.4f" $cell_area]

# every hold endpoint of both modes, and the paths through hold cells
set paths {}
foreach scene {func shift} {
  set shift [expr {$scene eq "shift"}]
  set scene_paths [hold_paths $scene $shift $outputs]
  lappend paths {*}$scene_paths
  set bare {}
  foreach path $scene_paths {
    set endpoint [lindex $path 0]
    set value [bare_slack $path]
    if {![dict exists $bare $endpoint] || $value < [dict get $bare $endpoint]} {
      dict set bare $endpoint $value
    }
  }
  foreach end [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 -endpoint_path_count 1] {
    set endpoint [get_full_name [$end pin]]
    set slack [expr {[$end slack] * 1e12}]
    set without $slack
    if {[dict exists $bare $endpoint]} {
      set without [expr {min($slack, [dict get $bare $endpoint])}]
    }
    puts $report [format "endpoint\t%s\t%s\t%s\t%.3f\t%.3f" $scene [path_class $end $shift] $endpoint $slack $without]
  }
}

# each cell takes the class of the worst path through it, in either mode
set worst [worst_path_of_cells $paths]
set needed [needed_cells $paths]
dict for {name area} $hold_cells {
  lassign [expr {[dict exists $worst $name] ? [dict get $worst $name] : {untimed 0}}] class slack
  puts $report [format "cell\t%s\t%.4f\t%s\t%.3f\t%s" $name $area $class $slack \
    [expr {[dict exists $needed $name] ? [dict get $needed $name] : "-"}]]
}
close $report
