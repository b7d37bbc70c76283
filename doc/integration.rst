Hawea-DBG integration notes
===========================

Hawea-DBG is delivered as one hard block, ``hawea_dbg``, with its GDS, LEF,
Liberty views, scan-inserted netlist and constraints for the modes ``func`` and
``shift``. These notes say what the chip around it must provide. The ports and
registers are defined in the Hawea-DBG interface document.

Watched ports
-------------

The hub only samples ``<port>_valid``, ``<port>_ready`` and ``<port>_header``.
It controls a port through ``<port>_stall``, a registered output. The port's
own interface logic must gate both directions with it in the same cycle:

.. code-block:: systemverilog

   assign valid_to_target = valid_from_source & !port_stall;
   assign ready_to_source = ready_from_target & !port_stall;

A stall that forces both signals low keeps the two sides consistent, because a
transfer then happens for both sides or for neither. Gating only one of them
loses or duplicates a transfer. The target sees ``valid`` fall without a
transfer when the stall rises, and the source holds its data because it sees
``ready`` low, so the interface protocol must allow a withdrawn ``valid`` at
the target side of the gate. The gate is the only logic allowed between the
stall output and the two sides, and its delay counts in the port's output
budget below.

The tapped ``valid`` and ``ready`` may be taken on either side of the gate,
because the hub never counts a handshake in a cycle in which its stall output
was high. The header must be the one that belongs to the tapped ``valid``. Each
watched port is presented at the boundary on the clock of its group (``cclk``
for clusters, ``mclk`` for memory ports, ``fclk`` for fabric ports). A port
whose logic runs on a divided clock presents its signals on that clock or its
phase.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - input delay
     - output delay
   * - ``mem0`` to ``mem3``, 1066 MHz grade
     - south
     - ``mclk``
     - 610 ps, at least 30 ps
     - 610 ps
   * - ``mem0`` to ``mem3``, 1200 MHz grade
     - south
     - ``mclk``
     - 541.5 ps, at least 30 ps
     - 541.5 ps
   * - ``cluster0`` to ``cluster7``
     - north
     - ``cclk``
     - 450 ps
     - 450 ps
   * - ``fabric0`` to ``fabric3``, AHB-Lite
     - west
     - ``fclk``
     - 500 ps
     - 500 ps

The memory ports' input and output delay is 65% of the mclk period at each
grade. Delays are counted from the mean clock arrival at the port registers,
which are kept within 30 ps of it. Minimum input delays are 0 ps except on the
memory ports. The block is timed with every input, the clock inputs included,
driven by a ``BUFx4_ASAP7_75t_R`` and with 4 fF on every output, so the chip
must drive each input at least that strongly and load each output with no
more.

Clocks
------

``mclk`` (1066 or 1200 MHz), ``cclk`` (1000 MHz) and ``fclk`` (800 MHz) are
mutually asynchronous, and no phase relation between them is needed. One layout
serves two mclk grades, 1066 MHz (0.938 ns, the DFI clock of LPDDR5X-8533
controllers) and 1200 MHz (0.833 ns, that of LPDDR5X-9600 controllers). It is
built at 1200 MHz and signed off at both, each grade against its own limits
and constraints. Each clock port drives its own tree in the block, with at
most 350 ps insertion delay. A crossing between two domains works only while
both its clocks run. If one clock stops, the crossings to it hold their state,
its stall outputs hold, and an isolation handshake with that domain waits
until it runs again.

While mclk is stopped and cclk and fclk run, the hub keeps what it can carry
and drops the rest, and counts nothing twice or out of order. The cluster and
fabric event FIFOs keep up to 7 and 6 cycles of matches for the trigger
sequencer, which counts them once mclk runs again, and drop later ones. Each
record FIFO keeps 64 records, and its compressor drops and counts further
records in ``LOST``. The trace, the sequencer and the memory ports do nothing
until mclk runs again (Hawea-DBG interface, sections Trigger sequencer and
Trace write and freeze).

Resets
------

