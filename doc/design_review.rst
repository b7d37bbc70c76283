Hawea-DBG design review
=======================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it (R1 to
R13). A second review of the revised architecture found six more cases (S1 to
S6). Every fault below is fixed in the specification. The last column names
runs of the top-level testbench (listed under Verification in the
specification), the directed cases they load, the Murphi models, or a script.
The scan shift simulation (``make scan-shift``) and the layout measurements
(``make layout-measures``) are the project's own scripts and run on the
routed netlist and layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - With one request and acknowledge per port, the round trip of 7.8 to
       11.6 ns makes a second match on a cluster port one cycle after the first
       wait 8 to 12 cclk cycles, past the stop bound, or be dropped, so a count
       of 100 fires near handshake 1,000.
     - high
     - A four-entry event FIFO with Gray pointers, one entry read per mclk
       cycle, shared by the ports of a domain (S4).
     - ``sequence`` (back-to-back matches on cluster 5 and fabric 2, exact
       count of 12), ``latency`` (stop-latency assertion)
   * - R2
     - A registered stall with a registered tap opens a release window every
       other cycle, and a target that raises ready the cycle after it sees valid
       never meets it, so the step never completes.
     - high
     - The release holds the stall low until a handshake, and the stall flop
       takes valid and ready from the pins through one gate.
     - ``replay`` (one handshake per step against such targets),
       ``stop_step``, Murphi model ``stall_pipeline`` and its fault
       ``alternate_window``
   * - R3
     - With a post-stop count of 1,024 the stopped ports make no more matches
       and the trace never freezes, and with 0 the trigger's own record is lost.
     - high
     - Stop markers, the count starts after the last marker, early freeze on
       the drained markers, records after the stop are readable.
     - ``post_count`` (counts 0 and 1,024, trigger record present),
       ``wrap_freeze``, the reference model's merge tests
   * - R4
     - ``crst_n`` alone drops a FIFO's Gray write pointer to zero while the
       reader still holds 40, so the reader sees 88 entries and writes stale
       records, and an ``frst_n`` during a bridged write lets mclk take reset
       address and data.
     - high
     - Crossings are isolated as a unit by the guard handshake, FIFO pointers
       are cleared only by the guard, holding registers have no reset, and the
       near side ignores a crossing whose far side is in reset.
     - ``reset_m``, ``reset_c``, ``reset_f`` (a reset in mid-traffic with a
       bridged write in flight, trace checked for stale records)
   * - R5
     - A NONSEQ in the first fclk cycle after ``frst_n`` rises meets
       ``ahb_hreadyout`` at its reset value and is lost, and a trace read while
       ``mrst_n`` is held never completes and hangs the bus.
     - high
     - Address phase in flops without reset, a transfer sampled at the release
       edge or the edge before it held in wait states, ERROR for an access to
       a domain in reset.
     - ``reset_f`` (transfers sampled at the release edge and after it),
       ``reset_m`` (trace read while ``mrst_n`` is held gets ERROR),
       ``ahb_errors``
   * - R6
     - In shift the merge's enable and address flops carry chain data with the
       bank clocks running, so one unload overwrites 40 to 60% of the trace,
       and the FIFO write enables likewise.
     - medium
     - The macro wrappers hold every enable low while ``scan_en`` is high.
     - ``make scan-shift`` on the routed netlist: banks and FIFO macros
       preloaded, unchanged after a full shift and after an unload and reload
   * - R7
     - A workload that offers at least one match per compressor cycle gives one
       record and three drops per cycle yet printed 4.0, and the rate at the
       banks (3.63 per mclk cycle) was not stated.
     - medium
     - Exactly one match per compressor per cycle, every lost counter checked,
       records counted per source at the bank write port, both figures printed.
     - ``workload`` (``FIGURE records_per_cycle`` and the bank rate, every
       ``LOST`` and ``RESET_LOST`` zero)
   * - R8
     - A memory event reached the sequencer 1.9 ns after its tap and a cluster
       event 2.9 to 4.8 ns after, so a cluster event followed 2 ns later by a
       memory event arrived in the wrong order and the trigger missed.
     - medium
     - A four-register delay on memory events, as many registers as an event
       FIFO entry passes, and order windows per pair of domains in the
       interface document.
     - ``order`` (cluster 3 then memory 0 at 2 ns and 5 ns, every pair of
       domains beyond the widest window)
   * - R9
     - The kit's bank model ORs each write into the old word and starts at X,
       so read-back after the trace wraps fails on the RTL and on netlists.
     - medium
     - Own models of both macros, written from their Liberty and LEF pins.
     - ``wrap_freeze`` with the ``wrap`` case on the RTL with the project's
       macro models, and on the synthesized and routed netlists in sign-off's gate-level
       simulation
   * - R10
     - An outline sized from synthesized area reaches 58 to 62% once tree,
       repair, port and hold cells are added.
     - medium
     - The floorplan script derives the core from the netlist for the routed
       area, scan flops included (241.92 x 120.96 um for the first netlist),
       54% is judged on the routed database, and the outline is fixed at RTL
       freeze.
     - floorplan check script (outline) on the placed design, and
       ``make layout-measures`` (utilization of the routed design)
       in CI, and on the routed database at sign-off
   * - R11
     - A 40 ps SRAM clock lead at the slow corner is about 21 ps at the fast
       one and still fails the macro's 50 ps hold by 11 ps, and leading the
       mean by 70 ps breaks the 80 ps skew.
     - medium
     - A lead of at least 25 ps at the fast corner against the macro's own
       launch registers in one leaf group, skew counted over SRAM clock pins.
     - ``make layout-measures`` (macro-pin class of the hold summary, skew over
       all sinks, SRAM lead at the fast corner), run 3 in ``runs/``
   * - R12
     - One command synchronizer per stall controller lets ports of one domain
       stop a cycle apart.
     - low
     - One command synchronizer per domain, fanned out.
     - ``latency`` (all ports of a domain raise their stall at one edge)
   * - R13
     - The latency table overcounted stages, and ASAP7 port registers must sit
       within 30 ps of the mean clock arrival.
     - low
     - Table recounted, port registers within 30 ps.
     - ``latency`` (stop-latency assertion), sign-off's clocks check on the
       port registers of the routed layout
   * - S1
     - Records do not say which compressor they came from, so records of
       clusters 0 to 3 and 4 to 7 cannot be told apart.
     - high
     - Record bits [61:60] carry the compressor number.
     - ``sequence``, ``wrap_freeze``, ``post_count`` (traces compared per
       compressor with the directed cases)
   * - S2
     - The early freeze drops the last handshakes before the stop that are
       still in queues and FIFOs.
     - high
     - A drained marker per compressor after its queues are empty and its
       stop-enabled ports are stopped, and the early freeze waits for all four.
     - ``post_count`` (count 1,024: early freeze with every record present),
       ``sequence``, ``wrap_freeze``, the reference model's compressor tests
   * - S3
     - A reset of one domain asserts asynchronously into running logic of
       another.
     - high
     - No domain uses another's reset. A four-phase isolation handshake per pair
       of domains, with a pending reset and an acknowledge without reset as the
       protocol model required.
     - ``reset_m``, ``reset_c``, ``reset_f``, Murphi model ``stop_step`` and
       its fault ``first_guard``
   * - S4
     - Separate synchronizers per port let events of one clock domain reach the
       sequencer out of order.
     - medium
     - One event FIFO per domain, each entry holding every port's match vector
       for one source cycle.
     - ``order`` (ports of one domain one cycle apart and in one cycle),
       ``sequence``
   * - S5
     - Scanning out the chip destroys the stop state and the trace control
       state held in the chain flops.
     - high
     - The scan controller loads every chain back with its unloaded bits before
       ``scan_en`` falls, with the clocks stopped while ``scan_en`` changes.
     - ``make scan-shift`` on the routed netlist: stop, freeze, unload and
       reload every chain, then trace read-back and registers equal
   * - S6
     - The trace never freezes if a domain is in reset during a stop, because
       its markers never come.
     - medium
     - A domain in reset during the stop counts as having delivered its stop
       and drained markers, latched for that stop.
     - ``reset_c`` (a stop while ``crst_n`` is held freezes after the post
       count), the reference model's merge tests

