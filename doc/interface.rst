Hawea-DBG interface
===================

Hawea-DBG watches sixteen valid/ready ports of the processor, matches their
handshakes against programmed patterns, stops every port at a handshake
boundary when a trigger sequence completes, and keeps a trace of the matched
handshakes. After a stop it releases single handshakes in a programmed order.
Software programs the hub and reads the trace over a 32-bit AHB-Lite slave.
This document defines what is seen at the ports and registers. Internal
structure is described in the Hawea-DBG specification.

Releases
--------

This document describes releases 1.1 to 2.4, which have the same function and
interface but for the release field, the freeze at wrap and the repairs of
release 2.4. Release 2.0 adds
the 1200 MHz grade of ``mclk``: its one layout runs at 1066 or 1200 MHz.
Release 2.1 is release 2.0 with clock gates inside the block, which change no
value that a port or a register read shows. Release 2.2 adds the release field
in ``CONFIG`` and spare cells for changes in the metal layers alone. Release
2.3 adds the freeze at wrap in ``TRACE_CTRL`` bit 2, made in the metal layers
of release 2.2's layout. Release 2.4 has the freeze at wrap in a layout of its
own and repairs the stop command's drop, the drained marker after a drop and
the event FIFOs while mclk is stopped. Release 1.0 differs from them in each
port's handshake count. The table lists every difference, and the text marks
each one "(since release 1.1)", "(since release 2.2)", "(since release 2.3)"
or "(since release 2.4)" where it stands.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - release 1.0
     - releases 1.1 to 2.1
   * - ``COUNT`` access
     - read-only; a write is ignored and gets OKAY
     - read/write; a write loads the written value
   * - ``COUNT`` at 0xFFFF_FFFF
     - a handshake wraps it to 0
     - a handshake leaves it at 0xFFFF_FFFF
   * - ``STATUS`` bit 2
     - reads 0
     - count saturated: set by a handshake that finds ``COUNT`` at
       0xFFFF_FFFF, cleared by a count clear, a write to ``COUNT`` or a reset
       of the port's clock domain
   * - count as compare field (select 5) and as record field
       (``RECORD_SELECT`` 5)
     - the wrapping count
     - the saturating count, 0xFFFF_FFFF at saturation
   * - ``CONFIG`` [31:16]
     - reads 0
     - reads 0 up to release 2.1, then the release number (0x0202 in
       release 2.2, 0x0203 in release 2.3, 0x0204 in release 2.4)
   * - ``TRACE_CTRL`` bit 2
     - reads 0, a write is ignored
     - reads 0 and ignores writes up to release 2.2; freeze at wrap from
       release 2.3
   * - stop command or trace stop that rises or falls
     - keeps its level for one mclk cycle or more
     - as in release 1.0 up to release 2.3, so that a cclk or fclk domain can
       miss a short drop or pulse; at least four mclk cycles from release 2.4
   * - drained marker
     - once every port has reported stopped two cycles before
     - as in release 1.0 up to release 2.3, so that after a drop of the stop
       command it can pass the records of the drop's handshakes; from release
       2.4 once every port reports stopped in that cycle and the two before
   * - cluster and fabric events while mclk is stopped
     - entries are overwritten, and can be counted twice or out of order
     - as in release 1.0 up to release 2.3; from release 2.4 kept up to 7
       (cluster) or 6 (fabric) cycles and dropped beyond

Everything else, the register timing and the wait states included, is the same
in all releases. ``ID`` reads the same in every release.

Software tells the releases apart by ``CONFIG`` [31:16]. A value other than 0
is the release number, major in [31:24] and minor in [23:16], and every
release from 2.2 on reads its own. A value of 0 means release 2.1 or earlier.
These releases can be told apart only where it matters to software, by the
count's behaviour: a write to ``COUNT`` that reads back unchanged marks
release 1.0, and releases 1.1 to 2.1 behave alike at every port and register.
A release that changes only the metal layers sets the field by moving the
connection of each bit between its two tie cells, so it reads its own number
too.

Ports
-----