``mrst_n``, ``crst_n`` and ``frst_n`` are asynchronous and active low. Each
must be held low for at least 10 ns (8 fclk cycles) while the clocks of its own
domain and of every domain it exchanges signals with are running. At power-up
all three must be asserted together for that time, and they may be released in
any order. The isolation handshake between two domains has no reset of its own
and settles from its power-up state while the resets are held with the clocks
running, which is one reason for the minimum length. During operation any one
of them may be pulsed alone, at any time, and the other two domains keep
running. What each reset does at the ports is given in the interface document.
An AHB master should not start transfers while ``frst_n`` is low.

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - function
   * - ``scan_en``
     - 1
     - shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - ``SCAN_CHAINS``
     - chain inputs
   * - ``scan_out``
     - ``SCAN_CHAINS``
     - chain outputs

``SCAN_CHAINS`` is 24 and is read from the ``CONFIG`` register. Each chain lies
within one clock domain, and the chains are split between the domains in
proportion to their flops (10 cclk, 9 mclk and 5 fclk chains, with the
lengths in the table below). The reset synchronizers are not in the
chains. The trace banks and the record FIFO macros are not in the chains
either, and their wrappers hold every enable low while ``scan_en`` is high, so
a shift leaves their contents intact.

Scanning out the chip after a stop is the intended use, and the stop state and
the trace control state are held in the chain flops. The scan controller must
therefore shift every chain back in with the bits that it shifted out before
``scan_en`` falls, so that the hub resumes in the state it had. After that, the
trace can be read back over AHB as after any stop.

Shift mode
----------

In shift mode the chip's clock controller must:

1. stop all three functional clocks,
2. raise ``scan_en`` while the clocks are stopped,
3. drive one 100 MHz scan clock into ``mclk``, ``cclk`` and ``fclk``, with the
   same edge reaching the three clock ports,
4. unload the chains and load them again with the unloaded bits,
5. stop the scan clock and lower ``scan_en`` while the clocks are stopped,
6. restart the functional clocks.

The resets must stay high from step 1 to step 6. ``scan_in`` and ``scan_out``
are timed in shift with 4,000 ps of the 10 ns scan period outside the block on
each side. In functional mode ``scan_en`` must be held at 0, as the constraints
of mode ``func`` assume. The block is timed in shift with one clock on the
three clock ports, so the skew between the three ports at the scan clock counts
against the block's shift hold margin and must be kept as small as for one
tree.

Hand-off views
--------------

``make handoff`` writes the views below from the final layout, and checks
them before it ends. The layout's own views (GDS, abstract, netlist,
parasitics and the chain list) do not depend on the mclk grade and are written
once to ``build/handoff``. The timing models, the constraints and the hold
summary are written for each grade, to ``build/handoff/mclk_1200`` and
``build/handoff/mclk_1066``, from that grade's constraints. A chip that runs
mclk at 1066 MHz times the block with the files of ``mclk_1066``, and one that
runs it at 1200 MHz with those of ``mclk_1200``. Every model holds the one cell
``hawea_dbg``, in a library named by its grade and corner
(``hawea_dbg_mclk1200_SS``, ``hawea_dbg_mclk1066_SS`` and so on), so one timing
session can load the models of both grades. The check of the views fails when
two models carry one library name. Times are in ps and capacitances in fF, as
in the ASAP7 libraries.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - folder
     - corners
     - estimates
   * - layout
     - ``hawea_dbg.gds``
     - ``build/handoff``
     - any
     - none
   * - abstract
     - ``hawea_dbg.lef``
     - ``build/handoff``
     - any
     - none
   * - scan-inserted routed netlist
     - ``hawea_dbg.v``
     - ``build/handoff``
     - any
     - none
   * - parasitics
     - ``hawea_dbg.spef``
     - ``build/handoff``
     - any, from the kit's one set of extraction rules
     - none
   * - scan chains
     - ``chains.txt``
     - ``build/handoff``
     - any
     - none
   * - timing models
     - ``hawea_dbg_SS.lib``, ``hawea_dbg_TT.lib``, ``hawea_dbg_FF.lib``
     - ``build/handoff/mclk_GRADE``
     - one each
     - arcs through the SRAM macros, which have a typical view only
   * - constraints
     - ``func_SS.sdc`` to ``func_FF.sdc``, ``shift_SS.sdc`` to ``shift_FF.sdc``
     - ``build/handoff/mclk_GRADE``
     - one each
     - macro pin checks, as for the models
   * - hold summary
     - ``hold_summary.txt``, ``hold_summary.csv``
     - ``build/handoff/mclk_GRADE``
     - SS, TT, FF
     - the macro pin rows

The ``shift`` constraints do not depend on the grade, since shift runs every
clock port at the scan clock, and are written in each grade's folder so that
each folder holds a whole set.

