Run 15: release 2.1, clock gates, one layout at mclk 1200 and 1066 MHz
======================================================================

Release 2.1 puts the registers that hold their value behind clock gates and
keeps release 2.0's die, pins, pin order and layers, with one layout signed
off at both mclk grades (Hawea-DBG specification, section Release 2.1: power
recovery).

The release run started from a clean clone of commit ``34dba5b`` with an
empty build folder, on a machine with 15 cores, the flow's thread count
pinned at 4. It ran ``make signoff SIGNOFF_FLAGS=--record``
(3,403 s), then ``signoff run signoff/hawea_dbg_1200.toml --release``
(1,485 s) and ``signoff run signoff/hawea_dbg.toml --release``
(1,507 s) one after the other, each with ``-j 8`` and an output folder
of its own. Beside the two ``--release`` runs it ran ``make handoff``
(180 s) and then twelve further DRC draws. Every step exited 0. CI
(``.ci/run`` with an empty ``HOME``) passed on a clean clone of the same
commit in 882 s beside the record run.

Power
-----

The sign-off's power at TT on the workload, in mW. The standard cells are
``power_mw`` less ``macro_power_mw``, which holds the macros' own view power
(44.97 mW at 1200 MHz, 40.97 mW at 1066 MHz) and the fixed 19.6 mW of the
configuration. Release 2.0's figures are run 14's (the same layout was
rebuilt from ``c37967d`` for the breakdown, final DEF sha256
``362778d9...``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 at 1200 MHz (run 14)
     - release 2.1 at 1200 MHz
     - release 2.0 at 1066 MHz (run 14)
     - release 2.1 at 1066 MHz
   * - clock network
     - 5.434
     - 4.825
     - 5.141
     - 4.561
   * - sequential
     - 11.640
     - 6.672
     - 11.058
     - 6.321
   * - combinational
     - 3.247
     - 3.207
     - 3.080
     - 3.045
   * - standard cells
     - 20.321
     - 14.704
     - 19.280
     - 13.928
   * - target, at most
     -
     - 18.28
     -
     - 17.35
   * - change
     -
     - -27.6%
     -
     - -27.8%
   * - ``macro_power_mw``
     - 64.574
     - 64.569
     - 60.573
     - 60.569
   * - ``power_mw``
     - 84.895
     - 79.273
     - 79.852
     - 74.496

Both goals of each configuration passed (``standard_cell_power_mw`` and
``power_mw``). Of the 5.62 mW saved at 1200 MHz, 4.97 mW are the flops'
own clock power and 0.61 mW the clock network. The budget expected
7.0 mW: the gated groups load as it assumed (``make power-breakdown`` reads
the clock pins of the queue entries toggling in 6.2% of the cycles, the
record field and the handshake counts in 25.0%), but the tree above the gates
still drives the 112 new gates and their own subtrees, and the budget's
share of the tree per flop (0.45 uW) came out nearer 0.15 uW for the gated
flops. The 128 clock gates draw 0.34 mW.

Of the 11,928 flops, 7,901 (66.2%) sit behind a clock gate: 3,328
configuration registers behind the 16 gates of release 2.0 and 4,573 behind
the 112 gates of release 2.1 (60 in cclk, 30 in fclk and 38 in mclk, counting
the old ones). By domain at 1200 MHz the standard cells draw 7.28 mW in mclk
(9.66 in release 2.0), 5.10 mW in cclk (7.47) and 2.32 mW in fclk (3.18).

Development layouts
-------------------

Each layout below was built by ``make final`` from the gated RTL (commit
``35d6bbf``) and judged by ``signoff run signoff/hawea_dbg_1200.toml --only``
with power, slack, clocks and electrical and an output folder of its own, and
by ``make layout-measures``. Power is at 1200 MHz, TT, on the workload, in
mW.

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - clock
     - sequential
     - combinational
     - standard cells
     - what it decided
   * - release 2.0 (run 14)
     - none
     - 5.434
     - 11.640
     - 3.247
     - 20.321
     - the baseline
   * - A
     - clock gates, flow unchanged
     - 4.816
     - 6.668
     - 3.210
     - 14.693
     - The gates give 27.7%. Electrical failed on eleven memory-port inputs
       that hold repair had passed by, so that they met a tap flop with no
       buffer. The flow's report read mclk skew at SS at 122 ps, from three
       sram branches that the tree stage took at their longest lead.
   * - A2
     - branches may start behind a held stage's delay buffer, and the routed
       repair buffers every input that still meets a flop
     - 4.771
     - 6.682
     - 3.223
     - 14.676
     - SRAM lead at FF 18.8 ps against 25. The held stages, sized after the
       branches were chosen, had moved their launch registers by up to
       12 ps.
   * - A3, A4
     - held stages sized before the branches as well, and the branches sized
       again after the second sizing
     - 4.815
     - 6.665
     - 3.218
     - 14.698
     - Lead 27.1 ps at FF, but mclk skew at SS 86.8 ps. Two long branches
       from the root net came out 8 to 11 ps earlier once routed than the
       tree stage had estimated.
   * - recovery
     - A4 with ``repair_timing -recover_power 100`` after the tree stage's
       setup repair
     - 4.816
     - 6.745
     - 3.271
     - 14.832
     - 0.13 mW more, with 1,092 cells sized up against 368 down. Not taken.
   * - A5 to A7
     - a slow lead of at most 50 ps, branches also from behind the held
       stage, the tree builder's skew bound at 25 ps
     - 
     - 
     - 
     - 
     - The same layout as A4, byte for byte: no branch met both bounds, and
       the tree builder's own skew (6.3 ps) was under either bound. The
       bound went back to 40 ps.
   * - A8, A9
     - each sram branch sized again on extracted wires in the routed repair
       stage, to 27 ps and then to 29 ps
     - 
     - 
     - 
     - 
     - A8: mclk skew at SS 52.6 ps, lead at FF 25.7 ps, since the reroute
       after the resize took up to 1.3 ps. A9: 61.3 ps and 27.5 ps, and its
       final DEF (sha256 ``a5868535...``) is byte for byte the release run's.

The gates set the power; the flow changes only kept the clock targets. The
one attempt at recovery in the layout cost power, and no buffer was removed
by hand, so the layout's measures are the flow's own.

Record run
----------

``make signoff SIGNOFF_FLAGS=--record`` ran synthesis, the equivalence check,
the bench and long runs at mclk 0.938 and 0.833 ns, the layout at 1200 MHz,
both sign-offs with ``--record`` and the project's own checks. Its final DEF
is A9's (sha256 ``a5868535...``).

At 1200 MHz: SIGNOFF PASS, 29 checks passed, none failed, five not
applicable (antenna, rebuilt, levels, faults, record).

::

    PASS  slack        42 of 42 items passed, 261 s
    PASS  power        5 of 5 items passed, 701 s
    PASS  gatesim      24 of 24 items passed, 851 s
    PASS  mutants      2 of 2 items passed, 878 s
            note: survivor 13 (all): rtl/register_decoder.sv:42: bit 26 of 'block_rdata[i] & {32{block_ack[i]}}' stuck at 0, ...
            note: survivor 14 (all): rtl/command_sync.sv:45: u_cluster_command.isolated stuck at 0 in 'reset || isolated', ...
            note: survivor 104 (control): rtl/record_fifo.sv:40: '~full' stuck at 1, ...
            note: survivor 108 (control): rtl/trace_compressor.sv:135: 'push[port] & (queue_tail[port] == entry)' stuck at 1 ...
    PASS  clocks       16 of 16 items passed, 1293 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS hawea_dbg_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

At 1066 MHz, on the same build: SIGNOFF PASS, 29 checks passed, none failed,
the same five not applicable.

::

    PASS  slack        42 of 42 items passed, 223 s
    PASS  power        5 of 5 items passed, 676 s
    PASS  gatesim      24 of 24 items passed, 876 s
    PASS  clocks       16 of 16 items passed, 1257 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS hawea_dbg: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own checks passed on the final netlist and layout: scan shift through all
24 chains (SCAN SHIFT PASS), no control output unknown after the shortest
reset (X AFTER RESET PASS), and the layout measures at SS, TT and FF with each
grade's constraints (LAYOUT MEASURES PASS). The frozen check found no change
to ports, pins, pin order or outline against release 1.1's extract at either
grade. No check passed at one grade and failed at the other.

Mutants: at 1200 MHz 28 of 30 and 18 of 20 on control logic, at 1066 MHz
28 of 30 and 18 of 20, with the same four survivors. Survivors 13, 14 and 104 are known from earlier releases. Survivor
108 lies in the new gating: a queue entry that loads whenever its gate opens
lets a record dropped at a full queue overwrite the oldest queued one. The
locked bench does not fill a queue while a record arrives, so a bench of its
own, ``make sim-queue`` (``tb/trace_compressor_tb.sv``), now does, and fails
on that mutant (``make sim-queue-fault``). Both run in CI. The sign-off's
mutants check runs only benches of the top, so 108 still counts as a
survivor there. Coverage: lines 98.7%, branches 97.3%.

Release runs
------------

``signoff run signoff/hawea_dbg_1200.toml --release`` on the record run's
build: SIGNOFF PASS, 30 checks passed, none failed, four not applicable
(antenna, rebuilt, levels, faults). The record check compared its 22 figures,
the standard cells' power among them, with the ones that the record run wrote
to ``runs/signoff.csv``.

::

    PASS  frozen       4 of 4 items passed, 142 s
    PASS  slack        42 of 42 items passed, 233 s
    PASS  power        5 of 5 items passed, 962 s
    PASS  clocks       16 of 16 items passed, 1272 s
    PASS  gatesim      24 of 24 items passed, 1382 s
    PASS  mutants      2 of 2 items passed, 1476 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS hawea_dbg_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff run signoff/hawea_dbg.toml --release``: SIGNOFF PASS, 30 passed,
the same four not applicable.

::

    PASS  frozen       4 of 4 items passed, 131 s
    PASS  slack        42 of 42 items passed, 241 s
    PASS  power        5 of 5 items passed, 1251 s
    PASS  gatesim      24 of 24 items passed, 1276 s
    PASS  clocks       16 of 16 items passed, 1427 s
    PASS  mutants      2 of 2 items passed, 1500 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS hawea_dbg: 30 passed; not applicable: antenna, rebuilt, levels, faults

The gate-level simulation of each configuration runs the locked bench at its
own periods on the synthesized and the routed netlist, so the gated netlists
passed at mclk 0.833 and 0.938 ns.

Hand-off
--------

``make handoff`` wrote the layout's views once and the models, constraints
and hold summary of each grade. HANDOFF CHECK PASS at mclk grade 1200 and at
1066 (every endpoint within 1 ps of the flow's constraints, in both modes at
SS, TT and FF, every func clock at the period of the grade's design file).
The view check holds every rule for the models of both grades, which are now
named by grade and corner (``hawea_dbg_mclk1200_SS`` to
``hawea_dbg_mclk1066_FF``, six names in six models), and its fault run, in
which the 1066 MHz models carry the 1200 MHz names, fails as it must. All
1,217 signal pins route from a surrounding level with no marker. The hand-off
views read, for ``func`` (ps):

::

    grade  corner  clock   setup view  hold view
    1200   SS      cclk          74.8       15.8
    1200   SS      fclk         157.3       17.6
    1200   SS      mclk          44.3        5.1
    1200   FF      cclk         390.8        3.6
    1200   FF      fclk         541.5        4.6
    1200   FF      mclk         160.6        3.5
    1066   SS      cclk          74.8       15.8
    1066   SS      fclk         157.3       17.6
    1066   SS      mclk         104.7        5.1
    1066   FF      cclk         390.8        3.6
    1066   FF      fclk         541.5        4.6
    1066   FF      mclk         193.9        3.5

No view reads a setup or hold violation. Against the sign-off the views read
setup 9.6 ps lower on cclk, 22.1 ps on fclk and 7.1 ps on mclk at 1200 MHz
(0.7 ps at 1066 MHz). The fclk gap is larger than the flow's setup margin of
15 ps, but fclk keeps +157.3 ps on the views; it was not traced path by path.

The hold summary is the same at both grades: 1,445 hold cells, 116.73 um2,
1.24% of the 9,404.4 um2 of standard cells, under the budget of 8%; by class,
scan shift 87 cells (59 needed at FF) and I/O 1,358 (1,188 needed at FF),
none within a domain or on macro pins.

Gate enables
------------

``make gate-enable-paths`` times the clock gates' enables at SS on the
hand-off views of each grade. The worst path of each clock:

::

    grade  clock  gates  slack ps  start -> gate
    1200   cclk   60     +259.0    u_cluster_reset.reset -> g_compressor[0].u_compressor.u_lost_gate
    1200   fclk   30     +456.6    u_ahb_slave.address[4] -> g_port[11].u_monitor.u_count_gate
    1200   mclk   38     +238.2    u_memory_bridge.reg_addr[3] -> g_port[12].u_monitor.u_count_gate
    1066   cclk   60     +259.0    u_cluster_reset.reset -> g_compressor[0].u_compressor.u_lost_gate
    1066   fclk   30     +456.6    u_ahb_slave.address[4] -> g_port[11].u_monitor.u_count_gate
    1066   mclk   38     +340.0    u_memory_bridge.reg_addr[3] -> g_port[12].u_monitor.u_count_gate

Every enable keeps more than 238 ps, so no gate takes period from a path that
fails or nears the margin. The worst mclk register path of the release, from
record FIFO 1's ``read_dropped[0]`` to the merge's ``reset_lost[63]`` at
+51.4 ps, is the data path of a gated counter, not its enable.

Worst paths per clock
---------------------

From ``scripts/worst_paths.py`` on each record run's folder, the worst path of
each clock over the three corners, at 1200 MHz:

::

    mode   check  group       slack ps  corner  start -> end
    func   setup  cclk        +84.4     SS      g_compressor[0].u_compressor.queue_count[1] -> g_compressor[0].u_compressor.pending_gap[29]
    func   setup  fclk        +179.4    SS      g_port[11].u_registers.cmp_select[6] -> g_port[11].u_monitor.record_valid
    func   setup  mclk        +51.4     SS      g_record_fifo[1].u_fifo.read_dropped[0] -> u_trace_merge.reset_lost[63]
    func   setup  path delay  +300.1    SS      scan_in[2] -> g_port[2].u_monitor.header_tap[37]
    func   hold   cclk        +3.2      FF      g_port[5].u_monitor.ready_tap -> g_port[5].u_registers.record_select[2]
    func   hold   fclk        +4.6      FF      g_port[10].u_registers.cmp_mask[10] -> g_port[10].u_monitor.record_field[14]
    func   hold   mclk        +3.3      FF      g_compressor[3].u_compressor.queue_field[288] -> g_compressor[3].u_compressor.queue_field[352]
    shift  setup  scan_clk    +5240.6   SS      g_port[2].u_monitor.header_tap[43] -> scan_out[1]
    shift  hold   scan_clk    +3.2      FF      g_port[5].u_monitor.ready_tap -> g_port[5].u_registers.record_select[2]

At 1066 MHz only the mclk setup row and the path delay rows differ: mclk
+105.4 ps from ``mem0_ready`` to port 12's stall register, and the scan inputs
in ``func`` +405.1 ps. The thinnest holds are scan links that ``func`` times
too, and the worst cclk hold is a link from port 5's ready tap into a
configuration register behind its gate.

DRC draws
---------

``make drc-draws DRC_SEEDS="12 ... 23" DRC_DRAW_JOBS=2 THREADS=3`` ran the
sign-off's DRC on this run's GDS with seeds 12 to 23, other than release
2.0's 0 to 11, two at a time beside the ``--release`` runs. To finish within
the session, the last two seeds were started by hand with the same command
line into ``build/drc_extra`` and the target's own queue was stopped after
seed 21, so the window count below is ``scripts/drc_windows.py`` run by hand on
the twelve folders. Every draw passed its three items, with 68 windows and no
judged marker.

::

    seed       drc     seconds  windows  judged   stock by shapes  new windows
    12         pass        844       68       0   36128         0  68
    13         pass        855       68       0   35802         0  43
    14         pass        855       68       0   35725         0  27
    15         pass        888       68       0   35601         0  16
    16         pass        862       68       0   37957         0  13
    17         pass        855       68       0   36603         0  9
    18         pass        863       68       0   34690         0  13
    19         pass        835       68       0   35337         0  13
    20         pass        803       68       0   36772         0  7
    21         pass        806       68       0   34972         0  10
    22         pass        814       68       0   35527         0  4
    23         pass        797       68       0   35967         0  5
    ...
    distinct windows checked over 12 draws: 228 of 338

Of the 228 windows, 54 were drawn once and 26 in seven draws or more. 110
windows were not checked in any of these draws.

Before and after
----------------

Release 2.0's column is copied from run 14; release 2.1's are from this run's
record reports, its layout measures and its hand-off. Hold cells are by class
of the hand-off summary. Where the 1066 MHz column says the same, the figure
does not depend on mclk's period.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 at 1200 MHz (run 14)
     - release 2.1 at 1200 MHz
     - release 2.1 at 1066 MHz
   * - power at the workload, TT: total, standard cells (mW)
     - 84.89, 20.32
     - 79.27, 14.70
     - 74.50, 13.93
   * - standard cells: clock network, sequential, combinational (mW)
     - 5.43, 11.64, 3.25
     - 4.82, 6.67, 3.21
     - 4.56, 6.32, 3.05
   * - flops behind a clock gate, clock gates
     - 3,328 of 11,928 (27.9%), 16
     - 7,901 of 11,928 (66.2%), 128
     - the same
   * - setup, func, SS, TT, FF (ps)
     - +60.3, +142.3, +169.7
     - +51.4, +127.9, +161.4
     - +84.4, +161.2, +194.7
   * - setup, func, SS, per clock: cclk, fclk, mclk (ps)
     - +84.4, +133.0, +60.3
     - +84.4, +179.4, +51.4
     - +84.4, +179.4, +105.4
   * - setup, shift, SS, TT, FF (ps)
     - +5396.0, +5487.7, +5534.3
     - +5240.6, +5394.5, +5484.3
     - the same
   * - hold, func, SS, TT, FF (ps)
     - +7.2, +8.0, +3.0
     - +5.4, +7.6, +3.2
     - the same
   * - hold, func, FF, per clock: cclk, fclk, mclk (ps)
     - +3.0, +3.4, +4.7
     - +3.2, +4.6, +3.3
     - the same
   * - hold, shift, SS, TT, FF (ps)
     - +12.3, +8.0, +4.7
     - +20.0, +11.4, +3.2
     - the same
   * - hold cells, within a domain and macro pins
     - 0, 0
     - 0, 0
     - the same
   * - hold cells, scan shift
     - 10 (0.67 um2), 6 needed at FF
     - 87 (5.19 um2), 59 needed at FF
     - the same
   * - hold cells, I/O
     - 1,266 (105.24 um2), 1,094 needed at FF
     - 1,358 (111.54 um2), 1,188 needed at FF
     - the same
   * - hold cells, all
     - 1,276, 1.14%
     - 1,445, 1.24%
     - the same
   * - skew at SS, cclk, fclk, mclk (ps)
     - 61.4, 68.5, 64.1
     - 61.8, 62.9, 61.3
     - the same
   * - insertion at SS, cclk, fclk, mclk (ps)
     - 221.6, 230.6, 212.6
     - 253.9, 252.6, 234.3
     - the same
   * - mclk port registers from their mean arrival, SS (ps)
     - 7.2
     - 14.0
     - the same
   * - SRAM clock lead at FF (ps, estimate)
     - 30.8
     - 27.5
     - the same
   * - SLVT share (%)
     - 3.46
     - 3.20
     - the same
   * - utilization (%)
     - 53.30
     - 53.74
     - the same
   * - routed wire length (um)
     - 503,476
     - 514,932
     - the same
   * - static IR drop, VDD and VSS (%)
     - 2.64, 2.24
     - 2.59, 2.22
     - 2.46, 2.10
   * - cells: synthesized, placed, logic, registers
     - 53,834, 59,061, 53,742, 11,928
     - 54,507, 60,213, 54,454, 11,928
     - the same
   * - standard-cell area (um2)
     - 9,209.3
     - 9,336.6
     - the same
   * - hand-off views, setup at SS: cclk, fclk, mclk (ps)
     - +72.7, +124.3, +56.7
     - +74.8, +157.3, +44.3
     - +74.8, +157.3, +104.7
   * - stop latency, bench (ns, share of bound)
     - 8.869, 0.729
     - 8.869, 0.729
     - 8.734, 0.698
   * - throughput, bench: records per cycle, into the banks per mclk cycle
     - 4.000, 3.332
     - 4.000, 3.332
     - 4.000, 3.626

The gates cost 127 um2 of cell area (0.44 points of utilization, inside the
54%), 169 more hold cells and 2.3% more wire, for 27.6% of the standard
cells' power. The tree's insertion at SS rose
by 22 to 32 ps behind the gates, and the skew stayed under 63 ps. Setup at SS
on mclk fell from +60.3 to +51.4 ps, on the data path of a gated counter, and
fclk rose by 46 ps. The scan-shift hold cells rose from 10 to 87. The chains now link
gated and ungated flops, whose clocks arrive apart, which is the likely cause;
it was not traced link by link.

Traces
------

Both traces that were not run on release 2.0 ran on this run's build.

``make trace-shift-hold`` charges the 87 scan-shift hold cells at FF to the
stages that put them in: 45 by the clock tree stage, 8 by the route stage and
30 by the routed repair, all on chain links whose scan input ``func`` times
too, and 4 by the shift stage. At the summary's margin of 0 ps 59 are needed,
2 of them from the shift stage; at the functional stages' 3 ps, 76.

``make trace-mclk-setup`` timed the worst mclk paths at SS four times, but its
comparison stopped with ``path_compare: the reports time different paths``,
since the two extractions no longer agree on the worst path. On the hand-off
SPEF it is port 13's ``cmp_select[0]`` to ``record_valid`` (+44.3 ps with a
gate's inputs switching together, +44.7 ps apart), and on the sign-off's
extraction record FIFO 1's ``read_dropped[0]`` to the merge's
``reset_lost[63]`` (+51.2 and +51.3 ps), where port 13's path reads +52.3 ps.
So on port 13's path the extractions differ by 8.0 ps and the joint inputs
by 0.4 ps. The trace failed as written and stays so; the split above is read
from its four reports.

The trace was then rewritten to time named paths (``make trace-setup-CLOCK``,
commit ``1580426``) and run again on this run's build with the sign-off's
SS extraction. For mclk it passes and gives the figures above stage by stage
(sign-off's worst path +46.9 ps on the hand-off SPEF against +51.3 ps, port
13's +44.7 against +52.7 ps, inputs apart). ``make trace-setup-fault``, which
puts port 13's report in place of one run's report of the sign-off's path,
stops with ``the reports time different paths (handoff_apart against
handoff_joint)``. For fclk the runs take different branches from port 11's
``cmp_select[6]`` to its ``record_valid``, so the comparison refuses, and
with ``TRACE_EXACT=1`` it times each branch alone:

::

    path signoff: ...cmp_select[6]$_SDFFE_PP0P_/QN to ...record_valid$_SDFF_PP0_/D
    part                           handoff_jo handoff_ap signoff_jo signoff_ap
    launch clock                       268.91     268.91     271.27     271.27
    data cell                          984.11     983.31     968.04     967.24
    data wire                           10.46      10.46      10.67      10.67
    capture clock                      223.04     223.04     225.26     225.26
    slack                              162.76     163.57     178.55     179.37
    path handoff: the same pins, through _071104_ to _071108_
    slack                              157.35     164.93     175.68     183.12

The views' +157.3 ps and the sign-off's +179.4 ps are the two corners of
this table. The extractions give 15.8 ps on the sign-off's branch, nearly
all of it in the data cells (16.1 ps), and the flow's timer gives 6.2 ps by
taking inputs A2 and A3 of ``_071108_``, which share one net, as switching
together (7.4 ps at that gate), which makes the other branch the worst.

Not done
--------

- The hand-off models and views were checked as in release 2.0; no chip-level
  flat timing was run, so the thin hold at FF (+3.2 ps) is the block's own.
- The SRAMs' clock pins draw 1.345 pJ on every edge in their timing views,
  44.97 mW at 1200 MHz, whether the bank is enabled or not. Gating a bank's
  clock would save most of the banks' 27.1 mW, but that power counts under
  ``macro_power_mw`` and a gate in front of a macro drives no flop, so it was
  left out of this release.
- Recovery in the layout beyond the gates was tried once and cost power. No
  downsizing or buffer removal of its own was made.
- ``make trace-mclk-setup`` failed its comparison, since the two extractions
  pick different worst mclk paths (Traces). Its reports were read by hand,
  and the trace was rewritten afterwards.
- The hand-off views read fclk 22.1 ps under the sign-off, above the flow's
  setup margin. It was traced afterwards (Traces).
