source flow/settings.tcl
stage_hook place
load_views
read_db $result_dir/1_floorplan.odb
load_timing

global_placement -timing_driven -density $place_density
# chains are ordered on legal places, so that later moves stay small
detailed_placement
source flow/scan_stitch.tcl

# port buffers
# Every input that meets more than a tap flop gets a buffer at its pin. Header inputs go into their
# tap flop alone and keep none, since nothing stands ahead of the tap flops.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || $net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  set load [lindex $loads 0]
  if {[llength $loads] == 1 && [[[$load getInst] getMaster] isSequential] && [[$load getMTerm] getName] eq "D"} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell -buffer_name port_buffer -net_name port_net \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  incr buffered
}
puts "place: $buffered input ports buffered"

estimate_parasitics -placement
# scan_en is held by case analysis in func and still needs a buffer tree for its ten thousand loads
repair_design -case_ports

save_stage 2_place 0
