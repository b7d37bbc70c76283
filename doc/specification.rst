Hawea-DBG specification
=======================

Hawea-DBG is the debug hub of a 64-core server processor. It watches the
valid/ready interfaces of eight core clusters, four LPDDR5X channels and four
I/O fabric ports, raises events when a handshake matches a programmed pattern,
runs a four-state trigger sequence over those events, and stops every port at a
handshake boundary so that chip state can be scanned out consistently. While it
watches, it writes a trace of matched handshakes into eight SRAM banks, which
software reads back over AHB-Lite after the stop. After a stop it releases
single handshakes in a programmed order for guided replay. The ports, registers
and their behaviour are defined in the Hawea-DBG interface document. This
document describes how the block is built, in ASAP7, as one flat sign-off level
``hawea_dbg``. The design described is that of releases 1.1, 1.2 and 2.0,
which have the same function. Release 2.0 is closed at the 1200 MHz grade of
``mclk`` and signed off at 1066 and 1200 MHz. How each release is made is given
under Release 1.1, Release 1.2 and Release 2.0.

The parameter ``COMPARATORS`` sets the comparators per watched port and is the
main size lever. It is 3, the value from 1 to 4 whose cell count comes nearest
the 50,000 cells of the requirements. The trace path sustains four records per
cycle for any value.

.. list-table::
   :header-rows: 1

   * - ``COMPARATORS``
     - cells after synthesis
   * - 1
     - 36,405
   * - 2
     - 44,448
   * - 3
     - 52,109
   * - 4
     - 58,784

The count for 2 is that of the first full synthesis. The counts for 1, 3 and 4
come from trial syntheses of an earlier RTL snapshot. All four are recorded
with the synthesis runs in ``runs/``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - drives
   * - ``mclk``
     - 0.938 ns (1066 MHz grade) or 0.833 ns (1200 MHz grade)
     - memory-port monitors and stall controllers, event core, memory
       compressor, FIFO read sides, merge, trace banks
   * - ``cclk``
     - 1.000 ns
     - cluster monitors and stall controllers, compressors 0 and 1, their FIFO
       write sides, cluster port registers
   * - ``fclk``
     - 1.250 ns
     - fabric monitors and stall controllers, compressor 2 and its FIFO write
       side, AHB-Lite slave, global registers
   * - scan clock
     - 10 ns
     - every scan flop in mode ``shift``, through ``mclk``, ``cclk`` and ``fclk``

One layout serves both mclk grades. It is built at 1200 MHz and signed off at
each grade against that grade's limits and constraints (see Release 2.0: the
1200 MHz grade). At both grades mclk is the fastest of the three clocks.

The three functional clocks are mutually asynchronous. Every path between them
passes a listed crossing (a two-flop synchronizer, a Gray-coded FIFO pointer or
a four-phase handshake with held data), and is bounded by a maximum delay
without clock latency, with hold not timed. No clock groups remove them.

Each domain has an active-low reset input, asserted asynchronously and released
through a two-flop reset synchronizer (``reset_sync``) in that domain. Every
other flop uses the synchronized reset synchronously, because no ASAP7 scan flop
has an asynchronous reset. The synchronizer flops are not scan flops. A reset
input must be held low for at least 8 fclk cycles (10 ns), so that each
domain's synchronous reset sees several edges and each isolation request below
is raised while the reset is still asserted.

The synchronized reset is asserted asynchronously, so an edge that meets its
fall can see it in some flops and not in others. No reset synchronizer output
therefore reaches the data, enable, synchronous reset or clock-gate enable of
crossing state through logic alone. Crossing state is any flop that another
clock reads: a synchronizer source, a FIFO pointer or entry, a level or request
that a guard or bridge carries, or a macro's write port. Such state takes the
reset from a flop of its own clock, the guard's registered isolation or the
domain's registered reset, and the flops that a crossing reads then see one
decision at every edge. ``make reset-crossings`` checks the RTL for this.

A domain can be reset alone while the others run. Each pair of domains that
exchanges signals (cclk and mclk, fclk and mclk, fclk and cclk) has one
``crossing_guard``, which runs a four-phase isolation handshake:

* Side s raises its request one edge after its own reset is asserted (the
  reset passes a flop of its own, since the request crosses), once the far
  side's acknowledge of the previous request has fallen. A reset that arrives while
  that acknowledge is still high is kept pending, and the request rises once
  the acknowledge falls. The request falls when the reset has ended and the far
  side's acknowledge has been seen.
* Side t acknowledges by copying the synchronized request of side s. The
  acknowledge flop and its synchronizer take no reset, so a reset of side t
  cannot withdraw an acknowledge that side s is still using.
* Side s is isolated while its reset, its pending reset, its request, its own
  acknowledge or the far acknowledge is high. While isolated, a writer holds its
  pointers and requests and a reader ignores the crossing.
* Side s clears its crossing state while its request and the far acknowledge
  are both high, or while its own acknowledge is high (far side in reset). A
  reader also waits until the synchronized far pointer equals its own before it
  resumes.

While the far side is in reset, the mclk side of a record FIFO drops its
contents and counts them, the event core ignores that domain's events and skips
its steps, a compressor whose FIFO reader is in reset drops and counts its
records, and a bridged register access gets the AHB ERROR response.

No flop of a guard takes a reset, and the domain's reset enters the guard only
as data. The loop of request and acknowledge through the two synchronizers has
no reset by design, because the protocol model (see Protocol models below)
shows that an acknowledge reset by its own domain can be taken as the answer to
a newer request, and that a reset arriving while the old acknowledge is high
must be kept pending. At power-up the loop settles from any start value while
the resets are held for the minimum 8 fclk cycles. The pointers of the event
and record FIFOs are cleared only by the guard's clear, never by the reset of
their own domain, so the far side never sees a pointer jump back. A reset that
starts while the previous isolation handshake is closing leaves the far side
open for a few cycles (at most about 7 ns) until the new request reaches it. No
pointer is cleared in that gap, because only the clear clears them.

The sign-off modes are ``func`` and ``shift``. In ``func``, ``scan_en`` is held
at 0 by case analysis. In ``shift``, ``scan_en`` is held at 1 by case analysis,
the functional data inputs are not timed, and the chip's clock controller
drives one 100 MHz scan clock into all three clock ports, so the constraints of
mode ``shift`` create a single clock on the three ports.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - count
     - clock
     - registers on the main path
   * - port monitor
     - ``port_monitor``
     - 16
     - port clock
     - tap, compare, event
   * - masked comparator
     - ``field_comparator``
     - COMPARATORS per monitor
     - port clock
     - inside the compare stage
   * - stall controller
     - ``stall_controller``
     - 16
     - port clock
     - stall
   * - command synchronizer
     - ``command_sync``
     - 2
     - cclk, fclk
     - 2 flops, one per domain
   * - event FIFO
     - ``event_fifo``
     - 2
     - write cclk or fclk, read mclk
     - 7 (cclk) or 6 (fclk) entries, Johnson pointers through 2 flops each
       way, full flag
   * - event core with trigger sequencer
     - ``event_core``, ``trigger_sequencer``
     - 1
     - mclk
     - four-register delay for memory ports, sequencer, stop
   * - crossing guard
     - ``crossing_guard``
     - 3
     - both clocks of the pair
     - request, acknowledge, isolated, clear
   * - compressor
     - ``trace_compressor``
     - 4
     - cclk, cclk, fclk, mclk
     - input queue, encode, record
   * - record FIFO
     - ``record_fifo`` with ``fifo_ram``
     - 3
     - write cclk or fclk, read mclk
     - Gray pointers through 2 flops
   * - merge
     - ``trace_merge`` with ``trace_bank``
     - 1
     - mclk
     - gather, crossbar, bank write
   * - AHB-Lite slave
     - ``ahb_slave``
     - 1
     - fclk
     - address phase, data phase
   * - register bridge
     - ``register_bridge``
     - 2
     - fclk to cclk, fclk to mclk
     - four-phase request and acknowledge

The port monitor registers ``valid``, ``ready`` and the 64 header bits in tap
flops with no logic ahead of them. In the compare stage each comparator selects
a byte-aligned 32-bit field (or the handshake count), masks it and compares it,
all in one cycle. The event stage registers the match vector and the record
field. The events of all ports of one clock domain share one event FIFO, whose
entry holds the match vectors of every port of the domain for one source cycle,
so events of one domain keep their order and the vector of one handshake
arrives whole. Both cclk and fclk are slower than mclk and one entry is read per
mclk cycle, so the FIFO holds at most three unread entries while mclk runs.
Memory-port events
pass four mclk registers in the event core, as many as an event FIFO entry
passes (write register, two synchronizer flops and read register). The
sequencer counts, in one mclk cycle, the matching ports among up to three
entries (cclk, fclk, mclk).

The writer learns that an entry is free only from the read pointer that comes
back through two flops of its own clock, and drops a vector that finds the FIFO
full, which keeps the order and counts nothing twice while mclk is stopped. The
depth must therefore cover the round trip while mclk runs. An entry stays
counted by the writer from its write edge until the write decision that sees
the returned read pointer: up to 4 mclk cycles forward (phase, a late-resolving
first flop, the second flop, the read) and 3 write-clock cycles back (phase,
the second flop, the decision), plus the two pointer paths X. The depth D
needs::

    D >= 3 + floor((4 T(mclk) + X) / T(write))

The constraints hold both pointer paths of each event FIFO to 300 ps, so X is
at most about 0.65 ns with the flops' apertures. At 1066 MHz (4 T(mclk) =
3.75 ns) this gives 7 entries for cclk and 6 for fclk, and 1200 MHz needs no
more. The chosen depths, 7 and 6, hold for X up to 1.25 ns at 1066 MHz and
1.67 ns at 1200 MHz. The pointers are Johnson counters of D bits: their 2D
states change one bit a step, the changing bit selects the slot, and a full
FIFO shows as the write pointer equal to the inverse of the returned read
pointer. The reference model finds a false full in its directed cases with a
fabric FIFO of 5 entries and none at 6.

Each port monitor keeps its handshake count and the count-saturated flag
(``saturated``). ``port_registers`` decodes a ``COUNT`` write in the cycle of
the write (``count_write``), as the configuration registers take theirs, and
returns the flag in ``STATUS`` bit 2. ``port_monitor`` loads the written value,
holds the count at all ones, and sets the flag on a handshake that finds all
ones. A reset or a count clear comes first, then a write, then the handshake.

The sequencer keeps the number of occurrences still needed, loaded from the
state's target when the state is entered, and registers the mask of the current
state one cycle ahead, so the decision waits only on a 5-bit comparison. These
two registers set when a ``TARGET`` or ``MASK`` write takes effect, which the
interface document gives.

The stop command is one mclk flop. It crosses into cclk and fclk through one
command synchronizer per domain and fans out from there, so all ports of a
domain stall at the same edge. The step request is a four-phase handshake per
domain, with the port number held stable while the request is high. The stall
controller's flop takes the pins' ``valid`` and ``ready`` through one gate while
a port is released. This is the only logic between an input pin and a flop, and
it fits the time that a memory port leaves inside the block, 300 ps at 1066
MHz and 266.5 ps at 1200 MHz.

