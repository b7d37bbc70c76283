Run 13: release 1.2 from a clean checkout
=========================================

Release 1.2 holds release 1.1's function in the main line's sources and is
rebuilt from RTL by the normal flow. Commit ``dbd3faf`` was cloned into a new
folder with ``build/`` an empty folder under ``/var/cache``, and on 15 cores
with four threads for each tool it ran ``make signoff SIGNOFF_FLAGS=--record``
(39 minutes, exit code 0), then ``signoff run signoff/hawea_dbg.toml
--release`` (29 minutes, exit code 0), then ``make handoff`` (2.5 minutes,
exit code 0). The later commits change only documents, the pictures, the
scripts that make this record's tables and ``runs/signoff.csv``, which holds
this run's record figures.

Roll-in
-------

Commit ``1b5e8c9`` applied release 1.1's patch to the sources and kept the
result as the team's own code. The reference model writes the directed cases
as before, and its output equalled the committed cases (``python3
model/make_cases.py --check``); the self-test passed.

The synthesis of the rolled-in sources with release 1.0's settings
(``make synth``) is byte for byte the patched synthesis that release 1.1 was
checked against (sha256 ``821e5e2f...``, the same in run 12's build).
``make equivalence-netlists`` then proved it equal to release 1.1's final
netlist, register by register, with ``scan_en`` held at 0 and the scan
outputs off both sides, and to release 1.1's patched synthesis. The same
check on release 1.0's final netlist ends unproved, with 535 points that
differ (the 16 count-saturated flags have no partner), and fails. The commands
that repeat the proof, with ``R`` a clean clone of commit ``1c760d5`` in which
``make release-1.1`` has run:

::

    make synth
    make equivalence-netlists GOLDEN_NETLIST=build/synth/hawea_dbg.v CANDIDATE_NETLIST=R/build/eco/pnr/final.v
    make equivalence-netlists GOLDEN_NETLIST=build/synth/hawea_dbg.v CANDIDATE_NETLIST=R/build/eco/synth/hawea_dbg.v

Both proofs ended equivalent (exit code 0), with the proof's certificate
checked, the registers compared one to one, ``scan_en`` held at 0, glitches
on clocks and resets not looked for, and the eleven SRAM macros compared at
their pins.

The ECO stage stays in the flow as a generic ``make eco-layout`` on a
released database and a new synthesis. Run from this main line on release
1.0's final database with the rolled-in synthesis, it wrote release 1.1's
final DEF byte for byte (2,536 cells added, 1,737 removed, none moved); the
GDS is the same but for the dates in its library and cell records.

Changes to the flow
-------------------

The first floorplan of the rolled-in netlist stopped:

::

    outline: core 29316.8 um2 needed at 54%, core 246.24 x 123.12 um (30317.1 um2), die 254.88 x 127.44 um
    outline: the netlist gives a die of 254.88 x 127.44 um, not the fixed 250.56 x 125.28 um

The estimate allows 9% of growth to routing, and the 518 more cells ask for
one outline step more. The die is fixed by the chip's floorplan, so the
floorplan stage now builds the fixed die and reports the estimate
(``estimated utilization 54.1% of its core``); the placed design's measured
utilization is held to 54% by the floorplan check, and the routed design
uses 53.18%.

The shift stage repaired shift hold to 10 ps at FF, which padded 65 ends
that never failed in release 1.0. It now repairs to 3 ps, the functional
stages' margin, since the least shift link slack at FF fell only from 5.2 ps
on the stage's estimates to 4.9 ps routed in release 1.0. In this run the
stage found 3 ends under the margin and added 4 cells (0.31 um2), against 69
in release 1.0; shift hold at FF is +3.3 ps at sign-off.

A whole sign-off of the first layout, in the working build before this run,
failed the electrical check on one port:

::

    FAIL  electrical   12 of 13 items passed, 419 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[23]

The new chain 23 ends on a flop whose output also drives an inverter of the
functional logic, and the ECO stage took a flop's output pin at a port as
buffered. It now buffers every output that a flop drives; in this run it
put buffers on ``ahb_hresp`` (as in release 1.0) and ``scan_out[23]``.
Electrical, slack and frozen then passed on that layout, and this run's
final DEF is byte for byte that layout's.

Pins
----

``signoff/hawea_dbg.toml`` now holds every layout to release 1.1's die, pins,
pin order and pin layers with the sign-off's frozen check, against an extract
of release 1.1's final DEF (outline, rows, macros and pins,
``make pins-extract``). The check reads its start as a netlist and needs a
cell, so the macros come along. It passed on release 1.1's own DEF and
failed on a copy with one pin moved by 96 nm:

