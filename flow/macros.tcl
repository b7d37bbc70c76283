proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set insts {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend insts [lindex $pair 1]
  }
  return $insts
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc put_macro {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  set margin [expr {round($::macro_halo * $dbu)}]
  $inst setHalo $margin $margin $margin $margin
  puts [format "macro: %-48s %-16s %-3s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] $orient $x $y]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# macro pins lie on M4, so a macro moves in steps of its track pitch
set track_step [expr {[[[$block getTech] findLayer M4] getPitch] / double($dbu)}]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

# trace banks: two rows of two mirrored pairs in the east, flush with the north and south edges
set banks [macros_of $block $bank_master]
set fifos [macros_of $block $fifo_master]
if {[llength $banks] != 8 || [llength $fifos] != 3} {
  error "floorplan: expected 8 $bank_master and 3 $fifo_master, found [llength $banks] and [llength $fifos]"
}
set bank_width [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($dbu)}]
set pair_width [expr {2 * $bank_width + $bank_channel}]
set banks_llx [expr {$core_urx - 2 * $pair_width}]
set row_y [list [expr {$core_ury - $bank_height}] $core_lly]
set channel_mouths {}
foreach row {0 1} {
  set y [lindex $row_y $row]
  foreach pair {0 1} {
    set x [expr {$banks_llx + $pair * $pair_width}]
    set mirrored [lindex $banks [expr {4 * $row + 2 * $pair}]]
    set plain [lindex $banks [expr {4 * $row + 2 * $pair + 1}]]
    put_macro $mirrored $x $y MY
    put_macro $plain [expr {$x + $bank_width + $bank_channel}] $y R0
    set mouth_y [expr {$row == 0 ? $y : $y + $bank_height}]
    lappend channel_mouths [list [expr {$x + $bank_width}] [expr {$mouth_y - $channel_mouth_depth}] \
      [expr {$x + $bank_width + $bank_channel}] [expr {$mouth_y + $channel_mouth_depth}]]
  }
}

# record fifos: one column west of the banks, pins facing the logic, first fifo at the top
set fifo_width [expr {[[[lindex $fifos 0] getMaster] getWidth] / double($dbu)}]
set fifo_height [expr {[[[lindex $fifos 0] getMaster] getHeight] / double($dbu)}]
set fifo_x [expr {$banks_llx - $fifo_to_banks - $fifo_width}]
set fifo_gap [expr {($core_ury - $core_lly - 3 * $fifo_height) / 4.0}]
set index 0
foreach fifo $fifos {
  set y [expr {$core_ury - ($index + 1) * ($fifo_gap + $fifo_height)}]
  put_macro $fifo $fifo_x [snap_down $y $track_step] R0
  incr index
}

# soft blockages keep general logic out of the bank channel mouths
foreach box $channel_mouths {
  lassign $box x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
}
puts "macro: [llength $channel_mouths] soft blockages over the bank channel mouths"