The protocol models later found two faults in the isolation handshake as first
written. Their fix is part of S3, and they are described in the specification.

Release 1.1
-----------

The interface change for release 1.1 and its ECO plan (specification, Release
1.1) were reviewed before the ECO script was written, apart from the work
on the plan, from the requirements, the interface change, the plan and the RTL
change, with release 1.0's database timed where a case needed it. Its cases are
T1 to T14. "Open" marks a case that release 1.1 leaves as it is. The make
targets that the cases name for the patched copy (``make eco-synth``) stand at
release 1.1's commit, ``1c760d5``; on the main line the change is in the
sources, and ``make equivalence`` covers the same proof.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - T1
     - The load multiplexer and the all-ones term lengthen the count path, which
       met SS with 82 ps (mclk, port 13) and 108 ps (cclk, port 0) in release
       1.0, and a locked, reused incrementer cannot be repaired.
     - high
     - Only nets proved equal are reused; the new cells are sized, buffered
       and repaired at SS on extracted wires, and release 1.0's cells keep
       their size.
     - setup of the ECO's layout at SS in every clock (run 12, sign-off
       ``slack``)
   * - T2
     - Fourteen of the 24 chains invert from scan input to scan output, so a
       reload of the unloaded bits restores their flops complemented; each
       inserted flag, itself inverting, flips its chain.
     - high
     - The integration notes give the reload rule with each chain's inversion
       and list the chains that invert in each release.
     - ``make scan-shift`` on the ECO's netlist, which reloads each chain with
       its inversion (run 12)
   * - T3
     - The flag reads all 32 count bits alike, so the chain place was a 32-way
       tie; pairs of ports share chains, and the longest fclk chain holds all of
       port 8's count bits.
     - medium
     - Each flag goes ahead of a register of its own port's monitor that sits
       in the shortest chain of the moment, which spreads the flags (fifteen
       chains took one, chain 13 two); the integration notes give release
       1.1's chain lengths.
     - the ECO's chain list and ``make scan-shift`` (run 12)
   * - T4
     - Nets that gain pins are routed again, among them clock-tree leaf nets,
       scan enable nets and the write data, so their arrivals and the AHB input
       hold at FF (1.8 ps in release 1.0) can move.
     - medium
     - The plan names the rerouted nets; the leaf nets keep their non-default
       rule, which stays on the net.
     - sign-off ``clocks`` and ``slack`` in both modes at every corner, and the
       run record's before-and-after table (run 12)
   * - T5
     - For bridged ports the cycle in which a write meets a handshake moves
       with the clock phase and cannot be seen at the ports.
     - medium
     - The interface document says that for those ports the count ends at the
       written value plus the handshakes after the write, order free within
       the crossing time of the write.
     - bench runs that sweep handshakes across a ``COUNT`` write in all three
       domains
   * - T6
     - Software cannot tell release 1.0 from 1.1: ``ID`` and ``CONFIG`` are
       unchanged.
     - medium
     - Closed in release 2.2: ``CONFIG`` [31:16] carries the release number
       (0x0202), 0 in releases 1.0 to 2.1, each bit from its own pair of tie
       cells that a metal change can swap (specification, Revision field).
     - the bench's ``CONFIG`` read after every reset in every run; the model's
       self-test (``make model-test``); the metal-only trial's move of bit 16
       (run 16)
   * - T7
     - Once saturated, a compare on the count no longer repeats: a masked
       compare fires never or on every handshake, and count records all carry
       0xFFFF_FFFF.
     - medium
     - The interface document says so under Matching, and that software
       rewrites or clears ``COUNT`` before it uses the count as a periodic
       field.
     - bench runs on the count as compare and record field at saturation
   * - T8
     - After an fclk reset alone, the fclk side of both crossings stays
       isolated for a few cycles, so a bridged access held over the release
       edge gets ERROR while the document said it is performed.
     - medium
     - The Reset section says that bridged registers answer ERROR until
       ``DOMAIN_STATUS`` shows the crossing open (at most 16 fclk cycles).
       This is release 1.0 behaviour, corrected in the document only.
     - ``reset_f`` (accesses in the first cycle after the reset); the bridged
       case held over the release edge is not a separate test
   * - T9
     - The spacing of register requests that keeps a write and a count clear
       apart is stated only in the concurrent requests table.
     - low
     - Kept there; the order within the port is the RTL's and cannot be seen
       at the ports.
     - none beyond the RTL review
   * - T10
     - ``COUNT`` and ``STATUS`` are separate reads, so a handshake between
       them can pair a count below all ones with the flag set.
     - low
     - Port registers: read ``STATUS`` after ``COUNT``.
     - none
   * - T11
     - The plan's register counts did not add up and the removed cells were
       not named.
     - low
     - 515 changed inputs of existing registers and 16 new registers; the ECO
       lists every removed cell in its report.
     - the ECO's log and cell list (run 12)
   * - T12
     - With the new synthesis as the only reference, a synthesis fault would be
       proved equal to itself.
     - medium
     - The new synthesis is proved equal to the patched RTL, and sign-off
       compares the ECO's netlist both with it and with the patched RTL.
     - ``make eco-synth`` (equivalence), sign-off ``equiv`` and ``rtl``
       (run 12)
   * - T13
     - The mclk row of Reset said "counters reset", readable as every port's
       ``COUNT``.
     - low
     - The row names the counters; ``COUNT`` resets with its port's domain
       only.
     - bench runs on a reset of each domain with the flag set elsewhere
   * - T14
     - The plan named no mode for hold of the new chain links.
     - low
     - Hold of the new links is shift-mode hold at FF; the ECO repairs func
       mode, and sign-off times shift.
     - sign-off ``slack`` in shift at FF (run 12)

