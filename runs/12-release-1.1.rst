Run 12: release 1.1 from a clean checkout
=========================================

Commit ``1c760d5`` was cloned into a new folder with ``build/`` an empty folder
under ``/var/cache``, and ``make release-1.1`` ran there on 15 cores with four
threads for each tool. It built release 1.0's database again (its final DEF
and netlist are byte for byte those of run 11), applied the patch, synthesized
and simulated the patched copy, ran the ECO stage, the whole sign-off of
``signoff/hawea_dbg_eco1.toml`` with ``--record`` and the own checks on the
ECO's netlist and layout, then ``--release``, then the hand-off views of the
ECO's layout. It took 84 minutes and ended with exit code 0. The ECO's layout
is byte for byte that of a run of the same stage in the working build before
it.

A first attempt on commit ``e1179b0`` stopped at the sign-off's rebuilt check,
because the list of replaced cells that it compares was written only by hand
in the working build. ``make eco-signoff`` now writes it first (``1c760d5``).

The ECO
-------

The ECO stage compared every register input of release 1.0's final netlist
with the new synthesis. Random values separated 64 inputs; the SMT solver
decided 567 more whose support had changed, 451 of them changed. That gives
515 changed inputs of existing registers (512 count bits and the read-data bit
2 of the two bridges and the AHB slave) and 16 new registers, as planned.

::

    eco_cones: 3078 nets of the new cones, 2330 with an equal value in the old netlist, 1081 proved equal and reused
    eco_cones: 531 register inputs changed in 531 registers, 16 registers added, 1980 cells to copy
    eco: 1996 cells added, 16 of them registers, 1737 cells removed
    eco: placed: setup -964.0 ps, hold 5.7 ps, 802 slew and 2 capacitance violations
    eco: repairs added 566 cells
    eco: 4411 nets routed again
    eco: routed: setup 13.4 ps, hold 3.6 ps, 0 slew and 0 capacitance violations

The setup figure after placement comes from placement estimates for nets that
had lost their wires and is not a timing result; the repair on those
estimates and the extracted timing after routing are. The repair found no hold
miss and added no hold cell. Every cell of release 1.0 was locked and held
unchanged in size through the repairs.

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - run 12
   * - cells added
     - 2,500 (goal at most 5,000)
     - 2,536: 1,980 copied, 16 registers, 540 repair buffers
   * - cells removed
     - about 1,700
     - 1,737
   * - cells resized
     - 0
     - 0
   * - cells moved
     - 0 (goal)
     - 0
   * - nets rerouted
     - the nets whose pins changed
     - 4,411 by the stage's count; 7,887 with changed wiring by the sign-off's
   * - chains grown
     - one flag per chain where a port allows it, ahead of a count register
     - 15 chains by one flop, chain 13 by two (the flags of ports 8 and 10);
       each flag stands ahead of a register of its own port's monitor on the
       same clock, not always a count register (see below)

The plan put each flag ahead of one of its port's count registers. The stage
ranks the candidates by how many changed inputs read the new register, which
is none for every register of the port, so every register of the port's
monitor on the same clock is a candidate, and the shortest chain among them
wins. The flags of ports 8 and 10 therefore went to chain 13 beside other
registers of their monitors, while all of port 8's count registers lie in
chain 12. Each flag still takes a leaf net, scan enable and chain of its own
port and domain, and shift hold of the new links passes at every corner; the
specification now describes the rule as run.

``make eco-net-lengths`` gives the routed wire length, which grew by 13.8%
(485,142 to 552,011 um). The 2,536 new nets take 54,677 um (median 16 um);
the longest, up to 128 um, are repair buffers that carry a domain's write data
and decode to the count logic of all its ports, which the change makes
necessary. Nets that gained or lost pins grew by 11,412 um, nets that the
router moved aside without a change of pins by 4,334 um, and the removed nets
had 3,553 um. ``doc/eco-cells-1.1.png`` shows the new cells in the count logic
of each port's strip.

Record run
----------

Verdict: SIGNOFF PASS, 30 checks passed, none failed, and four not
applicable (antenna, levels, faults, record).

::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 360 s
    PASS  mutants      2 of 2 items passed, 466 s
    PASS  frozen       7 of 7 items passed, 540 s
            note: placement: frozen.except allows 1737 changes
            note: clock_tree: frozen.except allows 16 changes
    PASS  rtl          6 of 6 items passed, 871 s
    PASS  gatesim      24 of 24 items passed, 930 s
    PASS  drc          3 of 3 items passed, 1301 s
            note: the deck ran on 68 of the die's 338 windows; --seed draws others
    PASS  clocks       16 of 16 items passed, 2115 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: synth_cells=53513 die_area_um2=31390 core_area_um2=29263 cell_area_um2=9262.7
    power_mw=79.943 period_ns=0.938 setup_slack_ns=0.034061 hold_slack_ns=0.002742
    SIGNOFF PASS hawea_dbg_eco1: 30 passed; not applicable: antenna, levels, faults, record