::

    FAIL  frozen       3 of 4 items passed, 124 s
            fail pins: 1 changes: ahb_haddr[1] (was M4 0.0 34.944 0.084 34.968, is M4 0.0 35.04 0.084 35.064)

In this run it passed with no change to ports, pins, pin order or outline.

Record run
----------

Verdict: SIGNOFF PASS, 29 checks passed, none failed, and five not
applicable (antenna, rebuilt, levels, faults, record).

::

    PASS  equiv        6 of 6 items passed, 239 s
    PASS  frozen       4 of 4 items passed, 245 s
    PASS  electrical   13 of 13 items passed, 347 s
    PASS  slack        42 of 42 items passed, 351 s
    PASS  gatesim      24 of 24 items passed, 745 s
    PASS  drc          3 of 3 items passed, 892 s
            note: the deck ran on 68 of the die's 338 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 898 s
    PASS  clocks       16 of 16 items passed, 1738 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hawea_dbg: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own checks passed on the final netlist and layout: scan shift through all
24 chains (SCAN SHIFT PASS), no control output unknown after the shortest
reset (X AFTER RESET PASS), and the layout measures at SS, TT and FF
(LAYOUT MEASURES PASS). The twelve bench runs and the two long runs passed
ahead of the sign-off.

Mutants, drawn from the rolled-in RTL: 28 of 30 caught, and 19 of 20 on
control logic. The survivors are bit 26 of the cclk bridge's read data, the
isolation term of a command synchronizer's clear, and the record-FIFO full
flag, all known from earlier releases; none lies in the count logic, so no
test was added for it. Coverage: lines 98.7%, branches 98.6%.

Release run
-----------

``signoff run signoff/hawea_dbg.toml --release``: SIGNOFF PASS, 30 checks
passed, none failed, nothing open; its record check found all 21 figures
within 2% of the record run's.

::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS hawea_dbg: 30 passed; not applicable: antenna, rebuilt, levels, faults

Hand-off
--------

``make handoff`` built every view into ``build/handoff``: HANDOFF CHECK PASS
(every endpoint within 1 ps of the flow's constraints, in both modes at SS,
TT and FF), the view check holds every rule, all 1,217 signal pins route from
a surrounding level with no marker, and the hold summary is within budget.
The hand-off views read setup at SS lower than the sign-off, as in release
1.0, where the difference was traced to the two extractions and to the flow's
timing of two inputs that switch together:

::

    mode   corner group      setup flow  setup view   hold flow   hold view endpoints   differ
    func   SS     cclk             66.1        66.1        24.1        24.1     10325        0
    func   SS     fclk            171.5       171.5        23.0        23.0      5347        0
    func   SS     mclk             93.3        93.3        11.9        11.9      8957        0
    func   FF     fclk            545.0       545.0         2.3         2.3      5347        0
    shift  FF     scan_clk       5523.6      5523.6         3.6         3.6     23635        0

The flow's timer on the hand-off netlist and SPEF reads +66.1 ps for cclk
and +93.3 ps for mclk at SS, against +80.9 and +106.8 ps at sign-off, 14.8
and 13.5 ps lower (12.6 ps for mclk in release 1.0). ``make
trace-mclk-setup`` timed the worst mclk path (``queue_count[0]`` to
``pending_gap[18]`` of compressor 3) with each extraction, once with the two
inputs of a gate that share a driver taken as switching together, as the
flow's timer does, and once apart: +93.3 and +101.2 ps on the hand-off SPEF,
+98.8 and +106.7 ps on the sign-off's. About 5.5 ps come from the
extractions, on the same path, and about 7.9 ps from the joined inputs,
where the worst path apart takes another branch into the same gate; release
1.0 had 9.0 and 3.6 ps. The hold summary's
first line names the commit with local changes, since the record run had
rewritten ``runs/signoff.csv`` in the clone.

