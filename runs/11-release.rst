Run 11: release 1.0 from a clean checkout
=========================================

Commit ``0fb49e2`` (the flow of run 10 with the abstract's pins cleared and
the pin routing check in ``make handoff``) was cloned into a new folder with
``build/`` an empty folder under ``/var/cache``. ``make signoff
SIGNOFF_FLAGS=--record`` rebuilt synthesis, equivalence, the bench and its
long runs and every layout stage, ran the whole sign-off and then the
project's own checks. It took 54 minutes on 15 cores, with four threads for
the layout tool. ``signoff run signoff/hawea_dbg.toml --release`` followed on
the same build, beside ``make handoff``.

Record run
----------

Verdict: SIGNOFF PASS, 28 checks passed, none failed, and six not
applicable (frozen, antenna, rebuilt, levels, faults, record).

::

    PASS  electrical   13 of 13 items passed, 476 s
    PASS  slack        42 of 42 items passed, 493 s
    PASS  drc          3 of 3 items passed, 1191 s
            note: the deck ran on 68 of the die's 338 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1219 s
    PASS  ir           2 of 2 items passed, 1351 s
    PASS  clocks       16 of 16 items passed, 2345 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: synth_cells=53006 die_area_um2=31390 core_area_um2=29263 cell_area_um2=9176.4
    power_mw=79.664 period_ns=0.938 setup_slack_ns=0.051591 hold_slack_ns=0.00182
    SIGNOFF PASS hawea_dbg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures went to ``runs/signoff.csv``. The final DEF is byte for byte
that of run 10, and every figure agrees. The own checks passed (scan shift
through all 24 chains, X after reset, layout measures at SS, TT and FF). The
long bench runs ``timestamp`` and ``lost_count`` passed ahead of the sign-off.

Mutants: 28 of 30 caught, and 19 of 20 on control logic. The survivors are
bit 26 of the cclk bridge's read data (only the long ``lost_count`` run
reaches it, and the sign-off's draw runs the bench alone), the isolation term
of the cluster command synchronizer's clear, and the record-FIFO full flag.
The Hawea-DBG specification, section Verification, shows why the last two
change no outcome.

Worst paths
-----------

Made by ``make worst-paths`` from the record run's timing reports (slack in
ps, each mode at the corner of its worst path):

=====  =====  ========  ======  ==========================================================================================  ===========
mode   check  slack ps  corner  start -> end                                                                                class      
=====  =====  ========  ======  ==========================================================================================  ===========
func   setup  +51.6     SS      u_event_core.sequencer.current_mask[42] -> u_event_core.sequencer.count[14]                 within mclk
func   setup  +66.0     SS      u_event_core.sequencer.current_mask[42] -> u_event_core.sequencer.count[15]                 within mclk
func   setup  +67.4     SS      u_event_core.memory_read[3] -> u_event_core.sequencer.remaining[15]                         within mclk
func   setup  +73.0     SS      u_event_core.memory_read[3] -> u_event_core.sequencer.count[12]                             within mclk
func   setup  +79.3     SS      g_record_fifo[2].u_fifo.write_pointer_sync.q[6] -> g_record_fifo[2].u_fifo.read_dropped[6]  within mclk
func   hold   +1.8      FF      ahb_haddr[1] -> u_ahb_slave.address[1]                                                      port input
func   hold   +2.7      FF      ahb_haddr[7] -> u_ahb_slave.address[7]                                                      port input
func   hold   +2.9      FF      cluster7_header[12] -> g_port[7].u_monitor.header_tap[12]                                   port input
func   hold   +3.7      FF      ahb_haddr[2] -> u_ahb_slave.address[2]                                                      port input
func   hold   +3.8      FF      cluster7_header[59] -> g_port[7].u_monitor.header_tap[59]                                   port input
shift  setup  +5287.7   SS      g_compressor[0].u_compressor.queue_field[279] -> scan_out[2]                                port output
shift  setup  +5308.6   SS      u_event_core.step_length[1] -> scan_out[17]                                                 port output
shift  setup  +5332.1   SS      scan_in[1] -> g_port[1].u_monitor.count[27]                                                 port input
shift  setup  +5334.9   SS      scan_in[15] -> g_port[12].u_monitor.header_tap[2]                                           port input
shift  setup  +5340.7   SS      g_compressor[0].u_compressor.queue_field[5] -> scan_out[1]                                  port output
shift  hold   +8.3      FF      g_port[13].u_monitor.record_field[28] -> g_port[13].u_registers.cmp_mask[57]                scan shift
shift  hold   +9.0      FF      g_port[1].u_registers.trace_enable -> g_port[1].u_stall.stopped                             scan shift
shift  hold   +9.2      FF      g_port[2].u_monitor.header_tap[31] -> g_port[2].u_monitor.header_tap[38]                    scan shift
shift  hold   +9.4      FF      u_event_core.mask[89] -> u_event_core.mask[109]                                             scan shift
shift  hold   +9.5      FF      g_compressor[0].u_compressor.record_out[56] -> g_compressor[0].u_compressor.record_out[24]  scan shift
=====  =====  ========  ======  ==========================================================================================  ===========