The plan of release 2.0, which closes the same RTL at the 1200 MHz grade of
``mclk`` and signs one layout off at both grades (specification, Release 2.0),
was reviewed from the requirements, the plan and release 1.2's reports before
the first run at the new period. Its cases are G1 to G3.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - G1
     - Release 1.2 routes at 53.18% utilization, about 240 um2 under 54%.
       Closing about 102 ps of mclk by upsizing, repair and hold cells can
       pass that, and because one layout serves both grades, the 1066 MHz
       grade would then miss utilization too.
     - medium
     - An area budget for the grade (specification, Area budget): threshold
       voltage and placement first, sizing only with its area recovered on
       cclk and fclk paths with slack. Synthesis at the new period and the
       flow's own repairs closed the grade without a sizing step of its own.
     - ``make check`` in CI (placed utilization at 1200 MHz), layout measures
       and the run record's routed figure (run 14)
   * - G2
     - The bench's 0.73 of the whole stop-latency bound is no room for
       retiming: at worst phase a memory source and a fabric destination use
       10.00 of 11.67 ns, and a register after a destination's command
       synchronizer makes that segment 5 cycles against 4 while the sum still
       passes.
     - medium
     - The specification states each segment's count and the room a
       pipeline change may take (at most one source-clock register outside
       the compare, one mclk register, no destination register). The grade
       closed without an RTL change, so the counts stay 2, 4 and 4.
     - ``latency`` bench run at 0.833 and 0.938 ns (sign-off ``bench`` of both
       configurations, ``make sim-grades``); RTL unchanged since release 1.2
   * - G3
     - The hand-off views read mclk setup 13.5 ps below the sign-off in
       release 1.2, so the worst mclk path, expected near +5 ps at 0.833 ns,
       would fail in the views that the chip times with.
     - medium
     - The flow repairs setup to 15 ps (flow settings), and the hand-off
       check reports setup per clock at each grade from the views.
     - ``make handoff`` at both grades (run 14)