Since release 2.2 the netlist and layout hold 33 spare groups (cells named
``spare_G_*``) and the 32 tie cells of the release field
(``u_ahb_slave.g_release[N].u_bit.tie_high`` and ``tie_low``). Every spare input
is tied to its group's tie-low cell and every spare output is open. The clock
pins of the 66 spare flops are tied too, so a chip's timing session sees them
as registers with no clock and no path, and they are on no scan chain. A later
release that changes the metal layers alone keeps these cells in their places
and changes only their connections.

Release 2.3 is such a release. It takes nine cells of spare group 5 in the
merge channel for the freeze at wrap (``spare_5_flop0`` and eight gates) and
moves the reader of ``CONFIG`` bit 16 to its tie-high cell. ``spare_5_flop0``
is then a live register on ``clknet_leaf_55_mclk`` and a link of chain 22,
between ``u_trace_merge.enable`` and ``g_record_fifo[2].u_fifo.read_valid``.
The other 32 groups, and flop1, nand1 and the tie of group 5, stay tied as
before. Every cell keeps its place, so the LEF and the pins are release
2.2's, and the netlist, SPEF, chain list and timing models change.

The abstract has every signal pin on the edge and layer where it is placed, the
supply pins ``VDD`` and ``VSS`` on the M9 straps of the power grid, and
obstructions on every routing layer from M1 to M7 and over the M8 and M9
straps. The obstructions leave every signal pin clear on its own layer, by
the layer's widest spacing rule on every side (72 nm on M4 and M5), because a
router holds the merged obstructions to the spacing of wide metal. The block
must be placed with its origin on the M4 and M5 track grid of the
surrounding level, as it is in the routing check that ``make handoff`` runs:
the block stands 4.32 um inside a surrounding level, and a port on that
level's edge faces each signal pin, and every one of the 1,217 nets must
route with no violation.
Each timing model is written in a session that has only its own
corner's libraries loaded, from the constraints of ``func`` at that corner
without the driving cells. The models' arcs hold the block's delays without
its timing derate, which the chip's session applies to the model as to any
cell, and take the inputs of a gate that carry one signal as switching
together, as the flow's timer does (such output pins carry
``behind_joint_inputs``). On release 2.1 the SS model at 1200 MHz gives
471.1 ps from ``fclk`` to a rising ``ahb_hresp`` with 0.77 fF on the port,
and the hand-off netlist and SPEF give 494.3 ps under the 5% late derate
(471.1 ps times 1.05 is 494.7 ps), or 488.1 ps with the inputs apart. The
clock port's driving cell would have added 22.5 ps to that arc.

Constraints
~~~~~~~~~~~

The block's own constraints count each port budget from the register whose
clock arrival lies nearest the mean of its tree, and that register is chosen
again for every timing session and corner. The hand-off files are therefore
resolved once for each mode and corner. The block's constraints are read in a
layout tool session that holds the routed netlist, its extracted parasitics
and that corner's libraries only, and the constraints are written back as
plain SDC, with the chosen register named as the ``-reference_pin`` of every
port delay. Each file must be used with the libraries of its own corner. It
sources no other file and names no path, and its first line says that it is
generated and by which script.

The check that ``make handoff`` runs times the netlist and parasitics at each
corner, in a session of its own, once with the block's own constraints and
once with the hand-off file, and requires every endpoint's setup and hold
slack to agree within 1 ps. A timer that resolves the block's own constraints
itself can choose another register near the mean, and the port slacks then
move by up to about 1.5 ps.

The hand-off parasitics come from the layout tool's extraction, and the
sign-off extracts the same layout again with its own extractor from the same
rules. The two differ, and setup slack read from the hand-off SPEF is lower.
On release 2.2 (run 16, commit ``9621e8b``) the flow's timer on the hand-off
netlist, SPEF and constraints reads the worst setup at SS per clock as
follows, beside the sign-off on the same layout:

.. list-table::
   :header-rows: 1

   * - clock
     - sign-off, 1200 MHz grade (ps)
     - hand-off views, 1200 MHz grade (ps)
     - sign-off, 1066 MHz grade (ps)
     - hand-off views, 1066 MHz grade (ps)
   * - ``cclk``
     - +63.3
     - +42.9
     - +63.3
     - +42.9
   * - ``fclk``
     - +195.0
     - +182.0
     - +195.0
     - +182.0
   * - ``mclk``
     - +40.1
     - +25.1
     - +100.3
     - +101.2

