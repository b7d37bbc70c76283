Run 16: release 2.2, revision field and spare cells, one layout at mclk 1200 and 1066 MHz
==========================================================================================

Release 2.2 adds the release field in ``CONFIG`` [31:16] and 33 groups of
spare cells to release 2.1, and keeps its function, die, pins, pin order and
layers, with one layout signed off at both mclk grades (Hawea-DBG
specification, section Release 2.2: revision field and spare cells).

The release run started from a clean clone of commit ``9621e8b`` with an
empty build folder, on a machine with 15 cores, the flow's thread count
pinned at 4. It ran ``make signoff SIGNOFF_FLAGS=--record`` (3,505 s), then
``signoff run signoff/hawea_dbg_1200.toml --release`` and
``signoff run signoff/hawea_dbg.toml --release`` one after the other, each
with ``-j 8`` and an output folder of its own (1,552 s and 1,572 s). Beside the
two ``--release`` runs it ran ``make handoff`` (209 s) and then twelve further
DRC draws (5,279 s) and the traces. Every step exited 0. CI (``.ci/run`` with an empty ``HOME``) passed on a
clean clone of the same commit in 1,000 s beside the record run.

Development layouts
-------------------

Two layouts decided the flow. Each was built by ``make final`` from the RTL
with the release field.

D1, commit ``6a89eb2``, was the first layout with the spares stage. The
sign-off's logic and timing groups ran on it (``--only logic,timing``, its own
output folder, 1,113 s) to learn whether spare flops with a tied clock pass.
They do, with no entry in the configuration: the sign-off leaves them out of
the registers that it compares and of the clock pins that it times.

.. code-block:: text

   constrained  registers: 0 registers are clocked in no mode
   constrained  clock/func: 0 register clock pins have no clock
   constrained  endpoints/func: 0 endpoints are unconstrained
   crossings    clocked/func: 0 registers whose clock pin can switch and takes no clock of the SDC
   equiv        registers: 11928 of 11928 registers' next states proved equal to the synthesised netlist
   structure    constant_output: 0 unlisted constant outputs

The tied clock was therefore kept. Two faults of D1 had other causes:

.. code-block:: text

   crossings  fail synchroniser/g_port[*].u_stall.stopped: g_record_fifo[0].u_fifo.write_gray[5] reaches scan_out[9], which is no flip-flop
   slack      func SS +12.9 ps: mem0_ready -> eco_port_buffer7979 -> g_port[12].u_stall.stall

Chain 9 ended on record FIFO 0's ``write_gray[5]``, which launches into
another domain. The chains are stitched before the spares stage, and a build
of ``556918b`` without spares had the same chain list, so the revision cells'
change to the netlist and placement moved the chain end. The stitch now
starts and ends no chain on a register that launches into another domain, as
it did for the synchronizers' first stages. On the second fault, the routed
repair gave ``mem0_ready`` a port buffer (50 ps) and then repaired setup to a
margin of 0, which left the path at +12.9 ps, under the flow's 15 ps margin
that covers the hand-off views. The routed repair now keeps the 15 ps margin
and runs whenever routed setup is under it.

D2, commit ``eb64f58`` with both fixes, built the final DEF that the release
run built again byte for byte (sha256 ``b35f40f3...``). Its crossings and
slack checks passed (``--only crossings,slack``, own output folder): setup
+40.1 ps, hold +2.7 ps. The routed repair read +33.0 ps of setup and -4.8 ps
of hold on extracted wires, and left +25.1 and +3.1 ps.

================================  ==================  ==================
figure                            D1 (``6a89eb2``)    D2, the release
================================  ==================  ==================
utilization                       53.93%              53.71%
hold cells                        1,289               1,286
setup, func, SS (sign-off)        +12.9 ps            +40.1 ps
hold, func, FF (sign-off)         +2.7 ps             +2.7 ps
crossings                         fail (chain 9)      pass
================================  ==================  ==================

