source flow/settings.tcl
stage_hook spares
load_views
read_db $result_dir/2_place.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_of {name} {
  set master [$::db findMaster $name$::spare_cell_suffix]
  if {$master eq "NULL"} {
    error "spares: no cell $name$::spare_cell_suffix"
  }
  return $master
}

# revision cells, each bit's pair and the cells that read it
set revision_bits {}
foreach inst [$block getInsts] {
  if {[regexp $revision_pattern [$inst getName] -> bit level]} {
    dict set revision_bits $bit $level $inst
  }
}
if {[dict size $revision_bits] == 0} {
  error "spares: no revision cell matches $revision_pattern"
}

# floorplan for the site search
set floorplan_file $result_dir/spare_floorplan.txt
set out [open $floorplan_file w]
set core [$block getCoreArea]
set first_row [lindex [$block getRows] 0]
puts $out "dbu $dbu"
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
puts $out "site [[$first_row getSite] getWidth] [[$first_row getSite] getHeight]"
puts $out "pitch [expr {round($spare_pitch * $dbu)}]"
foreach row [$block getRows] {
  set box [$row getBBox]
  puts $out "row [$box xMin] [$box yMin] [$box xMax] [$row getOrient]"
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "blocked [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set halo [$inst getHalo]
    set margin [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
    set kind [expr {[[$inst getMaster] getName] eq $bank_master ? "bank" : "other"}]
    puts $out "macro $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax] $margin"
  } elseif {[$inst isFixed]} {
    puts $out "fixed [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  } else {
    puts $out "cell [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
  }
}
set line 0
foreach cells $spare_rows {
  set width 0
  foreach {cell role} $cells {
    incr width [[master_of $cell] getWidth]
  }
  puts $out "layout $line $width"
  incr line
}
dict for {bit pair} $revision_bits {
  set width 0
  set readers {}
  foreach level {high low} {
    set inst [dict get $pair $level]
    incr width [[$inst getMaster] getWidth]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend readers [$load getInst]
          }
        }
      }
    }
  }
  if {[llength $readers] == 0} {
    error "spares: nothing reads revision bit $bit"
  }
  set x 0
  set y 0
  foreach reader $readers {
    set box [$reader getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $readers]
  puts $out "revision $bit [expr {round($x / $count)}] [expr {round($y / $count)}] $width"
}
close $out

set places_file $result_dir/spare_places.txt
exec python3 flow/spare_sites.py $floorplan_file $places_file >@ stdout 2>@ stderr

# groups: the gates and the tie fixed and kept, every input on the group's tie, every output open
proc place_cell {inst x y orient status} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}

set row_height [[$first_row getSite] getHeight]
set list_file $result_dir/spares.txt
set list [open $list_file w]
set area 0.0
set kinds {}
set in [open $places_file r]
while {[gets $in line] >= 0} {
  set words [split $line]
  if {[lindex $words 0] eq "group"} {
    lassign $words - group kind x y
    set orients [lrange $words 5 end]
    set prefix spare_$group
    set tie [odb::dbInst_create $block [master_of $spare_tie_cell] ${prefix}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $tie_net
      }
    }
    puts $list "group $group $kind [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
    set cell_y $y
    foreach cells $spare_rows orient $orients {
      set cell_x $x
      foreach {cell role} $cells {
        set master [master_of $cell]
        if {$cell eq $spare_tie_cell} {
          set inst $tie
          set use tie
        } else {
          set inst [odb::dbInst_create $block $master ${prefix}_$role]
          set use [expr {[$master isSequential] ? "flop" : "gate"}]
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect $tie_net
            }
          }
        }
        puts $list "$use [$inst getName] [$master getName] $group"
        # the flops stay movable and free of dont_touch, which would stop the tree builder (ODB-0370)
        place_cell $inst $cell_x $cell_y $orient [expr {$use eq "flop" ? "PLACED" : "FIRM"}]
        if {$use ne "flop"} {
          $inst setDoNotTouch 1
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr cell_x [$master getWidth]
      }
      incr cell_y $row_height
    }
    $tie_net setDoNotTouch 1
    dict incr kinds $kind
  } elseif {[lindex $words 0] eq "revision"} {
    lassign $words - bit x y orient
    set pair [dict get $revision_bits $bit]
    foreach level {high low} {
      set inst [dict get $pair $level]
      place_cell $inst $x $y $orient FIRM
      $inst setDoNotTouch 1
      set role open
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
          $net setDoNotTouch 1
          foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
              set role drives
            }
          }
        }
      }
      puts $list "revision $bit [$inst getName] [[$inst getMaster] getName] $role"
      incr x [[$inst getMaster] getWidth]
    }
  }
}
close $in
close $list
global_connect

puts [format "spares: %d groups (%s), %.2f um2 of cells" [tcl::mathop::+ {*}[dict values $kinds]] \
  [join [lmap {kind count} $kinds {format "%d %s" $count $kind}] ", "] $area]
if {$area > $spare_area_limit} {
  error [format "spares: %.2f um2 of spare cells, more than %.1f um2" $area $spare_area_limit]
}
check_spares $list_file

save_stage 2_spares 0