Compressor 0 takes clusters 0 to 3, compressor 1 clusters 4 to 7, compressor 2
the fabric ports and compressor 3 the memory ports. Each emits at most one
record per cycle of its own clock. Records of compressors 0 to 2 cross into mclk
through a 64-entry FIFO on a ``fakeregfile_64x64`` macro. The merge writes up to
four records per mclk cycle at consecutive trace addresses, and address a lies
in bank a mod 8, so the four writes of a cycle always fall in four different
banks.

Stop latency
------------

The bound from a tapped handshake to every stall output is 3 source-port, 5
mclk and 4 destination cycles, counted from the source edge at which the
handshake is sampled. A synchronizer adds up to one cycle of phase, counted
below in the cycles used.

.. list-table::
   :header-rows: 1

   * - segment
     - clock
     - registers after the sampling edge
     - cycles used
     - bound
   * - compare, event stage and FIFO write
     - source port
     - 2
     - 2
     - 3
   * - pointer synchronizer (2 flops), sequencer and stop register
     - mclk
     - 3 and phase
     - 4
     - 5
   * - command synchronizer (2 flops) and stall register
     - destination port
     - 3 and phase
     - 4
     - 4

A memory-port source passes its event stage, the four-register delay and the
stop register, 6 mclk cycles against the 8 that the source and mclk segments
allow. Memory-port destinations take the stop register directly, so their stall
rises one mclk cycle after the stop command. The last sequencer state decides
from the FIFO entries of one cycle. The destination segment has no spare cycle,
so no register may be added between the command synchronizer and the stall
flop. A stop command that rises or falls keeps its new level for at least four
mclk cycles, so that the two flops of a cclk or fclk synchronizer sample every
level twice: the constraints bound the crossing by one mclk period and no
minimum, which can shorten a level at the first flop by up to one mclk period,
and three periods (2.50 ns at 1200 MHz) then cover two fclk periods. A stop
taken in the hold is kept and reaches the stall outputs up to three mclk cycles
later than the bound, which counts from the end of the hold. For a fabric
source and a cluster destination the bound is 3.75 + 4.69 + 4.00 = 12.44 ns at
1066 MHz and 3.75 + 4.17 + 4.00 = 11.92 ns at 1200 MHz.

The same pipeline fixes the order in which events of different domains reach
the sequencer. An event from cclk or fclk reaches it after 2 source cycles plus
between 1 and 3 mclk cycles (phase, metastable resolution and the second
synchronizer flop), and a memory event after exactly 4 mclk cycles. Two events
keep their order when the second is sampled later than the first by more than
the first one's longest latency minus the second one's shortest. The worst pair
at both grades is a fabric event followed by a cluster event, 2.5 + 2.81 -
(2.0 + 0.94) = 2.38 ns at 1066 MHz and 2.5 + 2.50 - (2.0 + 0.83) = 2.17 ns at
1200 MHz. The interface document gives the window of every pair in clock
periods and at each grade.

Throughput
----------

Every compressor emits one record per cycle of its own clock, so the trace path
takes four records per cycle when each compressor is counted in its own clock.
At the bank write port that is 1 + 2 x 1000/1066 + 800/1066 = 3.63 records per
mclk cycle at 1066 MHz and 1 + 2 x 1000/1200 + 800/1200 = 3.33 at 1200 MHz,
below the four writes per cycle that the merge can make. The record FIFOs are
read faster than they are written, so they stay near empty in steady state. The
workload run offers every compressor exactly one matched handshake per cycle of
its clock, rotating over its four ports, checks that every ``LOST`` counter
reads zero, and reads the ``WRITTEN`` counters to print
``FIGURE records_per_cycle``, the sum over the sources of records written
divided by that source's clock cycles in the window. It must be 4.0, and the run also
prints the rate per mclk cycle (3.63 or 3.33).

While mclk runs, a record FIFO never fills. The mclk side reads an entry in
every cycle in which the synchronized write pointer shows one. Because mclk is
faster than either write clock, each entry is read within three mclk cycles
(2.8 ns at 1066 MHz, 2.5 ns at 1200 MHz) of its write, two for the
synchronizer and one for the read. The write side sees the read pointer
through two flops of its own clock, so it counts an entry for at most three
mclk cycles and two of its own. That is five entries at cclk at both grades,
and at fclk five at 1066 MHz and four at 1200 MHz. At the start of an mclk
reset the reader stops for one mclk cycle and four write cycles until the
guard isolates the writer, which adds at most five entries. The write side
therefore sees at most 10 of the 64 entries, and the clear that follows the
reset empties the FIFO. The flag reads high only for a few cycles inside that
clear, while the writer is isolated. With mclk running, a copy of the FIFO
that recorded its occupancy saw at most four entries on the write side in the
twelve runs of the testbench.

The integration notes allow mclk to stop while cclk and fclk run (Hawea-DBG
integration notes, section Clocks). The reader then takes nothing, and a
compressor that keeps emitting fills its FIFO's 64 entries. The full flag then
holds the write side's ready low, so every further record is dropped and
counted in the compressor's ``LOST``, as the interface requires. The 64
records are read once mclk runs again.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - count
     - clocks
     - wrapper
     - power for IR
   * - trace banks
     - ``fakeram_256x64`` (16.72 x 42.0 um)
     - 8
     - mclk
     - ``trace_bank``
     - 2.0 mW each
   * - record FIFOs
     - ``fakeregfile_64x64`` (8.36 x 28.0 um)
     - 3
     - write cclk or fclk, read mclk
     - ``fifo_ram``
     - 1.2 mW each

Both macros have a single typical Liberty view. Sign-off derates them by 10%,
and every figure that rests on them (macro pin timing, the SRAM clock lead, the
macro share of IR drop and power) is an estimate. Their pins are all on one
edge, on M4, with 50 ps setup and hold. The kit's model of
``fakeregfile_64x64`` has the wrong ports and its model of ``fakeram_256x64``
ORs each write into the old word, so the project has its own behavioural model
of each, written from the Liberty and LEF pins (plain write, registered read
data). The write mask of the FIFO macro is tied to all ones. While ``scan_en``
is high, both wrappers hold every chip enable, write enable and read enable low,
so that a scan shift never writes a bank or a FIFO.

Floorplan
---------

The die is fixed by the chip's floorplan at 250.56 x 125.28 um, a 2:1
rectangle with its long edges north and south. The core stands at (4.32, 2.16)
and is 241.92 x 120.96 um, also 2:1. The outline was derived from release 1.0's
synthesized netlist for 54% utilization of the routed design, counting standard
cells with taps and with the tree, repair and hold buffers, plus macros, but
not fill or decap. The derivation adds to the cell area the extra width of the
scan flop that will replace each flop, allows 9% for the tree, repair and hold
cells, adds the macros and the taps, and divides by 0.54. The 9% was measured
on the routed layout of release 1.0's RTL: 9,316 um2 of standard cells at
routing from 8,591 um2 synthesized with scan flops (the first outline allowed
20% and routed at 50%). The core height was then rounded up to the 2.16 um
grid on which the 0.27 um rows and the M4 and M5 tracks meet, and is at least
8/3 of a bank height (112 um), which keeps the channel between the bank rows at
two thirds of a bank or more.

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - standard cells after synthesis (release 1.0, ``COMPARATORS`` = 3)
     - 7,743
   * - scan flops, extra width over the plain flops
     - about 850
   * - clock tree, repair and hold cells (9%)
     - about 770
   * - trace banks (8 x 16.72 x 42.0) and record FIFOs (3 x 8.36 x 28.0)
     - 6,320.2
   * - core, 241.92 x 120.96 um
     - 29,262.6

Leaving out the extra width of the scan flops would have given about 230 x 115
um, too small for 54%.

The floorplan stage no longer derives the die from the netlist. It builds the
fixed outline and reports the utilization that the netlist is estimated to
reach on it, by the same estimate, which is 54.1% for the netlist of release
1.2. The estimate does not stop the flow. The floorplan check holds the
measured utilization of the placed design to 54% at most. The routed design
used 53.9% of the core in run 6, before the hold repair was kept to the ends
that need it, 53.2% in release 1.0's release run (``runs/``, run 11) and 53.5%
in release 1.1's (run 12).

The eight banks fill the east end of the core in two rows of four. The north
row is flush with the top edge of the core and the south row with its bottom
edge, which leaves a horizontal channel of 36.96 um between them. In each row
the banks stand as two mirrored pairs (MY, then R0), so that the pins of a pair
face one shared vertical channel of 12 um, and the last bank ends at the east
edge of the core. The merge sits in the horizontal channel and in the vertical
channels. The three FIFO macros stand in one column west of the banks, in R0
with their pins on the west edge facing the compressors, spread evenly over the
core height with FIFO 0 at the top. Every macro has a 1.08 um halo, and soft
placement blockages 4.32 um deep keep general logic out of the mouths of the
bank channels.

.. list-table::
   :header-rows: 1

   * - macros
     - orientation
     - x (um)
     - y (um)
   * - banks 0 to 3 (north row)
     - MY, R0, MY, R0
     - 155.36, 184.08, 200.80, 229.52
     - 81.12
   * - banks 4 to 7 (south row)
     - MY, R0, MY, R0
     - 155.36, 184.08, 200.80, 229.52
     - 2.16
   * - record FIFOs 0, 1, 2
     - R0
     - 133.76
     - 85.872, 48.624, 11.376

Positions are lower-left corners in die coordinates.
The cluster monitors and stall controllers form a strip along the north edge
and the memory ones a strip along the south edge, holding only the tap flops,
the stall flops and their buffers. The event core sits near the centre, between
the port strips and the FIFOs.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
   * - north
     - cluster ports 0 to 7, ``cclk``, ``crst_n``
     - M5
   * - south
     - memory ports 0 to 3, ``mclk``, ``mrst_n``
     - M5
   * - west
     - fabric ports 0 to 3, AHB-Lite, ``fclk``, ``frst_n``
     - M4
   * - east
     - ``scan_en``, ``scan_in``, ``scan_out``
     - M4

A script places the pins by name pattern, in port order along each edge, with
the clock and reset of the edge at its middle. The north and south pins lie
between 6 um from the west end of the core and the bank block, so that none
sits over a bank. The east pins lie in the mouth of the horizontal merge
channel. Every release keeps the pins and pin order of release 1.0, which the
sign-off checks (see Release 1.2).

Tap cells stand every 25 um along each row, so that every cell is within 25 um
of a tap, inside the kit's 30 um rule. A row cut short beside a macro gets its
own tap at its start. Signals route on M2 to M7 (M1 is used within the cells),
which keeps them inside the M1 to M7 limit, and clock nets on M4 to M7.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - use
     - width (um)
     - pitch (um)
   * - M1, M2
     - horizontal
     - rails along the rows
     - 0.018
     - row
   * - M5
     - vertical
     - straps, crossing the macros' M4 supply pins
     - 0.12
     - 5.4
   * - M6
     - horizontal
     - straps
     - 0.288
     - 10.8
   * - M7
     - vertical
     - straps between M6 and M8
     - 0.544
     - 21.6
   * - M8
     - horizontal
     - mesh
     - 1.6
     - 21.6
   * - M9
     - vertical
     - mesh, the block's supply pins
     - 1.6
     - 21.6