Spare groups
------------

The spares stage reads the macros, their halos, the soft blockages over the
bank channel mouths, the rows and the pin rows at the die edges from the
database. The floorplan check of the release run reads:

.. code-block:: text

   ok   spare groups           33 groups: 25 grid, 4 vertical, 4 horizontal, for 25 grid, 4 vertical, 4 horizontal that the floorplan gives
   ok   spare cells            12 cells a group, gates and tie fixed, 46.19 um2 in all, at most 50 um2
   ok   spare ties             every spare input on its group's tie, every output open
   ok   spare reach            every standard cell within 30 um of a group, the farthest 28.70 um (TAP_TAPCELL_ROW_0_1_1234 at 129.11 2.29 um)
   ok   revision cells         16 bits, each a tie-high and a tie-low side by side in one row, fixed, one of them read

Five grid tiles lie over the record FIFOs; their groups stand at the free spot
of the tile that leaves its farthest point nearest to a group. The 46.19 um2
of spares are 0.16 points of utilization and the 32 revision tie cells
(1.40 um2) 0.005 points. In the power breakdown the 412 cells that reach no
clock domain, the 66 spare flops among them, draw 0.000 mW.

Record run
----------

``make signoff SIGNOFF_FLAGS=--record`` ran synthesis, the equivalence check,
the bench and long runs at mclk 0.938 and 0.833 ns, the layout at 1200 MHz,
both sign-offs with ``--record`` and the project's own checks.

At 1200 MHz: SIGNOFF PASS, 29 checks passed, none failed, five not
applicable (antenna, rebuilt, levels, faults, record).

::

    PASS  crossings    11 of 11 items passed, 269 s
    PASS  slack        42 of 42 items passed, 263 s
    PASS  gatesim      24 of 24 items passed, 821 s
    PASS  mutants      2 of 2 items passed, 861 s
            note: survivor 13 (all): rtl/register_decoder.sv:42: bit 26 of 'block_rdata[i] & {32{block_ack[i]}}' stuck at 0, ...
            note: survivor 14 (all): rtl/command_sync.sv:45: u_cluster_command.isolated stuck at 0 in 'reset || isolated', ...
            note: survivor 104 (control): rtl/record_fifo.sv:40: '~full' stuck at 1, ...
    PASS  power        5 of 5 items passed, 913 s
    PASS  clocks       16 of 16 items passed, 1237 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS hawea_dbg_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

At 1066 MHz, on the same build: SIGNOFF PASS, 29 checks passed, none failed,
the same five not applicable.

::

    PASS  slack        42 of 42 items passed, 305 s
    PASS  power        5 of 5 items passed, 906 s
    PASS  mutants      2 of 2 items passed, 932 s
            note: survivor 13 (all): rtl/register_decoder.sv:42: bit 26 of 'block_rdata[i] & {32{block_ack[i]}}' stuck at 0, ...
            note: survivor 104 (control): rtl/record_fifo.sv:40: '~full' stuck at 1, ...
    PASS  gatesim      24 of 24 items passed, 959 s
    PASS  clocks       16 of 16 items passed, 1443 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS hawea_dbg: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own checks passed on the final netlist and layout: scan shift through all
24 chains (SCAN SHIFT PASS), no control output unknown after the shortest
reset (X AFTER RESET PASS), and the layout measures at SS, TT and FF with each
grade's constraints (LAYOUT MEASURES PASS). The spare flops, tied and on no
chain, tripped neither simulation. The frozen check found no change to ports,
pins, pin order or outline against release 1.1's extract at either grade. No
check passed at one grade and failed at the other. The gate-level simulation
of each configuration ran the bench with the ``CONFIG`` check after every
reset on the final netlist, at that configuration's period.

