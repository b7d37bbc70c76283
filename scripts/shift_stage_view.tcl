source flow/settings.tcl
if {[info exists ::env(PNR_HOOK_DIR)] && [file exists $::env(PNR_HOOK_DIR)/shift_stage_view.tcl]} {
  source $::env(PNR_HOOK_DIR)/shift_stage_view.tcl
}
source flow/corners.tcl

# the clock tree layout as the shift stage reads it, before its hold repair
read_db $result_dir/4_cts.odb
set ::clock_tree_built 1
set sdc_file [setting SHIFT_SDC_FILE constraints/shift.sdc]
load_timing
set_propagated_clock [all_clocks]
set reference [at_mean_arrival scan_clk]
estimate_parasitics -placement
set shift_margin 10.0
set head_allowance 30.0

# hold slack of every end under the margin, with scan_in at its constrained time and as the stage times it
proc shift_ends {} {
  set found {}
  foreach end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 100] {
    set start [[[$end path] start_path] pin]
    set finish [get_full_name [$end pin]]
    set kind [expr {[string match */SI $finish] ? ([get_property $start is_port] ? "head" : "link") : "data"}]
    dict set found $finish [list $kind [expr {[$end slack] * 1e12}]]
  }
  return $found
}

set constrained [shift_ends]
set_input_delay -min -$head_allowance {*}$reference [get_ports scan_in*]
set staged [shift_ends]

set report [open [setting STAGE_REPORT] w]
puts $report "Shift hold before the shift stage's repair, on $result_dir/4_cts.odb with placement estimates, worst of both corners."
puts $report "The stage repairs every end under $shift_margin ps, with scan_in timed $head_allowance ps earlier than its constraint."
puts $report ""
puts $report [format "%-60s %-5s %12s %12s" endpoint kind constrained "as staged"]
set counts {}
dict for {finish entry} $staged {
  lassign $entry kind slack
  set plain [expr {[dict exists $constrained $finish] ? [lindex [dict get $constrained $finish] 1] : ""}]
  if {$slack < $shift_margin} {
    puts $report [format "%-60s %-5s %12s %12.1f" [string range $finish end-59 end] $kind \
      [expr {$plain eq "" ? "over 100" : [format %.1f $plain]}] $slack]
    dict incr counts "$kind under $shift_margin ps as staged"
  }
  if {$slack < 0} {
    dict incr counts "$kind under 0 ps as staged"
  }
  if {$plain ne "" && $plain < 0} {
    dict incr counts "$kind under 0 ps as constrained"
  }
}
puts $report ""
dict for {key count} [lsort -stride 2 $counts] {
  puts $report [format "%-40s %4d" $key $count]
}
close $report