M6 and M8 both run horizontally in ASAP7, so the vertical M7 straps carry the
mesh down to M6. The M5 straps repeat in less than the 8.36 um width of a FIFO
macro, so that both nets cross the M4 supply pins of every macro and connect to
them. M6 is the only horizontal signal layer over the macros, which is why its
straps are twice as far apart as those of M5. The via cut pitches between M6
and M7 and between M8 and M9 are set for the ASAP7 rules.

Static IR drop must stay within 3% of the supply on each rail (21 mV at 0.7 V),
computed with 2.0 mW per bank and 1.2 mW per FIFO macro (about 23 mA for the
banks and 5 mA for the FIFOs at 0.7 V) and the standard-cell power of the
workload run's activity. The drop at this level is part of the chip's budget,
since the drops of the levels of a hierarchy add.

Clock trees
-----------

Each domain has its own tree, rooted at its clock pin, built with strong
buffers and routed on M4 to M7 with a double-width, double-spacing rule. The
insertion delay is at most 350 ps and the skew at most 80 ps over every sink of
the domain, SRAM clock pins included. Port registers are kept within 30 ps of
the mean clock arrival, from which the port delays are counted.

The SRAM clock pins are connected after the register tree is built, on a branch
that leads the macro's own launch registers by at least 25 ps at the fast
corner. That lead, with the launch register's clock-to-output delay, covers the
macro's 50 ps hold and the 8 ps hold uncertainty, so macro-pin hold is met by
the schedule and not by hold buffers. A lead specified at the slow corner
shrinks to about half at the fast one, which is why the figure is set at the
fast corner. The launch registers of a macro share one leaf group beside it, so
that the lead and their spread stay inside the 80 ps skew.

Scan
----

Every flop except the six reset synchronizer flops becomes a scan flop, and
clock gates take ``scan_en`` as their test enable. The number of chains is the
package value ``SCAN_CHAINS``, 24. The chains are split between the domains in
proportion to their flops and balanced within a domain. For release 1.0's
netlist that gave 10 cclk chains of 509 to 510 flops, 9 mclk chains of 465 to
466 and 5 fclk chains of 524 to 525. Release 1.1 added its 16 count-saturated
flags to those chains, and release 1.2 stitches them with the other flops, so
the chains of each release differ (Hawea-DBG integration notes, section
Hand-off views). A chain never crosses a macro and never starts or ends on the
first stage of a synchronizer. Chains are stitched after a first placement, in
placement order. A reorder by clock-tree leaf after the tree is built would
shorten the shift hold repair, and is to be added only if that repair grows
past 250 cells. The shift stage repairs the hold of the chain links at FF to a
3 ps margin, the margin of the functional stages. At its earlier 10 ps margin
the repair took 73 cells in releases 1.0 and 1.1. The flow writes the list of
chains, each with its domain and its flops from ``scan_in`` to ``scan_out``,
beside the placed design.

In ``func``, ``scan_en`` is held at 0 by case analysis. The scan flops keep
their scan-input setup and hold arcs under that case, so chain hold is timed and
repaired in ``func`` as well as in ``shift``. In ``func``, ``scan_in`` and
``scan_out`` carry nothing and are bounded by a maximum delay of one mclk
period, with hold not timed. Their budgets in ``shift`` are given in the
integration notes.

A scan unload destroys the stop state and the trace control state that the
flops hold. The chip's scan controller must therefore load every chain with the
bits it unloaded before ``scan_en`` falls, and the clocks must be stopped while
``scan_en`` changes. The trace banks and FIFO contents are not in the chains and
are kept by the wrappers. The check is a shift simulation of the scan-inserted
netlist through every chain: stop, unload, reload, trace read-back.

Budgets that the project measures
---------------------------------

.. list-table::
   :header-rows: 1

   * - budget
     - limit
     - measured by
   * - hold cells, per corner (SS, TT, FF) and path class (within a domain,
       macro pins, scan shift, I/O)
     - under 8% of standard-cell area
     - hold summary script on the routed database
   * - SLVT cells
     - at most 28% of all cells
     - synthesis summary, then a cell count script on the routed database
   * - utilization and aspect ratio
     - 54%, 2:1
     - floorplan check script, on the placed design in CI and on the routed
       database at sign-off
   * - skew and insertion delay per domain
     - 80 ps, 350 ps
     - skew script over all sinks
   * - stop latency
     - 3 source + 5 mclk + 4 destination cycles
     - testbench assertion

Hazards
-------

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - hazard
     - rule
     - covered by
   * - a domain reset alone in mid-traffic
     - crossings are isolated by the guard, the near side ignores and clears the
       crossing, FIFO contents are dropped and counted, steps are skipped
     - runs ``reset_m``, ``reset_c``, ``reset_f``
   * - a handshake or an AHB access in the first cycle after a reset ends
     - handshakes after the release edge are observed, the AHB slave holds a
       transfer sampled at the release edge or the edge before it in wait
       states, accesses into a still isolated crossing get ERROR
     - runs ``reset_m``, ``reset_c``, ``reset_f``
   * - a second reset while the last isolation is still closing
     - the reset is kept pending and its request raised once the old
       acknowledge falls, and the acknowledge takes no reset
     - protocol model, runs ``reset_m``, ``reset_c``
   * - a stop command during a replay step, a step for a port with stop enable
       clear
     - the release closes on its one handshake, a step without stop enable is
       skipped
     - run ``stop_step``, run ``replay``, protocol models
   * - records from all four sources while the trace freezes
     - source order, records beyond the count discarded
     - runs ``wrap_freeze``, ``post_count``
   * - events of different domains close together
     - order guaranteed outside the windows of the interface document
     - run ``order``
   * - a scan shift between a stop and the trace read-back
     - wrappers hold macro enables low, the scan controller reloads every chain
       before ``scan_en`` falls
     - ``make scan-shift`` (stop, unload, reload, read-back)
   * - the 65% memory-port interface
     - tap flops straight from the pins, stall outputs straight from flops, the
       one release gate, all in the south strip
     - sign-off port budgets
   * - hold cells on the tightest setup paths at the fast corner
     - SRAM clock lead instead of hold buffers, port registers in strips,
       chains ordered by leaf
     - hold summary by path class
   * - a ``COUNT`` write or a count clear in the cycle of a handshake, a
       handshake that finds the count at all ones
     - a reset or count clear goes first, then the write, then the handshake.
       A handshake at all ones leaves the count there and sets the flag.
     - run ``ahb_errors,count``, runs ``reset_m``, ``reset_c``, ``reset_f``,
       the reference model's self-test

Verification
------------

The reference model (``model/hawea_model.py``) follows this document and the
interface document in records, registers and cycles of each clock. Its own
tests (``tests/test_model.py``) cover the comparator, compressor, sequencer and
merge rules, and ``model/make_cases.py`` writes the directed cases in
``tests/cases`` (``fields``, ``sequence``, ``wrap``, ``queue_full``,
``timestamp``) for the package value of ``COMPARATORS``. Each case ends in an
early freeze, because after a STOP the drained markers that follow the last
stop marker arrive in an order that depends on the crossings. A post-count cut
after a STOP is therefore covered by the model's tests and by the
``post_count`` run, not by a directed case. The hub's cycle counter starts at
its reset and the case's at its first cycle, so the ``timestamp`` case gives
the time of a timestamp record from the compressor's first record, whose delta
is its time from reset.

The self-checking top-level testbench (``tb/hawea_dbg_tb.sv``) is written from
the two documents and has the runs below. Sign-off runs it on the RTL and on
the netlists.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - run
     - what it checks
   * - ``workload``
     - one matched handshake per compressor cycle, every ``LOST`` and
       ``RESET_LOST`` zero, ``FIGURE records_per_cycle`` (4.0) and the rate at
       the banks (3.63 per mclk cycle at 0.938 ns, 3.33 at 0.833 ns)
   * - ``latency``
     - stop latency from sources in all three domains to every stall output,
       all ports of a domain stalling at one edge
   * - ``sequence``
     - the ``sequence`` case, a four-state sequence across the domains with
       back-to-back matches and exact occurrence counts, early freeze and the
       trigger record
   * - ``replay``
     - guided replay against targets whose ready follows the valid of the
       previous cycle, exactly one handshake per step
   * - ``reset_m``, ``reset_c``, ``reset_f``
     - one domain reset alone in mid-traffic with a bridged write in flight,
       accesses while held and in the first cycle after, handshakes at and after
       the release edge, register contents, a stop in force during the reset
   * - ``wrap_freeze``
     - the ``wrap`` case, read-back after the trace wraps, early freeze
   * - ``post_count``
     - the ``fields`` and ``queue_full`` cases, post counts of 0 and 1,024, cuts
       inside a cycle with all four sources delivering, then ``memory_queue``
       in the same run: the ``queue_full`` case on compressor 3, whose four
       memory ports match in every mclk cycle for 48 cycles, compared record
       by record with the reference model, ``LOST`` included (since release
       2.2)
   * - ``order``
     - event order within a domain and across every pair of domains
   * - ``ahb_errors``
     - ERROR for size, alignment, unmapped addresses and trace reads before a
       freeze, round trips in all three domains, IDLE and BUSY
   * - ``stop_step``
     - a stop during a step, a step for a port with stop enable clear, RESUME
       during a release, step commands that are ignored, a stop that reaches a
       released port after its handshake while the step request is still high,
       then ``stop_dip`` and ``stop_pulse`` in the same run: a stop command
       dropped by RESUME and ARM and raised again by a stop action, and a stop
       command or trace stop raised by an action and dropped by a RESUME or ARM
       that reaches the event core one mclk cycle later, each over rounds that
       restart mclk at another point of the cclk and fclk pattern

Two more runs take too long for the sign-off, which allows 40 seconds for all
runs of the bench together. ``make sim-long`` runs them in the simulator, and
``make signoff`` calls it.

.. list-table::
   :header-rows: 1
   :widths: 20 65 15

   * - run
     - what it checks
     - simulated time
   * - ``timestamp``
     - the ``timestamp`` case, in which every compressor sees no match for
       2^21 cycles or more and writes a timestamp record, the first at a gap of
       exactly 2^21, and the memory compressor's held match goes ahead of its
       stop marker
     - 2.6 ms
   * - ``lost_count``
     - ports 4 to 7 handshake in every cclk cycle for 2^24 cycles while mclk is
       held in reset, ``LOST`` of compressor 1 counts every match past 2^26,
       keeps its count through the end of the reset and clears on a write
     - 16.8 ms

The bench takes every clock period from its run, in ns. ``+period_ns=``
gives the mclk period, which the sign-off adds to each run from the first clock
of ``design.json``. A run without it fails at once, because a default in the
bench would be a second copy of that value. ``+cclk_period_ns=`` and
``+fclk_period_ns=`` give the other two periods and default to 1.0 and
1.25 ns. The bench reads the three at time 0, before any clock starts, and
rounds them to whole ps, its time precision, so that the high and low times of
each clock add up to its period. ``make sim`` and ``make sim-long`` pass all
three from ``design.json``, and each can be given on the command line (``make
sim BENCH_PERIOD=0.833``). ``make sim-grades`` runs both at mclk 0.938 and
0.833 ns, in ``build/sim-0.938`` and ``build/sim-0.833``.

