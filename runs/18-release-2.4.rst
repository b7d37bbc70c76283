Run 18: release 2.4, stop and crossing repairs, one layout at mclk 1200 and 1066 MHz
=====================================================================================

Release 2.4 has release 2.3's freeze at wrap in the main line's sources and
repairs faults of release 2.3 in the crossings of the stop command, the trace
and the events (Hawea-DBG specification, section Release 2.4: stop and
crossing repairs; design review, cases D1 to D6). The flow lays it out anew on
the die, pins and pin order of every earlier release, and one layout is
signed off at both mclk grades.

The release run started from a clean clone of commit ``6fada94`` with an
empty build folder, on a machine with 15 cores, the flow's thread count
pinned at 4. It ran ``make signoff SIGNOFF_FLAGS=--record`` (3,543 s), then
``signoff run signoff/hawea_dbg_1200.toml --release -j 8`` and
``signoff run signoff/hawea_dbg.toml --release -j 8`` one after the other,
each with an output folder of its own (1,713 s and 1,666 s). Beside the first
``--release`` run it ran ``make handoff`` (184 s) and the pictures. Every step
passed; the record run's list of failures stayed empty. CI (``.ci/run`` with an empty ``HOME``) passed on a clean clone of
the same commit in 1,154 s beside the record run.

Faults and repairs
------------------

Each fault got a case of the top-level testbench, or for the reset a check of
the project's own, that failed on release 2.3's RTL before the repair and
passes after it, and a fault in ``tests/faults/top`` that puts the old
behaviour back and must fail that case in ``make sim-mutants``.

.. code-block:: text

   stop dip 1: TRACE_STATUS after the stop came back: expected 0x1ff3, seen 0xbb2
   stop dip 0: port 0 handshake 1248, made at 18237.015 ns while the stop was low, is not in the trace
   stop pulse 2: TRACE_STATUS 0x000000b2, stop marker bits 0xb after the stop, expected 0xf
   4 of port 1 then 2 of port 2 against 3: EVENT_STATUS 0x0000003c (... fired 1 stop 1 count 0), expected state 0, armed, not fired, no stop and at most 2 occurrences
   reset crossings: 215 flops reached through logic alone (event FIFO entries and pointers, guard requests, command report levels, stopped reports, bridge handshakes, event core commands, AHB write data)

The drained marker (D1) now needs every port's stopped report in its own
cycle and the two before. The stop commands (D2, D3) keep every new level,
rise or fall, for four mclk cycles, which covers two fclk periods at 1200 MHz
after the crossing's bound of one mclk period takes one off. The first repair
held only falls; a one-cycle pulse (a stop action and a RESUME in the next
cycle) was then found by reading the repair against the rule that every
domain must act on every rise and fall that the trace acts on, and the hold
was made to cover rises too, with the ``stop_pulse`` case (it failed on the
falls-only event core at both grades). The event FIFOs (D4) got a full flag
from the returned read pointer, Johnson pointers and depths of 7 (cclk) and
6 (fclk). A first trial with a full flag on four entries broke the
``sequence`` case (seven of eight occurrences counted), because the writer's
view of the read pointer lags by the round trip while mclk runs. Every
asynchronously asserted reset that entered crossing state (D5) now passes a
flop of its own clock first. The record FIFO's full flag (D6) was right; the
``record_fifo`` case stops mclk while FIFOs 0, 1 and 2 fill, and catches a
copy without the flag (``65 records with mclk stopped: LOST of compressor 1:
expected 0x1, seen 0x0``).

Development layouts
-------------------

D1, the repairs without the rise hold (commit ``147fa03``), stopped at the
floorplan on its first try: the event FIFO pointers' 300 ps bound named flops
that the scan swap replaces, and the timer dropped it with an error
(``STA-3294 ... is gone``) under the router's no-guess rule. The floorplan
stage now reads the constraints after the swap. D1 then routed with setup
+35.6 ps and hold +3.2 ps in the flow, placed utilization 53.1%. A
development sign-off at 1200 MHz in its own folder passed 28 checks, setup
+41.4 ps and hold +3.0 ps; its rtl check failed on ten event core registers
because ``rtl/event_core.sv`` was edited in the tree while the run read it,
and its record check failed because the figures had moved from release 2.3's
record (exceptions 22 to 24 with the new bound, standard cells 14.66 to
15.45 mW). Neither is a fault of the layout.

D2, with the rise hold (commit ``7de2d4b``), routed with setup +43.8 ps and
hold +3.4 ps in the flow. The release run built its final DEF again byte for
byte (sha256 ``3fcbee5e...``); the commits between change only the testbench
and documents.

A first release run at commit ``84b4aec`` was stopped in its 1200 MHz
sign-off, because CI's mutants check on that commit left a new survivor in
the event core: the trace stop condition stuck at its action's pulse, which
the four-cycle hold hides from every case that ends the trace stop within
that time. The ``stop_pulse`` case now writes STOP while a trace stop holds
and needs the stop marker bits to stay clear, and the fault
``event_core.trace_stop_not_held`` must fail it. The mutants check at
``6fada94`` left only survivor 12 at both grades.

Record run
----------

At 1200 MHz: SIGNOFF PASS, 29 checks passed, none failed, five not
applicable (antenna, rebuilt, levels, faults, record).