On release 2.2 the views read cclk 20.4 ps below the sign-off, more than the
flow's setup margin of 15 ps, though cclk keeps +42.9 ps on the views. Both
figures run from compressor 0's ``queue_count[10]`` to its
``pending_gap[31]``, through two branches of the same logic. The views'
branch passes the OA332 gates ``_067942_`` and ``_092786_``, whose inputs A1,
B1 and C1 share one net, and the AO221 gate ``_067943_``, whose A1 and B1
do. ``make trace-setup-cclk TRACE_EXACT=1`` times both branches in the four
runs (slack in ps):

.. list-table::
   :header-rows: 1

   * - run
     - sign-off's branch
     - views' branch
   * - hand-off SPEF, inputs joint (the views)
     - +52.3
     - +42.9
   * - hand-off SPEF, inputs apart
     - +56.2
     - +66.1
   * - sign-off's extraction, inputs joint
     - +59.3
     - +48.6
   * - sign-off's extraction, inputs apart (the sign-off)
     - +63.2
     - +71.8

The extractions account for 5.7 ps on the views' branch and 7.0 ps on the
sign-off's. The inputs taken together account for the other 14.6 ps: they
slow the three gates by 9.4, 4.1 and 8.8 ps, and so make the views' branch
the worst. The flow's repair sees the joint figure and keeps its margin on
it, so the difference costs no violation. The views read fclk 13.0 ps and
mclk 15.0 ps below the sign-off at 1200 MHz.

On release 2.1 the hand-off views read cclk 9.6 ps, fclk 22.1 ps and mclk
7.1 ps (1200 MHz) below the sign-off. The fclk difference is larger than the
flow's setup margin of 15 ps, but fclk keeps +157.3 ps on the views. Both
fclk figures end at port 11's ``record_valid`` and start at its
``cmp_select[6]``, but they run through two branches of the same logic:
the sign-off's through ``_071110_`` to ``_071114_``, and the views' through
``_071104_`` to the OA331 gate ``_071108_``, whose inputs A2 and A3 share
one net. ``make trace-setup-fclk TRACE_EXACT=1`` times both branches in the
four runs (slack in ps):

.. list-table::
   :header-rows: 1

   * - run
     - sign-off's branch
     - views' branch
   * - hand-off SPEF, inputs joint (the views)
     - +162.8
     - +157.3
   * - hand-off SPEF, inputs apart
     - +163.6
     - +164.9
   * - sign-off's extraction, inputs joint
     - +178.6
     - +175.7
   * - sign-off's extraction, inputs apart (the sign-off)
     - +179.4
     - +183.1