The plan of release 2.1, which lowers the standard cells' workload power with
clock gates in the RTL and keeps release 2.0's layout signed off at both mclk
grades (specification, Release 2.1: power recovery), was reviewed from the
requirements and the whole plan before the first run. Its cases are P1 to P4.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - P1
     - The compressors' queues and pending registers and the sequencer's
       counts load on conditions that hold the queue count or the trigger
       decision. A gate's clock leads its flops by the gate and a leaf
       buffer, so an enable on that condition takes period from the path
       that was the worst mclk path before release 2.0's fixes.
     - high
     - Such groups take a coarse enable from flops, true whenever the exact
       condition is, and keep the load condition behind the gate: each queue
       entry's gate opens on its port's record valid and its tail (the full
       flag is left out), the sequencer's on reset, arm, or armed and not
       fired. The pending registers load in most workload cycles and are not
       gated. No enable comes from a pin, a compare or a queue count.
     - ``make gating-proof`` in CI (every register paired, each gate read as a
       load enable); ``make sim-queue`` in CI, which fails on the queue entry
       that loads whenever its gate opens (the sign-off's surviving mutant
       108); the worst gate-enable path of each clock at both grades (run 15)
   * - P2
     - A cluster reset alone with record FIFO 0 at write 37 and read 30: a
       read-pointer gate enabled by a read or the mclk reset stays closed, the
       reader sees 98 entries of 64 and copies stale rows.
     - medium
     - Every gate's enable holds each reset and clear of its registers, the
       far domain's synchronized reset included, and registers with other
       resets take other gates. The record FIFOs' pointers move in most
       workload cycles and are not gated.
     - the locked testbench's reset runs of each domain alone (``reset_m``,
       ``reset_c``, ``reset_f``) at both periods; ``make gating-proof-faults``
       in CI, where the count gate without its reset term and the
       sequencer's gate without arm both fail the proof
   * - P3
     - Removing repair buffers that serve no failing path removes the buffers
       of ``scan_en`` and of the reset trees, which serve slew, capacitance and
       fanout, and a clock-buffer change can move a memory tap flop 35 ps from
       the mean arrival, outside the 30 ps port window.
     - medium
     - No buffer is removed by hand. The flow's repairs keep every net within
       slew, capacitance and fanout at both corners and in both modes, and the
       sram branches are sized again on extracted wires with the lead and the
       skew measured again.
     - the sign-off's ``electrical`` and ``clocks`` checks at both grades; the
       layout measures of skew, insertion and SRAM lead at both grades (run 15)
   * - P4
     - 0.9 x 65.29 = 58.76 mW, but the plan said 58.8 mW, so 9.96% less would
       pass.
     - low
     - Targets rounded down. The report's ``macro_power_mw`` also holds the
       macros' own view power (44.97 mW at 1200 MHz), so the standard cells
       drew 20.32 and 19.28 mW, and the targets are 18.28 and 17.35 mW
       (specification, Power target).
     - the goals on ``power_mw - macro_power_mw`` and on ``power_mw`` in each
       grade's configuration (run 15)
   * - P5
     - The plan took ``macro_power_mw`` for the fixed 19.6 mW alone, while the
       report adds the macros' view power (44.97 mW at 1200 MHz), so the
       plan's goals of 58.76 and 54.22 mW would have passed release 2.0
       unchanged.
     - high
     - Found in the work on release 2.1 and fixed there: the goals are on
       ``power_mw - macro_power_mw`` at 18.28 and 17.35 mW, and on
       ``power_mw`` (specification, Power target).
     - the goals in each grade's configuration (runs 15 and 16)

