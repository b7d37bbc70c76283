Run 14: release 2.0, one layout at mclk 1200 and 1066 MHz
=========================================================

Release 2.0 closes release 1.2's RTL with mclk at 1200 MHz (0.833 ns) on the
die, pins, pin order and layers of releases 1.0 to 1.2, and signs the one
layout off at both grades (Hawea-DBG specification, section Release 2.0).

The release run started from a clean clone of commit ``c37967d`` with an
empty build folder, on a machine with 15 cores, the flow's thread count
pinned at 4, and ran one step after the other: ``make signoff
SIGNOFF_FLAGS=--record`` (2,672 s), ``signoff run signoff/hawea_dbg_1200.toml
--release`` (992 s), ``signoff run signoff/hawea_dbg.toml --release``
(1,023 s) and ``make handoff`` (124 s). Every step exited 0. The twelve
further DRC draws ran after it on the same GDS, beside the CI run. An earlier
release run of commit ``dc8ead2`` (the same RTL, constraints and flow; the
commits since then change documents and scripts outside the build) built the
same final DEF and passed its record run at both grades, but its folder was
lost before its ``--release`` runs had all ended, so every figure below is
from this run.

Constraints and configurations
------------------------------

Each grade's figures stand once, in ``constraints/mclk_1200.sdc`` and
``constraints/mclk_1066.sdc``: the mclk period, its setup uncertainty and the
memory ports' budgets. ``constraints/func.sdc`` stops if they are missing and
derives every bound that follows from the periods (the crossings into and out
of mclk, the reset inputs and the scan ports' nominal budget in ``func``).
Make joins a grade's file and ``func.sdc`` into ``build/constraints/func_GRADE.sdc``,
which the flow reads at 1200 MHz and the hand-off at each grade. The sign-off
configurations ``signoff/hawea_dbg_1200.toml`` (the locked 1200 MHz limits,
``design_1200.json``) and ``signoff/hawea_dbg.toml`` (the 1066 MHz limits,
``design.json``) share ``signoff/hawea_dbg.common.toml``, whose ``func`` mode
reads both files of the grade that ``[vars]`` names, and both hold the layout
to release 1.1's pin extract with the frozen check. The specification's
section Grades and constraints derives each figure and gives every timing
exception its reason at both grades.

Budget and result
-----------------

The budget was written before the first run at 1200 MHz (Hawea-DBG
specification, section Setup budget at 0.833 ns) from release 1.2's hand-off
views: the mclk register paths were expected at -0.6 ps on those views and
about +5 ps at sign-off, and every other class at +75 ps or more. Release
1.2's own layout, timed by the hand-off check with the 1200 MHz constraints,
read mclk setup at SS -8.5 ps, so the grade could not be had by re-timing
release 1.2.

``make mclk-classes`` on this run's hand-off netlist, SPEF and 1200 MHz
constraints at SS, with the inputs of a gate taken one by one as in the
budget, reads each class against what the budget expected:

.. list-table::
   :header-rows: 1

   * - class
     - expected at 0.833 ns (ps)
     - read at 0.833 ns (ps)
     - worst path
   * - mclk register to register
     - -0.6
     - +57.9
     - record FIFO 1 ``write_pointer_sync.q[6]`` to ``read_dropped[6]``
   * - into SRAM pins
     - +166.4
     - +170.7
     - record FIFO 0 ``read_gray[1]`` to its SRAM's read enable
   * - from SRAM pins
     - +199.5
     - +198.2
     - bank 5 read data to the merge's ``reg_rdata[27]``
   * - clock gate enables
     - +271.3
     - +208.8
     - the memory reset synchronizer to port 15's configuration gate
   * - memory-port inputs
     - +75.2
     - +90.9
     - ``mem2_ready`` to port 14's stall register
   * - memory-port outputs
     - +77.7
     - +116.1
     - port 13's stall register to ``mem1_stall``
   * - crossings into mclk
     - +225.1
     - +362.2
     - record FIFO 1 ``write_gray[4]`` to its SRAM's write enable
   * - crossings out of mclk
     - +299.7
     - +330.2
     - memory bridge ``far_error`` to the slave's ``ahb_hrdata[30]``
   * - reset inputs
     - +736.2
     - +744.4
     - ``crst_n`` to the cclk reset synchronizer
   * - scan inputs and outputs in ``func``
     - +264.6
     - +350.3
     - ``scan_in[15]`` to port 12's ``header_tap[2]``

The mclk register paths came out 58.5 ps above the budget's figure; synthesis
at the new period and the layout's repairs gave them the room that the budget
had expected to win by swaps, placement and sizing (see the runs below). 31
mclk register endpoints lie under 75 ps, 189 under 125 ps and 1,251 under
200 ps on these views. The clock gate enables read 62.5 ps under the budget,
from another path (the memory reset synchronizer, not the memory decoder),
and keep 208.8 ps. No class reads under +57.9 ps.

Runs that decided
-----------------

Two working builds, each from synthesis to the routed layout at 1200 MHz, came
before this run. Both had synthesis at 0.833 ns, the first fix of the order
that the plan sets. Synthesis's own timing estimate read mclk at -176.4 ps
(release 1.2's synthesis at 0.938 ns: -75.9 ps, so 4.5 ps better than the
105 ps shorter period alone would give) with 53,834 cells and 4.0% SLVT,
against 53,513 cells in release 1.2. The layout's repairs then work on the
mclk cones, which at 0.938 ns had more than 100 ps and were left alone.

Working build A, flow setup margin 10 ps (release 1.2's setting). The flow's
last timing read setup at SS +62.3 ps (mclk), +59.7 ps (cclk) and +134.8 ps
(fclk), with 4.29% SLVT. The mclk paths, budgeted near zero, came out with
62 ps, so neither an SLVT swap on failing cones, nor placement of cones near
their ports, nor sizing had a failing path to work on; the RTL was not
changed. What was left open was the hand-off margin: release 1.2's hand-off
views read setup 13.5 ps (mclk) and 14.8 ps (cclk) below the sign-off, and a
flow that repairs to 10 ps can leave a path that signs off and fails on the
views.

Fix: the flow's setup margin from 10 to 15 ps, above the larger measured gap,
with the reason in ``flow/settings.tcl``.

Working build B, margin 15 ps, otherwise the same. The flow read +56.7 ps
(mclk), +72.7 ps (cclk) and +124.3 ps (fclk), hold +3.4 ps; utilization
53.30%, SLVT 3.46%, 1,276 hold cells (1.14%). A whole sign-off of that
working build with the 1200 MHz configuration passed all 29 checks
(setup +60.3 ps on mclk, from record FIFO 1's ``write_pointer_sync.q[6]`` to
``read_dropped[6]``, cclk +84.4 ps, fclk +133.0 ps; hold +3.0 ps at FF on
``cluster5_header[27]``; IR drop VDD 2.64%, VSS 2.24%). Its final DEF
(sha256 ``362778d9...``) is byte for byte this run's, since the flow is
deterministic with its thread count pinned, so this run's figures below are
that layout's.

Against A, B read mclk 5.6 ps lower and cclk 13.0 ps higher; the builds
differ only in the margin, and the difference was not traced path by path.
The IR drop of 2.64% leaves 0.36 points under the 3% limit, and the straps
over the mclk region were not widened.

SLVT by stage
-------------

``make slvt-stages SLVT_BUILD=build`` counted the SLVT cells of this run's
build at each stage (cells of the layout's netlist, fill and decap apart),
and the cells that each stage added, removed or changed in flavour:

::

    stage           cells    RVT   LVT  SLVT  SLVT %  SLVT um2
    synth           53834  48805  2886  2143    3.98    179.23
    1_floorplan     56158  51129  2886  2143    3.82    180.69
    2_place         59710  52897  4130  2683    4.49    312.13
    3_detail_place  59710  52897  4130  2683    4.49    312.13
    4_cts           61359  55602  3635  2122    3.46    259.86
    4_shift         61362  55605  3635  2122    3.46    259.86
    5_route         61382  55625  3635  2122    3.46    259.86
    6_eco           61385  55628  3635  2122    3.46    259.86
    final           61385  55628  3635  2122    3.46    259.86

Synthesis gives 3.98% (the mapper takes SLVT cells where its estimate needs
them). The placement stage's timing repair, inside timing-driven global
placement, adds 540 (284 repair buffers, the rest swaps of synthesized cells,
1,225 to SLVT against 946 from it). The clock tree stage's setup repair takes
561 away on balance (407 synthesized cells to SLVT, 839 from it and 232 of
them removed, 159 in the logic that it remaps, 54 repair buffers fewer). Hold repair, the clock trees, the shift stage's
hold repair and the routing stage added none in this run. Of the 2,122 SLVT
cells at the end, 831 have been SLVT since synthesis, 656 since placement and
635 since the clock tree stage.

Traced on the working builds, the routing stage's setup repair on global
routes is the one stage whose share moves from run to run: it added 852, 157
and 665 SLVT cells in three earlier builds of this work and none in this one. Release 1.2's 4.53%
has the same cause: its clock tree stage found no failing end, so it removed
no SLVT, and its routing stage's repair kept its sizing step. The limit is 28%.


Record run
----------

``make signoff SIGNOFF_FLAGS=--record`` ran synthesis, the equivalence check
of the netlist against the RTL, the bench and long runs at mclk 0.938 and
0.833 ns (``make sim-grades``), the layout from the floorplan to the GDS at
1200 MHz, both sign-offs with ``--record``, and the project's own checks. Its
final DEF is byte for byte working build B's (sha256 ``362778d9...``).

At 1200 MHz: SIGNOFF PASS, 29 checks passed, none failed, five not
applicable (antenna, rebuilt, levels, faults, record). Excerpt of the
report, in the order that the checks ended:

::

    PASS  frozen       4 of 4 items passed, 115 s
    PASS  slack        42 of 42 items passed, 234 s
    PASS  mutants      2 of 2 items passed, 326 s
            note: survivor 13 (all): rtl/register_decoder.sv:42: bit 26 of 'block_rdata[i] & {32{block_ack[i]}}' stuck at 0, ...
            note: survivor 14 (all): rtl/command_sync.sv:45: u_cluster_command.isolated stuck at 0 in 'reset || isolated', ...
            note: survivor 104 (control): rtl/record_fifo.sv:40: '~full' stuck at 1, ...
    PASS  gatesim      24 of 24 items passed, 537 s
    PASS  drc          3 of 3 items passed, 630 s
            note: the deck ran on 68 of the die's 338 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 760 s
    PASS  clocks       16 of 16 items passed, 1123 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hawea_dbg_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

At 1066 MHz, on the same build: SIGNOFF PASS, 29 checks passed, none failed,
the same five not applicable.

::

    PASS  frozen       4 of 4 items passed, 120 s
    PASS  slack        42 of 42 items passed, 202 s
    PASS  mutants      2 of 2 items passed, 475 s
            note: survivor 13 (all): rtl/register_decoder.sv:42: bit 26 of 'block_rdata[i] & {32{block_ack[i]}}' stuck at 0, ...
            note: survivor 104 (control): rtl/record_fifo.sv:40: '~full' stuck at 1, ...
    PASS  gatesim      24 of 24 items passed, 525 s
    PASS  drc          3 of 3 items passed, 552 s
    PASS  ir           2 of 2 items passed, 732 s
    PASS  clocks       16 of 16 items passed, 1017 s
    SIGNOFF PASS hawea_dbg: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own checks passed on the final netlist and layout: scan shift through all
24 chains (SCAN SHIFT PASS), no control output unknown after the shortest
reset (X AFTER RESET PASS), and the layout measures at SS, TT and FF with each
grade's constraints (LAYOUT MEASURES PASS). The frozen check found no change
to ports, pins, pin order or outline against release 1.1's extract at either
grade.

Mutants, drawn from the same RTL as in run 13, each configuration drawing its
own 30: at 1200 MHz 28 of 30 caught and 19 of 20 on control logic, at
1066 MHz 29 of 30 and 19 of 20. The survivors are bit 26 of the cclk bridge's
read data and the record-FIFO full flag in both draws, and, in the 1200 MHz
draw only, the isolation term of the cluster command synchronizer's clear
(``isolated`` stuck at 0 in ``reset || isolated``), which run 13 also left
alive; the 1066 MHz draw has no mutant on that term. All three are known
from earlier releases and stay as listed misses: the testbench that would
need a better test is locked. Both draws are above the sign-off's bars (85%
and 70%). Coverage: lines 98.7%, branches 98.6%, at both grades.

No check passed at 1200 MHz and failed at 1066 MHz, or the other way round.
What differs between the grades is mclk's period and what follows from it:
at 1066 MHz the worst mclk path is a memory-port input (``mem2_ready`` to port
14's stall register, +124.0 ps), at 1200 MHz a register path inside record
FIFO 1 (+60.3 ps), and the workload's power and IR drop are higher at
1200 MHz.

Release runs
------------

``signoff run signoff/hawea_dbg_1200.toml --release`` on the record run's
build: SIGNOFF PASS, 30 checks passed, none failed, four not applicable
(antenna, rebuilt, levels, faults); the record check compared its 21 figures
with the ones that the record run wrote to ``runs/signoff.csv``.

::

    PASS  frozen       4 of 4 items passed, 101 s
    PASS  slack        42 of 42 items passed, 190 s
    PASS  gatesim      24 of 24 items passed, 464 s
    PASS  drc          3 of 3 items passed, 526 s
    PASS  mutants      2 of 2 items passed, 578 s
    PASS  ir           2 of 2 items passed, 654 s
    PASS  clocks       16 of 16 items passed, 983 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS hawea_dbg_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff run signoff/hawea_dbg.toml --release``: SIGNOFF PASS, 30 passed,
the same four not applicable.

::

    PASS  frozen       4 of 4 items passed, 104 s
    PASS  slack        42 of 42 items passed, 187 s
    PASS  mutants      2 of 2 items passed, 503 s
    PASS  gatesim      24 of 24 items passed, 547 s
    PASS  drc          3 of 3 items passed, 549 s
    PASS  ir           2 of 2 items passed, 616 s
    PASS  clocks       16 of 16 items passed, 1011 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS hawea_dbg: 30 passed; not applicable: antenna, rebuilt, levels, faults

The gate-level simulation of the 1200 MHz configuration runs at its own
periods, so the routed netlist was simulated with mclk at 0.833 ns as well as
at 0.938 ns.

Hand-off
--------

``make handoff`` wrote the layout's views once and the models, constraints
and hold summary of each grade. HANDOFF CHECK PASS at mclk grade 1200 and at
1066 (every endpoint within 1 ps of the flow's constraints, in both modes at
SS, TT and FF, every func clock at the period of the grade's design file);
the view check holds every rule for the models of both grades; all 1,217
signal pins route from a surrounding level with no marker. The hand-off views
read, for ``func`` (ps):

::

    grade  corner  clock   setup view  hold view
    1200   SS      cclk          72.7       22.9
    1200   SS      fclk         124.3       21.6
    1200   SS      mclk          56.7        6.7
    1200   FF      cclk         379.2        3.9
    1200   FF      fclk         540.5        3.2
    1200   FF      mclk         169.6        4.6
    1066   SS      cclk          72.7       22.9
    1066   SS      fclk         124.3       21.6
    1066   SS      mclk         124.1        6.7
    1066   FF      cclk         379.2        3.9
    1066   FF      fclk         540.5        3.2
    1066   FF      mclk         202.9        4.6

No view reads a setup or hold violation. Against the sign-off, the views read
setup 11.7 ps lower on cclk and 8.7 ps on fclk at both grades, and 3.6 ps on
mclk at 1200 MHz (0.1 ps higher at 1066 MHz, where the worst mclk path is a
memory-port input). The flow's setup margin of 15 ps covers the largest of
these. The mclk difference at 1200 MHz splits into about 2.4 ps from the
extractions and 1.2 ps from gate inputs taken as switching together
(``make mclk-classes`` reads the same path at +57.9 ps on the views with the
inputs apart).

The hold summary is the same at both grades but for the grade that it names:
1,276 hold cells, 105.91 um2, 1.14% of the 9,277.1 um2 of standard cells,
under the budget of 8%; by class, scan shift 10 cells (6 needed at FF) and
I/O 1,266 (1,094 needed at FF), none within a domain or on macro pins. Its
first line names commit ``c37967d`` with local changes, since the record run
rewrites ``runs/signoff.csv`` in the clone.

DRC draws
---------

``make -o build/gds/hawea_dbg.gds drc-draws DRC_DRAW_JOBS=3`` ran the
sign-off's DRC on this run's GDS with seeds 0 to 11, three at a time with
4 threads each (2,487 s). Every draw passed its three items, with 68 windows
and no judged marker; the stock markers, which stock blocks break too, were
33,705 to 37,039 a draw. Seed 0 is the sign-off's own draw, and gave the same
68 windows as the record run's.

The target's own read of the folders failed: it ran the window script as
committed at ``c37967d``, which placed each clip by counting its shapes, and
it could not place a clip in 5 of the 12 folders. The script now places each clip by the markers of the
clip's own report, whose bounding box covers its window, and keeps the
marker cross-check; rerun on the same folders it reads all twelve. It was
seen to fail on a folder with one clip removed (``the report gives 68
windows, drc/ holds 67 clips``), on one with a clip copied over another
(``two clips fall on one window``), on a report whose markers span two
windows and on a marker outside every window found.

::

    seed       drc     seconds  windows  judged   stock by shapes  new windows
    0          pass        592       68       0   35565         0  68
    1          pass        590       68       0   36640         0  38
    2          pass        576       68       0   35609         0  29
    3          pass        554       68       0   37039         0  28
    4          pass        602       68       0   35669         0  10
    5          pass        569       68       0   35406         0  11
    6          pass        612       68       0   36482         0  4
    7          pass        592       68       0   36275         0  6
    8          pass        604       68       0   33705         0  8
    9          pass        592       68       0   34924         0  6
    10         pass        601       68       0   35808         0  5
    11         pass        634       68       0   35771         0  3
    ...
    distinct windows checked over 12 draws: 216 of 338

Of the 216 windows, 51 were drawn once and 26 in seven draws or more. The
draws fall less often on the east part of the die, where the macros lie:
columns 16 to 25 of the grid gave 3 to 9 windows each and column 24 none,
against 7 to 13 in columns 0 to 15. 122 windows were not checked in any draw.

Before and after
----------------

Release 1.2's column is copied from run 13; release 2.0's are from this run's
``--release`` reports (``scripts/compare_reports.py``), its layout measures
and its hand-off. Hold cells are by class of the hand-off summary.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 at 1066 MHz (run 13)
     - release 2.0 at 1066 MHz (run 14)
     - release 2.0 at 1200 MHz (run 14)
   * - setup, func, SS (ps)
     - +80.9
     - +84.4
     - +60.3
   * - setup, func, TT (ps)
     - +167.0
     - +175.6
     - +142.3
   * - setup, func, FF (ps)
     - +197.0
     - +203.0
     - +169.7
   * - setup, shift, SS, TT, FF (ps)
     - +5332.3, +5455.6, +5521.7
     - +5396.0, +5487.7, +5534.3
     - +5396.0, +5487.7, +5534.3
   * - setup, func, SS, per clock: cclk, fclk, mclk (ps)
     - +80.9, +178.7, +106.8
     - +84.4, +133.0, +124.0
     - +84.4, +133.0, +60.3
   * - hold, func, SS, TT, FF (ps)
     - +12.3, +7.9, +2.7
     - +7.2, +8.0, +3.0
     - +7.2, +8.0, +3.0
   * - hold, func, FF, per clock: cclk, fclk, mclk (ps)
     - +2.9, +2.7, +3.3
     - +3.0, +3.4, +4.7
     - +3.0, +3.4, +4.7
   * - hold, shift, SS, TT, FF (ps)
     - +10.2, +6.6, +3.3
     - +12.3, +8.0, +4.7
     - +12.3, +8.0, +4.7
   * - hold cells, within a domain
     - 0
     - 0
     - 0
   * - hold cells, macro pins (estimate)
     - 0
     - 0
     - 0
   * - hold cells, scan shift
     - 19 (1.20 um2), 13 needed at FF
     - 10 (0.67 um2), 6 needed at FF
     - 10 (0.67 um2), 6 needed at FF
   * - hold cells, I/O
     - 1,369 (113.79 um2), 1,106 needed at FF
     - 1,266 (105.24 um2), 1,094 needed at FF
     - 1,266 (105.24 um2), 1,094 needed at FF
   * - hold cells, all
     - 1,388, 1.24%
     - 1,276, 1.14%
     - 1,276, 1.14%
   * - skew at SS, cclk, fclk, mclk (ps)
     - 59.4, 62.0, 72.2
     - 61.4, 68.5, 64.1
     - 61.4, 68.5, 64.1
   * - insertion at SS, cclk, fclk, mclk (ps)
     - 236.1, 229.8, 221.1
     - 221.6, 230.6, 212.6
     - 221.6, 230.6, 212.6
   * - SLVT share (%)
     - 4.53
     - 3.46
     - 3.46
   * - utilization (%)
     - 53.18
     - 53.30
     - 53.30
   * - routed wire length (um)
     - 508,272
     - 503,476
     - 503,476
   * - power at the workload, TT (mW)
     - 79.76
     - 79.85
     - 84.89
   * - static IR drop, VDD and VSS (%)
     - 2.52, 2.13
     - 2.51, 2.12
     - 2.64, 2.24
   * - cells: synthesized, placed, logic, registers
     - 53,513, 58,897, 53,446, 11,928
     - 53,834, 59,061, 53,742, 11,928
     - 53,834, 59,061, 53,742, 11,928
   * - standard-cell area (um2)
     - 9,172.7
     - 9,209.3
     - 9,209.3
   * - hand-off views, setup at SS: cclk, fclk, mclk (ps)
     - +66.1, +171.5, +93.3
     - +72.7, +124.3, +124.1
     - +72.7, +124.3, +56.7
   * - stop latency, bench (ns, share of bound)
     - 8.73, 0.70
     - 8.734, 0.698
     - 8.869, 0.729
   * - throughput, bench: records per cycle, into the banks per mclk cycle
     - 4.000 (into the banks: not given in run 13)
     - 4.000, 3.626
     - 4.000, 3.332

Setup at SS at 1066 MHz rose from +80.9 to +84.4 ps, while fclk lost 45.7 ps
(+178.7 to +133.0 ps): the flow repaired for the 0.833 ns mclk and the setup
margin of 15 ps, and the cclk and fclk paths were not compared path by path
with run 13's. Hold at FF is +3.0 ps against +2.7 ps, and 112 fewer hold
cells are in. The SLVT share fell from 4.53% to 3.46% (see SLVT by stage).
Utilization rose by 0.12 points, inside the area budget of 240 um2 (the cell
area rose by 36.6 um2). Power at 1200 MHz is 6.3% above 1066 MHz on the same
layout, and the IR drop 0.13 points higher on VDD.

Worst paths per clock
---------------------

At 1200 MHz (``scripts/worst_paths.py`` on the ``--release`` folder):

::

    mode   check  group       slack ps  corner  start -> end                                                                              
    =====  =====  ==========  ========  ======  ==========================================================================================
    func   setup  cclk        +84.4     SS      g_port[6].u_registers.cmp_select[6] -> g_port[6].u_monitor.record_valid
    func   setup  fclk        +133.0    SS      g_compressor[2].u_compressor.now[0] -> g_compressor[2].u_compressor.record_out[30]
    func   setup  mclk        +60.3     SS      g_record_fifo[1].u_fifo.write_pointer_sync.q[6] -> g_record_fifo[1].u_fifo.read_dropped[6]
    func   setup  path delay  +334.9    SS      u_memory_bridge.far_error -> u_ahb_slave.ahb_hrdata[30]
    func   hold   cclk        +3.0      FF      cluster5_header[27] -> g_port[5].u_monitor.header_tap[27]
    func   hold   fclk        +3.4      FF      fabric1_header[27] -> g_port[9].u_monitor.header_tap[27]
    func   hold   mclk        +4.7      FF      g_compressor[3].u_compressor.queue_count[11] -> g_compressor[3].u_compressor.stop_sent
    shift  setup  path delay  +9692.3   SS      ahb_hready -> u_ahb_slave.address[4]
    shift  setup  scan_clk    +5396.0   SS      scan_in[15] -> g_port[12].u_monitor.header_tap[2]
    shift  hold   scan_clk    +4.7      FF      g_compressor[3].u_compressor.queue_count[11] -> g_compressor[3].u_compressor.stop_sent
    =====  =====  ==========  ========  ======  ==========================================================================================

At 1066 MHz:

::

    mode   check  group       slack ps  corner  start -> end                                                                          
    =====  =====  ==========  ========  ======  ======================================================================================
    func   setup  cclk        +84.4     SS      g_port[6].u_registers.cmp_select[6] -> g_port[6].u_monitor.record_valid
    func   setup  fclk        +133.0    SS      g_compressor[2].u_compressor.now[0] -> g_compressor[2].u_compressor.record_out[30]
    func   setup  mclk        +124.0    SS      mem2_ready -> g_port[14].u_stall.stall
    func   setup  path delay  +439.9    SS      u_memory_bridge.far_error -> u_ahb_slave.ahb_hrdata[30]
    func   hold   cclk        +3.0      FF      cluster5_header[27] -> g_port[5].u_monitor.header_tap[27]
    func   hold   fclk        +3.4      FF      fabric1_header[27] -> g_port[9].u_monitor.header_tap[27]
    func   hold   mclk        +4.7      FF      g_compressor[3].u_compressor.queue_count[11] -> g_compressor[3].u_compressor.stop_sent
    shift  setup  path delay  +9692.3   SS      ahb_hready -> u_ahb_slave.address[4]
    shift  setup  scan_clk    +5396.0   SS      scan_in[15] -> g_port[12].u_monitor.header_tap[2]
    shift  hold   scan_clk    +4.7      FF      g_compressor[3].u_compressor.queue_count[11] -> g_compressor[3].u_compressor.stop_sent
    =====  =====  ==========  ========  ======  ======================================================================================

Only the mclk setup rows and the path delay rows differ between the grades.
The thinnest hold of every clock is a port input or, for mclk, a link of a
compressor's scan chain that ``func`` times too, and does not depend on the
grade.

Findings between the grades
---------------------------

No check passed at 1200 MHz and failed at 1066 MHz, or the other way round,
in the record run or in the ``--release`` runs.

Not done
--------

- ``make trace-mclk-setup`` and ``make trace-shift-hold`` were not run on
  release 2.0; the mclk hand-off difference is split only by ``make
  mclk-classes`` as above.
- The straps over the mclk region were not widened: the IR drop at
  1200 MHz is 2.64% on VDD, 0.36 points under the limit.
- The DRC deck checked 216 of the 338 windows over twelve draws; 122 were
  not checked in any draw.
- The hold margins of +3.0 ps (cclk port input, FF) and +3.2 ps on the
  hand-off views are thin for a chip whose flat timing reads a block's hold
  a few ps worse than the block alone; the chip's timing was not run here.
- The mutants that survive (see Record run) have no better test, since the
  testbench is locked.