::

    PASS  equiv        6 of 6 items passed, 148 s
    PASS  crossings    11 of 11 items passed, 183 s
    PASS  rtl          6 of 6 items passed, 262 s
    PASS  slack        42 of 42 items passed, 263 s
    PASS  mutants      2 of 2 items passed, 916 s
            note: survivor 12 (all): rtl/register_decoder.sv:42: bit 26 of 'block_rdata[i] & {32{block_ack[i]}}' stuck at 0, ...
    PASS  gatesim      24 of 24 items passed, 1029 s
    PASS  clocks       16 of 16 items passed, 1355 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS hawea_dbg_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

At 1066 MHz, on the same build: SIGNOFF PASS, 29 checks passed, none failed,
the same five not applicable, with the same survivor.

::

    PASS  slack        42 of 42 items passed, 258 s
    PASS  mutants      2 of 2 items passed, 878 s
    PASS  gatesim      24 of 24 items passed, 974 s
    PASS  clocks       16 of 16 items passed, 1332 s
    SIGNOFF PASS hawea_dbg: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own checks passed on the final netlist and layout: scan shift through all
24 chains (SCAN SHIFT PASS), no control output unknown after the shortest
reset (X AFTER RESET PASS) and the layout measures at both grades (LAYOUT
MEASURES PASS).

Release runs
------------

``signoff run signoff/hawea_dbg_1200.toml --release -j 8`` and
``signoff run signoff/hawea_dbg.toml --release -j 8``, each with its own output
folder, passed every check and the record comparison with
``runs/signoff.csv`` as the record run wrote it:

::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS hawea_dbg_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS hawea_dbg: 30 passed; not applicable: antenna, rebuilt, levels, faults

Nothing was open, and ``signoff/pending`` is empty.

Hand-off
--------

``make handoff`` passed every check at both grades. The views read setup at
SS of cclk +65.8, fclk +128.0 and mclk +43.8 ps at 1200 MHz (mclk +113.6 ps
at 1066 MHz), and hold at FF of +2.6 ps.

.. code-block:: text

   HANDOFF CHECK PASS at mclk grade 1200: every endpoint within 1 ps of the flow's constraints, every func clock at the period of design_1200.json
   HANDOFF CHECK PASS at mclk grade 1066: every endpoint within 1 ps of the flow's constraints, every func clock at the period of design.json
   FF     I/O                    1179        2.6         -35.8         895          935        87.04
   all                     1272      107.71       1.13
   Budget: 8% of 9531.9 um2 of standard cells; held.

DRC draws
---------

After the release runs, ``make drc-draws DRC_SEEDS="0 48 49 50 51 52 53"
DRC_DRAW_JOBS=3`` (2,198 s) ran the deck's sampled windows on the final GDS
with seven seeds, each in its own folder:

.. code-block:: text

   seed       drc     seconds  windows  judged   stock by shapes  new windows
   0          pass        755       68       0   35932         0  68
   48         pass        760       68       0   37969         0  44
   53         pass        750       68       0   36602         0  6
   distinct windows checked over 7 draws: 190 of 338

Every draw passed with no judged marker; 148 windows were checked in none.

Before and after
----------------

Release 2.3's column is run 17's (release 2.2's layout with the change in
metal); release 2.4's is this run's, from the record reports, the layout
measures and the hand-off.

========================================  ==================  ==================
figure                                    2.3 (run 17)        2.4 (run 18)
========================================  ==================  ==================
registers (sign-off)                      11,929              12,092
cells synthesized                         54,252              54,485
setup, SS, 1200 MHz                       +40.1 ps (mclk)     +49.2 ps (mclk)
setup, SS, 1066 MHz                       +63.3 ps (cclk)     +75.6 ps (cclk)
hold, FF                                  +2.7 ps             +3.0 ps
hold cells                                1,286 (1.14%)       1,272 (1.13%)
skew, SS (mclk)                           73.8 ps             76.2 ps
insertion, SS (largest)                   237.3 ps            229.6 ps
port register skew, SS (mclk)             4.0 ps              5.6 ps
SRAM clock lead, FF                       29.4 ps             28.7 ps
SLVT share                                3.99%               4.45%
utilization                               53.71%              54.17%
IR drop, VDD, 1200 MHz                    2.60%               2.60%
standard cells, 1200 / 1066 MHz           14.66 / 13.90 mW    15.28 / 14.51 mW
power, TT, 1200 MHz                       79.22 mW            79.83 mW
routed wire                               511,503 um          523,892 um
mutants, control                          29/30, 19/20        29/30, 20/20
survivors                                 13, 104             12
views setup cclk / fclk / mclk (1200)     +42.9 / +182.0 /    +65.8 / +128.0 /
                                          +25.1 ps            +43.8 ps
========================================  ==================  ==================

The standard cells draw 0.62 mW more at 1200 MHz, from the event FIFOs'
larger arrays and returned pointers and the registered resets, and stay under
the goal of 18.28 mW.

Open
----

- A stop kept in the hold after a drop reaches the stall outputs up to three
  mclk cycles later than the stop-latency bound counted from its handshake.
- Utilization is 54.17%, 0.17 points over the outline's 54%, on the fixed
  die.
- mclk skew is 76.2 ps of 80 and was not traced.
- fclk's view gap is 17.9 ps, above the flow's 15 ps margin; the project's
  own extraction reads an I/O hold path at -0.9 ps at FF, where the sign-off
  reads +3.0 ps.
- The DRC draws checked 190 of 338 windows; 148 were checked in none.
- ``make metal-trial`` was not run on this layout.