The top module is ``hawea_dbg``. Its parameter ``COMPARATORS`` (1 to 4) sets
the comparators per watched port and defaults to the package value
``hawea_dbg_pkg::COMPARATORS``, which is 3. The number of scan chains is the
package value ``SCAN_CHAINS``.

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 12 40

   * - port
     - dir
     - width
     - clock
     - function
   * - ``mclk``, ``cclk``, ``fclk``
     - in
     - 1
     -
     - memory (1066 or 1200 MHz), cluster (1000 MHz) and fabric (800 MHz)
       clocks, mutually asynchronous
   * - ``mrst_n``, ``crst_n``, ``frst_n``
     - in
     - 1
     - async
     - active-low reset of the mclk, cclk and fclk domains
   * - ``memN_valid``, ``memN_ready`` (N = 0 to 3)
     - in
     - 1
     - mclk
     - tapped handshake of memory port N
   * - ``memN_header``
     - in
     - 64
     - mclk
     - tapped header of memory port N
   * - ``memN_stall``
     - out
     - 1
     - mclk
     - stall of memory port N
   * - ``clusterN_valid``, ``clusterN_ready`` (N = 0 to 7)
     - in
     - 1
     - cclk
     - tapped handshake of cluster port N
   * - ``clusterN_header``
     - in
     - 64
     - cclk
     - tapped header of cluster port N
   * - ``clusterN_stall``
     - out
     - 1
     - cclk
     - stall of cluster port N
   * - ``fabricN_valid``, ``fabricN_ready`` (N = 0 to 3)
     - in
     - 1
     - fclk
     - tapped handshake of fabric port N
   * - ``fabricN_header``
     - in
     - 64
     - fclk
     - tapped header of fabric port N
   * - ``fabricN_stall``
     - out
     - 1
     - fclk
     - stall of fabric port N
   * - ``ahb_hsel``
     - in
     - 1
     - fclk
     - slave select
   * - ``ahb_haddr``
     - in
     - 16
     - fclk
     - byte address in the 64 KB window
   * - ``ahb_htrans``
     - in
     - 2
     - fclk
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - fclk
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - fclk
     - transfer size, must be 2 (word)
   * - ``ahb_hwdata``
     - in
     - 32
     - fclk
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - fclk
     - bus ready
   * - ``ahb_hreadyout``
     - out
     - 1
     - fclk
     - slave ready
   * - ``ahb_hrdata``
     - out
     - 32
     - fclk
     - read data
   * - ``ahb_hresp``
     - out
     - 1
     - fclk
     - response, 1 is ERROR
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - ``SCAN_CHAINS``
     - scan clock
     - chain inputs
   * - ``scan_out``
     - out
     - ``SCAN_CHAINS``
     - scan clock
     - chain outputs (low in the RTL, connected when the chains are stitched)

``mclk`` runs at one of two grades, 1066 MHz (0.938 ns) or 1200 MHz
(0.833 ns), and the function is the same at both. Times that depend on the
mclk period are given in cycles, with their value at each grade where it is
needed. T(clk) below is the period of the clock named.

Watched ports
-------------

The sixteen watched ports are numbered as follows. The number p is used in
register addresses, event masks, the step list and the trace records.

.. list-table::
   :header-rows: 1

   * - p
     - port
     - clock
     - compressor
   * - 0 to 7
     - ``cluster0`` to ``cluster7``
     - cclk
     - 0 (p 0 to 3), 1 (p 4 to 7)
   * - 8 to 11
     - ``fabric0`` to ``fabric3``
     - fclk
     - 2
   * - 12 to 15
     - ``mem0`` to ``mem3``
     - mclk
     - 3

The compressor number is p[3:2] and the port within its group is p[1:0].

A handshake on a watched port is a cycle of the port clock in which the sampled
``valid`` and ``ready`` are both 1 and the port's stall output was 0. The hub
only samples ``valid``, ``ready`` and ``header``. It never drives them.
The stall output ``<port>_stall`` is registered. While it is 1, the interface
logic of the port must force both ``valid`` and ``ready`` low in the same
cycle, outside the hub, so that a transfer happens for both sides or for
neither. The hub does not rely on that gate for its own counting, because a
cycle with the stall output at 1 is never a handshake.

Register access
---------------

The AHB-Lite slave decodes a 64 KB window of 32-bit registers. Every transfer
must be a word (``ahb_hsize`` = 2) at a word-aligned address. A NONSEQ or SEQ
transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are
high. IDLE and BUSY transfers get a zero-wait OKAY response and have no
effect.

The slave gives the two-cycle ERROR response (first cycle ``ahb_hreadyout`` = 0
and ``ahb_hresp`` = 1, second cycle both 1) in these cases, and the access has
no effect:

* ``ahb_hsize`` other than 2, or an address that is not word aligned,
* an unmapped address, including comparator registers for k >= COMPARATORS,
* a read of ``TRACE_READ_LO`` or ``TRACE_READ_HI`` while the trace is not frozen,
* an access to a register of the cclk or mclk domain while that domain is in
  reset as seen by the fclk side of its crossing (``DOMAIN_STATUS``).

A bridged access that is outstanding when its domain or fclk enters reset also
ends with ERROR, but a write may already have taken effect in its domain.

The slave inserts wait states (``ahb_hreadyout`` low) until the register
responds.

.. list-table::
   :header-rows: 1

   * - access
     - wait states before the response
   * - global registers
     - 1
   * - registers of ports 8 to 11
     - 3
   * - registers of compressor 2
     - 4
   * - ERROR for size, alignment or an address outside every block
     - 1
   * - ERROR for an access to a domain in reset
     - 3
   * - registers of the cclk and mclk domains
     - not fixed, about 8 or 9

An access to the cclk or mclk domain crosses into that clock and back, so its
wait states depend on the phase of the clocks. An ERROR for an unmapped offset
inside a block comes from the block, after the wait states of that block.

Writes to read-only registers, the global registers included, are ignored and
get OKAY, except ``LOST``, which a write clears. (Release 1.0 also ignored a
write to ``COUNT``, which was read-only there.) Write-only bits read as 0. Read
data of an ERROR response is 0. All registers reset to 0 with their domain,
except ``ID`` and ``CONFIG``. After reset every monitor, stop enable and trace
enable is therefore off, the trace is disabled (``TRACE_CTRL`` enable 0),
``POST_COUNT`` and ``TRACE_READ_ADDR`` are 0, and every comparator's mask,
value and select are 0.

Register map
------------