The five worst setup paths of ``func`` are the trigger sequencer's count
arithmetic within mclk, as in runs 8 and 9. Every worst hold path of
``func`` is a port input into its tap or address register, with no logic in
front of it. The worst, ``ahb_haddr[1]``, meets hold by 1.8 ps at FF.

Release run
-----------

``signoff run signoff/hawea_dbg.toml --release`` on the same build, with
``runs/signoff.csv`` as the record run had written it (unchanged from run
10), took 41 minutes. Verdict: SIGNOFF PASS under the release bars, 29 checks
passed, none failed, and nothing open.

::

    PASS  mutants      2 of 2 items passed, 1236 s
            note: survivor 13 (all): rtl/register_decoder.sv:42: bit 26 of 'block_rdata[i] & {32{block_ack[i]}}' stuck at 0, in the logic of u_cluster_bridge.reg_rdata (Yosys's $and, pin Y, bit 26 of 32)
            note: survivor 14 (all): rtl/command_sync.sv:45: u_cluster_command.isolated stuck at 0 in 'reset || isolated', in the logic of u_cluster_command.request_active
            note: survivor 103 (control): rtl/record_fifo.sv:40: '~full' stuck at 1, in the logic of g_record_fifo[1].u_fifo.write_ready
    PASS  drc          3 of 3 items passed, 1299 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS hawea_dbg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared every figure with the recorded ones, and all
agreed. This run drew the same mutants as the record run, with the same
three survivors.

Hand-off
--------

``make handoff`` built every view from the final layout in 5 minutes and
passed its checks:

::

    abstract pins: 1217 signal pin shapes cleared on M4, M5, 77 obstructions cut
    ok   signal pins            1217 of 1217 on their edge and layer as placed
    ok   pin access             1217 of 1217 signal pins clear of the obstructions on their layer
    ok   supply pins            power 11 and ground 11 shapes on M9, the grid's pin layer M9
    ok   obstructions           on M1, M2, M3, M4, M5, M6, M7
    view check: every rule holds
    pin access: 1217 signal pins of hawea_dbg routed from a surrounding level, 0 without wires, 0 routing markers
    HANDOFF CHECK PASS: every endpoint within 1 ps of the flow's constraints

The hand-off SDC gave the same worst slack as the block's own constraints in
every mode, corner and path group, as in run 10, and the hold summary is the
same as run 10's (quoted in the Hawea-DBG integration notes, section Hold
summary). The I/O class holds 1,381 hold cells where 1,226 are needed at FF
(1.13 times), and all hold cells take 1.27% of the standard-cell area.

Against run 10, the abstract's pins are clear: run 10's abstract fails the
routing check with three spacing violations and the view check with every
pin under an obstruction, and this one passes both.

The flow's timer, on the hand-off netlist and SPEF, reads the worst setup of
mclk at SS as +39.0 ps where the sign-off, with its own extraction, reads
+51.6 ps. That difference was not traced.

Not run or not judged
---------------------

- The DRC deck runs on a sample of the die's windows (68 of 338 a run), drawn
  by the sign-off's seed. Four more draws, ``signoff run
  signoff/hawea_dbg.toml --only drc --seed N`` for N = 1 to 4, each with its
  own output folder, passed on run 10's GDS, whose layout (the final DEF) is
  byte for byte this run's. The five draws overlap and still leave windows
  unchecked.
- The SRAM macros are black boxes taken as their LEF pins in DRC and LVS, and
  every figure that rests on their typical-only timing view is an estimate.
- The mutant draw varies between runs, so each run judges another sample of
  30 mutants.
- The routing check of the abstract places the block on the surrounding
  level's track grid and routes straight ports on that level's edges. It
  shows that every pin can be reached, not that a chip's own routing will
  close.