Bench at both mclk grades
-------------------------

The bench takes every clock period from the run. ``make sim-grades`` ran the
twelve bench runs and the two long runs on the RTL at mclk 0.938 and
0.833 ns, with cclk 1.0 and fclk 1.25 ns, and all passed. At 0.833 ns the
worst stop latency is 8.869 ns, 0.729 of its bound, and the banks take 3.332
records per mclk cycle. The first runs at 0.833 ns failed ``wrap_freeze`` and
``timestamp``: the directed cases count cycles of each port's clock, and the
memory triggers of ``wrap`` and ``timestamp`` had been placed after the last
fabric handshake for mclk at 1066 MHz only, so at 0.833 ns the stop came
first (``WRITTEN[2]`` 0x263 where 0x282 was expected). The generator now
places them for the fastest grade and refuses a case whose outcome differs
between the grades; the RTL was not changed.

Before and after
----------------

Made by ``scripts/compare_reports.py`` from run 11's record report and the
release reports of runs 12 and 13 (slack in ps at each mode and corner):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 11)
     - release 1.1 (run 12)
     - release 1.2 (run 13)
   * - setup slack, func, SS (ps)
     - +51.6
     - +34.1
     - +80.9
   * - setup slack, func, TT (ps)
     - +170.4
     - +170.1
     - +167.0
   * - setup slack, func, FF (ps)
     - +199.7
     - +199.1
     - +197.0
   * - setup slack, shift, SS (ps)
     - +5287.7
     - +5286.1
     - +5332.3
   * - setup slack, shift, TT (ps)
     - +5430.7
     - +5429.9
     - +5455.6
   * - setup slack, shift, FF (ps)
     - +5512.7
     - +5512.1
     - +5521.7
   * - hold slack, func, SS (ps)
     - +9.9
     - +9.1
     - +12.3
   * - hold slack, func, TT (ps)
     - +8.9
     - +10.1
     - +7.9
   * - hold slack, func, FF (ps)
     - +1.8
     - +2.7
     - +2.7
   * - hold slack, shift, SS (ps)
     - +33.0
     - +33.1
     - +10.2
   * - hold slack, shift, TT (ps)
     - +18.3
     - +18.3
     - +6.6
   * - hold slack, shift, FF (ps)
     - +8.3
     - +7.2
     - +3.3
   * - clock skew (ps)
     - 24.5
     - 25.7
     - 28.6
   * - clock latency (ps)
     - 228.9
     - 230.3
     - 228.2
   * - power at the workload (mW)
     - 79.66
     - 79.94
     - 79.76
   * - leakage (mW)
     - 1.447
     - 1.449
     - 1.466
   * - static IR drop (%)
     - 2.49
     - 2.49
     - 2.52
   * - placed cells
     - 59528
     - 60327
     - 58897
   * - logic cells
     - 52956
     - 53446
     - 53446
   * - registers
     - 11912
     - 11928
     - 11928
   * - standard-cell area (um2)
     - 9176.4
     - 9262.7
     - 9172.7
   * - utilization (%)
     - 53.19
     - 53.48
     - 53.18
   * - wire length (um)
     - 484533
     - 551264
     - 508272
   * - vias
     - 663312
     - 718459
     - 676822

.. list-table::
   :header-rows: 1

   * - layout measure
     - release 1.0 (run 11)
     - release 1.1 (run 12)
     - release 1.2 (run 13)
   * - skew at SS, cclk, fclk, mclk (ps)
     - 56.1, 55.4, 68.8
     - 57.5, 57.0, 69.0
     - 59.4, 62.0, 72.2
   * - insertion at SS, cclk, fclk, mclk (ps)
     - 224.5, 233.8, 215.6
     - 230.8, 237.5, 219.3
     - 236.1, 229.8, 221.1
   * - SLVT share (%)
     - 2.12
     - 2.44
     - 4.53
   * - utilization (%)
     - 53.19
     - 53.48
     - 53.18
   * - hold cells, share of cell area
     - 1,455, 1.27%
     - 1,455, 1.26%
     - 1,388, 1.24%