.. list-table::
   :header-rows: 1

   * - base
     - size
     - block
     - domain
   * - 0x0000
     - 0x1000
     - global
     - fclk
   * - 0x1000 + 0x100 * p
     - 0x100
     - watched port p (0 to 15)
     - clock of port p
   * - 0x2000 + 0x100 * c
     - 0x100
     - compressor c (0 to 3)
     - cclk (c = 0, 1), fclk (c = 2), mclk (c = 3)
   * - 0x3000
     - 0x1000
     - event core
     - mclk
   * - 0x4000
     - 0x1000
     - trace
     - mclk

Every other address (0x2400 to 0x2FFF, and 0x5000 and up) is outside every
block.

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 62

   * - offset
     - register
     - access
     - bits
   * - 0x000
     - ``ID``
     - RO
     - 0x48444247 ("HDBG")
   * - 0x004
     - ``CONFIG``
     - RO
     - [2:0] COMPARATORS, [15:8] SCAN_CHAINS, [23:16] RELEASE_MINOR and
       [31:24] RELEASE_MAJOR (0x02 and 0x02 in release 2.2, 0x02 and 0x03
       in release 2.3, since release 2.2)
   * - 0x008
     - ``DOMAIN_STATUS``
     - RO
     - bit 0: crossing to mclk isolated, bit 1: crossing to cclk isolated, both as
       seen from fclk

Port registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 62

   * - offset
     - register
     - access
     - bits
   * - 0x00
     - ``CONTROL``
     - RW
     - bit 0 monitor enable, bit 1 stop enable, bit 2 trace enable, bit 3 count
       clear (write 1, reads 0)
   * - 0x04
     - ``COUNT``
     - RW (RO in release 1.0)
     - [31:0] handshake count, stops at 0xFFFF_FFFF (since release 1.1). A
       write loads the written value and clears count saturated (since release
       1.1).
   * - 0x08
     - ``STATUS``
     - RO
     - bit 0 stall output, bit 1 stopped, bit 2 count saturated (since release
       1.1)
   * - 0x0C
     - ``RECORD_SELECT``
     - RW
     - [2:0] field recorded in the trace
   * - 0x10 + 0x10 * k
     - ``SELECT`` of comparator k
     - RW
     - [2:0] field compared
   * - 0x14 + 0x10 * k
     - ``MASK`` of comparator k
     - RW
     - [31:0] bits that take part in the compare
   * - 0x18 + 0x10 * k
     - ``VALUE`` of comparator k
     - RW
     - [31:0] compare value

Comparators are numbered k = 0 to COMPARATORS - 1. The field encoding, used by
``SELECT`` and ``RECORD_SELECT``, is given under Matching.

Compressor registers
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 62

   * - offset
     - register
     - access
     - bits
   * - 0x00
     - ``LOST``
     - RO, write clears
     - [31:0] matches and records this compressor dropped
   * - 0x04
     - ``STATUS``
     - RO
     - bit 0 stop marker sent, bit 1 drained marker sent (both cleared when the
       stop command and the trace stop are both low in the compressor's domain)

Event core registers
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 62

   * - offset
     - register
     - access
     - bits
   * - 0x000
     - ``EVENT_CTRL``
     - WO
     - bit 0 ARM, bit 1 DISARM, bit 2 STOP, bit 3 RESUME
   * - 0x004
     - ``EVENT_STATUS``
     - RO
     - [1:0] state, bit 2 armed, bit 3 fired, bit 4 stop command, bit 5 all
       stop-enabled ports stopped, [23:8] occurrence count
   * - 0x010 + 0x10 * s
     - ``MASK_LO`` of state s
     - RW
     - bit 4 * p + k for ports 0 to 7
   * - 0x014 + 0x10 * s
     - ``MASK_HI`` of state s
     - RW
     - bit 4 * (p - 8) + k for ports 8 to 15
   * - 0x018 + 0x10 * s
     - ``TARGET`` of state s
     - RW
     - [15:0] occurrences needed, 0 acts as 1
   * - 0x01C + 0x10 * s
     - ``ACTION`` of state s
     - RW
     - [1:0] 0 advance, 1 stop, 2 trace stop, 3 advance
   * - 0x050
     - ``STEP_LIST0``
     - RW
     - [4i+3:4i] port of step entry i, i = 0 to 7
   * - 0x054
     - ``STEP_LIST1``
     - RW
     - [4i+3:4i] port of step entry 8 + i
   * - 0x058
     - ``STEP_LENGTH``
     - RW
     - [4:0] entries in the list, values above 16 act as 16
   * - 0x05C
     - ``STEP_CMD``
     - WO
     - bit 0 take the next entry
   * - 0x060
     - ``STEP_STATUS``
     - RO
     - [4:0] index of the next entry, bit 8 busy, bit 9 last step skipped, bit 10
       list done (the index is at or above a non-zero ``STEP_LENGTH``)
   * - 0x064
     - ``STOPPED``
     - RO
     - bit p: stopped report of port p

States are s = 0 to 3. Mask bits for k >= COMPARATORS read as 0 and ignore
writes.

Trace registers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 62

   * - offset
     - register
     - access
     - bits
   * - 0x000
     - ``TRACE_CTRL``
     - RW
     - bit 0 enable, bit 1 restart (write 1, reads 0), bit 2 freeze at wrap
       (since release 2.3)
   * - 0x004
     - ``POST_COUNT``
     - RW
     - [11:0] records kept after the stop, values above 2048 act as 2048
   * - 0x008
     - ``TRACE_STATUS``
     - RO
     - bit 0 frozen, bit 1 stop seen, [7:4] stop markers seen per source, [11:8]
       drained markers seen per source, bit 12 early freeze
   * - 0x00C
     - ``WRITE_ADDR``
     - RO
     - [10:0] next trace address, bit 16 wrapped
   * - 0x010
     - ``POST_RECORDS``
     - RO
     - [11:0] records written after the stop
   * - 0x020 + 4 * s
     - ``WRITTEN`` of source s (0 to 3)
     - RO
     - [31:0] records of source s written into the banks
   * - 0x030 + 4 * s
     - ``RESET_LOST`` of source s (0 to 2)
     - RO
     - [31:0] records of source s dropped at the mclk side while the source's
       domain was in reset
   * - 0x040
     - ``TRACE_READ_ADDR``
     - RW
     - [10:0] trace address to read
   * - 0x044
     - ``TRACE_READ_LO``
     - RO
     - record bits [31:0]
   * - 0x048
     - ``TRACE_READ_HI``
     - RO
     - record bits [63:32]

Source s of the trace is compressor s.

Matching
--------

Each port counts its handshakes in ``COUNT``, a 32-bit counter. It counts
whether or not the monitor is enabled. A comparator that selects the count sees
the value before the current handshake is counted, so the first handshake after
reset or after a count clear sees 0. A count clear in the same cycle as a
handshake leaves the count at 0, and that handshake is compared with the old
count.

Since release 1.1 the count saturates, where release 1.0 wrapped it to 0. A
handshake that finds ``COUNT`` at 0xFFFF_FFFF leaves it there and sets count
saturated (``STATUS`` bit 2). The flag therefore means that at least one
handshake was not counted; the handshake that brings the count from 0xFFFF_FFFE to
0xFFFF_FFFF is counted and does not set it. The flag stays set until one of:

* a count clear (``CONTROL`` bit 3), which also sets the count to 0,
* a write to ``COUNT``, which also loads the written value,
* a reset of the port's clock domain (mclk for ports 12 to 15, cclk for ports 0
  to 7, fclk for ports 8 to 11), which also sets the count to 0.