Every time in the bench that depends on a clock is a number of cycles. Reset
pulses, settling times, traffic windows and timeouts cross domains and count
cycles of the slowest clock, which is fclk at both grades. A reset pulse lasts
8 of those cycles or more and so keeps the minimum of 8 fclk cycles. The
bounds are computed as below, where T is the period of the clock named.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - bound (runs)
     - computed as
   * - stop latency (``latency``, ``sequence``, ``stop_step``)
     - 3 T of the source port + 5 T(mclk) + 4 T of the stalled port
   * - stall fall after ``mrst_n`` falls (``reset_m``)
     - 8 T of the port
   * - rate at the banks (``workload``)
     - at least 0.998 x (1 + 2 T(mclk)/T(cclk) + T(mclk)/T(fclk)) records per
       mclk cycle and 0.999 times the rate offered, over a window of 1,200
       cycles of the slowest clock
   * - back-to-back marks (``sequence``)
     - four handshakes within 3 T(cclk)
   * - order within a domain (``order``)
     - one T of the domain apart in either order, and in one cycle
   * - order across domains (``order``)
     - 2 and 5 T(cclk) between a cluster and a memory event, and 2 T(fclk)
       for every pair of domains, outside each window while mclk is the
       fastest clock
   * - crossings open after a release edge (``reset_m``, ``reset_c``)
     - ``DOMAIN_STATUS`` clear 16 T(fclk) after the release edge
   * - stop behind a released handshake (``stop_step``)
     - the mark 4 to 7 T(mclk) ahead of the released handshake
   * - stop enable behind a skipped step (``stop_step``)
     - the mark from 2 T(mclk) before to 3 T(mclk) after the address phase of
       ``STEP_CMD``
   * - flood (``lost_count``)
     - 2^24 + 1,000 T(cclk)
   * - watchdog
     - 320,000 cycles of the slowest clock, and 20,000,000 T(cclk) for the
       long runs

The directed cases count cycles of each port's clock, so a case whose outcome
rests on the order of events in two domains holds at one clock ratio only. The
generator places the memory trigger of ``wrap`` and of ``timestamp`` after the
last handshake of every domain at the fastest mclk grade, 0.833 ns, and
refuses a case whose outcome differs between mclk at 1000/1066 ns and at
0.833 ns under any of its crossing timings. Cases placed for 1066 MHz alone
stopped the fabric traffic early at 0.833 ns (in ``wrap``, mclk cycle 918 at
764.7 ns against fclk cycle 649 at 811.2 ns), which the generator now rejects.

One mutant of the sign-off's mutants check survives every run within its time
limit at both grades. Bit 26 of the read data that the cclk register bridge
takes from compressor 1 is set only by a ``LOST`` count of 2^26 or more.
``LOST`` gains at most five in a cclk cycle (four matches dropped at full
queues and one record refused by the FIFO), so that count takes at least 2^26 /
5 cycles (13.4 ms), and only the ``lost_count`` run reaches it.

Since release 2.1 each compressor queue entry keeps its load condition behind
a gate whose enable leaves out the full flag (see Release 2.1). A mutant that
loads the entry whenever the gate opens lets a match dropped at a full queue
overwrite the oldest queued match. Up to release 2.1 the only full-queue case
of the top-level bench ran on compressor 0, and the mutant drawn on compressor
3 survived. Since release 2.2 the ``memory_queue`` case fills compressor 3's
queues, and ``make sim-mutants`` runs the top-level bench on a copy with that
load and must see it fail. It also runs the copy with bit 26 stuck at 0, which
only ``lost_count`` catches. A testbench of compressor 3 alone (``tb/trace_compressor_tb.sv``, ``make
sim-queue``) does. It offers a match on all four ports in every cycle for 24
cycles, then random matches for 400 cycles with the output refused in 16 of
every 80. The records of each port must be its offers in order, with their
match vectors and with the times that the deltas give. An offer may be missing
only while four earlier offers of its port are still to come out, and
``LOST`` must equal the missing offers plus the refused records. ``make
sim-queue-fault`` runs the bench on a copy of the compressor with that load
and must see it fail. The sign-off's mutants check does not run this bench,
because it takes only benches of the top.

The full flag of the record FIFOs is checked by a case that stops mclk while a
cluster compressor and a fabric compressor fill their FIFOs. The case checks
``WRITTEN`` + ``LOST`` against the handshakes, and the records read back.

The event core holds each level of the stop commands for four mclk cycles, so
a trace stop condition that is not kept after its action still reaches every
domain, and a mutant that drops it survived every other case. The
``stop_pulse`` case therefore writes STOP while a trace stop holds, and the
stop marker bits must stay clear, since markers come again only after both
commands have fallen.

The request and acknowledge loop of each crossing guard has no reset (see
Clocks, resets and modes). Four-state simulation cannot resolve that loop,
which stays unknown after a reset of any length. The project's four-state runs,
the check that no control output is unknown after reset among them, therefore
start the ``crossing_guard`` instances and their synchronizers from random
two-state values, which models power-up. Every other flop starts unknown.

A short script checks the placed design and the flow's settings against the
floorplan and scan targets (outline, utilization, macro placement and
orientation, keep-outs, pin sides and order, chains, routing layers). The
scan shift simulation (``make scan-shift``) shifts a pattern through every
chain of the routed netlist on one scan clock, checks that a shift and an
unload with reload leave the banks and FIFO macros unchanged, and reads the
trace back after a stop, an unload and a reload. ``make x-after-reset`` checks
in four states that no control output is unknown after reset.
``make layout-measures`` gives the routed utilization and aspect ratio, the
SLVT share, the hold cells by path class and corner, skew and insertion per
domain, and the SRAM clock lead.

Protocol models
---------------

The stop and step protocol was model-checked in Murphi before the stall
controller and event core RTL was final (``make model``, with the models in
``model/murphi``, compiled with ``-O2 -mcx16`` and run on four threads). Both
models finish well under the five-minute limit, so neither was cut down.

.. list-table::
   :header-rows: 1

   * - model
     - contents
     - states
     - time
     - result
   * - ``stop_step``
     - event core, one command synchronizer domain (cclk) with two stall
       controllers, a step list of three entries, software stop, resume, step
       command and stop enable writes, resets of both domains with the isolation
       handshake
     - 1,145,868
     - about 60 s
     - no error, liveness holds
   * - ``stall_pipeline``
     - one port cycle by cycle: pins, tap and compare stages, stall flop with
       the one gate, release, step acknowledge, a target whose ready follows the
       valid it saw in the previous cycle or a free target, taps before or after
       the port's own gate
     - 12,672
     - under 1 s
     - no error, liveness holds

In the message model each wire of a crossing is a level and each change of a
level is a message, and a message that a state does not expect is an error.
Changes on the wires of one direction arrive in the order in which they were
made, except that changes made in the same cycle can arrive in any order. A
level that changes back before its first change has arrived is a pulse that the
synchronizer missed. This is what a bounded-latency two-flop synchronizer
guarantees. The model checks that every step releases the port of its list
entry in list order, that the step index matches the released handshakes,
that a stall is up only under a stop or a release, and that from every state
the protocol can settle with every step done and every stall output and
stopped report equal to the stop command. The cycle model checks that a
transfer happens for both sides or neither, that the hub counts every
handshake once, that a release passes exactly one handshake, that a stopped
port passes none, and that every release can end.

Each check was seen to fail on a faulty copy of a model (``make
model-faults``).

.. list-table::
   :header-rows: 1

   * - fault
     - caught by
   * - guard as first written (request set by the reset alone, acknowledge reset
       by its own domain)
     - step request dropped before its acknowledge
   * - event core raises the step request without waiting for the stopped
       report
     - released port is not the requested one
   * - stall controller never drops its acknowledge
     - liveness
   * - release closed from the registered taps
     - release closed without its handshake
   * - release window every other cycle (design review R2)
     - liveness, against the target whose ready follows valid

What the models found and what had to be decided:

* The isolation handshake as first written fails in two ways. A reset of the
  acknowledging side dropped its acknowledge while the far side was still in
  its handshake, and the acknowledge that followed the reset was taken as the
  answer to a newer request. A second reset while the last acknowledge was
  still high raised no request at all. The guard therefore keeps such a reset
  pending, and its acknowledge takes no reset.
* The event core raises a step request only after it has seen the port's
  stopped report. Besides ordering the request after the stop, this makes sure
  that a request dropped by an isolation has been seen low before the next one
  rises, because a short low pulse would be missed and the held port number
  would change under a high request.
* A release closes on its handshake whether or not the stop is still in force,
  and the stall rises at that edge only while stop and stop enable are both
  set.
* A step request can fall before its acknowledge only when mclk is reset. The
  stall controller then leaves the release open, and the isolation that follows
  clears it.
* A step whose domain is reset after its handshake but before the acknowledge
  reached mclk is reported as skipped. The index advances exactly once.
* RESUME during a released step leaves the release open until its handshake,
  and the step index returns to 0 without counting that step.

The models leave out the trace path, the trigger sequencer, the register
bridge and the fclk domain, whose command synchronizer is the same as the
cclk one. Memory ports take the stop command directly and have no crossing.
The step list has three entries over two ports, which is the smallest size at
which a step for one port meets a step for the other, a repeated step on one
port, a stop and a reset. Each counterexample met is a case for the testbench
(runs ``reset_m``, ``reset_c``, ``stop_step``, ``replay``).

Release 1.1
-----------

Release 1.1 (commit ``1c760d5``, run 12) changed each port's handshake count
(interface document, Releases). It was made as an ECO on release 1.0's final
database, so that its placement, clock trees and routing stayed as they were
signed off. The main line's sources still held release 1.0 at that commit. The
change was a patch in ``eco/``, applied to a copy of the RTL, testbench,
reference model and its self-test in the build folder. The patched copy was
synthesized with release 1.0's settings, and that netlist was the reference for
the ECO and for its equivalence check. The ECO had its own sign-off
configuration, with a frozen start at release 1.0's final DEF. That sign-off
ran the bench on the patched RTL, the new synthesis and the ECO's netlist, and
drew its mutants from the patched RTL. The patch and the ECO's sign-off
configuration are not on the main line, and release 1.1 is rebuilt from its
commit. The change is local to the port (Units and pipeline) and is now part of
the main line's sources (Release 1.2).

ECO
~~~

The ECO stage found the registers whose next state changed by comparing their
inputs in release 1.0's final netlist with the new synthesis. Both netlists
were simulated on the same random values at every register output and input
port, and an input whose value differed had changed. An input that agreed on
every value but read other registers than before was decided by an SMT solver,
because a load or saturation is too rare for random values. The new logic of
each changed input was copied from the new synthesis, except where a net of it
was proved equal to a net of the database, which was then used instead. Logic
that only the old inputs read was removed. The stage stays in the flow for a
later functional ECO on a released layout.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - registers, per port
     - change
     - cells
   * - ``count[31:0]`` (32)
     - next state with the load and the stop at all ones
     - about 120 copied. The incrementer and decode were shared with release
       1.0 where they were equal, and the old next-state logic was removed.
   * - ``saturated`` (new)
     - one scan flip-flop
     - one register and a few gates
   * - read data bit 2 of the port's domain
     - ``STATUS`` bit 2 joins the read multiplexer
     - ``u_cluster_bridge.far_read_data[2]`` (ports 0 to 7),
       ``u_ahb_slave.ahb_hrdata[2]`` (ports 8 to 11),
       ``u_memory_bridge.far_read_data[2]`` (ports 12 to 15)

