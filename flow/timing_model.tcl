source flow/settings.tcl
stage_hook timing_model
set corner [setting MODEL_CORNER]
set grade [setting MODEL_GRADE]
set handoff [setting HANDOFF_DIR build/handoff]
set models [setting MODEL_DIR]
foreach lef $view_lefs {
  read_lef $lef
}
foreach lib [concat [setting MODEL_LIB_FILES] [setting MACRO_LIB_FILES]] {
  read_liberty $lib
}
read_db $result_dir/final.odb
read_sdc $models/model_$corner.sdc
set_propagated_clock [all_clocks]
read_spef $handoff/$design.spef

# each grade's libraries are named by grade, so a chip's session can load both sets
write_timing_model -library_name ${design}_mclk${grade}_$corner $models/${design}_$corner.lib
