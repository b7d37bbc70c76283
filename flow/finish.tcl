source flow/settings.tcl
stage_hook finish
load_views
read_db $result_dir/6_eco.odb

# Fill cells of every threshold flavour, so that each gap takes the implant of its neighbours, and no
# decap, which would need spacing to the routed wires.
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER* [$master getName]]} {
      lappend fillers [$master getName]
    }
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
check_spares

save_stage final
write_verilog -remove_cells [concat $tap_master $fillers] $result_dir/final.v
