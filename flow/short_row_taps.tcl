set block [ord::get_db_block]
set db [ord::get_db]

# rows cut short beside a macro can be left without a tap
set tapped {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    set origin [$inst getLocation]
    dict lappend tapped [lindex $origin 1] [lindex $origin 0]
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $tapped [$box yMin]]} {
    foreach x [dict get $tapped [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {$found} {
    continue
  }
  set tap [odb::dbInst_create $block [$db findMaster $tap_master] TAP_[$row getName]]
  $tap setOrient [$row getOrient]
  $tap setLocation [$box xMin] [$box yMin]
  $tap setPlacementStatus LOCKED
  incr added
}
puts "taps: $added added in short rows"
