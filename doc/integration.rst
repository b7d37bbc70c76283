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
   * - ``mem0`` to ``mem3``
     - south
     - ``mclk``
     - 610 ps, at least 30 ps
     - 610 ps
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

Delays are counted from the mean clock arrival at the port registers, which
are kept within 30 ps of it. Minimum input delays are 0 ps except on the memory
ports. The block is timed with every input, the clock inputs included, driven
by a ``BUFx4_ASAP7_75t_R`` and with 4 fF on every output, so the chip must
drive each input at least that strongly and load each output with no more.

Clocks
------

``mclk`` (1066 MHz), ``cclk`` (1000 MHz) and ``fclk`` (800 MHz) are mutually
asynchronous, and no phase relation between them is needed. Each clock port
drives its own tree in the block, with at most 350 ps insertion delay. A
crossing between two domains works only while both its clocks run. If one clock
stops, the crossings to it hold their state, its stall outputs hold, and an
isolation handshake with that domain waits until it runs again.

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
proportion to their flops (in the first netlist 10 cclk, 9 mclk and 5 fclk
chains of about 420 to 465 flops each). The reset synchronizers are not in the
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
