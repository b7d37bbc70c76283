source flow/settings.tcl
stage_hook place
load_views
read_db $result_dir/1_floorplan.odb
load_timing

global_placement -timing_driven -density $place_density
# chains are ordered on legal places, so that later moves stay small
detailed_placement
source flow/scan_stitch.tcl

estimate_parasitics -placement
# scan_en is held by case analysis in func and still needs a buffer tree for its ten thousand loads
repair_design -case_ports

save_stage 2_place 0
