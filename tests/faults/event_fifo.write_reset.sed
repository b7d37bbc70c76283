# the event FIFOs' write enable takes the domain's reset straight from its reset synchronizer again
# (run on rtl/event_fifo.sv and rtl/hawea_dbg.sv)
s/^\(  input  logic             write_clk,\)$/\1\n  input  logic             write_reset,/
s/^  assign write = !write_isolated /  assign write = !write_reset \& !write_isolated /
s/^\(    \.write_clk      (cclk),\)$/\1\n    .write_reset    (cluster_reset),/
s/^\(    \.write_clk      (fclk),\)$/\1\n    .write_reset    (fabric_reset),/
