proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "measure_layout: $name is not set"
  }
  return $default
}

set layout [setting LAYOUT]
set sdc_file [setting LAYOUT_SDC]
set shift_sdc_file [setting LAYOUT_SHIFT_SDC constraints/shift.sdc]
set spef [setting LAYOUT_SPEF none]
set hold_cell_names [setting HOLD_CELL_NAMES {hold[0-9]*}]
set corners [setting LAYOUT_PART {ss tt ff}]
set failures {}

# targets
set utilization_low 50.0
set utilization_high 58.0
set aspect_target 2.0
set aspect_tolerance 0.01
set slvt_limit 28.0
set hold_area_limit 8.0
set insertion_limit 350.0
set skew_limit 80.0
set sram_lead_least 25.0

set report [open [setting LAYOUT_REPORT] w]
proc say {{text ""}} {
  puts $text
  puts $::report $text
}

proc judge {name holds detail} {
  say [format "%-4s %-26s %s" [expr {$holds ? "ok" : "FAIL"}] $name $detail]
  if {!$holds} {
    lappend ::failures $name
  }
}

proc finish {} {
  say
  if {[llength $::failures] > 0} {
    say "LAYOUT MEASURES FAIL: [join $::failures {, }]"
    close $::report
    exit 1
  }
  say "LAYOUT MEASURES PASS"
  close $::report
  exit 0
}

# views
if {[file extension $layout] eq ".def"} {
  foreach lef [concat [setting TECH_LEF] [setting SC_LEF] [setting ADDITIONAL_LEFS]] {
    read_lef $lef
  }
}
if {[file extension $layout] eq ".def"} {
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# area and cell counts
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set die [$block getDieArea]
set die_aspect [expr {double([$die dx]) / [$die dy]}]
set cell_area 0.0
set macro_area 0.0
set hold_area 0.0
set cells 0
set slvt_cells 0
set hold_cells {}
set buffer_names {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_SPACER" || [string match DECAP* $name] || [string match FILL* $name]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL $name]} {
    incr slvt_cells
  }
  if {[string match BUF* $name] || [string match HB* $name]} {
    dict incr buffer_names [lindex [regexp -inline {^[A-Za-z]*} [$inst getName]] 0]
  }
  if {[string match $hold_cell_names [$inst getName]]} {
    lappend hold_cells $inst
    set hold_area [expr {$hold_area + $area}]
  }
}

# utilization counts taps, tree, repair and hold cells and the macros, but no fill or decap
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set aspect [expr {$core_width / $core_height}]
set slvt_share [expr {100.0 * $slvt_cells / $cells}]
set hold_share [expr {100.0 * $hold_area / $cell_area}]

# The area figures come from a session of their own, and the timing ones from one session for each
# corner, as sign-off does, because the reference pin of the port budgets is chosen over the corners
# of the session.
if {$corners eq "area"} {
  say [format "core %.2f x %.2f um, standard cells %d (%.1f um2), macros %.1f um2" \
    $core_width $core_height $cells $cell_area $macro_area]
  say "buffers by name prefix: [lsort -stride 2 -index 1 -integer -decreasing $buffer_names]"
  say [format "FIGURE utilization_pct %.2f" $utilization]
  say [format "FIGURE core_aspect_ratio %.3f" $aspect]
  say [format "FIGURE die_aspect_ratio %.3f" $die_aspect]
  say [format "FIGURE slvt_share_pct %.2f" $slvt_share]
  say [format "FIGURE hold_cells %d" [llength $hold_cells]]
  say [format "FIGURE hold_area_share_pct %.2f" $hold_share]
  judge utilization [expr {$utilization >= $utilization_low && $utilization <= $utilization_high}] \
    [format "%.2f%% of the core, target about 54%% (%.0f to %.0f)" $utilization $utilization_low $utilization_high]
  judge aspect [expr {abs($aspect - $aspect_target) <= $aspect_tolerance * $aspect_target
                      && abs($die_aspect - $aspect_target) <= $aspect_tolerance * $aspect_target}] \
    [format "core %.3f:1, die %.3f:1, width over height, target 2:1 with the long edges north and south" $aspect $die_aspect]
  judge slvt_share [expr {$slvt_share <= $slvt_limit}] \
    [format "%d of %d cells (%.2f%%), at most %.0f%%" $slvt_cells $cells $slvt_share $slvt_limit]
  judge hold_area [expr {$hold_share < $hold_area_limit}] \
    [format "%d cells named %s, %.2f um2 (%.2f%% of standard-cell area), under %.0f%%" \
       [llength $hold_cells] $hold_cell_names $hold_area $hold_share $hold_area_limit]
  finish
}