The extractions account for 15.8 ps on the sign-off's branch. The hand-off
SPEF holds 8.7% more capacitance over the block and 9.0% more on the path's
data nets (4 to 29% net by net), which makes the path's 16 cells 16.1 ps
slower, 7.9 ps of it in the four stages that drive 15 to 34 loads each. The
wires and the setup time give 0.3 ps back, and the launch and capture clocks
arrive 2.4 and 2.2 ps earlier, which cancels. The inputs taken together
account for the other 6.2 ps: they slow ``_071108_`` by 7.4 ps, and so make
the views' branch the worst on the hand-off SPEF. The constraints add
nothing, since the path runs between two registers with the same uncertainty
in both, and no timing model holds it, since the models keep only the arcs
to and from ports. The sign-off's own report of the path (+179.4 ps) is
matched by the run on its extraction with the inputs apart (+179.37 ps) to
within 0.1 ps at the endpoint. On release 2.0 (run 14) the views read cclk
11.7 ps and fclk 8.7 ps below the sign-off at both grades. For mclk at
1200 MHz the difference there was 3.6 ps: the same worst
path (record FIFO 1's ``write_pointer_sync.q[6]`` to ``read_dropped[6]``)
reads +57.9 ps on the hand-off views when the inputs of each gate are timed
one by one, as the sign-off's timer takes them (``make mclk-classes``), so
about 2.4 ps come from the extractions and 1.2 ps from inputs that switch
together. At 1066 MHz the worst mclk path is a memory-port input
(``mem2_ready``), on which the views read 0.1 ps above the sign-off. On
release 1.2 (run 13) the views read cclk 14.8 ps and mclk 13.5 ps below the
sign-off; about 5.5 ps of the mclk difference came from the extractions and
about 7.9 ps from the flow's timing of two inputs of one gate that share a
driver as switching together. The layout of release 2.0 was repaired to a
setup margin of 15 ps in the flow, above release 1.2's largest difference,
and no hand-off view of releases 2.0 to 2.4 reads a setup or hold violation
at either grade. On release 2.4 the views read setup at SS of cclk +65.8,
fclk +128.0 and mclk +43.8 ps at 1200 MHz (9.8, 17.9 and 5.4 ps below the
sign-off), and the worst hold on its views is +2.6 ps (cclk, FF). Chip integration should
expect the hand-off figures, and not the sign-off's, which rest on an
extraction that is not handed off.

On release 1.0 (run 11) ``make trace-mclk-setup`` compared the worst mclk
path stage by stage (+51.6 ps at sign-off, +39.0 ps on the hand-off views).
The path and its constraints were the same in both. The hand-off SPEF
carried 8.7% more capacitance over the block (84.9 against 78.1 pF) and 25%
more on the path's data nets, which made its 23 cells 9.7 ps slower while the
wire delays agreed within 0.02 ps, and the clock gave 0.6 ps of that back.
This accounted for 9.0 ps. The other 3.6 ps came from the last gate of the
path, whose two inputs share one driver: the flow's timer takes inputs that
switch together as slower, and the sign-off's timer does not. On release 1.2
the trace stops at its stage-by-stage comparison, since the worst path timed
with separate inputs enters one of its gates through another branch. On
release 2.1 the two extractions picked different worst paths, so the trace
now times named paths (``make trace-setup-CLOCK``, with ``trace-mclk-setup``
for mclk): the worst path on the sign-off's extraction and the worst on the
hand-off SPEF, each on all four runs. For mclk at 1200 MHz, the sign-off's
worst path (record FIFO 1's ``read_dropped[0]`` to the merge's
``reset_lost[63]``) reads +46.9 ps on the hand-off SPEF and +51.3 ps on the
sign-off's extraction with the inputs apart, 4.4 ps from the extractions and
0.05 ps from joint inputs; the views' worst path (port 13's
``cmp_select[0]`` to ``record_valid``) reads +44.7 and +52.7 ps, 8.0 ps from
the extractions and 0.4 ps from joint inputs. Which extraction is nearer to
silicon was not studied.

Scan
~~~~

The 24 chains are used as described under Scan and Shift mode above and in the
Hawea-DBG specification, section Scan. Every chain is reloaded with the bits
that were unloaded from it before ``scan_en`` falls, and the clocks are
stopped whenever ``scan_en`` changes. Every scan flop passes its scan input to
its output inverted, so a chain with an odd number of flops inverts from
``scan_in`` to ``scan_out``, and the bits unloaded from such a chain must be
reloaded inverted; a chain with an even number is reloaded as unloaded.
``chains.txt`` lists each chain with its domain and length, and its flops from
``scan_in`` to ``scan_out``. The chains of the releases are:

.. list-table::
   :header-rows: 1

   * - domain
     - chains
     - ``scan_in`` and ``scan_out`` bits
     - flops per chain, release 1.0
     - flops per chain, release 1.1
     - flops per chain, release 1.2
     - flops per chain, releases 2.0 to 2.2
     - flops per chain, release 2.3
     - flops per chain, release 2.4
   * - ``cclk``
     - 10
     - 0 to 9
     - 509 (chain 4: 510)
     - 510 (chain 9: 509)
     - 510 (chain 5: 509)
     - 510 (chain 5: 509)
     - 510 (chain 5: 509)
     - 519 (chains 2 and 7: 520)
   * - ``fclk``
     - 5
     - 10 to 14
     - 525 (chains 11 and 13: 524)
     - 526 (chains 10 and 13), 525 (chains 11, 12 and 14)
     - 525 (chains 11 and 13: 526)
     - 525 (chains 11 and 13: 526)
     - 525 (chains 11 and 13: 526)
     - 534 (chain 12: 533)
   * - ``mclk``
     - 9
     - 15 to 23
     - 466 (chains 17 and 21: 465)
     - 467 (chains 15, 18 and 20), 466 (chains 16, 17, 19, 22 and 23),
       465 (chain 21)
     - 466 (chains 17 and 21: 467, chain 19: 464, chain 20: 468)
     - 466 (chains 17 and 21: 467)
     - 466 (chains 17, 21 and 22: 467)
     - 469 (chains 16, 18, 20 and 22: 470)