The plan of release 2.2, which adds the release field and spare cells for
fixes in metal alone (specification, Release 2.2: revision field and spare
cells), was reviewed from the requirements and the whole plan before the
first run. Its cases are numbered S1 to S4 apart from the architecture
review's S1 to S6 above.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - S1
     - The grid drops the points on the banks and their halos, so a merge site
       at the outer end of a vertical bank channel is about 50 um from the
       nearest group, and the east end of the horizontal channel 113 um, and
       a fix there needs long mclk wires on paths closed with little margin.
     - medium
     - One group in each vertical bank channel clear of its mouth, and groups
       along the merge channel (four, since three at 30 um left its corners
       33 um away). The distance from every standard cell to its nearest group
       is measured on the placed design: 28.70 um at most.
     - the floorplan check in CI (distance of every cell, at most 30 um) and
       ``make check-spares-fault``, which must fail on a copy without group 0;
       the release run's floorplan check (run 16)
   * - S2
     - A later fix that adds a state bit from a DFFHQNx1 spare leaves a live
       register on no chain, which captures its functional input on every
       shift cycle and can be neither set nor read by scan.
     - medium
     - The spare flops are SDFHx1, the chains' own scan flop, with clock,
       data, scan input and scan enable tied (1.40 um2 a group).
     - the floorplan check of tied inputs and open outputs in CI, and its
       fault with a spare input on ``scan_en``; the scan shift simulation of
       the later metal-only release
   * - S3
     - A trial that only moves a revision bit passes the frozen and routing
       checks while the router moves neighbours and clock trunks and nobody
       measures the port window, hold or the tree, and it leaves out the hard
       connections: a spare gate on a live net and a spare flop on a clock
       leaf.
     - medium
     - The trial also joins a spare flop's clock to a leaf net and a spare
       inverter from a live net to its data (output open), and is judged by
       the frozen, routing, slack, clocks and electrical checks and by the
       port-window and SRAM-lead measures, each in its own folder.
     - ``make metal-trial`` on the release candidate (run 16), with the nets
       rerouted and the timing that moved
   * - S4
     - A 30 um grid with the edge rows clear has at most 32 points on the core
       and 6 fall on banks, so about 26 grid groups, not 34.
     - low
     - Counts from the floorplan: 25 grid and 8 channel groups, 46.19 um2,
       against a budget of 50 um2.
     - the specification's count and area from the placed design; the
       utilization in the sign-off (run 16)