# timing views, the cells first because the first library sets the units
foreach corner $corners {
  set flavour [string toupper $corner]
  set corner_libs($corner) {}
  foreach lib [setting SLOW_LIB_FILES] {
    set corner_lib [string map [list _SS_ _${flavour}_] $lib]
    if {![file exists $corner_lib]} {
      error "measure_layout: no $flavour view $corner_lib"
    }
    read_liberty $corner_lib
    lappend corner_libs($corner) $corner_lib
  }
}
# the macros have a typical view only, which serves every corner
foreach lib [setting MACRO_LIB_FILES] {
  read_liberty $lib
  foreach corner $corners {
    lappend corner_libs($corner) $lib
  }
}
set clock_port_net [[$block findBTerm mclk] getNet]
if {[llength [$clock_port_net getITerms]] < 100} {
  # the port budgets count from the built tree
  set ::clock_tree_built 1
}
read_sdc -mode func $sdc_file
read_sdc -mode shift $shift_sdc_file
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$spef eq "none" && $routed} {
  # the kit has one set of extraction rules, which serves every corner
  set spef [file join [file dirname [setting LAYOUT_REPORT]] layout.spef]
  extract_parasitics -ext_model_file [setting PLATFORM_DIR]/rcx_patterns.rules
  write_spef $spef
}
set wires {}
if {$spef ne "none"} {
  read_spef -name extracted $spef
  set wires [list -spef extracted]
}

# one scene for each corner and mode: ss, tt, ff and ss_shift, tt_shift, ff_shift
foreach corner $corners {
  define_scene $corner -mode func -liberty $corner_libs($corner) {*}$wires
  define_scene ${corner}_shift -mode shift -liberty $corner_libs($corner) {*}$wires
}
foreach mode {shift func} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
if {$spef ne "none"} {
  say "parasitics: $spef"
} else {
  source [setting PLATFORM_DIR]/setRC.tcl
  estimate_parasitics -placement
  say "parasitics: estimated from placement"
}

# {clock early late} of the rising edge at a pin, in ps
proc rise_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    return [list $clock $early $late]
  }
  return {}
}

source [file join [file dirname [info script]] hold_paths.tcl]

set classes {domain macro scan io}
set class_titles {domain "within a domain" macro "macro pins" scan "scan shift" io "I/O"}

# clock sinks: register clock pins, clock gates left out, and every macro clock pin
set sinks {}
foreach pin [all_registers -clock_pins] {
  if {![string match ICG* [get_property [$pin instance] ref_name]]} {
    dict set sinks [[sta::sta_to_db_pin $pin] getName] $pin
  }
}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [get_property [sta::find_pin [$iterm getName]] is_clock]} {
      dict set sinks [$iterm getName] [sta::find_pin [$iterm getName]]
    }
  }
}

# registers that reach each macro's data pins through logic alone
set launch {}
foreach inst $macros {
  dict set launch [$inst getName] {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [dict exists $sinks [$iterm getName]]} {
      continue
    }
    set pending [list $net]
    set seen {}
    while {[llength $pending] > 0} {
      set pending [lassign $pending next]
      if {$next eq "NULL" || [dict exists $seen [$next getName]]} {
        continue
      }
      dict set seen [$next getName] 1
      foreach driver [$next getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set source [$driver getInst]
        if {[[$source getMaster] isSequential]} {
          foreach source_iterm [$source getITerms] {
            if {[dict exists $sinks [$source_iterm getName]]} {
              dict set launch [$inst getName] [$source_iterm getName] 1
            }
          }
          continue
        }
        foreach source_input [$source getITerms] {
          if {[$source_input isInputSignal]} {
            lappend pending [$source_input getNet]
          }
        }
      }
    }
  }
}

