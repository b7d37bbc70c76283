proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "trace_skew: $name is not set"
  }
  return $default
}

proc needed_file {path what} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "trace_skew: no $what $path"
  }
  return $path
}

set layout [needed_file [setting SKEW_LAYOUT] layout]
set sdc_file [needed_file [setting SKEW_SDC] "func constraints"]
set spef [setting SKEW_SPEF extract]
if {$spef ne "extract"} {
  needed_file $spef parasitics
}
set clock_name [setting SKEW_CLOCK mclk]
set corners [setting SKEW_CORNERS {ss tt ff}]
set label [setting SKEW_LABEL [file tail [file dirname $layout]]]
set base_table [setting SKEW_BASE_TABLE none]
if {$base_table ne "none"} {
  needed_file $base_table "table of the other layout"
}

set report [open [setting SKEW_REPORT] w]
proc say {{text ""}} {
  puts $text
  puts $::report $text
}

# views
if {[file extension $layout] eq ".def"} {
  foreach lef [concat [setting TECH_LEF] [setting SC_LEF] [setting ADDITIONAL_LEFS]] {
    read_lef [needed_file $lef LEF]
  }
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm $clock_name]
if {$clock_port eq "NULL"} {
  error "trace_skew: the layout has no port $clock_name"
}

# timing views, the cells first because the first library sets the units
foreach corner $corners {
  set flavour [string toupper $corner]
  set corner_libs($corner) {}
  foreach lib [setting SLOW_LIB_FILES] {
    set corner_lib [needed_file [string map [list _SS_ _${flavour}_] $lib] "$flavour view"]
    read_liberty $corner_lib
    lappend corner_libs($corner) $corner_lib
  }
}
# the macros have a typical view only, which serves every corner
foreach lib [setting MACRO_LIB_FILES] {
  read_liberty [needed_file $lib "macro view"]
  foreach corner $corners {
    lappend corner_libs($corner) $lib
  }
}
set ::clock_tree_built 1
read_sdc -mode func $sdc_file
if {[llength [get_clocks -quiet $clock_name]] == 0} {
  error "trace_skew: the constraints define no clock $clock_name"
}

# The kit has one set of extraction rules, which serves every corner, so one file does for all of them.
if {$spef eq "extract"} {
  set spef [file rootname [setting SKEW_REPORT]].spef
  extract_parasitics -ext_model_file [needed_file [setting PLATFORM_DIR]/rcx_patterns.rules "extraction rules"]
  write_spef $spef
}
read_spef -name extracted $spef
foreach corner $corners {
  define_scene $corner -mode func -liberty $corner_libs($corner) -spef extracted
}
set_mode func
set_propagated_clock [all_clocks]

