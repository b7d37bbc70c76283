# Mode func at one mclk grade. The grade's figures come from constraints/mclk_1066.sdc or
# constraints/mclk_1200.sdc, read ahead of this file; every other figure is the same at both grades.
foreach figure {mclk_grade mclk_period mclk_setup_uncertainty memory_max_delay memory_min_input_delay} {
  if {![info exists ::$figure]} {
    error "func.sdc: $figure is not set; read constraints/mclk_GRADE.sdc first"
  }
}
set cclk_period 1000
set fclk_period 1250
# A crossing is bounded by the faster period of its pair, a reset input and a scan port by the
# fastest of the three. One bound serves both mclk pairs, so it takes the tighter of their two
# bounds, which is the mclk period at both grades.
set fastest_period [expr {min($::mclk_period, $cclk_period, $fclk_period)}]
set mclk_crossing_bound [expr {min(min($::mclk_period, $cclk_period), min($::mclk_period, $fclk_period))}]
set cclk_fclk_bound [expr {min($cclk_period, $fclk_period)}]

# clocks
create_clock -name mclk -period $::mclk_period [get_ports mclk]
create_clock -name cclk -period $cclk_period [get_ports cclk]
create_clock -name fclk -period $fclk_period [get_ports fclk]

set_clock_uncertainty -setup $::mclk_setup_uncertainty [get_clocks mclk]
set_clock_uncertainty -setup 30.0 [get_clocks cclk]
set_clock_uncertainty -setup 37.5 [get_clocks fclk]
set_clock_uncertainty -hold 8.0 [get_clocks {mclk cclk fclk}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the two macros have only a typical view, so they take twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

# scan_en is raised only with the clocks stopped, so functional timing holds it low
set_case_analysis 0 [get_ports scan_en]

# every input is driven by a BUFx4 (RVT) and every output sees 4 fF
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl

# memory ports
set memory_inputs [get_ports -filter "direction == input" mem*]
set memory_outputs [get_ports -filter "direction == output" mem*]
set outside [at_mean_arrival mclk]
set_input_delay {*}$outside -max $::memory_max_delay $memory_inputs
set_input_delay {*}$outside -min $::memory_min_input_delay $memory_inputs
set_output_delay {*}$outside -max $::memory_max_delay $memory_outputs
set_output_delay {*}$outside -min 0 $memory_outputs

# cluster ports
set cluster_inputs [get_ports -filter "direction == input" cluster*]
set cluster_outputs [get_ports -filter "direction == output" cluster*]
set outside [at_mean_arrival cclk]
set_input_delay {*}$outside -max 450 $cluster_inputs
set_input_delay {*}$outside -min 0 $cluster_inputs
set_output_delay {*}$outside -max 450 $cluster_outputs
set_output_delay {*}$outside -min 0 $cluster_outputs

# fabric ports and ahb-lite
set fabric_inputs [get_ports -filter "direction == input" {fabric* ahb_*}]
set fabric_outputs [get_ports -filter "direction == output" {fabric* ahb_*}]
set outside [at_mean_arrival fclk]
set_input_delay {*}$outside -max 500 $fabric_inputs
set_input_delay {*}$outside -min 0 $fabric_inputs
set_output_delay {*}$outside -max 500 $fabric_outputs
set_output_delay {*}$outside -min 0 $fabric_outputs

# resets
# Each reset is asserted asynchronously and released through a two-flop synchronizer of its own
# domain, so it is bounded by the fastest period and has no hold check.
set_max_delay $fastest_period -ignore_clock_latency -from [get_ports {mrst_n crst_n frst_n}]
set_false_path -hold -from [get_ports {mrst_n crst_n frst_n}]

# crossings
# The three clocks are asynchronous. Every path between them ends in a two-flop synchronizer or in
# data that a Gray pointer or a handshake holds stable, so it is bounded by the faster period and has
# no hold check.
# cluster and fabric domains into mclk
set_max_delay $mclk_crossing_bound -ignore_clock_latency -from [get_clocks {cclk fclk}] -to [get_clocks mclk]
set_false_path -hold -from [get_clocks {cclk fclk}] -to [get_clocks mclk]
# mclk into the cluster and fabric domains
set_max_delay $mclk_crossing_bound -ignore_clock_latency -from [get_clocks mclk] -to [get_clocks {cclk fclk}]
set_false_path -hold -from [get_clocks mclk] -to [get_clocks {cclk fclk}]
# cluster and fabric domains, both ways
set_max_delay $cclk_fclk_bound -ignore_clock_latency -from [get_clocks cclk] -to [get_clocks fclk]
set_false_path -hold -from [get_clocks cclk] -to [get_clocks fclk]
set_max_delay $cclk_fclk_bound -ignore_clock_latency -from [get_clocks fclk] -to [get_clocks cclk]
set_false_path -hold -from [get_clocks fclk] -to [get_clocks cclk]

# event FIFO pointers, both ways
# A writer frees an entry only when the read pointer has come back through its synchronizer. The
# depth of each event FIFO covers that round trip while mclk runs only if both pointer paths stay
# within this bound, so they take it in place of the crossing bound above.
set event_pointer_bound 300
foreach fifo {u_cluster_events u_fabric_events} {
  set_max_delay $event_pointer_bound -ignore_clock_latency \
    -from [get_cells $fifo.write_pointer*] -to [get_cells $fifo.pointer_sync.first_stage*]
  set_max_delay $event_pointer_bound -ignore_clock_latency \
    -from [get_cells $fifo.read_pointer*] -to [get_cells $fifo.read_pointer_sync.first_stage*]
}

# scan ports
# scan_in and scan_out carry nothing while scan_en is low. A nominal mclk budget times the chain
# ends, and a bound that holds for chains of every domain replaces it, with no hold check.
set outside [at_mean_arrival mclk]
set_input_delay {*}$outside 0 [get_ports scan_in*]
set_output_delay {*}$outside 0 [get_ports scan_out*]
set_max_delay $fastest_period -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay $fastest_period -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
