# The worst setup path of each class of paths that mclk bounds, on a netlist with its parasitics and
# one mode's constraints at one corner: mclk register to register, SRAM pins, clock gate enables,
# memory-port inputs and outputs, crossings into and out of mclk, reset inputs and scan ports.
# A class whose path cannot be found is written as "none" and ends the session with an error, since
# every class exists in this design.
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "mclk_classes: $name is not set"
  }
  return $default
}

set design [setting DESIGN_NAME hawea_dbg]
set corner [setting CLASS_CORNER SS]

foreach lef [concat [setting TECH_LEF] [setting SC_LEF] [setting ADDITIONAL_LEFS]] {
  read_lef $lef
}
foreach lib [string map [list _SS_ _${corner}_] [setting SLOW_LIB_FILES]] {
  read_liberty $lib
}
foreach lib [setting MACRO_LIB_FILES] {
  read_liberty $lib
}
read_verilog [setting CLASS_NETLIST]
link_design $design
read_spef [setting CLASS_SPEF]
foreach sdc [setting CLASS_SDC] {
  read_sdc $sdc
}

# the tool set's own settings for the session, where it has any
if {[info exists ::env(PNR_HOOK_DIR)] && [file exists $::env(PNR_HOOK_DIR)/mclk_classes.tcl]} {
  source $::env(PNR_HOOK_DIR)/mclk_classes.tcl
}

set mclk_registers [all_registers -clock mclk -edge_triggered]
set sram_cells [get_cells -filter "ref_name =~ fake*"]
set sram_inputs [get_pins -of_objects $sram_cells -filter "direction == input"]
set sram_outputs [get_pins -of_objects $sram_cells -filter "direction == output"]
set gate_enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == ENA"]

set classes [list \
  "mclk register to register" [list -from $mclk_registers -to [all_registers -clock mclk -data_pins]] \
  "into SRAM pins" [list -to $sram_inputs] \
  "from SRAM pins" [list -through $sram_outputs] \
  "clock gate enables" [list -to $gate_enables -from [get_clocks mclk]] \
  "memory-port inputs" [list -from [get_ports -filter "direction == input" mem*]] \
  "memory-port outputs" [list -to [get_ports -filter "direction == output" mem*]] \
  "crossings into mclk" [list -from [all_registers -clock {cclk fclk}] -to [all_registers -clock mclk -data_pins]] \
  "crossings out of mclk" [list -from $mclk_registers -to [all_registers -clock {cclk fclk} -data_pins]] \
  "reset inputs" [list -from [get_ports {mrst_n crst_n frst_n}]] \
  "scan inputs in func" [list -from [get_ports scan_in*]] \
  "scan outputs in func" [list -to [get_ports scan_out*]] \
]

set report [open [setting CLASS_REPORT] w]
puts $report [format "%-26s %9s  %s" "class ($corner)" "slack ps" "worst path"]
set missing 0
foreach {name arguments} $classes {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$arguments]
  if {[llength $paths] == 0} {
    puts $report [format "%-26s %9s" $name none]
    incr missing
    continue
  }
  set path [lindex $paths 0]
  set start [get_full_name [$path startpoint]]
  set end [get_full_name [$path endpoint]]
  puts $report [format "%-26s %9.1f  %s -> %s" $name [expr {[$path slack] * 1e12}] $start $end]
}

# how many mclk register endpoints lie under each slack, the count that a shorter period turns into work
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 200 \
  -from $mclk_registers -to [all_registers -clock mclk -data_pins]]
foreach limit {0 25 50 75 100 125 150 175 200} {
  set count 0
  foreach end $ends {
    if {[$end slack] * 1e12 < $limit} {
      incr count
    }
  }
  puts $report [format "mclk register endpoints under %3d ps: %d" $limit $count]
}
close $report
if {$missing} {
  error "mclk_classes: $missing classes without a path"
}
