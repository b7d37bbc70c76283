set input $::env(CELL_LIST_INPUT)
if {![file exists $input]} {
  error "cell_list: no file $input"
}

# a netlist takes the kit's views, a database holds its own
if {[file extension $input] eq ".v"} {
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
  }
  read_verilog $input
  link_design $::env(DESIGN_NAME)
} else {
  read_db $input
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(CELL_LIST_OUTPUT) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  puts $out [format "%s %s %s %.5f" [$inst getName] [$master getName] [$master getType] $area]
}
close $out