The plan of release 2.3, the freeze at wrap made in metal from the spares of
release 2.2 (specification, Release 2.3: freeze at wrap), was reviewed from the
requirements and the whole plan before the change was made. Its cases are
E1 to E4.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - E1
     - If the frozen register sat behind a clock gate that opens only for
       reset, restart and the stop state, a capture with no stop would set
       frozen's next state after the wrap while the gate stays closed, and
       the trace would be overwritten one ring later. A patched RTL that
       works would then not be equivalent to the metal.
     - high
     - How frozen is clocked was read first: it is on ``clknet_leaf_53_mclk``,
       buffered from the mclk port with no gate, and the change stops if it
       finds a gate. Read bit 2 is behind ``u_rdata_gate``, which is open for
       every register read.
     - the directed capture through the first wrap (``freeze_wrap``) on the
       patched RTL and in the gate-level simulation of the changed netlist at
       both periods; the sign-off's equivalence of the changed netlist with the
       patched synthesis (run 17)
   * - E2
     - A spare flop clocked from another leaf than the chain links around it
       loses the arrival difference of the two leaves on one of its two scan
       hops, which fails shift hold at FF with no hold cell allowed.
     - medium
     - The flop is clocked from ``clknet_leaf_55_mclk``, the leaf of both
       links (``u_trace_merge.enable`` and
       ``g_record_fifo[2].u_fifo.read_valid``), and takes its load selection
       and reset from spare gates.
     - the sign-off's slack check in ``shift`` at FF on the changed layout; the
       scan shift simulation through the lengthened chain 22; the hop slacks
       before and after in run 17
   * - E3
     - ORing the freeze term at the output of frozen's next state adds a gate
       to the count and drain paths, the merge's paths with least margin, and
       the same holds for read bit 2.
     - medium
     - Release 2.2's netlist has no pin with frozen's own value alone, so the
       term enters the next-state gate's drain input, which has the most slack
       (+174.5 ps against +146.3 ps on the count input), and the read term the
       read value input of read bit 2's gate (+235.4 ps).
     - the sign-off's slack check at SS at both grades, the hand-off views'
       setup against the 15 ps margin, and the touched endpoints before and
       after (run 17)
   * - E4
     - "A capture runs from an enable": after a wrapped capture with the bit
       clear, an enable without a restart and with the bit set freezes the
       trace at the end of the next cycle, and a bit set while the trace is
       disabled and wrapped freezes it while disabled.
     - low
     - The specification says that a one-pass capture starts with a restart or
       the first enable after an mclk reset, and states both cases.
     - the directed cases of ``freeze_at_wrap``: enable without restart on a
       wrapped trace, and the bit set on a disabled, wrapped trace