Mutants: at 1200 MHz 28 of 30 and 19 of 20 on control logic, survivors 13, 14
and 104; at 1066 MHz 29 of 30 and 19 of 20, survivors 13 and 104. Mutant 108
of release 2.1 (a compressor 3 queue entry that loads whenever its gate opens)
is now caught by the ``memory_queue`` case in the ``post_count`` run. Mutant 13
is caught only by the long ``lost_count`` run, which takes 405 s against the
sign-off's 40 s, and ``make sim-mutants`` shows both in CI. No top-level run
reaches 14 and 104 (specification, Verification). Coverage: lines 98.8%,
branches 97.3%.

Release runs
------------

``signoff run signoff/hawea_dbg_1200.toml --release -j 8`` and
``signoff run signoff/hawea_dbg.toml --release -j 8``, each with its own output
folder, passed every check and the record comparison with ``runs/signoff.csv``
as the record run wrote it:

::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS hawea_dbg_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS hawea_dbg: 30 passed; not applicable: antenna, rebuilt, levels, faults

Nothing was open, and ``signoff/pending`` is empty.

Hand-off
--------

``make handoff`` passed at both grades: the hand-off check finds every
endpoint within 1 ps of the flow's constraints, the view check holds every
rule, ``make views-check-fault`` fails on two models that share a name, and
the routing check from a surrounding level reaches every pin.

.. code-block:: text

   HANDOFF CHECK PASS at mclk grade 1200: every endpoint within 1 ps of the flow's constraints, every func clock at the period of design_1200.json
   HANDOFF CHECK PASS at mclk grade 1066: every endpoint within 1 ps of the flow's constraints, every func clock at the period of design.json

Setup at SS on the views, against the sign-off's extraction:

======  ===============  ================  ===============  ================
clock   views, 1200      sign-off, 1200    views, 1066      sign-off, 1066
======  ===============  ================  ===============  ================
cclk    +42.9            +63.3             +42.9            +63.3
fclk    +182.0           +195.0            +182.0           +195.0
mclk    +25.1            +40.1             +101.2           +100.3
======  ===============  ================  ===============  ================

No view reads a setup or hold violation; hold at FF on the views is +2.3 ps
(cclk), +3.0 ps (fclk) and +3.2 ps (mclk). The views read cclk 20.4 ps, fclk
13.0 ps and mclk 15.0 ps under the sign-off at 1200 MHz, so cclk's gap is
above the flow's 15 ps margin, as fclk's 22.1 ps was on release 2.1. The hold
summary is the same at both grades: 1,286 hold cells, 107.20 um2, 1.14% of
9,395.4 um2 of standard cells.

Metal-only trial
----------------

``make metal-trial`` ran on the routed layout of D2, whose final DEF is the
release candidate's byte for byte. It made these connections and no others:

.. code-block:: text

   u_ahb_slave.g_release\[0\].u_bit.tie_low   L    u_ahb_slave.g_release\[0\].u_bit.low -> u_ahb_slave.g_release\[0\].u_bit.high
   u_ahb_slave.g_release\[0\].u_bit.tie_high  H    u_ahb_slave.g_release\[0\].u_bit.high -> u_ahb_slave.g_release\[0\].u_bit.low
   spare_0_flop0                              CLK  spare_0_low -> clknet_leaf_49_mclk
   spare_0_inv0                               A    spare_0_low -> _005345_
   spare_0_inv0                               Y    open -> trial_spare_data
   spare_0_flop0                              D    spare_0_low -> trial_spare_data
   spare flop spare_0_flop0 beside u_trace_merge.bank_write_data\[266\]$_DFFE_PP_ (14.1 um), leaf net clknet_leaf_49_mclk, live net _005345_

``CONFIG`` then reads 0x0203_1803. The six touched nets lost their wires and
were routed again, with no router violation. The sign-off's checks on the
trial (``signoff/hawea_dbg_trial.toml``, 1,249 s) all passed:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 164 s
   PASS  electrical   13 of 13 items passed, 246 s
   PASS  slack        42 of 42 items passed, 247 s
   PASS  routing      5 of 5 items passed, 457 s
   PASS  clocks       16 of 16 items passed, 1249 s