.. list-table::
   :header-rows: 1

   * - hold cells by class (hand-off summary)
     - release 1.0 (run 11)
     - release 1.1 (run 12)
     - release 1.2 (run 13)
   * - within a domain
     - 1 (0.06 um2)
     - 1 (0.06 um2)
     - 0
   * - macro pins (estimate)
     - 0
     - 0
     - 0
   * - scan shift
     - 73 (4.39 um2), 6 needed at FF
     - 73 (4.39 um2), 5 needed at FF
     - 19 (1.20 um2), 13 needed at FF (2 at SS, 3 at TT)
   * - I/O
     - 1,381 (112.92 um2), 1,226 needed at FF
     - 1,381 (112.92 um2), 1,240 needed at FF
     - 1,369 (113.79 um2), 1,106 needed at FF
   * - all
     - 1,455, 1.27% of 9,244.2 um2
     - 1,455, 1.26% of 9,330.4 um2
     - 1,388, 1.24% of 9,240.4 um2

The scan-shift class now holds 19 cells where 13 are needed at FF, against
73 where 6 were needed in release 1.0. The shift stage put in 4 of them at
its 3 ps margin. The clock tree stage put in 14 and the route stage 1, on chain links whose scan input the functional timing checks too, and 11 of those 15 are needed at FF (``make trace-shift-hold``). Shift hold at FF is +3.6 ps in the summary
and +3.3 ps at sign-off, against +8.3 ps in release 1.0.

