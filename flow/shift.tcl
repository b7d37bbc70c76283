source flow/settings.tcl
stage_hook shift
source flow/corners.tcl
read_db $result_dir/4_cts.odb
set ::clock_tree_built 1
set sdc_file [setting SHIFT_SDC_FILE constraints/shift.sdc]
load_timing
set_propagated_clock [all_clocks]
# Sign-off picks the register that stands for the mean scan_clk arrival at each corner on its own,
# and over three trees that choice moves the scan inputs by up to 30 ps, so the flow times them that
# much earlier than the constraints do.
set_input_delay -min -30 {*}[at_mean_arrival scan_clk] [get_ports scan_in*]
estimate_parasitics -placement
set block [ord::get_db_block]
set reports $result_dir/reports
file mkdir $reports

# worst shift hold of each chain, over the scan inputs of its flops
proc chain_hold {chain_file report} {
  set out [open $report w]
  puts $out [format "%-5s %-6s %6s %10s %8s" chain domain flops "worst ps" failing]
  set in [open $chain_file r]
  set chains {}
  while {[gets $in line] >= 0} {
    set words [split [string trim $line]]
    if {[llength $words] == 0 || [string index $line 0] eq "#"} {
      continue
    }
    if {[lindex $words 0] eq "chain"} {
      lassign $words - index - domain - length
      set worst {}
      set failing 0
      continue
    }
    if {[lindex $words 0] eq "end"} {
      continue
    }
    set slack [get_property [sta::find_pin "[lindex $words 0]/SI"] slack_min]
    set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
    if {$slack < 0} {
      incr failing
    }
    dict set chains $index [list $domain $length $worst $failing]
  }
  close $in
  set failing_chains 0
  dict for {index entry} $chains {
    lassign $entry domain length worst failing
    puts $out [format "%-5s %-6s %6d %10.1f %8d" $index $domain $length $worst $failing]
    if {$failing > 0} {
      incr failing_chains
    }
  }
  close $out
  puts "shift: [dict size $chains] chains, $failing_chains with hold misses, listed in $report"
}

set chain_file $result_dir/chains.txt
chain_hold $chain_file $reports/4_shift_chains_before_repair.rpt
report_worst_slack -min
report_tns -min

set cells_before [llength [$block getInsts]]
set area_before [rsz::design_area]
repair_hold $shift_hold_margin
puts [format "shift: hold repair added %d cells, %.2f um2" [expr {[llength [$block getInsts]] - $cells_before}] \
  [expr {([rsz::design_area] - $area_before) * 1e12}]]
detailed_placement
check_placement -verbose
global_connect
check_spares

save_stage 4_shift
estimate_parasitics -placement
chain_hold $chain_file $reports/4_shift_chains.rpt
report_worst_slack -min
report_worst_slack -max