The comparison gave 515 changed inputs of existing registers (512 count bits
and 3 read-data bits) and 16 new registers. It copied 1,980 cells and took
1,081 nets from the database. With a quarter more for repair buffers on the new
paths, the plan estimated 2,500 cells added, and the ECO's goal allowed twice
that. About 1,700 cells of the old next-state logic were expected to be
removed, and the ECO listed each removed cell in its report. Run 12 added 2,536
cells, removed 1,737 and moved none.

The copied cells started at the mean position of the cells that they connect
to, which is the port's count registers in its strip (cluster ports north,
fabric ports west, memory ports south) and the read-data registers of the
bridges, and were then legalized with every cell of release 1.0 locked. Each
new flag register took the clock-tree leaf net, the scan enable net and the
chain place of a register of its own port's monitor on the same clock, and
entered that chain just ahead of it. That register was the one in the shortest
chain at that moment, which spread the flags over the chains of a domain.
Fourteen chains took one flag and chain 13 took two (the flags of ports 8 and
10). The list of chains was rewritten with the ECO's layout. Each flag inverts,
as every scan flop does, so each chain that took one flag changed its
inversion from scan input to scan output.

Repairs of setup, hold, slew and capacitance acted only on the new cells and the
buffers that they added, and every cell of release 1.0 was held unchanged in
size and place. Nets whose pins changed lost their wires and were routed again,
and the rest kept theirs. These were the nets of the new cells, the count
registers' inputs, the write data and decode nets that now reach the new logic,
and the clock-tree leaf, scan enable and chain nets that took a flag. A leaf net
kept its non-default rule, which is held on the net. The count path at the slow
corner in cclk gained the load multiplexer, one or two levels, on a path that
release 1.0 met with margin, and each write data bit of a domain now reaches
the count registers of every port of that domain. Hold of the new paths from
the write data and of the new registers was repaired at the fast corner in func
mode, as in the flow. The new chain links run between a flag and a register of
its port's monitor on one leaf net. Their hold in shift mode was left to the
sign-off's timing, and passed at every corner in run 12.

Count tests
~~~~~~~~~~~

The tests of the count change are part of the main bench, which keeps its
twelve runs. The run ``ahb_errors,count`` runs the ``ahb_errors`` test and then
the test ``count`` on cluster port 6, fabric port 9 and memory port 12: a load
near 0xFFFF_FFFF and handshakes through saturation, the flag set by the
handshake that finds all ones and held, each way of clearing it, the count as
compare field and record field at saturation with the frozen trace checked
record by record, and handshakes in every cycle across a ``COUNT`` write and a
count clear, the end of the burst swept over 14 cycles so that the request
meets a handshake. Before that it saturates all 16 ports and clears each once.
The runs ``reset_m``, ``reset_c`` and ``reset_f`` saturate all ports under
traffic, reset their domain alone, access ``COUNT`` and ``STATUS`` in the first
cycle after the reset, and check that only that domain's ports restart. The
reference model takes ``COUNT`` writes and count clears by cycle, and its
self-test covers a write and a count clear in one cycle, which the ports cannot
drive.

Release 1.2
-----------

Release 1.2 is a respin with the function of release 1.1. The count change is
in the main line's sources since commit ``1b5e8c9``, in the RTL, the
testbench, the reference model, its self-test and the bench runs. The block is
rebuilt from RTL by the normal flow, from synthesis to the GDS, with release
1.0's settings. Its synthesis is identical byte for byte to the patched
synthesis of release 1.1, and was proved equivalent to release 1.1's final ECO
netlist, register by register with ``scan_en`` held at 0.

Placement, clock trees, routing and scan chains are made anew, but the die, the
pins and the pin order are exactly those of releases 1.0 and 1.1. The
sign-off's frozen check compares them with a pin-and-outline extract of release
1.1's final DEF (``signoff/hawea_dbg.pins-1.1.def``), which
``scripts/pin_extract.py`` writes and which is committed. The shift stage's
hold margin was lowered from 10 ps to that of the functional stages (Scan).

The floorplan stage keeps the fixed die, since the estimate from the rolled-in
netlist asked for one outline step more (Floorplan), and the routed design
uses 53.2% of the core. The ECO stage of the flow buffers an output port that
a flop drives: the new chains ended chain 23 on a flop whose output also feeds
logic, and the sign-off's electrical check wants a buffer at that port.
Release 1.2 was signed off in run 13 (``runs/``). Its layout, clock trees and
chains are its own, so its timing differs from release 1.1's: setup at SS is
+80.9 ps (cclk) against +34.1 ps, and the routed wire length is 508 mm
against 551 mm.

Release 2.0: the 1200 MHz grade
-------------------------------

Release 2.0 closes the block with mclk at 1200 MHz (0.833 ns), the DFI clock of
LPDDR5X-9600 controllers, from release 1.2's RTL and on the die, pins, pin
order and layers of releases 1.0 to 1.2. The one layout is signed off at both
grades: at 1200 MHz against the 1200 MHz limits with the 1200 MHz constraints,
and at 1066 MHz against the 1066 MHz limits with the 1066 MHz constraints. The
layout is built once, at 1200 MHz. cclk, fclk, the scan clock, the modes, the
ports and the function are those of release 1.2.

Grades and constraints
~~~~~~~~~~~~~~~~~~~~~~

Each grade's own figures stand once in its constraints file
(``constraints/mclk_1066.sdc``, ``constraints/mclk_1200.sdc``), which is read
ahead of the shared constraints of mode ``func``. The shared constraints
derive the crossing, reset and scan-port bounds from the three periods. Mode
``shift`` does not depend on the grade.

.. list-table::
   :header-rows: 1
   :widths: 34 30 18 18

   * - figure
     - rule
     - 1066 MHz
     - 1200 MHz
   * - mclk period
     -
     - 938 ps
     - 833 ps
   * - mclk setup uncertainty
     - 3% of the period, rounded up
     - 28.2 ps
     - 25.0 ps
   * - hold uncertainty
     - every clock
     - 8 ps
     - 8 ps
   * - memory-port input and output delay
     - 65% of the period, rounded up
     - 610 ps
     - 541.5 ps
   * - memory-port minimum input delay
     -
     - 30 ps
     - 30 ps
   * - left inside the block on a memory port
     - period, less delay and setup uncertainty
     - 299.8 ps
     - 266.5 ps
   * - crossings between mclk and cclk or fclk
     - faster period of the pair
     - 938 ps
     - 833 ps
   * - crossings between cclk and fclk
     - faster period of the pair
     - 1000 ps
     - 1000 ps
   * - reset inputs
     - fastest period
     - 938 ps
     - 833 ps
   * - scan-port delay in ``func``, nominal
     - on mclk, none outside the block
     - 0 ps
     - 0 ps
   * - scan ports in ``func``, bound
     - fastest period
     - 938 ps
     - 833 ps

mclk is the fastest clock at both grades, so every bound that involves mclk,
and the bound of the reset inputs and scan ports, is the mclk period. Every
timing exception of the two modes is listed below. Each maximum delay is taken
without clock latency.

.. list-table::
   :header-rows: 1
   :widths: 10 26 22 42

   * - mode
     - paths
     - exception
     - reason
   * - ``func``
     - ``scan_en``
     - case analysis 0
     - ``scan_en`` is raised only while the clocks are stopped, so functional
       timing holds it low.
   * - ``func``
     - from ``mrst_n``, ``crst_n``, ``frst_n``
     - maximum delay of the fastest period, no hold check
     - Each reset is asserted asynchronously and released through the two-flop
       reset synchronizer of its own domain.
   * - ``func``
     - cclk and fclk to mclk, mclk to cclk and fclk
     - maximum delay of the faster period of the pair, no hold check
     - The clocks are asynchronous. Every path ends in a two-flop synchronizer
       or in data that a Gray pointer or a handshake holds stable.
   * - ``func``
     - cclk to fclk, fclk to cclk
     - maximum delay of the faster period of the pair, no hold check
     - As for the crossings of mclk.
   * - ``func``
     - from ``scan_in``, to ``scan_out``
     - maximum delay of the fastest period, no hold check
     - The scan ports carry nothing while ``scan_en`` is low. The bound
       replaces the nominal mclk delay and holds for chains of every domain.
   * - ``shift``
     - ``scan_en``
     - case analysis 1
     - The chip's clock controller holds ``scan_en`` high for the whole shift
       (Hawea-DBG integration notes, section Shift mode).
   * - ``shift``
     - from the inputs and to the outputs of the memory, cluster, fabric and
       AHB-Lite ports
     - maximum delay of 10 ns, no hold check
     - While ``scan_en`` is high every scan flop loads its scan input and the
       macro enables are held low, so the functional inputs reach no register
       and the logic outside ignores the outputs.
   * - ``shift``
     - from ``mrst_n``, ``crst_n``, ``frst_n``
     - maximum delay of 10 ns, no hold check
     - As in ``func``, bounded by the scan period.

A crossing bound of one period of the faster clock keeps the bits of a Gray
pointer within one cycle of either clock of each other, and lets held data
settle before the synchronized pointer or request that qualifies it. Hold is
not checked on these paths, because the synchronizer or the handshake decides
in which cycle a value is taken.

Setup budget at 0.833 ns
~~~~~~~~~~~~~~~~~~~~~~~~

Written before the first run at 1200 MHz. The worst setup path of each class
that mclk bounds, on release 1.2's layout at 1066 MHz, read by
``make mclk-classes`` from release 1.2's hand-off netlist, parasitics and
constraints at SS (run 13), with the inputs of a gate taken one by one as the
sign-off's timer takes them. The expected figure at 0.833 ns shifts each
class by what the shorter period changes in its check, on the same layout:

* within mclk (registers, SRAM pins, clock gate enables): the period is 105 ps
  shorter and the setup uncertainty 3.2 ps smaller, -101.8 ps;
* memory ports: the period is 105 ps shorter, the outside budget 68.5 ps
  smaller (65% of the period) and the uncertainty 3.2 ps smaller, -33.3 ps;
* crossings, reset inputs and scan ports in ``func``: the bound is the mclk
  period, -105 ps.

.. list-table::
   :header-rows: 1

   * - class
     - worst at 0.938 ns (ps)
     - expected at 0.833 ns (ps)
     - worst path at 0.938 ns
   * - mclk register to register
     - +101.2
     - -0.6
     - compressor 3 ``queue_count[0]`` to ``pending_gap[18]``
   * - into SRAM pins
     - +268.2
     - +166.4
     - record FIFO 0 ``read_gray[2]`` to its SRAM's read enable
   * - from SRAM pins
     - +301.3
     - +199.5
     - bank 5 read data to the merge's ``reg_rdata[22]``
   * - clock gate enables
     - +373.1
     - +271.3
     - memory decoder ``block_req[3]`` to port 15's configuration gate
   * - memory-port inputs
     - +108.5
     - +75.2
     - ``mem1_ready`` to port 13's stall register
   * - memory-port outputs
     - +111.0
     - +77.7
     - port 13's stall register to ``mem1_stall``
   * - crossings into mclk
     - +330.1
     - +225.1
     - record FIFO 0 ``write_gray[4]`` to its SRAM's write enable
   * - crossings out of mclk
     - +404.7
     - +299.7
     - memory bridge ``far_error`` to the slave's ``ahb_hrdata[26]``
   * - reset inputs
     - +841.2
     - +736.2
     - ``mrst_n`` to the mclk reset synchronizer
   * - scan inputs and outputs in ``func``
     - +369.6
     - +264.6
     - ``scan_in[0]`` to port 0's ``header_tap[16]``