A reset of another domain changes neither the count nor the flag. The count as a
compare field and as a record field is the saturated value, 0xFFFF_FFFF, for
every handshake that finds the count saturated. A compare on the count
therefore stops repeating once the count saturates: a masked compare on its low
bits then matches every handshake or none, and every count record carries
0xFFFF_FFFF. Software that uses the count as a periodic field clears or
rewrites ``COUNT`` first. ``COUNT`` and ``STATUS`` are separate reads, and
``STATUS`` is read after ``COUNT``, so that a set flag always comes with a count
of 0xFFFF_FFFF unless the count was cleared or written in between.

A write to ``COUNT`` (since release 1.1) takes effect in the cycle of the port's
clock in which the write reaches the port's domain, as a configuration write
does. A count clear takes effect one cycle of the port's clock later than its
``CONTROL`` write. The requests that can meet on the count in one cycle are
ordered under Concurrent requests. For ports 0 to 7 and 12 to 15 that cycle
moves with the phase of the clocks, so the count ends at the written value plus
the handshakes after the write, order free within the crossing time of the
write.

.. list-table::
   :header-rows: 1

   * - field select
     - field
   * - 0 to 4
     - ``header[8*sel+31 : 8*sel]``
   * - 5
     - handshake count
   * - 6, 7
     - as 0 (``header[31:0]``)

Comparator k of a port matches a handshake when the monitor is enabled and
``((field ^ VALUE) & MASK) == 0``. The handshake's match vector has bit k set
for every matching comparator. A handshake with a non-zero match vector is an
event for the trigger sequencer. If trace enable is also set, it produces a
match record whose field is the one selected by ``RECORD_SELECT``.
Configuration writes take effect for handshakes sampled after the write has
reached the port's domain.

Trigger sequencer
-----------------

The sequencer runs in mclk and has four states, each with a mask, a target and
an action. ARM puts it in state 0 with occurrence count 0 and fired cleared,
and sets armed. DISARM clears armed and leaves the state and count as they
are. While armed and not fired, in every mclk cycle the sequencer counts the
number n of ports whose match vector, among the events that reach it in that
cycle, has a bit set in the current state's mask. A port contributes at most
one occurrence per handshake. If count + n reaches the target, the state's
action is taken and the count returns to 0. Occurrences beyond the target in
that cycle are discarded.

The sequencer loads the number of occurrences still needed from ``TARGET``
when it enters a state (state 0 at ARM, any state on an advance). A ``TARGET``
write therefore takes effect at the next entry to that state, and does not
change the count needed in the current one. A ``MASK`` write takes effect one
mclk cycle after it reaches the event core, because the current state's mask is
registered a cycle ahead.

.. list-table::
   :header-rows: 1

   * - action
     - effect
   * - advance (0, 3)
     - go to the next state, state 3 goes to state 0
   * - stop (1)
     - assert the stop command, set fired
   * - trace stop (2)
     - start the trace freeze without stopping ports, set fired

