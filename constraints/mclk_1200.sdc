# mclk grade of 1200 MHz, the DFI clock of LPDDR5X-9600 controllers
# Every figure of the grade stands here once; constraints/func.sdc reads them and derives the bounds
# that follow from the mclk period. Times in ps.
set ::mclk_grade 1200
set ::mclk_period 833
# 3% of the period
set ::mclk_setup_uncertainty 25.0
# memory ports: 65% of the period outside the block, in and out
set ::memory_max_delay 541.5
set ::memory_min_input_delay 30
