# one scan clock drives all three trees
create_clock -name scan_clk -period 10000 [get_ports {mclk cclk fclk}]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8.0 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the two macros have only a typical view, so they take twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

# shift mode holds scan_en high
set_case_analysis 1 [get_ports scan_en]

# every input is driven by a BUFx4 (RVT) and every output sees 4 fF
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl

# scan ports
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# functional ports
# While scan_en is high every scan flop loads its scan input and the macro enables are held low,
# so the functional inputs reach no register and the port logic outside ignores the outputs. They
# are only bounded by the scan period and have no hold check.
set functional_inputs [get_ports -filter "direction == input" {mem* cluster* fabric* ahb_*}]
set functional_outputs [get_ports -filter "direction == output" {mem* cluster* fabric* ahb_*}]
set_max_delay 10000 -ignore_clock_latency -from $functional_inputs
set_false_path -hold -from $functional_inputs
set_max_delay 10000 -ignore_clock_latency -to $functional_outputs
set_false_path -hold -to $functional_outputs

# resets
# Each reset is asserted asynchronously and released through a two-flop synchronizer, so it is
# bounded by the scan period and has no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {mrst_n crst_n frst_n}]
set_false_path -hold -from [get_ports {mrst_n crst_n frst_n}]