The frozen check held base layers, ports, pins, pin order and outline against
the candidate's final DEF, with cells_added, cells_removed, cells_moved and
cells_resized 0 and nets_rerouted 5 (the new data net is not counted). The
layout measures (LAYOUT MEASURES PASS) read the same as the candidate's but
for the one more mclk sink.

.. list-table::
   :header-rows: 1

   * - figure, 1200 MHz
     - candidate
     - trial
   * - setup, func, SS, TT, FF (ps)
     - +40.1, +126.4, +155.5
     - +40.1, +125.0, +155.5
   * - setup, shift, SS, FF (ps)
     - +5250.9, +5481.1
     - +5249.3, +5480.7
   * - hold, func, SS, TT, FF (ps)
     - +7.0, +7.1, +2.7
     - +8.3, +7.1, +2.7
   * - hold, shift, FF (ps)
     - +2.7
     - +2.7
   * - mclk skew, insertion at SS (ps)
     - 73.8, 225.1
     - 73.8, 225.1
   * - mclk port registers' spread (ps)
     - 3.97
     - 3.97
   * - SRAM clock lead at FF (ps)
     - 29.4
     - 29.4
   * - routed wire length (um), vias
     - 511,357, 686,263
     - 511,385, 686,283

Timing moved by at most 1.6 ps and the clock figures did not move. The
structure serves the three kinds of connection that a metal-only fix needs.
The trial is not released.

Worst paths per clock
---------------------

From ``scripts/worst_paths.py`` on each record run's folder, the worst path of
each clock at SS (setup) and FF (hold) in func:

======  ==========  ========  ===========================================================================================
grade   check       slack ps  start -> end
======  ==========  ========  ===========================================================================================
1200    cclk setup  +63.3     ``g_compressor[0]``'s ``queue_count[10]`` -> ``pending_gap[31]``
1200    fclk setup  +195.0    ``g_port[8].u_registers.cmp_select[3]`` -> ``g_port[8].u_monitor.record_valid``
1200    mclk setup  +40.1     ``g_compressor[3]``'s ``queue_count[4]`` -> ``pending_gap[11]``
1066    mclk setup  +100.3    ``mem0_ready`` -> ``g_port[12].u_stall.stall``
both    cclk hold   +3.0      ``cluster4_header[41]`` -> ``g_port[4].u_monitor.header_tap[41]``
both    fclk hold   +2.7      ``ahb_hwdata[22]`` -> ``u_ahb_slave.write_data[22]``
both    mclk hold   +2.7      ``g_compressor[3]``'s ``queue_field[182]`` -> ``queue_field[52]`` (a scan link)
======  ==========  ========  ===========================================================================================

At 1066 MHz the cclk and fclk rows are those of 1200 MHz.

DRC draws
---------

``make drc-draws DRC_SEEDS="24 ... 35" DRC_DRAW_JOBS=2 THREADS=3`` drew twelve
further samples of the DRC deck on release 2.2's GDS, with seeds that no
earlier release used. All twelve passed with no judged marker:

.. code-block:: text

   seed       drc     seconds  windows  judged   stock by shapes  new windows
   24         pass        924       68       0   36970         0  68
   25         pass        920       68       0   35360         0  43
   ...
   34         pass        853       68       0   36380         0  1
   35         pass        828       68       0   34902         0  6
   distinct windows checked over 12 draws: 232 of 338

Of the 232 windows, 58 were drawn once and 27 in seven draws or more. 106
windows were checked in none of these draws, nor in the sign-off's own
draw of the same GDS (68 windows, seed 0), which the count does not add.

Before and after
----------------

