source flow/settings.tcl
stage_hook metal_route
load_views
set change_dir [setting CHANGE_DIR]
read_db $change_dir/connected.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc lines {path} {
  set file [open $path]
  set text [split [string trim [read $file]] "\n"]
  close $file
  return $text
}

set routed {}
foreach name [lines $change_dir/reroute.txt] {
  dict set routed $name {}
}
set choices {}
foreach line [lines $change_dir/branches.txt] {
  lassign $line name inst pin near
  dict set routed $name [list $inst $pin]
  dict set choices $name $near
}

# a scratch copy: only the changed nets are left, and a branch keeps only its new pin and the pin it joins
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $routed [$net getName]]} {
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
  }
}

proc join_branch {name choice} {
  set net [$::block findNet $name]
  lassign [dict get $::routed $name] inst pin
  lassign $choice near near_pin
  foreach iterm [$net getITerms] {
    set cell [[$iterm getInst] getName]
    if {!($cell eq $inst && [[$iterm getMTerm] getName] eq $pin)} {
      $iterm disconnect
    }
  }
  set target [[$::block findInst $near] findITerm $near_pin]
  if {$target eq "NULL"} {
    error "route: no pin $near/$near_pin"
  }
  $target connect $net
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set ::joined $name $choice
}

set joined {}
dict for {name pins} $routed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route: no net $name"
  }
  $net setDoNotTouch 0
  if {$pins ne ""} {
    join_branch $name [lindex [dict get $choices $name] 0]
  }
}

# the held wiring near the change
set count 0
foreach line [lines $change_dir/held_shapes.txt] {
  lassign $line layer x0 y0 x1 y1
  odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
  incr count
}
puts "route: [dict size $routed] nets, $count held shapes"

source $::platform/setRC.tcl
set layers [setting CHANGE_ROUTING_LAYERS M1-M4]
set_routing_layers -signal $layers -clock $layers

# A branch whose pin the held wiring crowds takes the next nearest pin of its net, up to four.
for {set attempt 0} {$attempt < 4} {incr attempt} {
  global_route -congestion_report_file $change_dir/congestion.rpt
  detailed_route -output_drc $change_dir/route_drc.rpt -verbose 1
  set report [open $change_dir/route_drc.rpt]
  set text [read $report]
  close $report
  set crowded {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    if {[dict exists $choices $name]} {
      lappend crowded $name
    }
  }
  if {[string trim $text] eq "" || $crowded eq ""} {
    break
  }
  foreach name [lsort -unique $crowded] {
    set next [lindex [dict get $choices $name] [expr {$attempt + 1}]]
    if {$next eq ""} {
      error "route: no pin of $name left to branch from"
    }
    puts "route: the branch of $name moves to [join $next /]"
    join_branch $name $next
  }
}
if {[string trim $text] ne ""} {
  error "route: the changed nets keep violations, see $change_dir/route_drc.rpt"
}
set out [open $change_dir/branches_joined.txt w]
dict for {name choice} $joined {
  lassign [dict get $routed $name] inst pin
  puts $out [list $name $inst $pin {*}$choice]
}
close $out
write_def $change_dir/routed.def