foreach corner $corners {
  foreach class [concat $classes untimed] {
    dict set worst $class {}
    dict set endpoints $class {}
    dict set class_cells $class 0
    dict set class_area $class 0.0
    dict set needed_count $class 0
    dict set needed_area $class 0.0
  }

  # worst hold slack of every endpoint, by class
  foreach scene [list $corner ${corner}_shift] {
    foreach end [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 -endpoint_path_count 1] {
      set class [path_class $end [expr {$scene ne $corner}]]
      set slack [expr {[$end slack] * 1e12}]
      dict set endpoints $class [get_full_name [$end pin]] 1
      set old [dict get $worst $class]
      if {$old eq "" || $slack < $old} {
        dict set worst $class $slack
      }
    }
  }

  # Each hold cell takes the class of the worst hold path through it, in either mode, and counts as
  # needed at this corner where a path through it needs it (see needed_cells).
  set outputs {}
  foreach inst $hold_cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend outputs [sta::find_pin [$iterm getName]]
      }
    }
  }
  set paths {}
  foreach scene [list $corner ${corner}_shift] {
    lappend paths {*}[hold_paths $scene [expr {$scene ne $corner}] $outputs]
  }
  set cell_worst [worst_path_of_cells $paths]
  set needed [needed_cells $paths]
  foreach inst $hold_cells {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set name [$inst getName]
    set class untimed
    if {[dict exists $cell_worst $name]} {
      set class [lindex [dict get $cell_worst $name] 0]
    }
    dict incr class_cells $class
    dict set class_area $class [expr {[dict get $class_area $class] + $area}]
    if {[dict exists $needed $name]} {
      set class [dict get $needed $name]
      dict incr needed_count $class
      dict set needed_area $class [expr {[dict get $needed_area $class] + $area}]
    }
  }

  say
  say "hold at $corner, by path class (macro pins rest on the typical-only SRAM view: estimates)"
  say [format "%-16s %9s %11s %10s %10s %9s %12s %12s" class endpoints "worst (ps)" "hold cells" "area (um2)" "share (%)" \
    "needed cells" "needed (um2)"]
  set figures {}
  foreach class [concat $classes untimed] {
    set title [expr {$class eq "untimed" ? "on no timed path" : [dict get $class_titles $class]}]
    set slack [dict get $worst $class]
    say [format "%-16s %9d %11s %10d %10.2f %9.2f %12d %12.2f" $title [dict size [dict get $endpoints $class]] \
      [expr {$slack eq "" ? "-" : [format %.1f $slack]}] [dict get $class_cells $class] [dict get $class_area $class] \
      [expr {100.0 * [dict get $class_area $class] / $cell_area}] [dict get $needed_count $class] [dict get $needed_area $class]]
    if {$class ne "untimed" && $slack ne ""} {
      lappend figures [format "FIGURE hold_slack_%s_%s_ps %.1f" $class $corner $slack]
    }
    lappend figures [format "FIGURE hold_area_%s_%s_um2 %.2f" $class $corner [dict get $class_area $class]]
  }
  say "needed: the fewest hold cells, longest delay first, that cover the shortfall of each path at $corner that"
  say "would fail without its hold cells"
  foreach line $figures {
    say $line
  }

  # insertion and skew, with arrivals midway between early and late, which leaves the on-chip derate out
  set arrivals {}
  set sink_arrival {}
  dict for {name pin} $sinks {
    set arrival [rise_arrival $pin $corner]
    if {$arrival eq ""} {
      continue
    }
    lassign $arrival clock early late
    set middle [expr {($early + $late) / 2.0}]
    dict lappend arrivals $clock $middle
    dict set sink_arrival $name [list $clock $middle]
  }
  say
  say "clocks at $corner (SRAM clock pins included)"
  say [format "%-6s %6s %10s %10s %10s %10s" clock sinks "first (ps)" "mean (ps)" "last (ps)" "skew (ps)"]
  set spans {}
  foreach clock [lsort [dict keys $arrivals]] {
    set values [dict get $arrivals $clock]
    set first [tcl::mathfunc::min {*}$values]
    set last [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    say [format "%-6s %6d %10.1f %10.1f %10.1f %10.1f" $clock [llength $values] $first $mean $last [expr {$last - $first}]]
    lappend spans $clock $first $last
  }
  foreach {clock first last} $spans {
    say [format "FIGURE insertion_%s_%s_ps %.1f" $clock $corner $last]
    say [format "FIGURE skew_%s_%s_ps %.1f" $clock $corner [expr {$last - $first}]]
  }
  foreach {clock first last} $spans {
    judge insertion_${clock}_$corner [expr {$last <= $insertion_limit}] [format "%.1f ps, at most %.0f" $last $insertion_limit]
    judge skew_${clock}_$corner [expr {$last - $first <= $skew_limit}] [format "%.1f ps, at most %.0f" [expr {$last - $first}] $skew_limit]
  }

  # lead of each macro clock pin over the earliest register of its clock that launches into the macro
  say
  say "SRAM clock lead at $corner (estimate: typical-only SRAM view)"
  say [format "%-52s %10s %14s %10s" "macro clock pin" "pin (ps)" "launch (ps)" "lead (ps)"]
  set least_lead {}
  foreach inst $macros {
    foreach iterm [$inst getITerms] {
      if {![dict exists $sink_arrival [$iterm getName]]} {
        continue
      }
      lassign [dict get $sink_arrival [$iterm getName]] clock middle
      set earliest {}
      foreach register_pin [dict keys [dict get $launch [$inst getName]]] {
        lassign [dict get $sink_arrival $register_pin] register_clock arrival
        if {$register_clock eq $clock} {
          set earliest [expr {$earliest eq "" ? $arrival : min($earliest, $arrival)}]
        }
      }
      if {$earliest eq ""} {
        judge sram_launch_registers 0 "[$iterm getName]: no register of $clock launches into the macro"
        continue
      }
      set lead [expr {$earliest - $middle}]
      set least_lead [expr {$least_lead eq "" ? $lead : min($least_lead, $lead)}]
      say [format "%-52s %10.1f %14.1f %10.1f" [get_full_name [dict get $sinks [$iterm getName]]] $middle $earliest $lead]
    }
  }
  if {$least_lead ne ""} {
    say [format "FIGURE sram_clock_lead_%s_ps %.1f" $corner $least_lead]
    if {$corner eq "ff"} {
      judge sram_clock_lead_ff [expr {$least_lead >= $sram_lead_least}] \
        [format "%.1f ps at the least, at least %.0f (estimate)" $least_lead $sram_lead_least]
    }
  }
}

finish