Writing STOP to ``EVENT_CTRL`` asserts the stop command, like the stop action.
Writing RESUME drops it, returns the step list index to 0 and clears last step
skipped (``STEP_STATUS`` bit 9). A step whose request has already left the
event core is the exception, and sets or clears that bit by its own outcome
when it ends. If one write sets several bits, DISARM overrides ARM and RESUME
overrides STOP. An ARM write takes effect at the end of its cycle, and events
of that cycle are not counted. ARM does not drop the stop command. The trace
stop condition is cleared by ARM and by RESUME.

A stop command or trace stop command that rises or falls keeps its new level
for at least four mclk cycles (since release 2.4), so that the cclk and fclk
domains see every rise and every fall that the trace sees. A stop action or
STOP write in the three mclk cycles after a fall is kept and asserts the stop
command when the hold ends, and a RESUME in the three cycles after a rise is
kept and drops it when the hold ends. Trace stop actions, and ARM or RESUME
for the trace stop, are kept alike. Within the hold a later write or action
replaces a kept one (a RESUME cancels a kept stop, a stop action cancels a
kept RESUME, ARM cancels a kept trace stop), DISARM changes neither command,
and a reset of mclk clears both. ``EVENT_STATUS`` bit 4 shows the stop command
itself, so it reads 0 while a stop is kept and 1 while a RESUME is kept, and
``STEP_CMD`` is ignored in both cases. A kept stop reaches the stall outputs
up to three mclk cycles later than the stop latency given under Stop, which
then counts from the end of the hold.

Events of one domain reach the sequencer in the order of their handshakes, and
events of one port cycle of a domain are counted together. Events of different
domains keep the order of their handshakes when the second handshake is sampled
later than the first by more than the window in the table. Closer events can be
counted in either order or in the same mclk cycle.

The window is the longest latency of the first event to the sequencer minus
the shortest latency of the second. A cluster or fabric event takes 2 cycles
of its own clock and then 1 to 3 mclk cycles, and a memory event takes exactly
4 mclk cycles. The values in ns are rounded up to 0.1 ns, so a spacing of at
least that value keeps the order.

.. list-table::
   :header-rows: 1

   * - first event
     - second event
     - window
     - 1066 MHz
     - 1200 MHz
   * - cluster
     - memory
     - 2 T(cclk) - T(mclk)
     - 1.1 ns
     - 1.2 ns
   * - memory
     - cluster
     - 3 T(mclk) - 2 T(cclk)
     - 0.9 ns
     - 0.5 ns
   * - fabric
     - memory
     - 2 T(fclk) - T(mclk)
     - 1.6 ns
     - 1.7 ns
   * - memory
     - fabric
     - 3 T(mclk) - 2 T(fclk)
     - 0.4 ns
     - 0
   * - cluster
     - fabric
     - 2 T(cclk) + 2 T(mclk) - 2 T(fclk)
     - 1.4 ns
     - 1.2 ns
   * - fabric
     - cluster
     - 2 T(fclk) + 2 T(mclk) - 2 T(cclk)
     - 2.4 ns
     - 2.2 ns

At 1200 MHz three mclk periods (2.499 ns) are shorter than two fclk periods,
so a memory event is counted ahead of every fabric event sampled at the same
time or later.

Events of a domain that is in reset, as seen by the mclk side of its crossing,
are not counted.

The events of the cluster ports and of the fabric ports cross into mclk in one
event FIFO each, an entry holding the match vectors of one cycle of the domain.
While mclk runs no entry is ever refused. Since release 2.4, while mclk is
stopped (Hawea-DBG integration notes, section Clocks) the FIFO keeps the
entries written before the stop that were not yet read and the next ones, up to
7 cluster or 6 fabric cycles with a match in all, and drops the match vectors
of later cycles. After mclk restarts the kept entries are counted in the order
of their handshakes, each once, and entries are taken again once the first
reads have freed room, within about three cycles of the domain's clock. Memory-
port events are not sampled while mclk is stopped.

Stop
----

When the stop command is asserted, every port whose stop enable is set raises
its stall output. All ports of one domain raise it at the same edge, unless a
step is in progress on the port. The stall output stays high until the stop
command is dropped (RESUME), the port's stop enable is cleared, or a step
releases the port. A port is stopped when the stop command has reached its
domain and either its stall output is high or its stop enable is clear.
``STATUS`` bit 1 of the port and bit p of ``STOPPED`` show this. ``EVENT_STATUS``
bit 5 is set when every port is stopped, counting the ports of a domain that is
in reset as stopped.

The stop latency is measured from the port-clock edge at which a triggering
handshake is sampled to the edge at which a stall output rises. It is at most
3 cycles of the source port clock plus 5 mclk cycles plus 4 cycles of the
stalled port's clock.

Step protocol
-------------