The frozen check held ports, pins, pin order, outline, placement and clock
tree against release 1.0's final DEF, with only the 1,737 removed cells and
the 16 new flags excepted. The own checks passed on the ECO's netlist and
layout: scan shift through all 24 chains with their new lengths (each chain
reloaded with its inversion, SCAN SHIFT PASS), no control output unknown after
the shortest reset, and the layout measures at SS, TT and FF. The long bench
runs passed on the patched RTL ahead of the sign-off.

Mutants, drawn from the patched RTL: 29 of 30 caught, and 19 of 20 on control
logic. The survivors are bit 26 of the cclk bridge's read data and the
record-FIFO full flag, as in release 1.0; none lies in the new count logic.

Release run
-----------

``signoff run signoff/hawea_dbg_eco1.toml --release``: SIGNOFF PASS, 31 checks
passed, none failed, nothing open; its record check found all 21 figures
within 2% of the record run's.

Hand-off
--------

``make eco-handoff`` built every view of the ECO's layout into
``build/eco/handoff``: HANDOFF CHECK PASS (every endpoint within 1 ps of the
flow's constraints), the view check holds every rule, all 1,217 signal pins
route from a surrounding level with no marker, and the hold summary is within
budget.

.. list-table::
   :header-rows: 1

   * - hold cells by class
     - release 1.0 (run 11)
     - release 1.1 (run 12)
   * - within a domain
     - 1 (0.06 um2)
     - 1 (0.06 um2)
   * - macro pins (estimate)
     - 0
     - 0
   * - scan shift
     - 73 (4.39 um2), 6 needed at FF
     - 73 (4.39 um2), 5 needed at FF
   * - I/O
     - 1,381 (112.92 um2), 1,226 needed at FF
     - 1,381 (112.92 um2), 1,240 needed at FF
   * - all
     - 1,455, 1.27% of 9,244.2 um2
     - 1,455, 1.26% of 9,330.4 um2

Before and after
----------------

Made by ``scripts/compare_reports.py`` from run 11's record report and run
12's release report (slack in ps at each mode and corner):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 11)
     - release 1.1 (run 12)
   * - setup slack, func, SS (ps)
     - +51.6
     - +34.1
   * - setup slack, func, TT (ps)
     - +170.4
     - +170.1
   * - setup slack, func, FF (ps)
     - +199.7
     - +199.1
   * - setup slack, shift, SS (ps)
     - +5287.7
     - +5286.1
   * - setup slack, shift, TT (ps)
     - +5430.7
     - +5429.9
   * - setup slack, shift, FF (ps)
     - +5512.7
     - +5512.1
   * - hold slack, func, SS (ps)
     - +9.9
     - +9.1
   * - hold slack, func, TT (ps)
     - +8.9
     - +10.1
   * - hold slack, func, FF (ps)
     - +1.8
     - +2.7
   * - hold slack, shift, SS (ps)
     - +33.0
     - +33.1
   * - hold slack, shift, TT (ps)
     - +18.3
     - +18.3
   * - hold slack, shift, FF (ps)
     - +8.3
     - +7.2
   * - clock skew (ps)
     - 24.5
     - 25.7
   * - clock latency (ps)
     - 228.9
     - 230.3
   * - power at the workload (mW)
     - 79.66
     - 79.94
   * - leakage (mW)
     - 1.447
     - 1.449
   * - static IR drop (%)
     - 2.49
     - 2.49
   * - placed cells
     - 59528
     - 60327
   * - logic cells
     - 52956
     - 53446
   * - registers
     - 11912
     - 11928
   * - standard-cell area (um2)
     - 9176.4
     - 9262.7
   * - utilization (%)
     - 53.19
     - 53.48
   * - wire length (um)
     - 484533
     - 551264
   * - vias
     - 663312
     - 718459

Setup at SS lost 17.5 ps: the count logic of port 14 (mclk) is now the worst
path, from ``count[0]`` through the all-ones term and the load multiplexer to
``count[16]``, where release 1.0's worst was the sequencer's count arithmetic
(+51.6 ps, still there). Hold at FF in func rose from +1.8 to +2.7 ps, and the
worst end is now ``cluster7_header[12]``; ``ahb_haddr[1]`` reads +3.6 ps. The
mean clock arrivals rose by 0.7 to 1.8 ps at FF and 1.2 to 3.6 ps at SS, since
the flags load leaf nets and the rerouted nets lie beside the trees; this was
not traced path by path. Shift hold at FF fell from
+8.3 to +7.2 ps. Power rose by 0.28 mW.

Worst paths
-----------

Made by ``make worst-paths SIGNOFF_OUT=build/signoff/hawea_dbg_eco1`` from the
release run's timing reports:

=====  =====  ========  ======  ==========================================================================================  ===========
mode   check  slack ps  corner  start -> end                                                                                class      
=====  =====  ========  ======  ==========================================================================================  ===========
func   setup  +34.1     SS      g_port[14].u_monitor.count[0] -> g_port[14].u_monitor.count[16]                             within mclk
func   setup  +38.0     SS      g_port[14].u_monitor.count[0] -> g_port[14].u_monitor.count[23]                             within mclk
func   setup  +41.1     SS      g_port[14].u_monitor.count[0] -> g_port[14].u_monitor.count[21]                             within mclk
func   setup  +43.2     SS      g_port[14].u_monitor.count[0] -> g_port[14].u_monitor.count[29]                             within mclk
func   setup  +43.8     SS      g_port[12].u_monitor.count[3] -> g_port[12].u_monitor.count[0]                              within mclk
func   hold   +2.7      FF      cluster7_header[12] -> g_port[7].u_monitor.header_tap[12]                                   port input
func   hold   +3.5      FF      cluster7_header[59] -> g_port[7].u_monitor.header_tap[59]                                   port input
func   hold   +3.5      FF      ahb_haddr[2] -> u_ahb_slave.address[2]                                                      port input
func   hold   +3.6      FF      ahb_haddr[1] -> u_ahb_slave.address[1]                                                      port input
func   hold   +3.7      FF      cluster7_header[10] -> g_port[7].u_monitor.header_tap[10]                                   port input
shift  setup  +5286.1   SS      g_compressor[0].u_compressor.queue_field[279] -> scan_out[2]                                port output
shift  setup  +5307.7   SS      u_event_core.step_length[1] -> scan_out[17]                                                 port output
shift  setup  +5332.0   SS      scan_in[15] -> g_port[12].u_monitor.header_tap[2]                                           port input
shift  setup  +5332.2   SS      g_compressor[0].u_compressor.queue_field[5] -> scan_out[1]                                  port output
shift  setup  +5333.4   SS      g_port[1].u_monitor.count[28] -> scan_out[0]                                                port output
shift  hold   +7.2      FF      g_port[13].u_monitor.record_field[28] -> g_port[13].u_registers.cmp_mask[57]                scan shift
shift  hold   +8.2      FF      u_event_core.mask[89] -> u_event_core.mask[109]                                             scan shift
shift  hold   +8.4      FF      g_port[13].u_monitor.record_field[4] -> g_port[15].u_registers.cmp_mask[30]                 scan shift
shift  hold   +8.8      FF      u_event_core.reg_rdata[27] -> u_event_core.step_list[18]                                    scan shift
shift  hold   +9.0      FF      g_compressor[0].u_compressor.record_out[56] -> g_compressor[0].u_compressor.record_out[24]  scan shift
=====  =====  ========  ======  ==========================================================================================  ===========

Setup of the hand-off SPEF
--------------------------

``make trace-mclk-setup`` on run 11's layout traced the 12.6 ps between the
flow's timer on the hand-off views (+39.0 ps at SS for mclk) and the sign-off
(+51.6 ps): 9.0 ps come from the extraction (the hand-off SPEF has 8.7% more
capacitance, and 25% more on the path's data nets, with wire delays equal) and
3.6 ps from the flow's timer, which takes the two inputs of the path's last
gate that share a driver as switching together. The integration notes say
which figure chip integration should expect. The trace was not repeated on
release 1.1's views.

Release 1.0 on the same commit
------------------------------

After this run, ``make signoff`` on the same clone signed off release 1.0
again: SIGNOFF PASS, 29 passed, none failed, its record check within 2% of run
11's figures, and the own checks passed. It took 40 minutes.

Not done
--------

- The DRC deck ran on one draw of 68 windows; no further draws were made on
  release 1.1's GDS.
- A write and a count clear in one cycle cannot be driven from the ports and
  rest on the reference model's self-test.
- The setup trace of the hand-off SPEF was not repeated on release 1.1.