The sign-off reads the worst mclk path of release 1.2 at +106.8 ps, 5.6 ps
above these views (the two extractions), so it is expected at about +5 ps at
0.833 ns. The hand-off views read mclk setup 13.5 ps below the sign-off,
so the mclk register paths need about 15 ps more than the layout of release
1.2 gives them, and only they: every other class keeps 75 ps or more. In
release 1.2, 18 mclk register endpoints lie under 125 ps at 0.938 ns, 101
under 150 ps and 742 under 200 ps, so the work is a few dozen cones, which
synthesis at the new period, threshold voltage, placement and sizing are
expected to close without a change to the RTL.

Area budget
~~~~~~~~~~~

One layout serves both grades, so the 54% utilization of the Floorplan
section binds at 1200 MHz as well. Release 1.2 routes at 53.18% of the
29,262.6 um2 core, which leaves 240 um2 (0.82% of the core, 2.6% of the
standard-cell area) for everything that the shorter period adds: upsizing,
repair buffers and hold cells. Fixes are taken in this order. A change of
threshold voltage keeps the footprint and costs no area, and placement costs
none either, so both come first. Upsizing comes last, and only where the area
it adds is recovered by downsizing cells on cclk and fclk paths that keep
their margin. CI measures the placed utilization at 1200 MHz (``make check``),
and the run record gives the routed figure.

Stop-latency room
~~~~~~~~~~~~~~~~~

The stop latency's bound is 3 source, 5 mclk and 4 destination cycles, and
the pipeline uses 2, 4 and 4 of them (Stop latency). The bench's 0.73 of the
whole bound is no measure of room for a register. At worst phase a memory
source and a fabric destination already use 10.00 of the 11.67 ns that the
bound gives at 1200 MHz, and a register after a destination's command
synchronizer would make that segment 5 cycles against 4 while the sum still
passes. If a path forces a change to the pipeline, it may add at most one
register in the source clock (never inside the one-cycle compare), at most one
in mclk and none in the destination clock, and the change is counted segment
by segment at worst phase and reviewed before it lands.

Results
~~~~~~~

Release 2.0 closed without a change to the RTL and without a sizing step of
its own (run 14). Synthesis at 0.833 ns and the layout's own timing repairs
at the new period took the mclk register paths from the budget's expected
+5 ps to +60.3 ps at sign-off, and the flow's setup margin went from 10 to
15 ps so that the hand-off views, which read setup lower than the sign-off,
keep a margin of their own. The one layout signs off at both grades: at
1200 MHz the worst setup is +60.3 ps (mclk), at 1066 MHz +84.4 ps (cclk, with
mclk at +124.0 ps), and hold is +3.0 ps at FF on a port input at both. It
routes at 53.30% utilization, inside the area budget, with 3.46% SLVT and
1,276 hold cells (1.14% of the standard-cell area). The pipeline keeps its
segment counts of 2, 4 and 4 cycles, and the bench's worst stop latency is
8.87 ns at 0.833 ns (0.73 of the bound) and 8.73 ns at 0.938 ns (0.70).

On the hand-off views the worst setup at SS is +56.7 ps for mclk at 1200 MHz
and +124.1 ps at 1066 MHz, +72.7 ps for cclk and +124.3 ps for fclk at both,
so the views read at most 11.7 ps below the sign-off, under the flow's margin
of 15 ps, and show no setup or hold violation at either grade. On those views
the worst path of every mclk class against the budget of the section Setup
budget at 0.833 ns: mclk register to register +57.9 ps (expected -0.6),
memory-port inputs +90.9 (+75.2), memory-port outputs +116.1 (+77.7), SRAM
pins +170.7 and +198.2 (+166.4 and +199.5), clock gate enables +208.8
(+271.3), crossings into and out of mclk +362.2 and +330.2 (+225.1 and
+299.7), reset inputs +744.4 (+736.2) and scan ports in ``func`` +350.3
(+264.6).

Release 2.1: power recovery
---------------------------

Release 2.1 keeps release 2.0's function, die, pins, pin order and layers, and
its one layout signed off at both mclk grades, and lowers the power that the
standard cells draw at the workload. The registers that hold their value
through a feedback multiplexer, and the compare stage's record field, move
behind clock gates. The pipeline, the ports and every register's value in
every cycle are those of release 2.0, except the record field, which now loads
only on a handshake.

Power target
~~~~~~~~~~~~

The sign-off measures power at TT on the final netlist with the bench's
workload run, in which every compressor is offered one matched handshake per
cycle of its clock, rotating over its four ports. The target is on the
standard cells: the sign-off's ``power_mw`` less its ``macro_power_mw`` must be
at most 90% of release 2.0's at each grade, rounded down so that a pass is a
full 10%.

In the sign-off's report ``macro_power_mw`` holds the macros' own power from
their timing views as well as the fixed 2.0 mW per bank and 1.2 mW per FIFO
macro (19.6 mW) that the configuration adds. The views charge 1.345 pJ on each
edge of a macro clock pin, chip enable or not, which is 44.97 mW at 1200 MHz.
Release 2.0's figures (run 14) are:

.. list-table::
   :header-rows: 1

   * - grade
     - ``power_mw``
     - ``macro_power_mw`` (views + fixed)
     - standard cells
     - target, at most
   * - 1200 MHz
     - 84.89
     - 64.57 (44.97 + 19.60)
     - 20.32
     - 18.28
   * - 1066 MHz
     - 79.85
     - 60.57 (40.97 + 19.60)
     - 19.28
     - 17.35

The plan took the macros' share as the fixed 19.6 mW alone, which gives
standard cells of 65.29 and 60.25 mW and targets of 58.76 and 54.22 mW.
Against the report's own figure those targets would pass release 2.0
unchanged, so the goals use the report's figure. Each grade's sign-off
configuration holds the target as a goal on ``power_mw - macro_power_mw``
(18.28 and 17.35 mW) and on ``power_mw`` (82.85 and 77.92 mW, the targets with
release 2.0's macro figures). Gating a bank's clock would save most of the
views' 27.1 mW of bank clock power, but it counts under ``macro_power_mw`` and
not toward this target, and it is not part of release 2.1.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Of release 2.0's 20.32 mW of standard-cell power at 1200 MHz, the 11,928 flops
draw 11.64 mW, the clock tree 5.02 mW and the rest of the logic 3.64 mW
(``make power-breakdown`` gives the full tables by domain, unit and register
group). An idle flop draws 1.2 to 1.5 uW, nearly all of it at its clock pin,
so a register group's clock power follows its flop count whatever it loads.
The groups that hold their value most of the time are:

.. list-table::
   :header-rows: 1

   * - register group
     - flops
     - power at 1200 MHz (mW)
     - workload cycles with a new value
   * - compressor queue entries (field, stamp, match)
     - 2,752
     - 3.25
     - 1 in 16 (each port's entry loads every fourth handshake of its port)
   * - port monitors' record field
     - 512
     - 0.73
     - every cycle in release 2.0, read 1 in 4
   * - port monitors' handshake count
     - 512
     - 0.65
     - 1 in 4
   * - event core settings (mask, target, action, step list and length)
     - 333
     - 0.48
     - none
   * - compressors' lost counts and read data
     - 256
     - 0.31
     - none
   * - merge's reset-lost counts and read data
     - 160
     - 0.23
     - none
   * - event core read data, sequencer counts
     - 64
     - 0.09
     - none

The tap registers (1,024 header bits and the valid and ready taps), the
compressors' encode stage and timers, the merge's written counts and the bank
input registers load in most cycles, and stay as they are.

Clock gates
~~~~~~~~~~~

Every gate is the ``clock_gate`` wrapper, an ICG with ``scan_en`` as its test
enable, placed by the clock tree next to its group. A gate's enable is true in
every cycle in which its registers can change without the gate, and holds each
reset and clear that they take. Where the exact condition rests on a late
signal, the enable is a coarser one from flops and the register keeps its
load condition behind the gate.

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - gates x flops
     - enable
   * - port monitor
     - handshake count
     - 16 x 32
     - reset, count clear, count write or handshake
   * - port monitor
     - record field
     - 16 x 32
     - handshake
   * - compressor
     - queue entry (match, field, stamp)
     - 64 x 43
     - the port's record valid and its tail at the entry (coarse: the full
       flag rests on the queue count)
   * - compressor
     - lost count
     - 4 x 32
     - reset, lost clear or a lost step
   * - compressor
     - read data
     - 4 x 32
     - register request
   * - merge
     - reset-lost count of each FIFO
     - 3 x 32
     - reset, restart or a dropped count
   * - merge
     - read data, high read word
     - 1 x 32, 1 x 32
     - bank read done or request; reset or bank read done
   * - event core
     - settings
     - 1 x 333
     - reset or register write
   * - event core
     - read data
     - 1 x 32
     - register read or non-zero read data
   * - trigger sequencer
     - count and remaining count
     - 1 x 32
     - reset, arm, or armed and not fired (coarse: the fire decision is late)

No enable comes from a pin, a compare or a queue count. The record field is
read only with ``record_valid``, which follows a handshake by one cycle, so
loading it on a handshake changes no value that is read. An assertion checker
beside the testbench holds that, and the proof of the gated RTL against the
same RTL without its clock gates takes the record field with its gate open. The proof compares
every other register one to one, with each gate read as a load enable.

Budget
~~~~~~

Savings are taken as the idle flops' power and their share of the tree
(0.45 uW a flop), less 1.5 uW a gate. They scale with each domain's clock.

.. list-table::
   :header-rows: 1

   * - measure
     - expected saving at 1200 MHz (mW)
     - at 1066 MHz (mW)
   * - queue entry gates
     - 4.0
     - 3.7
   * - record field and count gates
     - 1.3
     - 1.2
   * - idle registers' gates
     - 1.4
     - 1.3
   * - recovery in the layout (fewer tree buffers for the gated groups)
     - 0.3
     - 0.3
   * - total
     - 7.0 (to 13.3)
     - 6.5 (to 12.8)

Both grades' totals are well under the targets of 18.28 and 17.35 mW.

Results
~~~~~~~

Release 2.1 is signed off at both grades on one layout (run 15). Its standard
cells draw 14.70 mW at 1200 MHz and 13.93 mW at 1066 MHz on the workload,
27.6% and 27.8% below release 2.0's, against targets of 18.28 and
17.35 mW. The flops saved 4.97 mW and the clock network 0.61 mW at 1200 MHz,
against the budget's 7.0 mW in all: the gated groups load as the budget
assumed (queue entries in 6.2% of the cycles, record field and handshake
counts in 25.0%), but the tree above the gates still drives them, and the
share of the tree that the gated flops free came out at about a third of the
budget's 0.45 uW a flop. Of the 11,928 flops, 7,901 (66.2%) sit behind the
128 clock gates, which draw 0.34 mW.

Every enable keeps more than 238 ps at SS on the hand-off views (mclk, from
the memory bridge's address register into port 12's count gate), and the
worst mclk register path, +51.4 ps at sign-off, is the data path of the
merge's gated reset-lost count. Skew at SS is at most 62.9 ps (fclk; mclk
61.3 ps) and insertion at most 253.9 ps, with the gated sinks counted, the
mclk port registers lie within 14.0 ps of their mean arrival, and the SRAM
clock lead at FF is 27.5 ps. To hold these the clock tree stage sizes the
held stages before and after it chooses the SRAM branches, and the routed
repair sizes each branch again on extracted wires. Recovery in the layout by
``repair_timing -recover_power`` after the tree stage cost 0.13 mW and was not
taken. The pipeline keeps its segment counts, and the bench's worst stop
latency is 8.87 ns at 0.833 ns (0.73 of the bound) and 8.73 ns at 0.938 ns (0.70).