After a stop, software replays handshakes one at a time from a step list of up
to 16 port numbers (``STEP_LIST0``, ``STEP_LIST1``, ``STEP_LENGTH``). Each
write of 1 to ``STEP_CMD`` takes the entry at ``STEP_STATUS`` index and sets
busy. The event core waits until that port reports stopped, then releases it.
The released port's stall output falls and stays low until exactly one
handshake has happened, and rises at the clock edge that ends that handshake.
The step is then done, the index advances, and busy falls. Software polls busy
before the next ``STEP_CMD``. A release never closes on a handshake sampled
before the step request reached the port. A step is reported skipped only when
the port's stop enable is clear or its domain is in reset.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``STEP_CMD`` while busy, while the list is done or empty (``STEP_LENGTH``
       = 0), or while the stop command is low
     - ignored
   * - entry for a port whose stop enable is clear
     - no release. Busy stays set until the port's domain has answered (5 mclk
       cycles for ports 12 to 15, so that a following read finds the step
       done), and the step is then done with last step skipped set
   * - entry for a port whose domain is in reset, or whose domain enters reset
       during the step
     - the step ends with last step skipped set, and the index advances, also
       when the released handshake happened just before the reset
   * - RESUME while a step waits for the port's stopped report
     - the step is cancelled, busy falls
   * - RESUME after the step request has left the event core, so that the
       request reaches a port whose stop has gone but whose stop enable is set
     - the release opens with the stall output already low and closes on the
       first handshake after the request, the step is reported done and not
       skipped, and the index returns to 0
   * - RESUME while a port is released
     - the index returns to 0, the release stays open until its handshake, the
       stall output stays low after it, and busy falls once it is done
   * - RESUME and then STOP while a port is released
     - the release still closes on its one handshake, and the stall output rises
       at that edge because the stop command is high again
   * - reset of mclk during a step
     - the step is abandoned. The released port's stall output stays low,
       except that a handshake that closes the release before the dropped stop
       command reaches the port's domain raises it until the drop arrives,
       within the 8 port cycles given under Reset

Trace records
-------------

Every record is 64 bits.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [63:62]
     - type: 0 match, 1 timestamp, 2 stop marker, 3 drained marker
   * - [61:60]
     - compressor number
   * - [59:58]
     - port within the group (0 for markers)
   * - [57:54]
     - match vector, bit k for comparator k, bits for k >= COMPARATORS are 0
       (0 for timestamp records and markers)
   * - [53:32]
     - delta: this record's time minus the time of the compressor's previous
       record, in cycles of the compressor's clock, two's complement
   * - [31:0]
     - selected field (match), full 32-bit time (timestamp), 0 (markers)

Each compressor has a free-running 32-bit cycle counter, cleared by its
domain's reset, which reads 0 in the first cycle after the release edge. A
match takes the counter value of the cycle in which its handshake's event stage
is loaded, that is two port cycles after the sampling edge, so a handshake
sampled n edges after the release edge is stamped n + 1. A marker takes the
counter value of the cycle in which it is emitted, and the next record's delta
is measured from it, so the first queued match after a stop marker usually has
a negative delta. The first record after reset is measured from time 0. The
delta is signed, because round robin over waiting queues and markers that go
ahead of queued matches can emit a record stamped earlier than the one before
it. When the difference lies outside the range -2^21 to 2^21 - 1, the
compressor first emits a timestamp record (port of the pending record, delta 0,
full time) and then the record, a match with delta 0 or a marker with delta 1.
The record held behind a timestamp record takes the next output slot, ahead of
a marker that has become due.

Each port has a queue of four matches. A match that finds four entries in its
queue at the start of the cycle is dropped and counted in ``LOST``, even if an
entry leaves in that cycle. A match leaves its queue at the earliest in the
cycle after it was queued. A compressor emits at most one record per cycle of
its clock, chosen round robin over its four ports: after serving port i, the
search starts at port i + 1, and after reset it starts at port 0. Matches of
several ports in one cycle are therefore emitted in round-robin order, all with
the same time, so the second and later have delta 0.

A stop marker is emitted once when the stop command or the trace stop reaches
the compressor's domain. It leaves the compressor at the clock edge at which
that command takes effect in the domain (for a stop command, the edge at which
the stall outputs of stop-enabled ports rise), ahead of queued matches and of
the match in the encode stage. It leaves one cycle later when a timestamp
record, or the record held behind one, takes that slot. After a stop command
(not a trace stop) and once the stop marker has been emitted, a drained marker
is emitted once when all of these hold in one cycle of the compressor's clock:

* every port of the group reports stopped in that cycle and in each of the two
  cycles before it (since release 2.4; a port whose stop enable is clear
  reports stopped as soon as the stop arrives),
* the compressor holds no match in its queues or its encode stage,
* no match from the group's monitors arrives in that cycle.

A port with stop enable clear that keeps matching therefore delays the drained
marker. Markers are emitted again only after the stop command and the trace
stop have both fallen and one of them rises again.

Compressors 0 to 2 pass their records to mclk through a 64-entry FIFO. A full
FIFO drops the record and counts it in ``LOST``. Compressor 3 feeds the merge
directly.

Trace write and freeze
----------------------

In every mclk cycle the merge takes at most one record from each source and
writes the records of that cycle in source order 0, 1, 2, 3 at consecutive
addresses from ``WRITE_ADDR``. The trace is circular over 2048 addresses, and
``WRITE_ADDR`` bit 16 is set once it has wrapped. Records are written only
while ``TRACE_CTRL`` enable is set, and are otherwise discarded. ``WRITTEN[s]``
counts the records of source s written. While frozen, every record is discarded
and is not counted. A frozen or disabled trace still reads its FIFOs at full
rate, so it adds nothing to ``LOST``.

