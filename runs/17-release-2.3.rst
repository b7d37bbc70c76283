Run 17: release 2.3, freeze at wrap in metal and vias on release 2.2's layout
===============================================================================

Release 2.3 adds the freeze at wrap (``TRACE_CTRL`` bit 2) to release 2.2 by
a change in the metal and via layers alone. Every cell of release 2.2 keeps
its place, the change is wired from nine cells of spare group 5, and
``CONFIG`` [31:16] reads 0x0203 (Hawea-DBG specification, section Release
2.3: freeze at wrap).

The release run started from a clean clone of commit ``3009c26`` with an
empty build folder, on a machine with 15 cores, the flow's thread count pinned
at 4. It ran ``make release-2.3`` (6,036 s). That target built release
2.2's layout from the main line's sources, checked its final DEF against
run 16's (sha256 ``b35f40f3...``), applied ``eco/freeze_at_wrap.patch`` to a
copy under ``build/metal``, synthesized the copy and proved it equal to the
patched RTL, ran the patched bench and long runs at both grades, the
patch's faults and the model's self-test, made the change on a copy of
release 2.2's routed database, and then ran the whole sign-off of both
configurations with ``--record`` and the own checks, ``--release`` with both
configurations (each with ``-j 8`` and a folder of its own), and the hand-off
of the changed layout. Beside the ``--release`` runs it ran twelve DRC draws
(4,624 s), and afterwards ``make metal-paths`` and the pictures. Every step
exited 0. CI (``.ci/run`` with an empty ``HOME``) passed on a clean clone of
the same commit in 1,020 s beside the record run.

How the change was made
-----------------------

``make metal-layout`` runs four steps on a copy of release 2.2's final
database, each saved, in 33 s in all. The first connects the spares and
finds every object by query: the frozen register and its clock, the
next-state gates of frozen and read bit 2, the nets of the control write,
select, idle read, reset, write data bit 2 and "restart or not wrapped", the
nearest spare group and two chain links on one ungated mclk leaf. The second
reads, in the open OpenROAD, the wiring of every other net near the change
(tools/README.rst). The third routes the changed nets alone on M1 to M4 in a
scratch copy, with that wiring as 425,229 obstructions. The fourth splices
their wires into the layout and reads it back, with the routed repair's end
checks (placement, grid, routed, route violations, clocks).

.. code-block:: text

   frozen register u_trace_merge.frozen$_SDFF_PP0_ on clknet_leaf_53_mclk, buffered from mclk with no clock gate
   spare group spare_5, flop spare_5_flop0 at 7.88 um from the frozen register
   chain links u_trace_merge.enable$_SDFFE_PP0P_ -> g_record_fifo\[2\].u_fifo.read_valid$_SDFF_PP0_ on clknet_leaf_55_mclk

The connections made, from ``build/metal/pnr/changes.txt``:

