set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# libraries, macros last
read_liberty {*}$::env(SLOW_LIB_FILES)
read_liberty {*}$::env(MACRO_LIB_FILES)
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high $::env(TIEHI_CELL_AND_PORT) -low $::env(TIELO_CELL_AND_PORT)

# wires
read_lef -tech $::env(TECH_LEF)
read_lef {*}$::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# registers as written
# Registers that are constant or equal from reset on stay, because the sign-off
# comparison against the RTL pairs registers by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $::env(RESET_PORTS)

# sources
set includes {}
set sources {}
set list [open $::env(RTL_LIST)]
foreach line [split [read $list] \n] {
    regsub {(//|#).*} $line {} line
    foreach word $line {
        if {[string match "+incdir+*" $word]} {
            lappend includes {*}[lsearch -all -inline -not [lrange [split $word +] 2 end] {}]
        } else {
            lappend sources $word
        }
    }
}
close $list
set options {}
foreach folder $includes { lappend options -include $folder }
read_rtl -top $::env(DESIGN_NAME) {*}$options {*}$sources

# constraints
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $out/stages
write_netlist $out/$::env(DESIGN_NAME).v

# reports
file mkdir $out/reports
report_results > $out/reports/results.txt
report_estimate > $out/reports/estimate.txt
report_cell_usage > $out/reports/cells.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/electrical.txt
report_checks -group_path_count 1 -format end > $out/reports/slack.txt
report_checks -path_count 1 > $out/reports/worst_path.txt

# summary figures
set total 0
set buffers 0
set slvt 0
set macros 0
set area 0.0
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} {
        incr macros
        continue
    }
    incr total
    set area [expr {$area + [get_property $cell area]}]
    if {[get_property $cell is_buffer]} { incr buffers }
    if {[string match *_SL [get_property $cell ref_name]]} { incr slvt }
}
set summary [open $out/reports/summary.txt w]
puts $summary "cells $total"
puts $summary "macros $macros"
puts $summary "buffers $buffers"
puts $summary [format "cell_area_um2 %.1f" $area]
puts $summary [format "slvt_share %.3f" [expr {double($slvt) / $total}]]
set flops 0
foreach clock {mclk cclk fclk} {
    set registers 0
    foreach register [all_registers -clock $clock -edge_triggered -cells] {
        if {![get_property $register is_macro]} { incr registers }
    }
    incr flops $registers
    puts $summary "flops_$clock $registers"
    set slack 1e30
    foreach pin [all_registers -clock $clock -data_pins] {
        set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
    puts $summary [format "setup_slack_${clock}_ps %.1f" $slack]
}
puts $summary "flops $flops"
puts $summary [format "worst_setup_slack_ps %.1f" [worst_slack -max -as_given]]
close $summary