Release 1.1 added one count-saturated flag to chains 0 to 3, 5 to 8, 10, 11,
15, 17, 18 and 20, and two to chain 13. Release 1.2 stitches its chains anew
from its own placement, so its chains hold other flops in another order, and
so do releases 2.0 to 2.2 from their placements at 1200 MHz, with the same
lengths; the chains are the same at both mclk grades, since each release is
one layout. Release 2.3 keeps release 2.2's chains and adds ``spare_5_flop0``
to chain 22, which then has an odd length and inverts from ``scan_in[22]`` to
``scan_out[22]``. Release 2.4 stitches its chains anew from its own
placement, over the 163 registers that its repairs add. The chains that invert
therefore differ between the releases. A scan controller
takes the lengths, and with them the inversions, from the ``chains.txt`` of
the release that it drives.

Hold summary
~~~~~~~~~~~~

The summary gives, at each corner and for each path class in both modes, the
worst hold slack, the worst slack with the delay of the hold cells on each
path taken out, the endpoints that would fail without their hold cells, and
the hold cells needed (the fewest cells on each such path, longest delay
first, that cover its shortfall). Every hold cell (an instance named
``hold<N>``) is charged to the class of the worst hold path through it. The
budget is 8% of the standard-cell area.

The figures below come from ``make handoff`` on the layout of release 2.4's
release run (run 18, commit ``6fada94``, built from a clean checkout), in
``build/handoff/mclk_1200/hold_summary.txt`` and
``build/handoff/mclk_1066/hold_summary.txt``. The two summaries are the same
line for line but for the grade that they name: hold does not depend on the
mclk period, and the hand-off constraints of the two grades differ only in
mclk's period, its setup uncertainty and the budgets that follow from them.

.. list-table::
   :header-rows: 1

   * - class
     - worst slack, ps (SS, TT, FF)
     - without hold cells, ps
     - endpoints needing delay
     - cells needed
     - hold cells (um2)
   * - within a domain
     - 38.1, 21.6, 12.6
     - 38.1, 21.6, 12.6
     - 0, 0, 0
     - 0, 0, 0
     - 0 (0.00)
   * - macro pins (estimate)
     - 73.6, 36.9, 15.3
     - 73.6, 36.9, 15.3
     - 0, 0, 0
     - 0, 0, 0
     - 0 (0.00)
   * - scan shift
     - 14.3, 8.2, 3.4
     - -4.6, -7.9, -11.1
     - 2, 10, 118
     - 2, 10, 118
     - 149 (9.23)
   * - I/O
     - 11.0, 9.4, 2.6
     - -58.7, -42.3, -35.8
     - 1031, 1042, 895
     - 1031, 1042, 935
     - 1123 (98.48)

The 1,272 hold cells take 107.71 um2, 1.13% of the 9,531.9 um2 of standard
cells, against the budget of 8%, at both grades. These slacks come from the
flow's timer with the hand-off constraints. The sign-off's own timer reads the
worst hold of ``func`` as +3.0 ps at FF, on a link in compressor 3 that is
also a scan hop, at both grades. In release 2.2 the class figures were 129
scan-shift cells and 1,157 I/O cells, 1,286 in all (1.14%), and in release 2.1
87 and 1,358, 1,445 in all (1.24%). A timer that resolves the block's
constraints itself can choose another reference register, as said under
Constraints, and the difference was not traced further.

The scan-shift class holds 149 cells where 118 are needed at FF, against 129
where 94 were needed in release 2.2, 87 where 59 were needed in release 2.1 and 10 where 6 were needed in release
2.0: the chains since release 2.1 link gated and ungated flops, whose clocks
arrive apart. In release 1.2
it held 19 where 13 were needed: its shift stage repaired shift hold to 3 ps
at FF, the margin of the functional stages, and put in 4 of them, and the
clock tree stage put in 14 and the route stage 1, on chain links whose scan
input the functional timing checks too. In releases 1.0 and 1.1 the shift
stage repaired to 10 ps and the class held 73 cells where 6 were needed.
``make trace-shift-hold`` and ``make trace-shift-hold-removed`` give each
cell of the class with its stage and path for a built layout; run 16 gives
their output for release 2.2.