Setup at SS rose from +34.1 ps in release 1.1 (+51.6 ps in release 1.0) to
+80.9 ps. The worst path is now in cclk, a compressor's gap count, and the
worst mclk path reads +106.8 ps. The paths that were worst in releases 1.0
(the sequencer's count) and 1.1 (the count logic of port 14) no longer appear
among the five worst; the layouts were not compared path by path. Hold at FF
in func is +2.7 ps, on an AHB write data input. The SLVT share rose from
2.44% to 4.53%, far under 28%; the cause was not traced. The routed wire
length is 4.9% above release 1.0's and 7.8% below release 1.1's.

Worst paths
-----------

Made by ``make worst-paths SIGNOFF_OUT=build/signoff/hawea_dbg`` from the
release run's timing reports. The first table gives the five worst paths of
each mode and check, the second the worst path of each clock (each path
group) over the three corners:

=====  =====  ========  ======  ============================================================================================  ===========
mode   check  slack ps  corner  start -> end                                                                                  class      
=====  =====  ========  ======  ============================================================================================  ===========
func   setup  +80.9     SS      g_compressor[1].u_compressor.queue_count[10] -> g_compressor[1].u_compressor.pending_gap[10]  within cclk
func   setup  +81.1     SS      g_compressor[0].u_compressor.queue_count[10] -> g_compressor[0].u_compressor.pending_gap[10]  within cclk
func   setup  +84.1     SS      g_compressor[0].u_compressor.queue_count[10] -> g_compressor[0].u_compressor.pending_gap[31]  within cclk
func   setup  +87.1     SS      g_compressor[1].u_compressor.queue_count[10] -> g_compressor[1].u_compressor.pending_gap[9]   within cclk
func   setup  +87.4     SS      g_compressor[0].u_compressor.queue_count[10] -> g_compressor[0].u_compressor.pending_gap[26]  within cclk
func   hold   +2.7      FF      ahb_hwdata[12] -> u_ahb_slave.write_data[12]                                                  port input
func   hold   +2.8      FF      ahb_hwdata[5] -> u_ahb_slave.write_data[5]                                                    port input
func   hold   +2.9      FF      cluster5_header[22] -> g_port[5].u_monitor.header_tap[22]                                     port input
func   hold   +3.2      FF      cluster5_header[49] -> g_port[5].u_monitor.header_tap[49]                                     port input
func   hold   +3.2      FF      cluster5_header[16] -> g_port[5].u_monitor.header_tap[16]                                     port input
shift  setup  +5332.3   SS      scan_in[0] -> g_port[0].u_monitor.header_tap[16]                                              port input
shift  setup  +5344.6   SS      scan_in[15] -> g_port[12].u_monitor.header_tap[14]                                            port input
shift  setup  +5349.6   SS      scan_in[10] -> g_compressor[2].u_compressor.lost[23]                                          port input
shift  setup  +5369.1   SS      g_compressor[0].u_compressor.reg_rdata[30] -> scan_out[1]                                     port output
shift  setup  +5403.5   SS      scan_in[1] -> g_port[1].u_registers.cmp_value[81]                                             port input
shift  hold   +3.3      FF      u_event_core.memory_delay_second[4] -> u_event_core.memory_delay_second[0]                    scan shift
shift  hold   +3.4      FF      u_event_core.stop_cmd -> u_cluster_command.command_in.first_stage[2]                          scan shift
shift  hold   +4.5      FF      u_cluster_bridge.far_read_data[25] -> u_cluster_bridge.far_read_data[29]                      scan shift
shift  hold   +4.7      FF      g_port[14].u_monitor.record_field[19] -> g_port[13].u_registers.cmp_value[61]                 scan shift
shift  hold   +4.7      FF      u_fabric_cluster_guard.a_acknowledge -> u_fabric_cluster_guard.b_sync.first_stage[0]          scan shift
=====  =====  ========  ======  ============================================================================================  ===========

=====  =====  ==========  ========  ======  ============================================================================================
mode   check  group       slack ps  corner  start -> end                                                                                
=====  =====  ==========  ========  ======  ============================================================================================
func   setup  cclk        +80.9     SS      g_compressor[1].u_compressor.queue_count[10] -> g_compressor[1].u_compressor.pending_gap[10]
func   setup  fclk        +178.7    SS      g_compressor[2].u_compressor.lost[0] -> g_compressor[2].u_compressor.lost[31]
func   setup  mclk        +106.8    SS      g_compressor[3].u_compressor.queue_count[0] -> g_compressor[3].u_compressor.pending_gap[18]
func   setup  path delay  +368.1    SS      scan_in[0] -> g_port[0].u_monitor.header_tap[16]
func   hold   cclk        +2.9      FF      cluster5_header[22] -> g_port[5].u_monitor.header_tap[22]
func   hold   fclk        +2.7      FF      ahb_hwdata[12] -> u_ahb_slave.write_data[12]
func   hold   mclk        +3.3      FF      u_event_core.memory_delay_second[4] -> u_event_core.memory_delay_second[0]
shift  setup  path delay  +9708.9   SS      ahb_hready -> u_ahb_slave.size[0]
shift  setup  scan_clk    +5332.3   SS      scan_in[0] -> g_port[0].u_monitor.header_tap[16]
shift  hold   scan_clk    +3.3      FF      u_event_core.memory_delay_second[4] -> u_event_core.memory_delay_second[0]
=====  =====  ==========  ========  ======  ============================================================================================


In ``func`` the clocks' worst hold paths are an AHB write data input (fclk),
a cluster header input (cclk) and a scan link between two event core
registers (mclk), which the sign-off times in ``func`` as well.

Not done
--------

- The DRC deck ran on one draw of 68 windows; no further draws were made on
  release 1.2's GDS.
- ``make trace-mclk-setup`` stopped on release 1.2 at its stage-by-stage
  comparison (``path_compare: the reports time different paths``): with the
  joined inputs timed apart, the worst mclk path keeps its start and end but
  enters one of its gates (``_094892_``) by another input, through another
  branch. The two
  extractions give the same path. The four timings it made before that are
  given under Hand-off; the stage-by-stage split was not made.
- Gate-level simulation at mclk 0.833 ns was not run; the sign-off's gatesim
  runs at the design's periods.
