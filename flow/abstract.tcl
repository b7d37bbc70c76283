source flow/settings.tcl
stage_hook abstract
load_views
read_db $result_dir/final.odb
set handoff [setting HANDOFF_DIR build/handoff]
file mkdir $handoff

write_abstract_lef $handoff/$design.written.lef
# the kit has one set of extraction rules, so one file serves every corner
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff/$design.spef