Release 2.1's column is copied from run 15; release 2.2's are from this run's
record reports, its layout measures and its hand-off. Hold cells are by class
of the hand-off summary. Where the 1066 MHz column says the same, the figure
does not depend on mclk's period.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 at 1200 MHz (run 15)
     - release 2.2 at 1200 MHz
     - release 2.2 at 1066 MHz
   * - power at the workload, TT: total, standard cells (mW)
     - 79.27, 14.70
     - 79.22, 14.66
     - 74.46, 13.90
   * - standard cells: clock network, sequential, combinational (mW)
     - 4.82, 6.67, 3.21
     - 4.71, 6.66, 3.29
     - 4.45, 6.30, 3.14
   * - setup, func, SS, TT, FF (ps)
     - +51.4, +127.9, +161.4
     - +40.1, +126.4, +155.5
     - +63.3, +159.7, +188.8
   * - setup, func, SS, per clock: cclk, fclk, mclk (ps)
     - +84.4, +179.4, +51.4
     - +63.3, +195.0, +40.1
     - +63.3, +195.0, +100.3
   * - setup, shift, SS, TT, FF (ps)
     - +5240.6, +5394.5, +5484.3
     - +5250.9, +5398.3, +5481.1
     - the same
   * - hold, func, SS, TT, FF (ps)
     - +5.4, +7.6, +3.2
     - +7.0, +7.1, +2.7
     - the same
   * - hold, func, FF, per clock: cclk, fclk, mclk (ps)
     - +3.2, +4.6, +3.3
     - +3.0, +2.7, +2.7
     - the same
   * - hold, shift, SS, TT, FF (ps)
     - +20.0, +11.4, +3.2
     - +16.1, +9.3, +2.7
     - the same
   * - hold cells, within a domain and macro pins
     - 0, 0
     - 0, 0
     - the same
   * - hold cells, scan shift
     - 87 (5.19 um2), 59 needed at FF
     - 129 (7.65 um2), 94 needed at FF
     - the same
   * - hold cells, I/O
     - 1,358 (111.54 um2), 1,188 needed at FF
     - 1,157 (99.54 um2), 1,028 needed at FF
     - the same
   * - hold cells, all
     - 1,445, 1.24%
     - 1,286, 1.14%
     - the same
   * - skew at SS, cclk, fclk, mclk (ps)
     - 61.8, 62.9, 61.3
     - 66.5, 67.6, 73.8
     - the same
   * - insertion at SS, cclk, fclk, mclk (ps)
     - 253.9, 252.6, 234.3
     - 227.2, 237.3, 225.1
     - the same
   * - port registers from their mean arrival, SS: mclk in func, scan clock in shift (ps)
     - 14.0, 29.6
     - 4.0, 16.5
     - the same
   * - SRAM clock lead at FF (ps, estimate)
     - 27.5
     - 29.4
     - the same
   * - SLVT share (%)
     - 3.20
     - 3.99
     - the same
   * - utilization, of which spares and revision cells (%)
     - 53.74, none
     - 53.71, 0.16
     - the same
   * - routed wire length (um)
     - 514,932
     - 511,357
     - the same
   * - static IR drop, VDD and VSS (%)
     - 2.59, 2.22
     - 2.60, 2.21
     - 2.47, 2.10
   * - cells: synthesized, placed, spare groups' cells, registers
     - 54,507, 60,213, none, 11,928
     - 54,307, 60,134, 429, 11,928 (and 66 spare flops)
     - the same
   * - standard-cell area (um2)
     - 9,336.6
     - 9,327.6
     - the same
   * - hand-off views, setup at SS: cclk, fclk, mclk (ps)
     - +74.8, +157.3, +44.3
     - +42.9, +182.0, +25.1
     - +42.9, +182.0, +101.2
   * - mutants: all, control; survivors
     - 28 of 30, 18 of 20; 13, 14, 104, 108
     - 28 of 30, 19 of 20; 13, 14, 104
     - 29 of 30, 19 of 20; 13, 104
   * - stop latency, bench (ns, share of bound)
     - 8.869, 0.729
     - 8.869, 0.729
     - 8.113, 0.705
   * - throughput, bench: records per cycle, into the banks per mclk cycle
     - 4.000, 3.332
     - 4.000, 3.332
     - 4.000, 3.626

