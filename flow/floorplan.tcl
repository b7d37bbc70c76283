source flow/settings.tcl
stage_hook floorplan
load_views
read_verilog $netlist
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# core size from the netlist
set cell_area 0.0
set scan_extra 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^([A-Za-z0-9]+)(_ASAP7_75t_.*)$} [$master getName] -> base suffix] && [dict exists $scan_twins $base]} {
    set twin [[ord::get_db] findMaster [dict get $scan_twins $base]$suffix]
    set scan_extra [expr {$scan_extra + double([$twin getWidth] - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr flop_count
  }
}
set tap [[ord::get_db] findMaster $tap_master]
set row_height [expr {[$tap getHeight] / double($dbu)}]
set tap_area [expr {[$tap getWidth] / double($dbu) * $row_height}]
set routed_cells [expr {($cell_area + $scan_extra) * $growth_after_synthesis}]

# two passes, because the tap count follows the outline
set core_area [expr {($routed_cells + $macro_area) / $target_utilization}]
for {set pass 0} {$pass < 2} {incr pass} {
  set height [expr {sqrt($core_area / 2.0)}]
  set width [expr {2.0 * $height}]
  set taps [expr {($height / $row_height) * (ceil($width / (2 * $tap_distance)) + 1)}]
  set core_area [expr {($routed_cells + $macro_area + $taps * $tap_area) / $target_utilization}]
}

# two bank rows and a merge channel of two thirds of a bank between them
set bank_height [expr {[[[ord::get_db] findMaster $bank_master] getHeight] / double($dbu)}]
set least_height [expr {8.0 / 3.0 * $bank_height}]
set height [expr {max(sqrt($core_area / 2.0), $least_height)}]
set height [expr {ceil($height / $outline_step - 1e-9) * $outline_step}]
set width [expr {2.0 * $height}]
set core_llx $core_margin_x
set core_lly $core_margin_y
set core_urx [expr {$core_llx + $width}]
set core_ury [expr {$core_lly + $height}]
set die_urx [expr {$core_urx + $core_margin_x}]
set die_ury [expr {$core_ury + $core_margin_y}]

puts [format "outline: netlist cells %.1f um2 in %d instances, %d flops" $cell_area [llength [$block getInsts]] $flop_count]
puts [format "outline: scan twins add %.1f um2, growth to routing x%.2f gives %.1f um2" $scan_extra $growth_after_synthesis $routed_cells]
puts [format "outline: macros %.1f um2, taps about %.0f cells, %.1f um2" $macro_area $taps [expr {$taps * $tap_area}]]
puts [format "outline: core %.1f um2 needed at %.0f%%, core %.2f x %.2f um (%.1f um2), die %.2f x %.2f um" \
  $core_area [expr {100 * $target_utilization}] $width $height [expr {$width * $height}] $die_urx $die_ury]

# The die is fixed by the chip's floorplan, so the estimate above only reports. The measured
# utilization of the placed design is held to the target by the floorplan check.
lassign $fixed_die fixed_width fixed_height
set core_urx [expr {$fixed_width - $core_margin_x}]
set core_ury [expr {$fixed_height - $core_margin_y}]
set die_urx $fixed_width
set die_ury $fixed_height
set fixed_core [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]
puts [format "outline: the fixed die %.2f x %.2f um, estimated utilization %.1f%% of its core" \
  $die_urx $die_ury [expr {100 * $core_area * $target_utilization / $fixed_core}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_urx $die_ury] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

source flow/macros.tcl
source flow/pins.tcl

# taps
tapcell -tapcell_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
source flow/short_row_taps.tcl

source flow/pdn.tcl
source flow/scan_swap.tcl

# constraints after the swap, since some name the flops that it replaces
load_timing

save_stage 1_floorplan