The stop seen bit is set when the stop command or the trace stop rises while
the trace is not frozen. After a stop command, the stop marker bit of a source
is set when that source's stop marker is written, and the drained marker bit
when its drained marker is written. A source whose domain is in reset at any
time after the stop, as seen by the mclk side of its crossing, gets both bits
set, and a later release of that reset does not clear them. The memory source
(3) never gets them this way, because a reset of mclk clears the whole trace
state. After a trace stop without a stop command, the stop and drained marker
bits stay clear.

.. list-table::
   :header-rows: 1

   * - condition
     - freeze
   * - stop command: all four stop marker bits set
     - ``POST_RECORDS`` counts records written in later cycles. The trace freezes
       when it reaches ``POST_COUNT``.
   * - stop command: all four drained marker bits set
     - the trace freezes at the end of that cycle, early freeze is set, except
       when ``POST_RECORDS`` reaches ``POST_COUNT`` in the same cycle, which
       freezes the trace with early freeze clear
   * - trace stop
     - ``POST_RECORDS`` counts records written in cycles after the trigger cycle.
       The trace freezes when it reaches ``POST_COUNT``.
   * - trace stop and stop command in one capture
     - ``POST_RECORDS`` counts once, from whichever condition starts the count
       first. The early freeze on four drained markers still applies after the
       stop command.

While freeze at wrap is set (since release 2.3), the trace also freezes at
the end of every cycle that begins with the wrapped bit set, unless a restart
takes effect in that cycle. The bit follows the registered wrapped bit, so the
records of the cycle that passes address 2047 and of the cycle after it are
still written. Up to seven of the oldest records of the pass are overwritten,
and the oldest record is at ``WRITE_ADDR``. Only a restart or an mclk reset
clears wrapped. An enable without a restart on a trace that wrapped before
therefore takes the records of one cycle and freezes, and the bit set on a
disabled, wrapped trace freezes it while it is disabled. A freeze at wrap
during the post-stop count ends the count where it is. The bit is written with
enable and restart in the same write, and an mclk reset clears it.

Records in a cycle beyond the one that brings ``POST_RECORDS`` to ``POST_COUNT``
are discarded (the later sources of that cycle). With ``POST_COUNT`` = 0 the
trace freezes at the end of the cycle in which the last stop marker is written.
Records in the same cycle as the last stop marker, from later sources, are
written but not counted in ``POST_RECORDS``.

``RESET_LOST[s]`` counts the entries that the mclk side of FIFO s held in the
first cycle of the clear caused by a reset of the source's domain, that is the
records that the FIFO had taken and the merge had not read. A reset of mclk
adds nothing to it. The records then held in the record FIFOs (up to 65 per
FIFO, 64 entries and one being read) and in compressor 3 are lost without being
counted anywhere.

A frozen trace holds ``WRITE_ADDR``, ``POST_RECORDS`` and the status bits.
Writing restart clears frozen, the stop and marker bits, ``WRITE_ADDR``,
``POST_RECORDS``, ``WRITTEN`` and ``RESET_LOST``. The records merged in the
cycle in which the restart takes effect are the first of the new trace, written
from address 0. A restart during a stop does not start a new freeze, because
the stop seen bit is set only by a new rising stop. A restart clears frozen
and wrapped also for the freeze at wrap, so a write of enable, restart and
freeze at wrap together starts a new capture, which freezes at its own first
wrap.

Trace read-back
---------------

The trace can be read only while it is frozen. A read of ``TRACE_READ_LO``
returns bits [31:0] of the record at ``TRACE_READ_ADDR`` and latches bits
[63:32]. A read of ``TRACE_READ_HI`` returns the latched bits and then
increments ``TRACE_READ_ADDR``, which wraps from 2047 to 0. The oldest record
is at ``WRITE_ADDR`` if the wrapped bit is set, and at 0 otherwise, and this
holds for a trace frozen at its wrap too. A read of
either register while the trace is not frozen gets ERROR and leaves
``TRACE_READ_ADDR`` as it is.

The trace block answers a read of ``TRACE_READ_LO`` 3 mclk cycles after the
request reaches it, because the bank read takes two, and a read of
``TRACE_READ_HI`` after 2, in the cycle in which ``TRACE_READ_ADDR`` steps.
Other trace registers answer after 1. The bridge's crossing time comes on top
of these.

Reset
-----

