source flow/settings.tcl
stage_hook detail_place
load_views
read_db $result_dir/2_spares.odb
load_timing

detailed_placement
# three rows at most, under the clearance that scan links keep from the macros
improve_placement -max_displacement 3
check_placement -verbose
check_spares

save_stage 3_detail_place
write_verilog -remove_cells [list $tap_master] $result_dir/3_detail_place.v

# timing at the slow corner
estimate_parasitics -placement
set reports $result_dir/reports
file mkdir $reports
set report $reports/3_detail_place_timing.rpt
report_tns > $report
report_wns >> $report
foreach clock [all_clocks] {
  set name [get_name $clock]
  set ends $reports/3_detail_place_$name.ends
  report_checks -path_delay max -path_group $name -format end -group_path_count 100000 -endpoint_path_count 1 > $ends
  set worst {}
  set total 0.0
  set count 0
  set failing 0
  set in [open $ends r]
  while {[gets $in line] >= 0} {
    if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} {
      set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
      incr count
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
  }
  close $in
  puts [format "timing: %-5s worst slack %8s ps, tns %9.1f ps, %d of %d endpoints failing" $name $worst $total $failing $count]
  report_checks -path_delay max -path_group $name -format full_clock_expanded >> $report
}
report_tns
report_wns

# every endpoint constrained and every supply pin on the grid
set setup_report $reports/3_detail_place_check_setup.rpt
check_setup -verbose -unconstrained_endpoints > $setup_report
set in [open $setup_report r]
set unconstrained [regexp -inline {There are ([0-9]+) unconstrained endpoints} [read $in]]
close $in
if {$unconstrained ne ""} {
  error "placement: [lindex $unconstrained 1] unconstrained endpoints, listed in $setup_report"
}
check_power_grid -net VDD
check_power_grid -net VSS
