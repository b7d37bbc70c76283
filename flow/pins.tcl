proc edge_order {names patterns clocks} {
  set data {}
  foreach pattern $patterns {
    lappend data {*}[lsort -dictionary [lsearch -all -inline -glob $names $pattern]]
  }
  set middle [expr {[llength $data] / 2}]
  return [linsert $data $middle {*}$clocks]
}

proc place_edge {block edge layer names low high} {
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[$block getTech] findLayer $layer]]
  set die [$block getDieArea]
  if {$edge in {bottom top}} {
    set tracks [$grid getGridX]
    set fixed [expr {$edge eq "bottom" ? [$die yMin] : [$die yMax]}]
  } else {
    set tracks [$grid getGridY]
    set fixed [expr {$edge eq "left" ? [$die xMin] : [$die xMax]}]
  }
  set low_dbu [expr {round($low * $dbu)}]
  set high_dbu [expr {round($high * $dbu)}]
  set usable {}
  foreach track $tracks {
    if {$track >= $low_dbu && $track <= $high_dbu} {
      lappend usable $track
    }
  }
  set count [llength $names]
  if {$count > [llength $usable]} {
    error "pins: $count pins do not fit on the $edge edge between $low and $high um"
  }
  set step [expr {double([llength $usable]) / $count}]
  set index 0
  foreach name $names {
    set along [lindex $usable [expr {int(($index + 0.5) * $step)}]]
    if {$edge in {bottom top}} {
      set location [list [expr {$along / double($dbu)}] [expr {$fixed / double($dbu)}]]
    } else {
      set location [list [expr {$fixed / double($dbu)}] [expr {$along / double($dbu)}]]
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  puts [format "pins: %4d on the %-6s edge, %s, %.2f to %.2f um, every %.3f um" \
    $count $edge $layer $low $high [expr {($high - $low) / $count}]]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set core_mid [expr {($core_lly + $core_ury) / 2.0}]

set names {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend names [$bterm getName]
  }
}

# the bank block bounds the north and south pin rows, and its merge channel holds the east pins
set banks_llx [expr {[[$block getDieArea] xMax] / double($dbu)}]
set channel_low $core_lly
set channel_high $core_ury
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} {
    continue
  }
  set box [$inst getBBox]
  set banks_llx [expr {min($banks_llx, [$box xMin] / double($dbu))}]
  if {[$box yMax] / double($dbu) < $core_mid} {
    set channel_low [expr {max($channel_low, [$box yMax] / double($dbu))}]
  } else {
    set channel_high [expr {min($channel_high, [$box yMin] / double($dbu))}]
  }
}

set south [edge_order $names {mem*} {mclk mrst_n}]
set north [edge_order $names {cluster*} {cclk crst_n}]
set west [lreverse [edge_order $names {fabric* ahb_*} {fclk frst_n}]]
set east [edge_order $names {scan_en scan_in* scan_out*} {}]
set placed [concat $south $north $west $east]
foreach name $names {
  if {[lsearch -exact $placed $name] < 0} {
    error "pins: port $name matches no edge"
  }
}

place_edge $block bottom M5 $south [expr {$core_llx + $pin_corner_keepout}] [expr {$banks_llx - $macro_halo}]
place_edge $block top M5 $north [expr {$core_llx + $pin_corner_keepout}] [expr {$banks_llx - $macro_halo}]
place_edge $block left M4 $west [expr {$core_lly + $pin_corner_keepout}] [expr {$core_ury - $pin_corner_keepout}]
place_edge $block right M4 $east [expr {$channel_low + $macro_halo}] [expr {$channel_high - $macro_halo}]