Each domain is in reset from the fall of its reset input until the second
rising edge of its clock at which the input is high (the release edge). The
reset must be held low for at least 10 ns (8 fclk cycles). A domain can be reset
alone at any time, and the other two keep running.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - domain in reset
     - effect at the ports and registers
   * - any
     - The domain's stall outputs fall at the first edge of its clock after the
       reset input falls and stay low. Handshakes of its ports in cycles ending at
       or before the release edge are not counted, matched or traced. The handshake
       in the first cycle after the release edge is. The domain's registers return
       to their reset values: each of its ports' ``COUNT`` is 0 and count
       saturated is clear (since release 1.1), and the other domains' ports keep
       theirs.
   * - cclk
     - Registers of ports 0 to 7 and compressors 0 and 1 give ERROR. Steps for
       ports 0 to 7 are skipped. Records of compressors 0 and 1 in their FIFOs are
       dropped and counted in ``RESET_LOST``. During a stop, sources 0 and 1 count
       as having delivered their markers. Stop enable of ports 0 to 7 resets to
       0, so when the reset ends during a stop these ports report stopped
       without stalling until software sets stop enable again.
   * - fclk
     - The AHB slave drives ``ahb_hreadyout`` = 1 and ``ahb_hresp`` = 0 and
       performs no transfer. A transfer whose address phase is sampled at the
       release edge R or at the edge before it (the first edge at which
       ``frst_n`` is high) is held in wait states and performed after R, so a
       transfer in the first cycle after ``frst_n`` rises is neither lost nor
       taken by logic in reset. One sampled at R - 2 or earlier ends with the
       ERROR response without effect. A transfer in progress when ``frst_n``
       falls ends with ERROR, or completes if it was in its last cycle.
       Records of compressor 2 are dropped as for cclk. As for cclk, ports 8
       to 11 come out of reset with stop enable clear and report stopped
       without stalling during a stop.
   * - mclk
     - The stop command and any step are dropped, so every stall output falls
       within 8 cycles of its port clock. The sequencer (its occurrence count
       included), trace control and the trace counters (``LOST`` of compressor
       3, ``POST_RECORDS``) reset, and of the port counts only those of ports 12
       to 15, the trace unfreezes, and the bank contents are kept but no
       longer readable. Records in the record FIFOs and in compressor 3 are
       lost uncounted, see Trace write and freeze. Compressors 0 to 2 drop and
       count their records in ``LOST`` while their FIFO reader is in reset.

A crossing between two domains stays isolated for a short time after the reset
ends. A register access to cclk or mclk that starts in the first cycle after
that domain's reset ends gets ERROR. After an fclk reset the fclk side of both
crossings is isolated too, so a register of cclk or mclk answers ERROR to a
transfer held over the release edge, while a register of fclk (ports 8 to 11,
compressor 2) performs it. From 16 fclk cycles after the release edge
the crossing is open, and ``DOMAIN_STATUS`` shows it.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests that meet
     - outcome
   * - AHB trace read and the trace writer
     - cannot meet: reads are taken only while frozen, and a frozen trace writes
       nothing
   * - restart and records arriving in the same cycle
     - records of that cycle are written from address 0 as the first of the new
       trace
   * - stop during a step
     - the step closes on its one handshake, see Step protocol
   * - matches of several ports of one compressor in one cycle
     - all queued with the same time, emitted round robin
   * - stop marker and queued matches
     - the marker goes first
   * - records from four sources in one mclk cycle
     - written in source order at consecutive addresses
   * - records from four sources in the freezing cycle
     - written in source order up to the count, the rest discarded
   * - events of different domains closer than the order table
     - order free
   * - count clear and handshake in one cycle
     - count becomes 0 and count saturated is clear (since release 1.1), even
       if the handshake found the count at 0xFFFF_FFFF; the handshake is
       compared and recorded with the count before the clear
   * - ``COUNT`` write and handshake in one cycle (since release 1.1)
     - count becomes the written value and count saturated is clear, even if
       the handshake found the count at 0xFFFF_FFFF; the handshake is not
       counted, and is compared and recorded with the count before the write
   * - ``COUNT`` write and count clear in one cycle (since release 1.1)
     - cannot meet at the block's ports: register accesses reach a port's domain
       at least two cycles of its clock apart, and a count clear acts in the
       cycle after its ``CONTROL`` write. Within the port the count clear comes
       first: count 0, count saturated clear, the written value lost
   * - ``COUNT`` write, count clear and handshake in one cycle (since release
       1.1)
     - cannot meet, as for the pair above. Within the port: count 0, count
       saturated clear, the handshake compared and recorded with the count
       before the clear
   * - handshake that finds the count at 0xFFFF_FFFF, with neither a write nor a
       count clear (since release 1.1)
     - count stays 0xFFFF_FFFF and count saturated is set (it stays set if it
       was); the handshake is compared and recorded with 0xFFFF_FFFF
   * - ``LOST`` clear and drops in one cycle
     - ``LOST`` becomes the number of drops in that cycle
   * - software STOP and a stop action in one cycle
     - one stop, fired set
   * - RESUME and a stop action in one cycle
     - the stop command stays asserted
   * - ARM and an action in one cycle
     - ARM wins, the action is not taken
   * - DISARM and an action in one cycle
     - the action is taken, armed falls
   * - ``POST_RECORDS`` reaching ``POST_COUNT`` and the fourth drained marker in
       one cycle
     - frozen, early freeze clear
   * - restart and the freeze at wrap in one cycle (since release 2.3)
     - the restart wins: not frozen, wrapped clear, the records of that cycle
       written from address 0
   * - stop or trace stop rising in the cycle of the freeze at wrap (since
       release 2.3)
     - frozen, stop seen set; the markers that follow are discarded
   * - stop or trace stop rising after the freeze at wrap (since release 2.3)
     - stop seen stays clear
   * - ``POST_RECORDS`` reaching ``POST_COUNT`` in the cycle of the freeze at
       wrap (since release 2.3)
     - frozen, ``POST_RECORDS`` equal to ``POST_COUNT``
   * - fourth drained marker in the cycle of the freeze at wrap (since release
       2.3)
     - frozen, early freeze set, as without the freeze at wrap
   * - configuration write and a handshake
     - the handshake uses the old or the new value, order free within the
       crossing time of the write