# mid arrival of the rising edge of the clock at a pin, in ps, midway between early and late
proc arrival {pin_name corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 [sta::find_pin $pin_name]]
  if {[regexp "\\($::clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return {}
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return {}
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

proc role {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return gate
  }
  foreach {pattern kind} {clkbuf_0_* root clkbuf_align_* align clkbuf_delay_* delay clkbuf_held_* held
                          sram_clock_*_tap tap sram_clock_*_pin pin} {
    if {[string match $pattern $name]} {
      return $kind
    }
  }
  return tree
}

# tree cells from the port down, each with its parent, stage and pins; a sink's stage is its leaf's
set cells {}
set sinks {}
set pending [list [list [$clock_port getNet] port 0]]
while {[llength $pending] > 0} {
  set pending [lassign $pending entry]
  lassign $entry net parent stage
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set out [output_iterm $inst]
    if {$out ne "" && ![$master isBlock] && (![$master isSequential] || [string match ICG* [$master getName]])} {
      dict set cells [$inst getName] [list $parent [expr {$stage + 1}] [$iterm getName] [$out getName] \
        [$master getName] [role $inst]]
      lappend pending [list [$out getNet] [$inst getName] [expr {$stage + 1}]]
    } elseif {[$master isSequential] || [$master isBlock]} {
      lassign [$iterm getAvgXY] found x y
      dict set sinks [$iterm getName] [list $parent $stage [expr {[$master isBlock] ? "sram" : "register"}] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
}
if {[dict size $sinks] == 0} {
  error "trace_skew: no register or macro clock pin on the tree of $clock_name"
}

proc chain {name} {
  set found {}
  while {$name ne "port"} {
    set found [linsert $found 0 $name]
    set name [lindex [dict get $::cells $name] 0]
  }
  return $found
}

proc first_role {path kind} {
  foreach name [lreverse $path] {
    if {[lindex [dict get $::cells $name] 5] eq $kind} {
      return $name
    }
  }
  return -
}

# arrivals at the input and output of every tree cell
set cell_arrivals {}
dict for {name entry} $cells {
  lassign $entry parent stage input output
  set inputs {}
  set outputs {}
  foreach corner $corners {
    lappend inputs [arrival $input $corner]
    lappend outputs [arrival $output $corner]
  }
  dict set cell_arrivals $name [list $inputs $outputs]
}

# sink arrivals, place, leaf and branch
set table {}
dict for {pin entry} $sinks {
  lassign $entry leaf stages kind x y
  lassign [location [$block findInst $leaf]] leaf_x leaf_y
  set path [chain $leaf]
  set arrivals {}
  foreach corner $corners {
    lappend arrivals [arrival $pin $corner]
  }
  if {"" in $arrivals} {
    error "trace_skew: $pin has no arrival of $clock_name"
  }
  set branch [first_role $path held]
  set tap [first_role $path tap]
  if {$kind eq "sram" && $tap ne "-"} {
    set branch "from [lindex [dict get $cells $tap] 0]"
  }
  dict set table $pin [list $kind $x $y $stages $leaf [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}] \
    [first_role $path gate] $branch $arrivals $path]
}

proc corner_index {corner} {
  return [lsearch -exact $::corners $corner]
}

proc spread {entries corner} {
  set values {}
  dict for {pin entry} $entries {
    lappend values [lindex $entry 8 [corner_index $corner]]
  }
  set first [tcl::mathfunc::min {*}$values]
  set last [tcl::mathfunc::max {*}$values]
  return [list $first [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $last [expr {$last - $first}]]
}

proc extreme {entries corner which} {
  set found {}
  dict for {pin entry} $entries {
    set value [lindex $entry 8 [corner_index $corner]]
    if {$found eq "" || ($which eq "first" ? $value < [lindex $found 1] : $value > [lindex $found 1])} {
      set found [list $pin $value]
    }
  }
  return $found
}

say "clock tree of $clock_name, $label"
say "layout $layout"
say "parasitics $spef"
say "constraints $sdc_file"
set port_box [$clock_port getBBox]
say [format "port %s at %.1f %.1f um" $clock_name [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}] \
  [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]]
say

# skew by corner, as the layout measures take it
say [format "%-6s %6s %10s %10s %10s %10s" corner sinks "first (ps)" "mean (ps)" "last (ps)" "skew (ps)"]
set worst_corner {}
foreach corner $corners {
  lassign [spread $table $corner] first mean last skew
  say [format "%-6s %6d %10.1f %10.1f %10.1f %10.1f" $corner [dict size $table] $first $mean $last $skew]
  if {$worst_corner eq "" || $skew > $worst_skew} {
    set worst_corner $corner
    set worst_skew $skew
  }
}
say "largest skew at $worst_corner"

# earliest and latest sinks with their stages from the root
proc stage_line {name corner} {
  lassign [dict get $::cells $name] parent stage input output master kind
  lassign [location [$::block findInst $name]] x y
  lassign [dict get $::cell_arrivals $name] inputs outputs
  set index [corner_index $corner]
  say [format "  %2d %-6s %-34s %-22s %7.1f %7.1f %8.1f %8.1f" $stage $kind [string range $name end-33 end] $master \
    $x $y [lindex $inputs $index] [lindex $outputs $index]]
}

foreach which {first last} {
  lassign [extreme $table $worst_corner $which] pin value
  lassign [dict get $table $pin] kind x y stages leaf distance gate branch
  say
  say [format "%s sink at %s: %s (%s) at %.1f ps, placed at %.1f %.1f um" [expr {$which eq "first" ? "earliest" : "latest"}] \
    $worst_corner $pin $kind $value $x $y]
  say [format "  leaf %s, %.1f um away, gate %s, branch %s, behind %d cells" $leaf $distance $gate $branch $stages]
  say [format "  %2s %-6s %-34s %-22s %7s %7s %8s %8s" "" role cell master "x (um)" "y (um)" "in (ps)" "out (ps)"]
  foreach name [chain $leaf] {
    stage_line $name $worst_corner
  }
}

# stages of the tree
say
say "tree cells by stage from the port, and the sinks behind each number of cells"
set by_stage {}
dict for {name entry} $cells {
  lassign $entry parent stage input output master kind
  dict incr by_stage [list $stage $kind] 1
}
set stage_keys [lsort -integer -index 0 [lsort -index 1 [dict keys $by_stage]]]
say [format "%6s %-8s %6s" stage role cells]
foreach key $stage_keys {
  say [format "%6d %-8s %6d" {*}$key [dict get $by_stage $key]]
}
set sink_stages {}
dict for {pin entry} $table {
  dict incr sink_stages "[lindex $entry 0] [lindex $entry 3]"
}
foreach key [lsort -integer -index 1 [dict keys $sink_stages]] {
  say [format "%6d %-8s %6d" [lindex $key 1] "[lindex $key 0]s" [dict get $sink_stages $key]]
}

# leaves: cells that drive registers
set leaves {}
dict for {pin entry} $table {
  lassign $entry kind x y stages leaf distance
  if {$kind eq "register"} {
    dict lappend leaves $leaf $distance
  }
}
set counts {}
set farthest {}
set gate_leaves 0
foreach {leaf distances} $leaves {
  lappend counts [llength $distances]
  lappend farthest [tcl::mathfunc::max {*}$distances]
  if {[lindex [dict get $cells $leaf] 5] eq "gate"} {
    incr gate_leaves
  }
}
say
say [format "leaves %d (buffers %d, gates %d), registers per leaf %d to %d, mean %.1f" [dict size $leaves] \
  [expr {[dict size $leaves] - $gate_leaves}] $gate_leaves [tcl::mathfunc::min {*}$counts] [tcl::mathfunc::max {*}$counts] \
  [expr {double([tcl::mathop::+ {*}$counts]) / [llength $counts]}]]
say [format "farthest register from its leaf %.1f um, mean of each leaf's farthest %.1f um" \
  [tcl::mathfunc::max {*}$farthest] [expr {[tcl::mathop::+ {*}$farthest] / [llength $farthest]}]]

# clock gates and the registers behind them
set gated {}
set ungated {}
dict for {pin entry} $table {
  if {[lindex $entry 0] ne "register"} {
    continue
  }
  if {[lindex $entry 6] eq "-"} {
    dict set ungated $pin $entry
  } else {
    dict set gated $pin $entry
  }
}
say
say "registers at $worst_corner by branch"
say [format "%-48s %6s %6s %10s %10s %10s %10s" branch sinks cells "first (ps)" "mean (ps)" "last (ps)" "span (ps)"]
proc branch_line {title entries} {
  set stages [lsort -unique -integer [lmap {pin entry} $entries {lindex $entry 3}]]
  say [format "%-48s %6d %6s %10.1f %10.1f %10.1f %10.1f" [string range $title end-47 end] [dict size $entries] \
    [join [list [lindex $stages 0] [lindex $stages end]] -] {*}[spread $entries $::worst_corner]]
}
branch_line "every register" [dict merge $gated $ungated]
branch_line ungated $ungated
branch_line "behind a clock gate" $gated
set by_gate {}
dict for {pin entry} $gated {
  dict set by_gate [lindex $entry 6] $pin $entry
}
foreach gate [lsort [dict keys $by_gate]] {
  branch_line "  $gate" [dict get $by_gate $gate]
}

# macro clock pins and their branches
say
say "macro clock pins at $worst_corner"
say [format "%-48s %6s %-30s %10s" pin cells branch "arrival (ps)"]
dict for {pin entry} $table {
  lassign $entry kind x y stages leaf distance gate branch arrivals
  if {$kind eq "sram"} {
    say [format "%-48s %6d %-30s %10.1f" $pin $stages $branch [lindex $arrivals [corner_index $worst_corner]]]
  }
}

# per-sink table, for the comparison with another layout
set out [open [setting SKEW_TABLE] w]
puts $out [join [concat pin kind x y stages leaf distance gate branch path $corners] \t]
dict for {pin entry} $table {
  puts $out [join [concat [list $pin] [lrange $entry 0 7] [list [lindex $entry 9]] [lindex $entry 8]] \t]
}
# tree cells, with the arrival at their output
dict for {name entry} $cells {
  lassign $entry parent stage input output master kind
  lassign [location [$block findInst $name]] x y
  puts $out [join [concat [list $name cell $x $y $stage $master - $kind $parent -] [lindex [dict get $cell_arrivals $name] 1]] \t]
}
close $out

if {$base_table eq "none"} {
  close $report
  exit 0
}

# comparison with the other layout, on the sinks that both have
set input [open $base_table]
set header [split [gets $input] \t]
set base {}
set base_cells {}
while {[gets $input line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 1] eq "cell"} {
    dict set base_cells [lindex $fields 0] [list {*}[lrange $fields 2 9] [lrange $fields 10 end]]
  } else {
    dict set base [lindex $fields 0] [list {*}[lrange $fields 1 8] [lrange $fields 10 end] [lindex $fields 9]]
  }
}
close $input
if {[lrange $header 10 end] ne $corners} {
  error "trace_skew: $base_table has corners [lrange $header 10 end], not $corners"
}
set base_label [setting SKEW_BASE_LABEL base]

say
say "against $base_label ($base_table), skew by corner"
say [format "%-6s %12s %12s %12s %12s %12s %12s" corner "first base" "first now" "last base" "last now" "skew base" "skew now"]
set base_worst {}
foreach corner $corners {
  lassign [spread $base $corner] base_first base_mean base_last base_skew
  lassign [spread $table $corner] first mean last skew
  say [format "%-6s %12.1f %12.1f %12.1f %12.1f %12.1f %12.1f" $corner $base_first $first $base_last $last $base_skew $skew]
  if {$base_worst eq "" || $base_skew > $base_worst_skew} {
    set base_worst $corner
    set base_worst_skew $base_skew
  }
}
say "largest skew at $base_worst in $base_label, at $worst_corner here"
set corner $worst_corner

proc classes {entries} {
  set found [dict create "every sink" $entries]
  dict for {pin entry} $entries {
    lassign $entry kind x y stages leaf distance gate
    if {$kind eq "sram"} {
      dict set found "macro clock pins" $pin $entry
    } else {
      dict set found registers $pin $entry
      dict set found [expr {$gate eq "-" ? "ungated registers" : "gated registers"}] $pin $entry
    }
  }
  return $found
}
say
say "sink classes at $corner, $base_label then here"
say [format "%-20s %10s %10s %10s %10s %10s %10s" class "first" "first" "last" "last" "span" "span"]
set base_classes [classes $base]
set classes [classes $table]
foreach class {"every sink" registers "ungated registers" "gated registers" "macro clock pins"} {
  lassign [spread [dict get $base_classes $class] $corner] base_first base_mean base_last base_span
  lassign [spread [dict get $classes $class] $corner] first mean last span
  say [format "%-20s %10.1f %10.1f %10.1f %10.1f %10.1f %10.1f" $class $base_first $first $base_last $last $base_span $span]
}

# each end of the skew in the other layout
proc end_line {title entries other which} {
  lassign [extreme $entries $::corner $which] pin value
  set then -
  set moved -
  if {[dict exists $other $pin]} {
    set then [format %.1f [lindex [dict get $other $pin] 8 [corner_index $::corner]]]
    set moved [format %.1f [expr {abs([lindex [dict get $other $pin] 1] - [lindex [dict get $entries $pin] 1]) + \
      abs([lindex [dict get $other $pin] 2] - [lindex [dict get $entries $pin] 2])}]]
  }
  say [format "%s sink of %s: %s at %.1f ps, in the other layout %s ps, %s um away" $which $title $pin $value $then $moved]
}
say
set ends {}
foreach which {first last} {
  end_line $base_label $base $table $which
  end_line here $table $base $which
  lappend ends [lindex [extreme $base $corner $which] 0] [lindex [extreme $table $corner $which] 0]
}

# their stages in both layouts, with the arrival at each output
proc path_lines {title path cell_table corner} {
  say "  $title"
  foreach name $path {
    lassign [dict get $cell_table $name] x y stage master unused kind parent unused arrivals
    say [format "    %2d %-6s %-40s %-22s %7.1f %7.1f %8.1f" $stage $kind [string range $name end-39 end] $master \
      $x $y [lindex $arrivals [corner_index $corner]]]
  }
}
set cell_table {}
dict for {name entry} $cells {
  lassign $entry parent stage input output master kind
  dict set cell_table $name [list {*}[location [$block findInst $name]] $stage $master - $kind $parent - \
    [lindex [dict get $cell_arrivals $name] 1]]
}
foreach pin [lsort -unique $ends] {
  say
  say "path to $pin at $corner, arrival at each cell output (x, y in um)"
  foreach {title entries cell_entries} [list $base_label $base $base_cells here $table $cell_table] {
    if {![dict exists $entries $pin]} {
      continue
    }
    set entry [dict get $entries $pin]
    path_lines [format "%s: pin at %.1f %.1f um, %.1f ps, leaf %.1f um away" $title [lindex $entry 1] [lindex $entry 2] \
      [lindex $entry 8 [corner_index $corner]] [lindex $entry 5]] [lindex $entry 9] $cell_entries $corner
  }
}

# macro clock pins side by side
say
say "macro clock pins at $corner, $base_label then here"
say [format "%-48s %-32s %-32s %8s %8s %8s" pin branch branch ps ps change]
dict for {pin entry} $table {
  if {[lindex $entry 0] ne "sram" || ![dict exists $base $pin]} {
    continue
  }
  set before [dict get $base $pin]
  set then [lindex $before 8 [corner_index $corner]]
  set now [lindex $entry 8 [corner_index $corner]]
  say [format "%-48s %-32s %-32s %8.1f %8.1f %8.1f" $pin "[lindex $before 7], [lindex $before 3] cells" \
    "[lindex $entry 7], [lindex $entry 3] cells" $then $now [expr {$now - $then}]]
}

# registers that moved, and how far
set moves {}
set shifts {}
dict for {pin entry} $table {
  if {[lindex $entry 0] ne "register" || ![dict exists $base $pin]} {
    continue
  }
  set before [dict get $base $pin]
  lappend moves [expr {abs([lindex $before 1] - [lindex $entry 1]) + abs([lindex $before 2] - [lindex $entry 2])}]
  lappend shifts [expr {[lindex $entry 8 [corner_index $corner]] - [lindex $before 8 [corner_index $corner]]}]
}
set moves [lsort -real $moves]
say
say [format "registers in both %d: moved %.1f um at the median, %.1f um at most; arrival change at %s %.1f to %.1f ps, mean %.1f" \
  [llength $moves] [lindex $moves [expr {[llength $moves] / 2}]] [lindex $moves end] $corner \
  [tcl::mathfunc::min {*}$shifts] [tcl::mathfunc::max {*}$shifts] [expr {[tcl::mathop::+ {*}$shifts] / [llength $shifts]}]]
close $report
