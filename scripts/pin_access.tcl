source flow/settings.tcl
stage_hook pin_access
set abstract [setting PIN_ACCESS_LEF]
set report [setting PIN_ACCESS_REPORT]
# a multiple of the M4 and M5 pitches, so that the block's pins fall on the tracks of the level around it
set margin_um 4.32

read_lef [setting TECH_LEF]
read_lef $abstract

# a surrounding level with the block in its middle and one port facing each signal pin
set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set margin [expr {round($margin_um * $dbu)}]
set master [$db findMaster $design]
if {$master eq "NULL"} {
  error "pin access: $abstract holds no macro $design"
}
set width [$master getWidth]
set height [$master getHeight]

set chip [odb::dbChip_create $db]
set block [odb::dbBlock_create $chip pin_access_top]
$block setDieArea [odb::new_Rect 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
set instance [odb::dbInst_create $block $master block]
$instance setOrigin $margin $margin
$instance setPlacementStatus FIRM

set nets 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set net [odb::dbNet_create $block $name]
  [$instance findITerm $name] connect $net
  set port [odb::dbBTerm_create $net $name]
  $port setIoType [expr {[$mterm getIoType] eq "OUTPUT" ? "INPUT" : "OUTPUT"}]
  set bpin [odb::dbBPin_create $port]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set x1 [$box xMin]
      set y1 [$box yMin]
      set x2 [$box xMax]
      set y2 [$box yMax]
      # the port stands on the surrounding level's edge, on the pin's track and layer
      if {$x1 == 0} {
        set shape [list 0 [expr {$y1 + $margin}] [expr {$x2 - $x1}] [expr {$y2 + $margin}]]
      } elseif {$x2 == $width} {
        set shape [list [expr {$width + 2 * $margin - ($x2 - $x1)}] [expr {$y1 + $margin}] [expr {$width + 2 * $margin}] [expr {$y2 + $margin}]]
      } elseif {$y1 == 0} {
        set shape [list [expr {$x1 + $margin}] 0 [expr {$x2 + $margin}] [expr {$y2 - $y1}]]
      } elseif {$y2 == $height} {
        set shape [list [expr {$x1 + $margin}] [expr {$height + 2 * $margin - ($y2 - $y1)}] [expr {$x2 + $margin}] [expr {$height + 2 * $margin}]]
      } else {
        error "pin access: $name is not on an edge of the block"
      }
      odb::dbBox_create $bpin [$box getTechLayer] {*}$shape
    }
  }
  $bpin setPlacementStatus PLACED
  incr nets
}

source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal [setting PIN_ACCESS_LAYERS M2-M7]
global_route -allow_congestion -critical_nets_percentage 0
detailed_route -output_drc [file rootname $report].drc.rpt -droute_end_iter 10

# every net wired from its port to the block, with no rule broken
set unrouted {}
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
set markers 0
if {[file exists [file rootname $report].drc.rpt]} {
  set handle [open [file rootname $report].drc.rpt]
  foreach line [split [read $handle] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $handle
}
set handle [open $report w]
puts $handle "pin access: $nets signal pins of $design routed from a surrounding level, [llength $unrouted] without wires, $markers routing markers"
if {[llength $unrouted] > 0} {
  puts $handle "without wires: [lrange $unrouted 0 9]"
}
close $handle
