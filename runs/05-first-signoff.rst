Run 5: first whole sign-off
===========================

The first whole run of ``signoff run signoff/hawea_dbg.toml`` judged commit
``d7e857f`` with the layout that its flow built (COMPARATORS 3, 53,006 cells
in the synthesized netlist). It took 34 min 36 s on 15 cores, most of it in
the timing audits of the clocks, sdc, constrained and exceptions checks.
Verdict: SIGNOFF FAIL, 24 checks passed, 5 failed.

::

    FAIL  crossings    10 of 11 items passed
            fail unlisted/func: 1 crossings with no [[crossing]] entry:
            u_cluster_bridge.reg_addr[2] (cclk) to scan_out[2] (mclk)
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 85 ports meet logic with no buffer or pad between
    FAIL  slack        39 of 42 items passed
            fail hold/shift/SS: -0.001579 ns, scan_in[8] to ...since_last[14]/SI
            fail hold/shift/TT: -0.006173 ns, scan_in[21] to ...queue_stamp[91]/SI
            fail hold/shift/FF: -0.007298 ns, scan_in[21] to ...queue_stamp[91]/SI
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 4.6056 % (at most 3), 32.2 mV at g_record_fifo[1]...
            fail drop/VSS: 4.5967 % (at most 3), 32.2 mV at g_record_fifo[1]...
    ERROR record       runs/signoff.csv has no row for hawea_dbg
    figures: synth_cells=53006 core_area_um2=31390 cell_area_um2=9314.8
    power_mw=79.94 setup_slack_ns=0.10766 hold_slack_ns=-0.007298

Passed: lock, size, structure, design, bench, coverage, placement, grid,
equiv, rtl, lvs, macros, parasitics, corners, gatesim, drc, mutants, power,
routing, exceptions, clocks, sdc, constrained, goals. Not applicable:
frozen, antenna (the kit has no antenna rules), rebuilt, levels, faults.

Causes and fixes for the next layout:

- crossings: the scan-output entry named only registers under ``g_*``; a
  bridge register also ends a chain, so the entry now takes every register
  to ``scan_out``.
- port_buffers: AHB inputs, ``scan_en`` and the watched ports' valid and
  ready reach logic straight from the pin. The placement stage now puts a
  buffer on every input that meets logic; the header bits, which go straight
  into tap flops, need none.
- shift hold: ``scan_in`` is timed from the mean clock arrival over the
  three trees, and sign-off picks the reference register for each corner
  on its own, which moved the chain heads by up to 20 ps against the flow's
  view. The shift repair stage now times ``scan_in`` 30 ps earlier than
  the constraints, so hold repair pads the 24 chain heads.
- ir: the three record-FIFO macros drop 32 mV (4.6%), against 2.4% at the
  banks. At 8.36 um wide they are crossed by too few M5 straps to carry
  their 1.2 mW from the M8/M9 mesh. The grid stage adds straps over them.
- record: the figures of the final run are written to ``runs/signoff.csv``
  with ``--record``.

Utilization of this layout was 50.0% (``make layout-measures``), below the
54% target, because the outline allowed 20% growth from synthesis to
routing and the measured growth was 9%. The floorplan now allows 9%.