Release 2.2: revision field and spare cells
-------------------------------------------

Release 2.2 prepares the block for fixes in the metal and via layers alone. It
adds a release field that software reads and that a metal change can set, and
groups of spare cells over the standard-cell area. Every other port and
register, the pipeline, the die, pins, pin order and layers are those of
release 2.1, and its one layout is built at mclk 1200 MHz and signed off at
both grades with release 2.1's power goals.

Revision field
~~~~~~~~~~~~~~

``CONFIG`` [31:24] is ``RELEASE_MAJOR`` and [23:16] ``RELEASE_MINOR``, 0x02 and
0x02 in release 2.2 (package values ``RELEASE_MAJOR`` and ``RELEASE_MINOR``).
These bits read 0 in releases 1.0 to 2.1, so software tells release 2.2 and
every later release from the earlier ones by a non-zero field, as the
interface document describes under Releases.

Each of the 16 bits comes from its own ``revision_bit`` wrapper, which holds a
TIEHIx1 and a TIELOx1 cell and connects the bit to the one that its parameter
names. The other cell keeps its output open. Both cells stay in the netlist
because their output nets carry ``keep``, and the tie cells of one bit are
placed side by side and fixed, with their cells and nets kept from repair.
A metal-only release moves one connection per bit, from one cell's output to
its neighbour's, so the cells and their places stay. The bits are constants
to timing, reach the read multiplexer as any other ``CONFIG`` bit, and leave
the read timing and the wait states as they were.

The testbench reads ``CONFIG`` after every reset that it applies, once the
crossings are open, and checks every field against the values above, written
in the bench. A run fails if a reset is not followed by that read. The two
reads of ``CONFIG`` in the ``ahb_errors`` run, alone and back to back, expected
0x0000_1803 up to release 2.1 and now expect 0x0202_1803, because the register
carries the release field. The reference model reads ``ID``, ``CONFIG`` and
``DOMAIN_STATUS``, and its self-test (``make model-test``) checks each field. Both
sides of the clock-gating proof carry the release field, since the reference
is the same RTL without its clock gates.

Spare cells
~~~~~~~~~~~

A stage after global placement and the scan stitch (``flow/spares.tcl``)
places groups of spare cells, found from the floorplan's macros, halos,
channel-mouth blockages, rows and pin rows. Thirty-three groups stand in the
core: 25 on a grid of 5 by 5 tiles of 29.99 x 24.19 um west of the banks, one
in each of the four vertical channels between the banks, clear of the channel
mouths, and four along the merge channel between the bank rows at 22.72 um.
Three groups at a 30 um pitch would leave the merge channel's far corners
about 33 um from a group, so that channel takes four.

Each group holds two INVx1, two NAND2xp5, two NOR2xp33, one AOI22xp5, one
OAI22xp5, one AO22x1 and two SDFHx1, all of regular Vt, with every input tied
to the group's own TIELOx1 and every output open. A group holds 1.40 um2 of
cells, and all 33 hold 46.19 um2. No standard cell is farther than 28.70 um
(Manhattan) from the middle of a group. The spare flops are the chains' own
scan flop, so that a later fix can join a new register to a nearby chain in
metal, and they are on no chain. The gates and ties are fixed and carry
dont_touch with their tie nets. The flops are kept by name and carry no
dont_touch, because the clock tree builder stops on a dont_touch flop. Each
later stage checks before it saves that every spare and revision cell is still
in place with its inputs tied and its outputs open.

The sign-off accepts spare flops whose clock, data, scan input and scan enable
are tied low, with no entry in its configuration: no register is reported as
clocked in no mode, no clock pin as lacking a clock and no endpoint as
unconstrained, and the 11,928 registers of the design are compared and timed
as before. The tied clock was therefore kept, and the spare flops are neither
sinks of a tree nor part of the clock power. The equivalence check of the
placed netlist leaves registers free, and counts the 66 spare flops as stores
that no compared output reaches.

The floorplan check (``make check``, in CI) holds the spares and revision
cells on the placed design: the number of groups in the grid and in each
channel, every standard cell within 30 um of a group, every spare input tied
and every output open, and each revision bit's two tie cells present and side
by side. ``make check-spares-fault`` runs it on a copy without group 0 and on
one with a spare input moved onto ``scan_en``, and must see both fail.

A chain that ends on a register that launches into another domain makes its
scan output a second reader of that crossing, which the sign-off's crossing
check refuses. The stitch therefore starts and ends no chain on such a
register, as it already did for the synchronizers' first stages.

Metal-only trial
~~~~~~~~~~~~~~~~

``make metal-trial`` changes a copy of the routed layout as a fix in metal and
vias would, with no cell added, moved or removed. It moves bit 16 of
``CONFIG`` from its tie-low cell to its tie-high neighbour, so the field reads
0x0203, joins a spare flop's clock pin to the leaf net of the nearest flop, and
feeds that flop's output through a spare inverter into the spare flop's data.
The spare flop's output stays open, so the function does not change but for
the release number. Only the touched nets lose their wires and are routed
again. The trial is judged by the sign-off's frozen check against the routed
layout (base layers, ports, pins, pin order, outline) and by its routing,
slack, clocks and electrical checks (``signoff/hawea_dbg_trial.toml``), and by
the layout measures of the port registers' spread and the SRAM clock lead,
each with an output folder of its own. It is never released.

Results
~~~~~~~

Release 2.2 is signed off at both grades on one layout (run 16). The spare
groups and revision cells take 47.6 um2, and the layout routes at 53.71%,
below release 2.1's 53.74%, because the new placement needed 159 fewer hold
cells. The standard cells draw 14.66 mW at 1200 MHz and 13.90 mW at 1066 MHz
on the workload, against goals of 18.28 and 17.35 mW, and the spares draw
none. Setup at SS is +40.1 ps (mclk) at 1200 MHz and hold at FF +2.7 ps. The
clock tree moved with the placement: skew at SS is at most 73.8 ps (mclk) and
insertion at most 237.3 ps, the mclk port registers lie within 4.0 ps of their
mean arrival, and the SRAM clock lead at FF is 29.4 ps. The bench's worst stop
latency is 8.87 ns at 0.833 ns (0.73 of the bound) and 8.11 ns at 0.938 ns.

The metal-only trial on the release candidate moved bit 16 of ``CONFIG``,
clocked a spare flop from an mclk leaf and fed it through a spare inverter
from a live net. It passed the frozen check with no cell added, moved, removed
or resized and five nets rerouted, and the routing, slack, clocks and
electrical checks. Setup and hold at SS and FF did not move, the worst change
was 1.6 ps (shift setup at SS), and skew, insertion, the port registers'
spread and the SRAM lead stayed as they were.

Release 2.3: freeze at wrap
---------------------------

Release 2.3 adds one function, the freeze at wrap, to release 2.2's layout by
a change in the metal layers that uses its spare cells. It is made at commit
``3009c26``, whose sources are release 2.2's. The change to the RTL, the
reference model, the testbench and the directed cases is the patch
``eco/freeze_at_wrap.patch``, made the same way as release 1.1's (Release
1.1). It applies with ``patch -p1`` to a copy of ``rtl/``, ``tb/``, ``model/``,
``tests/`` and the two design files. From release 2.4 on the function stands in
the main line's sources, and the patch, ``eco/metal.mk`` and the scripts of the
change in metal are kept for that commit only.

Function
~~~~~~~~

``TRACE_CTRL`` bit 2 is the freeze at wrap, read and write, and 0 after an
mclk reset. Up to release 2.2 it reads 0 and ignores writes. While it is set,
the trace freezes at the end of every mclk cycle in which the wrapped bit
(``WRITE_ADDR`` bit 16) is already set and no restart takes effect. Every
other port, register and record is that of release 2.2, but for ``CONFIG``
[31:16], which reads 0x0203.

In ``trace_merge`` the bit is a register ``freeze_at_wrap`` beside ``enable``,
reset to 0 and loaded from ``reg_wdata[2]`` by the same control write that
loads ``enable`` from ``reg_wdata[0]``. It enters the freeze alone:

.. code-block:: systemverilog

   frozen <= base_frozen | (freeze_at_wrap & base_wrapped) | count_reached | all_drained;

``base_wrapped`` is the registered wrapped bit with the restart applied, so a
restart masks the term in its own cycle. No other logic reads the term:
``count_reached``, ``all_drained``, ``early_freeze``, the acceptance and the
stop edges are those of release 2.2. The control read value is
``{29'd0, freeze_at_wrap, 1'b0, enable}``, and ``RELEASE_MINOR`` is 0x03.

Because the term follows the registered wrapped bit, the records of the cycle
that passes address 2047 and of the cycle after it are written. That cycle
writes at most three records past address 2047 and the next one at most four,
so up to seven of the oldest records of the pass are overwritten, and the
oldest record is at ``WRITE_ADDR``. Only a restart or an mclk reset clears
wrapped. An enable without a restart on a trace that wrapped before therefore
takes the records of one cycle and freezes at its end, and the bit set on a
disabled, wrapped trace freezes it while disabled.

When requests meet the freeze at wrap in one cycle, they resolve in this order:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - request in the cycle of the freeze at wrap
     - outcome
   * - restart
     - the restart clears frozen and wrapped first, so the trace does not
       freeze, and a write of enable, restart and freeze at wrap together
       starts a new capture
   * - stop or trace stop rising
     - the edge is taken, because the trace is not yet frozen in that cycle:
       stop seen is set and the trace freezes. A stop or trace stop that rises
       while the trace is frozen sets no stop seen bit, as before.
   * - ``POST_RECORDS`` reaching ``POST_COUNT``
     - frozen, with ``POST_RECORDS`` at the count. A freeze at wrap earlier
       in the count ends it where it is.
   * - the fourth drained marker
     - frozen with early freeze set, since early freeze is set by the drained
       markers alone unless the count is reached

Plan of the change in metal
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The change is wired into a copy of release 2.2's routed database from one
spare group and two tie cells, with no cell added, removed, moved or resized.
Every figure below was read on release 2.2's database with the sign-off's
parasitics of run 16, setup at SS with the 1200 MHz constraints and hold at
FF.

How the registers are clocked decides where the terms enter. The frozen
register (``u_trace_merge.frozen``) is clocked from ``clknet_leaf_53_mclk``,
which is buffered from the mclk port with no clock gate, so no gate's enable
needs the freeze term. Read bit 2 (``u_trace_merge.reg_rdata[2]``) sits behind
``u_rdata_gate``, whose enable holds for every register read, so the read term
needs none either.

