Run 2: placement of the three-comparator netlist
================================================

The netlist of 53,412 cells (commit ``39382a8``) was placed on the outline
that the floorplan script derives from it: 30,988 um2 of core needed at 54%,
rounded to a core of 250.56 x 125.28 um and a die of 259.20 x 129.60 um, both
2:1 with the long edges north and south. The run was made from a clean
checkout with ``make synth place check early``, as CI does.

=========================  =================================================
figure                     value
=========================  =================================================
placed utilization         48.6% (cells 8,936 um2, macros 6,320 um2)
scan flops, chains         11,899 in 24 chains: cclk 10 x 508-509,
                           mclk 9 x 465-466, fclk 5 x 524-525
setup slack, SS, ideal     mclk +35.5 ps, cclk +74.2 ps, fclk +115.2 ps
clocks, after repair
floorplan check            every rule holds (18)
signoff --early            placement, sdc, constrained, exceptions pass
                           in both modes
equivalence                placed, stitched netlist equal to the RTL
                           (scan_en held at 0)
wall time                  9 min 42 s for synthesis to the placed
                           equivalence check, 8 min of it in signoff --early
=========================  =================================================

The worst mclk path starts at ``record_valid`` of a memory-port monitor and
ends in compressor 3's gap register, through the queue and round-robin
choice. Placement met every clock with ideal clocks and before hold repair,
so the RTL needed no further pipelining at this stage (the target was within
about 5% of each period: -47 ps mclk, -50 ps cclk, -62 ps fclk).

Placed utilization is below 54% because the outline allows 20% growth for
the clock trees, repair and hold buffers; 54% is judged on the routed design.

Not checked here: anything with a clock tree, hold, routing and extraction.