=========================  =====  ====================================  ======================================
cell                       pin    before                                after
=========================  =====  ====================================  ======================================
``spare_5_flop0``          CLK    tie                                   ``clknet_leaf_55_mclk``
``spare_5_flop0``          SE     tie                                   ``net683`` (scan enable of the leaf)
``spare_5_flop0``          SI     tie                                   ``_011748_`` (``enable``'s QN)
``spare_5_flop0``          D, QN  tie, open                             ``eco_freeze_at_wrap_next``, ``eco_freeze_at_wrap_n``
``read_valid``             SI     ``_011748_``                          ``eco_freeze_at_wrap_n``
``spare_5_ao0``            A1-B2  tie                                   control write, inverted data bit 2, inverted control write, inverted bit
``spare_5_nor0``           A, B   tie                                   reset, load selection
``spare_5_nand0``          A, B   tie                                   control select, no bank read and no write
``spare_5_oai0``           A1-B2  tie                                   inverted bit, control read, ``_045040_`` twice
``spare_5_inv0``           A      tie                                   ``eco_read_bit2_n``
``_094386_`` (read bit 2)  B1     ``_045040_``                          ``eco_read_value2_n``
``spare_5_nor1``           A, B   tie                                   inverted bit, restart or not wrapped
``spare_5_aoi0``           A1-B2  tie                                   ``_044687_`` twice, ``eco_wrap_freeze`` twice
``spare_5_inv1``           A      tie                                   ``eco_drain_or_wrap_n``
``_087249_`` (frozen)      A2     ``_044687_``                          ``eco_drain_or_wrap``
``_096899_`` (CONFIG 16)   A2     ``u_bit.low`` (tie-low)               ``u_bit.high`` (tie-high)
``_096899_`` (CONFIG 16)   A3     ``net3931`` (tie-low)                 ``u_bit.high`` (tie-high)
=========================  =====  ====================================  ======================================

Sixteen nets that lost a pin or are new were routed again whole; nine that
only gained a pin kept their wiring and got a branch from a pin of their own.
The branch of the inverted write data bit 2 (``net4218``) could not reach the
pin nearest the group, which the held wiring crowds, and joined its net at the
driver's output: 54 um of new wire on M4, the one wire of the change above the
plan's 30 um. Every other new net is 12.7 um or shorter.

Two faults of the first layouts shaped the change. The sign-off's
equivalence check failed on ``u_ahb_slave.ahb_hrdata[16]``. The first try
swapped the two tie cells' nets, and the checker pairs nets by name, so the
read net called ``low`` then carried 1. With the reader moved to the tie-high
net instead, it still failed, because synthesis had tied the bit's other
product-term input (``_096899_`` A3) low as a don't-care while the bit was 0.
That input now goes to the tie-high net too, which the change finds from the
select input that the tie-high bits' readers share. The patched bench's new
cases were read from the main line's case folder and were missing, so the
relocation of the patched copy now moves the bench's case path too, and its
two new tests join existing runs, since the sign-off's design check allows
twelve runs and refused fourteen.

Frozen check and masks
----------------------

The sign-off's frozen check compared the changed layout with release 2.2's
final DEF at both grades:

.. code-block:: text

   PASS  frozen       17 of 17 items passed, 272 s
   base_layers 0 changes; ports 0 changes; pins 0 changes; pin_order 0 changes; outline 0 changes
   layer/V4 ... layer/Pad: 0 changes each (12 layers)
   figures: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 25

``make metal-masks`` compares the signal wiring of every net, statement by
statement:

.. code-block:: text

   layer  nets changed
   M1       24  _011748_ _015023_ _026082_ _026764_ _034531_ _034532_ ...
   V1       24
   M2       25
   V2       24
   M3       24
   V3       11  _026764_ _034531_ _034532_ _045040_ clknet_leaf_55_mclk eco_control_read_n ...
   M4       11
   V4 to Pad 0
   changed masks: M1 V1 M2 V2 M3 V3 M4
   held masks: V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad
   windows with changed wiring (8): c2r3 c15r5 c15r6 c16r6 c17r6 c18r6 c19r5 c19r6

Masks changed: M1, V1, M2, V2, M3, V3 and M4. Held: V4 to M9, V9 and Pad, with
the supply grid, which the frozen check compares with the rest. The 25
rerouted nets hold 24 with changed wiring (16 whole, 9 branches, one of them,
``net3931``, now only its tie cell's output).

Timing of the touched endpoints
-------------------------------

``make metal-paths`` times the worst path through each pin that the change
touched, on release 2.2's layout with run 16's sign-off parasitics and on the
changed layout with this run's, setup at SS and hold at FF (slack in ps):

==================================================  ==============  ==============  ==============  ==============
pin                                                 setup SS 1200   setup SS 1066   hold FF func    hold FF shift
==================================================  ==============  ==============  ==============  ==============
frozen's D (``u_trace_merge.frozen``)               +146.3, +98.9   +248.1, +200.7  +67.1, +74.5    +67.1, +74.5
frozen's next state, input A2 (``_087249_``)        +174.5, +98.9   +276.3, +200.7  +67.1, +74.5    +67.1, +74.5
read bit 2's D (``u_trace_merge.reg_rdata[2]``)     +235.4, +149.0  +337.2, +250.8  +35.1, +35.1    +35.1, +35.1
read bit 2's next state, input B1 (``_094386_``)    +235.4, +149.0  +337.2, +250.8  +48.6, +41.4    +48.6, +41.4
``enable``'s D (shares the control write)           +318.9, +272.9  +420.7, +374.7  +62.4, +63.0    +62.4, +63.0
``spare_5_flop0`` D (new)                           --, +264.7      --, +366.5      --, +56.5       --, +56.5
``spare_5_flop0`` SI, hop from ``enable``           --, +688.2      --, +790.0      --, +21.7       --, +21.7
``read_valid`` SI, hop from ``spare_5_flop0``       +688.8, +669.9  +790.6, +771.7  +21.5, +27.2    +21.5, +27.2
==================================================  ==============  ==============  ==============  ==============

Each cell gives the slack before and after the change. The revision bit's
reader (``_096899_`` A2 and A3) is untimed on both layouts, since its inputs
are constant.

Every touched endpoint keeps more than the flow's 15 ps margin. The freeze
term cost frozen's drain input 75.6 ps of its slack and the read term cost
read bit 2's input 86.4 ps, against the plan's estimates of about 35 and
40 ps, since the spares are xp33 and xp5 gates driving up to 13 um. Both scan
hops keep hold at FF (+21.7 and +27.2 ps, the hop before the change +21.5 ps)
with no hold cell.

Record run
----------

The record part of ``make release-2.3`` (``make metal-signoff
SIGNOFF_FLAGS=--record``) built release 2.2's layout again, byte for byte
(``metal-start: build/pnr/final.def is release 2.2's final layout``), and the
changed layout, whose final DEF is the development layout's byte for byte
(sha256 ``e6543074...``). It took 50.5 minutes with the synthesis and layout
of release 2.2.

At 1200 MHz: SIGNOFF PASS, 29 checks passed, none failed, five not
applicable (antenna, rebuilt, levels, faults, record).

::

    PASS  equiv        6 of 6 items passed, 208 s
    PASS  slack        42 of 42 items passed, 256 s
    PASS  frozen       17 of 17 items passed, 272 s
    PASS  rtl          6 of 6 items passed, 468 s
    PASS  mutants      2 of 2 items passed, 803 s
            note: survivor 13 (all): .../metal/src/rtl/register_decoder.sv:42: bit 26 of 'block_rdata[i] & {32{block_ack[i]}}' stuck at 0, ...
            note: survivor 104 (control): .../metal/src/rtl/record_fifo.sv:40: '~full' stuck at 1, ...
    PASS  gatesim      24 of 24 items passed, 879 s
    PASS  power        5 of 5 items passed, 950 s
    PASS  clocks       16 of 16 items passed, 1145 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS hawea_dbg_metal_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

At 1066 MHz, on the same build: SIGNOFF PASS, 29 checks passed, none failed,
the same five not applicable, with the same two survivors.

::

    PASS  frozen       17 of 17 items passed, 198 s
    PASS  slack        42 of 42 items passed, 208 s
    PASS  mutants      2 of 2 items passed, 651 s
    PASS  gatesim      24 of 24 items passed, 933 s
    PASS  clocks       16 of 16 items passed, 1016 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS hawea_dbg_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The equivalence check proved the changed netlist equal to the patched
synthesis: 11,929 of 11,929 registers' next states, clocks and resets, the
spare flop among them under its own name, where the synthesis names the
register ``freeze_at_wrap``. The rtl check proved it against the
patched RTL, and the gate-level simulation ran the patched bench, with its
directed capture through the first wrap (``freeze_wrap``), on the changed
netlist at each configuration's period. The mutants were drawn from the
patched RTL; none on the new logic survived.

The own checks passed on the changed netlist and layout: scan shift through
all 24 chains with the new chain list (chain 22 of 467 flops, the spare flop
among them; SCAN SHIFT PASS), no control output unknown after the shortest
reset (X AFTER RESET PASS), the layout measures at both grades (LAYOUT
MEASURES PASS), the floorplan, scan and spare check with the nine cells that
the change took (and its fault, with one of them left off the list, which
fails on the spare ties), and the mask comparison and its fault on a moved M5
segment. ``make metal-start`` was seen to stop on a hash one digit off.

Release runs
------------

``signoff run signoff/hawea_dbg_metal_1200.toml --release -j 8`` (1,412 s) and
``signoff run signoff/hawea_dbg_metal.toml --release -j 8`` (1,446 s), each
with its own output folder, passed every check and the record comparison with
``runs/signoff.csv`` as the record run wrote it:

::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS hawea_dbg_metal_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS hawea_dbg_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

Nothing was open, and ``signoff/pending`` is empty.

Hand-off
--------

``make metal-handoff`` (147 s) built the views of the changed layout at both
grades in ``build/metal/handoff`` and passed every check: the hand-off check
finds every endpoint within 1 ps of the flow's constraints, the view check
holds every rule and its fault fails on two models that share a name, and the
routing check from a surrounding level reaches all 1,217 signal pins. The
LEF and pins are release 2.2's; the netlist, SPEF, chain list and timing
models are the changed layout's.

.. code-block:: text

   HANDOFF CHECK PASS at mclk grade 1200: every endpoint within 1 ps of the flow's constraints, every func clock at the period of build/metal/src/design_1200.json
   HANDOFF CHECK PASS at mclk grade 1066: every endpoint within 1 ps of the flow's constraints, every func clock at the period of build/metal/src/design.json
   Hold by path class, func and shift modes at mclk grade 1200 MHz, from the final layout (build/metal/pnr/final.def, commit 3009c26, with runs/signoff.csv changed since).
   all                     1286      107.20       1.14

The hold summary names its commit and the one file that the record run had
rewritten. The views read setup at SS of cclk +42.9, fclk +182.0 and mclk
+25.1 ps at 1200 MHz (mclk +101.1 ps at 1066 MHz), and hold at FF of
+2.3 ps, as release 2.2's did; the cclk gap to the sign-off stays 20.4 ps.

Before and after
----------------

Release 2.2's columns are run 16's record reports, layout measures and
hand-off; release 2.3's are this run's. Hold cells are by class of the
hand-off summary.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.2 at 1200 MHz
     - 2.3 at 1200 MHz
     - 2.2 at 1066 MHz
     - 2.3 at 1066 MHz
   * - cells added, removed, moved, resized; nets routed again
     - (the layout of run 16)
     - 0, 0, 0, 0; 25
     - (the layout of run 16)
     - 0, 0, 0, 0; 25
   * - power at the workload, TT: total, standard cells (mW)
     - 79.22, 14.66
     - 79.22, 14.66
     - 74.46, 13.90
     - 74.46, 13.90
   * - standard cells: clock network, sequential, combinational (mW)
     - 4.71, 6.66, 3.29
     - 4.71, 6.66, 3.29
     - 4.45, 6.30, 3.14
     - 4.45, 6.31, 3.14
   * - setup, func, SS, TT, FF (ps)
     - +40.1, +126.4, +155.5
     - +40.1, +125.0, +157.2
     - +63.3, +159.7, +188.8
     - +63.3, +158.3, +190.5
   * - setup, shift, SS, TT, FF (ps)
     - +5250.9, +5398.3, +5481.1
     - +5249.3, +5398.3, +5480.7
     - the same as at 1200 MHz
     - the same as at 1200 MHz
   * - hold, func, SS, TT, FF (ps)
     - +7.0, +7.1, +2.7
     - +8.4, +7.1, +2.7
     - +7.0, +7.1, +2.7
     - +8.4, +7.1, +2.7
   * - hold, shift, SS, TT, FF (ps)
     - +16.1, +9.3, +2.7
     - +16.1, +9.3, +2.7
     - the same
     - the same
   * - hold cells: scan shift, I/O, all
     - 129, 1,157, 1,286 (1.14%)
     - 129, 1,157, 1,286 (1.14%)
     - the same
     - the same
   * - skew at SS, cclk, fclk, mclk (ps)
     - 66.5, 67.6, 73.8
     - 66.5, 67.6, 73.8
     - the same
     - the same
   * - insertion at SS, cclk, fclk, mclk (ps)
     - 227.2, 237.3, 225.1
     - 227.2, 237.3, 225.1
     - the same
     - the same
   * - port registers from their mean arrival, SS: mclk in func, scan clock in shift (ps)
     - 4.0, 16.5
     - 4.0, 16.5
     - the same
     - the same
   * - SRAM clock lead at FF (ps, estimate)
     - 29.4
     - 29.4
     - the same
     - the same
   * - SLVT share, utilization (%)
     - 3.99, 53.71
     - 3.99, 53.71
     - the same
     - the same
   * - routed wire length (um), vias
     - 511,357, 686,263
     - 511,503, 686,389
     - the same
     - the same
   * - static IR drop, VDD and VSS (%)
     - 2.60, 2.21
     - 2.60, 2.21
     - 2.47, 2.10
     - 2.47, 2.10
   * - cells: synthesized, placed, registers
     - 54,307, 60,134, 11,928
     - 54,252 (patched RTL), 60,134, 11,929
     - the same
     - the same
   * - hand-off views, setup at SS: cclk, fclk, mclk (ps)
     - +42.9, +182.0, +25.1
     - +42.9, +182.0, +25.1
     - +42.9, +182.0, +101.2
     - +42.9, +182.0, +101.1
   * - mutants: all, control; survivors
     - 28 of 30, 19 of 20; 13, 14, 104
     - 29 of 30, 19 of 20; 13, 104
     - 29 of 30, 19 of 20; 13, 104
     - 29 of 30, 19 of 20; 13, 104
   * - stop latency (bench), records per mclk into the banks
     - 8.87 ns (0.73), 3.33
     - 8.87 ns (0.73), 3.33
     - 8.11 ns (0.71), 3.63
     - 8.11 ns (0.71), 3.63

The change moved setup at SS by less than 0.1 ps and hold by none at the
worst endpoints, because the touched paths have margin (above). Each
configuration draws its mutants from its own RTL, so the two releases' draws
differ.




DRC draws
---------

``make metal-drc-draws DRC_SEEDS="36 ... 47" DRC_DRAW_JOBS=2 THREADS=3`` drew
twelve samples of the DRC deck on release 2.3's GDS, with seeds that no
earlier release used. All twelve passed with no judged marker:

.. code-block:: text

   seed       drc     seconds  windows  judged   stock by shapes  new windows
   36         pass        712       68       0   36744         0  68
   37         pass        741       68       0   35281         0  45
   ...
   46         pass        874       68       0   36077         0  5
   47         pass        843       68       0   34407         0  3
   distinct windows checked over 12 draws: 239 of 338

``make metal-masks`` names the eight windows that hold the change's new or
removed wiring. Every one was checked: c2r3 (revision bit 16) in 6 draws,
c15r5 in 6, c15r6, c16r6 and c17r6 in 2 each (the branch of ``net4218``),
c18r6 in 1, c19r5 in 7 and c19r6 in 8 (spare group 5 and the trace merge).
99 windows elsewhere were checked in none of these draws.

Skew of release 2.2
-------------------

``make trace-mclk-skew`` on release 2.1's and 2.2's final DEF reproduces the
layout measures' mclk skew (61.3 and 73.8 ps at SS). The rise is at the early
end. The clock tree was rebuilt on the placement that the spares and
revision cells moved, and came out one level shallower (4 levels against 5,
6 cells in front of every register against 7, 9 held branches on the root net
against 4). To keep their 27 ps lead at FF over launch registers that now
arrive earlier, 8 of the 11 SRAM clock branches are tapped from the root net
(2 in release 2.1). Bank 0's branch lost its delay buffer and is mostly wire,
so its clock pin arrives at 151.3 ps at SS against 179.6 ps, and is the
earliest sink. Its lead over its own launch registers is 55.5 ps, above the
50 ps that the clock tree step allows, because the step judged it at 49.6 ps
on placement estimates. The latest register (compressor 3's ``lost[17]``,
225.1 ps) moved 9.2 ps earlier. No gated branch gained a level.

======================================  ======================  ======================
mclk at SS                              release 2.1             release 2.2
======================================  ======================  ======================
skew (ps)                               61.3                    73.8
earliest sink                           record FIFO 2, 173.0    bank 0, 151.3
latest sink                             compressor 3, 234.3     compressor 3, 225.1
bank 0's lead over its registers (ps)   44.1                    55.5
macro branches tapped from the root     2 of 11                 8 of 11
tree levels, cells before a register    5, 7                    4, 6
======================================  ======================  ======================

For the next all-layer release: judge the SRAM branches' lead on extracted
wire, or cap it below 50 ps with margin, so that a branch tapped from the root
net does not set the skew. The clock tree step was not rerun to try it. The
change of release 2.3 adds one sink to leaf 55, which moved neither end.

Open
----

- The freeze term enters the drain input of frozen's last next-state gate,
  not a pin with frozen's own value alone, since synthesis left none. The
  count paths and every other reader of frozen are untouched.
- The frozen register is ungated, so the plan's gated case (E1) was checked
  by reading the clock and is not in the metal.
- The branch of ``net4218`` is 54 um, above the plan's 30 um. The spare AOI22
  and OAI22 each take one net on two inputs. The tie cell ``_096899__3931``
  now drives nothing.
- The scratch routing counts no rule against the held wiring's obstructions.
  The spliced layout passed the router's route-violation check, the
  sign-off's routing check and its DRC sample, and twelve DRC draws checked
  all eight windows that hold changed wiring (once to eight times each). 99
  of the 338 windows were checked in none of those draws.
- The "before" column of the touched endpoints uses run 16's sign-off
  parasitics, which this run did not rebuild.
- The patched bench's record-by-record comparison of a wrapping capture
  overwrites one record; the case of seven rests on rules and on the model's
  self-test. Mutants 13 and 104 survive at both grades, as before.
- mclk skew stays 73.8 ps of 80; its cause is above, and it is not fixed.
- The hand-off views keep release 2.2's gap to the sign-off (cclk 20.4 ps).