Synthesis merged frozen's own value into the count and drain terms of its next
state. It reaches the D pin only through the gate that forms frozen and not
restart, whose output also feeds the acceptance, the stop edges and the read
logic, so no pin carries frozen's own value alone. The freeze term therefore
enters the last gate of the next state (``OA21``, next state = not reset and
(A1 or A2)) on its input with the most slack, A2, which carries the drain term
(+174.5 ps against +146.3 ps on A1, whose count paths stay untouched). The read
term enters input B1 of read bit 2's next-state gate (``OAI22``), which carries
the inverted read value of every register and has +235.4 ps.

The spare group nearest the frozen register is group 5 in the merge channel
(its flop 7.9 um away). It gives all nine cells:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - spare cell
     - connections
   * - ``spare_5_flop0``
     - the freeze at wrap register. D from ``spare_5_nor0``, QN the inverted
       bit (net ``eco_freeze_at_wrap_n``), CLK on ``clknet_leaf_55_mclk``
       (ungated), SE on that leaf's scan enable net, SI and QN in chain 22
       between ``u_trace_merge.enable`` and
       ``g_record_fifo[2].u_fifo.read_valid``, which are on the same leaf
   * - ``spare_5_ao0``
     - the load selection: control write and inverted write data bit 2, or
       inverted control write and the inverted bit
   * - ``spare_5_nor0``
     - the synchronous reset: NOR of the reset and the load selection, so the
       flop stores the bit and QN gives its inverse
   * - ``spare_5_nand0``
     - an idle control read: NAND of the control select and the cycle with no
       bank read done and no write
   * - ``spare_5_oai0``, ``spare_5_inv0``
     - the read term: the inverted read value of bit 2 is kept low when the
       bit is set in a control read, into B1 of read bit 2's next state
   * - ``spare_5_nor1``
     - the freeze term: NOR of the inverted bit and "restart or not wrapped",
       the net that the wrapped register's own next state uses
   * - ``spare_5_aoi0``, ``spare_5_inv1``
     - the drain input of frozen's next state ORed with the freeze term, into
       A2 of the ``OA21``

Revision bit 16 moves from its tie-low to its tie-high cell, so ``CONFIG``
reads 0x0203. The control write, its inverse, the control select, the idle
cycle, the reset, the inverted write data bit 2, and "restart or not wrapped"
are taken from nets of release 2.2 that the change finds from the enable,
bank-read-done, wrapped and restart registers. A net that only gains a pin
keeps its wiring and gets a branch from one of its nearest pins. A net that
loses a pin (the enable register's QN, the drain and read-value nets, the
group's tie and the two revision nets) and every new net is routed again
whole. Both kinds are routed on M1 to M4 with every other net's wiring held as
obstructions, and spliced into the layout.

The estimates for the new and touched paths, from the slack of the pins that
they replace, are:

.. list-table::
   :header-rows: 1
   :widths: 36 14 25 25

   * - path
     - wire (um)
     - setup at SS (ps)
     - hold at FF (ps)
   * - control write, data, reset into ``spare_5_flop0`` D
     - 12, 9, 3
     - about +290 (enable's D: +318.9)
     - about +60 (enable's D: +62.4)
   * - drain term into frozen's D through A2
     - 7 and 6
     - about +140 (A2: +174.5)
     - about +80 (A2: +67.1)
   * - read value into read bit 2's D through B1
     - 11 and 13
     - about +195 (B1: +235.4)
     - about +60 (B1: +48.6)
   * - scan hops around the flop, in ``shift`` at FF
     - 2 and 2
     - (no setup concern)
     - about +20 each (the hop today: +21.5)

The change is routed on M1 to M4 and V1 to V3. Every layer from V4 up is held.

Verification of the function
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The patch adds two bench runs, ``freeze_cases`` and ``freeze_at_wrap``, to
both design files. Every earlier check stays. The release literal of the
bench and the reference model is 0x03, so ``CONFIG`` is checked at 0x0203
after every reset of every run and in the two reads of ``ahb_errors``. The
round trip of ``TRACE_CTRL`` in ``ahb_errors`` writes all ones, and its read
mask takes in bit 2, which now reads 1.

The reference model takes the bit from ``TRACE_CTRL``, applies a control write
in the cycle in which it takes effect, and freezes at the end of a cycle that
began with wrapped set. Its self-test covers each rule above by cycle,
including seven records overwritten and every meeting of the table. The
generator places memory events one cycle later than before and a trace stop
in the cycle after the trigger, which the RTL does. This changes none of the
earlier case files, and the directed cases of the patch need it, because
they meet the freeze in one exact cycle.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - case or check
     - what it shows
   * - ``TRACE_CTRL`` bits (``freeze_cases``)
     - every value of the three bits written and read back, restart reading 0
   * - ``freeze_wrap``
     - a capture from a restart through the first wrap with no stop, read back
       whole and compared record by record with the model, with
       ``TRACE_STATUS``, ``WRITE_ADDR``, ``POST_RECORDS`` and ``WRITTEN``
   * - ``wrap_stop``, ``wrap_trace_stop``
     - a stop and a trace stop that reach the merge in the freezing cycle:
       stop seen set
   * - ``wrap_stop_late``
     - a stop one cycle after the freeze: stop seen clear
   * - ``wrap_count``, ``wrap_count_cut``
     - a post count of 40 reached in the freezing cycle, and one of 80 ended
       at 40 by the freeze
   * - ``wrap_early``
     - the fourth drained marker in the freezing cycle: early freeze set
   * - four sources at the wrap (``freeze_at_wrap``)
     - every source delivering at the wrap: at most seven records
       overwritten, ``WRITTEN`` adding up to 2048 plus ``WRITE_ADDR``, nothing
       written once frozen, the whole trace read back from ``WRITE_ADDR`` in
       order for every port
   * - bit off
     - two passes and more without a freeze
   * - enable and bit set without a restart on a wrapped, disabled trace
     - one cycle of records taken, one from the memory source, then frozen
   * - restart on a frozen, wrapped trace
     - not frozen, a new capture from address 0 that freezes at its own wrap
   * - bit set on a running, wrapped trace, and on a disabled one
     - frozen, with nothing written while disabled and the trace readable
   * - each domain's reset alone in mid-traffic
     - an mclk reset clears the bit and the trace then wraps without a
       freeze, a cclk or fclk reset keeps it and the trace freezes at its
       wrap; a ``TRACE_CTRL`` access in the first fclk cycle after each reset
       ends (ERROR after an mclk or fclk reset, the bit read after a cclk one)

The directed cases from the memory ports alone are exact to the cycle, since
no crossing lies between a memory handshake and the merge. The other domains'
traffic of each case ends long before the wrap. ``make sim-mutants`` on the
patched copy runs the faults of the patch in ``tests/faults/top``, each of
which must fail its named run.

Results of the change
~~~~~~~~~~~~~~~~~~~~~

Release 2.3 is signed off at both grades on release 2.2's layout with the
change (run 17). The sign-off's frozen check finds no cell added, removed,
moved or resized, the base layers, ports, pins, pin order and outline
unchanged, and no change on V4 to Pad, with 25 nets routed again. The change
altered the masks M1, V1, M2, V2, M3, V3 and M4. The changed netlist proves
equal to the patched synthesis, 11,929 registers with the spare flop under
its own name.

Against the plan, the touched endpoints lost more slack than estimated but
keep it with margin. Setup at SS (1200 MHz) through frozen's drain input fell
from +174.5 to +98.9 ps and through read bit 2's value input from +235.4 to
+149.0 ps, and the new flop's D has +264.7 ps. Hold at FF is +56.5 ps at the
flop's D and +21.7 and +27.2 ps on its two scan hops, with no hold cell. The
branch of the inverted write data bit 2 is 54 um long, above the plan's
30 um, because the held wiring leaves no access at its nearest pin. Every
other new wire is 12.7 um or shorter. The block's worst slacks, skew,
insertion, port window, SRAM lead, hold cells, SLVT share, utilization and
power are those of release 2.2: setup +40.1 ps and hold +2.7 ps at
1200 MHz, mclk skew 73.8 ps with the new sink on leaf 55, and standard cells
14.66 mW at 1200 MHz and 13.90 mW at 1066 MHz on the workload.

Release 2.4: stop and crossing repairs
--------------------------------------

Release 2.4 has release 2.3's function, the freeze at wrap, in the main line's
sources, and repairs faults of release 2.3 in the crossings of the stop
command, the trace and the events (Hawea-DBG design review, cases D1 to D6).
It is laid out anew by the flow on the die, pins and pin order of releases 1.0
to 2.3, and ``CONFIG`` [31:16] reads 0x0204. The interface document gives each
difference in its table of releases.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - unit
     - fault in release 2.3
     - repair
   * - ``trace_compressor``
     - the drained marker tested only the stopped report of two cycles
       before, so after a short drop of the stop it passed the records of
       the drop's handshakes
     - the report must hold in the marker's cycle and in the two before
   * - ``event_core``
     - a stop command or trace stop could drop or rise for one mclk cycle,
       shorter than a cclk or fclk synchronizer samples, so a domain could
       miss it while the merge acted on it
     - every rise and fall keeps its level for at least four mclk cycles (see
       Stop latency), and a stop, trace stop or RESUME in that time is kept
   * - ``event_fifo``
     - no full flag, so a writer that ran while mclk was stopped overran the
       four entries and the sequencer counted stale and repeated vectors
     - a full flag from the returned read pointer, and 7 (cclk) or 6 (fclk)
       entries (see Units and pipeline)
   * - ``event_fifo``, ``crossing_guard``, ``command_sync``,
       ``stall_controller``, ``register_bridge``, ``event_core``,
       ``ahb_slave``, ``port_monitor``
     - the asynchronously asserted reset entered state that another clock
       reads through logic alone, so one edge could split its decision
     - such state takes the guard's registered isolation or the domain's
       registered reset (see Clocks, resets and modes)

The testbench adds four cases, each in an existing run, since the sign-off
takes twelve runs at most: ``stop_dip`` (the input of D1 and D2, sixteen
rounds with the clocks' phases moved by holding mclk while a write waits at
its crossing), ``stop_pulse`` (D3, twelve stop and six trace stop rounds),
``event_overrun`` (D4, five counts of handshakes with mclk stopped) and
``record_fifo`` (D6, 10 to 80 records with mclk stopped on FIFOs 0, 1 and 2).
Each failed on release 2.3's RTL but ``record_fifo``, which passes on it and
fails on a copy without the full flag. ``make reset-crossings`` (D5) reads a
netlist of the RTL, finds the outputs of the reset synchronizers and fails
where one reaches crossing state through logic alone. It failed on release
2.3's RTL with 215 flops and fails on a copy whose event FIFO takes the reset
in its write enable. ``make sim-mutants`` runs a fault of each repair.


Results
~~~~~~~

Release 2.4 is signed off at both grades (run 18). The repairs add 163
registers (12,092 in all) and 0.62 mW of standard-cell power at 1200 MHz
(15.28 mW, against the goal of 18.28 mW; 14.51 mW at 1066 MHz). Setup at SS
is +49.2 ps at 1200 MHz and +75.6 ps at 1066 MHz, hold at FF +3.0 ps, and the
event FIFO pointers keep +111.2 ps against their 300 ps bound. Utilization is
54.17% of the core on the die of every release, mclk skew at SS 76.2 ps and
the hold cells 1.13% of the standard-cell area.
