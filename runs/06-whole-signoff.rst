Run 6: whole sign-off after the grid, port and shift fixes
==========================================================

``make signoff SIGNOFF_FLAGS=--record`` on commit ``c5e5a79`` rebuilt
nothing (every stage was current) and ran the whole sign-off, then the
project's own checks. The sign-off took 29 minutes on 15 cores. Verdict:
SIGNOFF FAIL, 27 checks passed, one failed.

::

    FAIL  electrical   10 of 13 items passed
            fail slew/func/SS: 39 pins over; worst rebuffer332/A 0.3338 ns (at most 0.32)
            fail slew/shift/SS: 39 pins over; worst rebuffer332/A 0.3338 ns (at most 0.32)
            fail port_buffers: 3 ports meet logic with no buffer or pad between:
            ahb_hresp, crst_n, frst_n
    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed      (VDD 2.49%, VSS 2.13%)
    PASS  clocks       16 of 16 items passed
    figures: synth_cells=53006 core_area_um2=29263 cell_area_um2=9396.4
    power_mw=79.887 setup_slack_ns=0.051635 hold_slack_ns=0.004882

Every other check passed: lock, size, placement, design, structure, bench,
coverage, grid, equiv, rtl, parasitics, corners, crossings, lvs, macros,
gatesim, power, drc, routing, mutants, ir, clocks, exceptions, sdc,
constrained and goals. The figures went to ``runs/signoff.csv``.

Against run 5, the macro grid took the worst drop from 4.61% to 2.49%, the
shift-mode hold misses on the chain heads are gone (worst hold over every
mode and corner +4.9 ps), and the outline now gives 53.9% utilization.

The slew miss is one SE net of the ``scan_en`` tree, an INVx2 driving 39
pins. ``scan_en`` is held by case analysis in both modes, and the flow's
timer gives such a net no slew, so no repair ever saw it. The three
unbuffered ports go straight into the reset synchronizers' set pins or
leave from the HRESP gate, which the placement stage's port buffers did not
cover. Both are fixed in the ECO stage on the routed database (run 7).

Own checks on the final netlist and layout (``make own-checks``): scan shift
through 24 chains with no failing bit, banks and FIFO macros unchanged by a
shift and by an unload with reload, trace read-back equal after stop,
unload and reload; no control output unknown after reset in four states;
layout measurements below.

=====================  ======  ======  ======
figure                 SS      TT      FF
=====================  ======  ======  ======
insertion cclk, ps     224.0   163.6   130.1
insertion fclk, ps     233.6   167.4   131.1
insertion mclk, ps     215.4   162.9   135.1
skew cclk, ps          56.9    45.1    38.9
skew fclk, ps          55.5    41.4    33.7
skew mclk, ps          69.2    55.3    48.6
SRAM clock lead, ps    41.4    32.6    27.3
=====================  ======  ======  ======

Hold cells by path class (3,678 cells, 336.9 um2, 3.56% of standard-cell
area; a cell is classed by the worst hold path through it; "needed" counts
the cells whose path would fail at that corner without their own delay;
macro pins rest on the typical-only SRAM view and are estimates):

================  =========  ==========  =========  ======  ======  ======
class             cells      area um2    share %    needed  needed  needed
                                                    SS      TT      FF
================  =========  ==========  =========  ======  ======  ======
within a domain   1          0.07        0.00       0       0       0
macro pins        33         2.41        0.03       0       0       0
scan shift        250        18.75       0.20       0       0       0
I/O               3,394      315.63      3.33       20      45      301
================  =========  ==========  =========  ======  ======  ======

Worst hold slack by class at SS, TT and FF: within a domain 57.8, 35.0,
18.8 ps; macro pins 89.1, 46.4, 22.0 ps; scan shift 33.8, 20.4, 10.9 ps;
I/O 20.7, 17.3, 7.9 ps. Utilization 53.94%, core and die 2:1, SLVT 2.12% of
cells. These measurements were taken on the layout after the ECO of run 7,
which changed four cells and three port buffers.

The I/O class is the tap flops of the watched ports, whose minimum input
delay is 0 ps. Only 301 of its 3,394 hold cells are needed at the fast
corner: the repair pads to a margin, so the class costs about ten times
what the fast corner needs. Clocking the port registers earlier within the
clocks check's allowance would cut it; not tried.