The spares and revision cells cost 47.6 um2 of placed cells, and the layout
came out 9.0 um2 smaller in cell area than release 2.1's, with 159 fewer
hold cells, so utilization fell from 53.74% to 53.71%. The placement moved,
and with it the clock tree: skew at SS rose to 73.8 ps on mclk (limit 80) and
insertion fell by 9 to 27 ps. Setup at SS fell to +40.1 ps on mclk (the
compressor's queue count into its gap register) and to +63.3 ps on cclk, and
the views follow. The standard cells' power is 0.3% below release 2.1's.
These moves come from the new placement, since no logic but the revision
field's read changed. They were not traced further.

Traces
------

``make trace-shift-hold`` charged 129 hold cells to scan shift: 68 from the
clock tree stage, 3 from the shift stage, 37 from routing and 21 from the
routed repair, all on chain links whose scan input the functional timing
checks too. At FF 94 are needed at a margin of 0 ps and 124 at the
functional stages' 3 ps.

``make trace-mclk-setup`` (named paths, see the integration notes) passed on
release 2.2. Slack in ps, hand-off SPEF joint and apart, then the sign-off's
extraction joint and apart:

.. list-table::
   :header-rows: 1

   * - path
     - hand-off, joint
     - hand-off, apart
     - sign-off, joint
     - sign-off, apart
   * - sign-off's worst: compressor 3 ``queue_count[4]`` to ``pending_gap[11]``
     - +33.3
     - +34.1
     - +39.2
     - +40.1
   * - views' worst: compressor 3 ``queue_count[4]`` to ``pending_gap[24]``
     - +25.1
     - +39.3
     - +30.6
     - +44.8

The views' 15.0 ps under the sign-off on mclk split into 5.5 ps from the
extractions on the views' path and 9.5 ps from inputs taken together, which
make that path the worst on the hand-off SPEF (14.2 ps on it). On fclk both
extractions pick the same path (port 8's ``cmp_select[3]`` to
``record_valid``, ``make trace-setup-fclk TRACE_EXACT=1``): +182.0, +182.8,
+194.2 and +195.0 ps, so 12.1 ps of its 13.0 ps come from the extractions and
0.8 ps from joint inputs. The cclk gap of 20.4 ps, above the flow's margin, is
5.7 ps from the extractions and 14.6 ps from three gates whose inputs share a
net (``make trace-setup-cclk TRACE_EXACT=1``, integration notes, section
Constraints). On release 2.1's build the reworked trace gave the fclk split
of 15.8 and 6.2 ps that run 15 records.

Not done
--------

- DRC is sampled: 232 of 338 windows over twelve draws; 106 were not checked
  on release 2.2's GDS.
- The SRAM views are typical-only, so the SRAM lead, macro-pin timing, power
  and IR drop are estimates.
- No chip-level flat timing was run; hold at FF is +2.7 ps at sign-off and
  +2.3 ps on the views.
- The cclk gap of the views (20.4 ps) is above the flow's 15 ps margin. It was
  traced but not changed.
- The moves of skew (mclk 73.8 ps) and setup that came with the new
  placement were not traced.
- The metal-only trial ran on D2's build, whose final DEF is the release
  candidate's byte for byte, and not again in the release clone. It is one
  small fix; no scan shift through a joined spare flop was simulated.
- Mutants 13, 14 and 104 survive the sign-off's draws; 13 only the long run
  catches.
- The hand-off's hold summary names its commit "9621e8b with local changes",
  because the record run had rewritten ``runs/signoff.csv`` in the release
  clone before ``make handoff`` ran.