Release 2.3's function was found at fault after its release in the crossings
of the stop command, the trace and the events, and in the test of a record
FIFO's full flag. These cases, D1 to D6, were not found by a review of the
plan. Release 2.4 repairs each in the RTL (specification, Release 2.4: stop
and crossing repairs).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - D1
     - RESUME and ARM in one write while port 12's event fires the stop again
       in the next mclk cycle: a cluster domain sees the stop low for one
       cycle, its ports pass one transfer, and each compressor writes its
       drained marker ahead of those records, because the drained test read
       only the report of two cycles before. The early freeze then leaves the
       transfers out of the trace.
     - high
     - The drained marker needs every port's stopped report in its own cycle
       and in the two before.
     - ``stop_dip``; the compressor's queue bench with a one-cycle drop and
       its fault ``drained_oldest_stage``
   * - D2
     - The same input: the stop command is low for one mclk cycle, which a
       cclk or fclk synchronizer misses in 7 to 10 of 16 rounds. That domain
       writes no stop marker, while the merge sets stop seen, and the trace
       never freezes.
     - high
     - A stop command or trace stop that falls stays low for at least four
       mclk cycles, and a stop in that time is kept.
     - ``stop_dip``; the fault ``event_core.command_low_one_cycle``
   * - D3
     - A stop action and a RESUME in the next mclk cycle (or a trace stop
       action and ARM) make a one-cycle pulse that a cclk or fclk domain
       misses, with the same result as D2.
     - high
     - Every rise, as every fall, keeps its level for at least four mclk
       cycles, and a RESUME in that time is kept.
     - ``stop_pulse``; the fault ``event_core.command_rise_one_cycle``
   * - D4
     - With mclk stopped, port a handshakes four times and port b twice: the
       event FIFO's writer overruns its four entries, and after the restart
       the sequencer counts three occurrences of b and stops the ports.
     - high
     - A full flag from the read pointer that returns through two flops of
       the write clock, and depths of 7 (cclk) and 6 (fclk) that cover that
       round trip while mclk runs. Later vectors are dropped.
     - ``event_overrun``; the fault ``event_fifo.no_full_flag``; the
       reference model's check that no FIFO fills while mclk runs
   * - D5
     - ``crst_n`` falls within the setup and hold window of a cclk edge at
       which the event FIFO writes: the asynchronously asserted reset in the
       write enable reaches the pointer and entry flops by different paths,
       so the pointer can step over a stale or mixed entry.
     - high
     - No reset synchronizer output reaches crossing state through logic
       alone: such state takes the guard's registered isolation or the
       domain's registered reset.
     - ``make reset-crossings`` and its fault (CI)
   * - D6
     - The full flag of record FIFO 1 was held to change nothing at the ports,
       but with mclk stopped a writer fills the FIFO, and without the flag 66
       records are counted as written from a 64-entry FIFO with ``LOST`` 0.
     - medium
     - No change to the RTL: the flag was right, its test was missing.
     - ``record_fifo``; the fault ``record_fifo.full_flag``
