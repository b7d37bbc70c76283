Run 16: spare cells and revision cells
=====================================

The flow now places 33 spare groups after global placement and scan
stitching, and fixes each revision bit's tie-high and tie-low cells side by
side beside the cell that reads the bit. This run built the layout from
commit ``6a89eb2`` to the GDS and tried the sign-off's logic and timing groups
on it, to learn whether spare flops with a tied clock pass. The machine had
15 cores and the flow's thread count was pinned at 4. ``make final`` took
612 s from the floorplan on, and a second build gave the same final DEF byte
for byte.

Groups
------

The spares stage reads the macros, their halos, the soft blockages over the
bank channel mouths, the rows and the pin rows at the die edges from the
database, and places the groups as follows.

================================  ======  ==========================================
place                             groups  rule
================================  ======  ==========================================
grid west of the banks            25      one in each of 5 x 5 tiles of 29.99 x 24.19 um
vertical bank channels            4       one in each, in the stretch clear of the mouth
merge channel                     4       one in each of 4 tiles of 22.72 um
================================  ======  ==========================================

Five grid tiles lie over the record FIFOs. Their groups stand at the free spot
of the tile that leaves its farthest point nearest to a group, at most
12.05 um from the tile's middle. A group holds 1.40 um2 of cells, and all 33
hold 46.19 um2. No cell of the placed or routed layout is farther than
28.70 um from the middle of a group's fixed cells (a tap at 129.11, 2.29 um).

Trial
-----

``signoff run signoff/hawea_dbg_1200.toml --only logic,timing`` took 1,113 s.
Every check passed but crossings. The sign-off accepts spare flops whose
clock, data, scan input and scan enable are tied low, with no entry in the
configuration. It leaves them out of the registers it compares and of the
clock pins it times:

.. code-block:: text

   constrained  registers: 0 registers are clocked in no mode
   constrained  clock/func: 0 register clock pins have no clock
   constrained  endpoints/func: 0 endpoints are unconstrained
   crossings    clocked/func: 0 registers whose clock pin can switch and takes no clock of the SDC
   clocks       slew/func/TT: 33.208 ps (at most 60) ...; 0 of 11928 pins over
   equiv        registers: 11928 of 11928 registers' next states proved equal to the synthesised netlist
   structure    constant_output: 0 unlisted constant outputs

The tied clock was therefore kept, and the spare flops are not clocked from a
leaf net. The equivalence check of the placed netlist passes as it stands.

The crossings check failed on one item, which the spares do not cause:

.. code-block:: text

   fail synchroniser/g_port[*].u_stall.stopped: g_record_fifo[0].u_fifo.write_gray[5] reaches scan_out[9], which is no flip-flop

Chain 9 now ends on ``g_record_fifo[0].u_fifo.write_gray[5]``, a register
that the synchroniser entry lists as a source, so its path to ``scan_out[9]``
in func is taken by that entry before the entry for the scan outputs. The
chain list is the same in a build of commit ``556918b`` without spares, since
the chains are stitched before the spares stage. The revision cells changed
the netlist, and with it the placement that orders the chains. It is not
fixed here.

Result
------

``signoff run signoff/hawea_dbg_1200.toml --only slack,electrical,clocks,layout``
took 1,098 s, and every check passed (antenna is not applicable on the kit).
The project's own checks on the final layout passed in 64 s: scan shift
through all 24 chains, X after reset and the layout measures at both grades.
``make check`` and ``make check-spares-fault`` passed on the placed design.

The same layout without spares was built from commit ``556918b`` for
comparison (sign-off slack only).

===========================  ==========================  ==========================
figure                       ``556918b``, no spares      ``6a89eb2``, spares
===========================  ==========================  ==========================
standard cells, routed       62,875, 9,432.2 um2         62,825, 9,460.5 um2
utilization                  53.83%                      53.93%
hold cells                   1,466                       1,289
setup, func, SS              +55.8 ps (compressor 3)     +12.9 ps (``mem0_ready``)
hold, func, FF               +2.8 ps                     +2.7 ps
port buffers of the repair   4                           11
===========================  ==========================  ==========================

The worst setup path now runs from ``mem0_ready`` through the routed repair's
buffer on that port to port 12's stall flop. Hold repair left that input
unbuffered in this placement, so the routed repair gave it a BUFx4 of 50 ps.
It passes, but by less than the flow's setup margin of 15 ps.

Not run: DRC, LVS, the bench, gate-level simulation and the sign-off at
1066 MHz.
