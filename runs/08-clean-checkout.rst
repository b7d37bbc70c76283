Run 8: whole sign-off from a clean checkout
===========================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
``0cf9b01`` with ``build/`` an empty folder, so synthesis, equivalence, the
bench and every layout stage were rebuilt before the sign-off. The sign-off
took 39 minutes on 15 cores. Verdict: SIGNOFF FAIL, 27 checks passed, one
failed.

::

    FAIL  electrical   13 of 14 items passed, 408 s
            fail pending/*: nothing fails under the pending row hawea_dbg:electrical: remove the row
    PASS  slack        42 of 42 items passed, 422 s
    PASS  clocks       16 of 16 items passed, 2358 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: synth_cells=53006 die_area_um2=31390 core_area_um2=29263 cell_area_um2=9397
    power_mw=79.887 period_ns=0.938 setup_slack_ns=0.051635 hold_slack_ns=0.006906

The only failure is the pending row of run 6, which no longer covers a miss:
the ECO'd layout passes every electrical item, so the row was taken out of
``signoff/pending``. Every other check passed, the new die-area goal among
them (31,390 um2 against at most 31,400). The rebuilt layout has the same
figures as runs 6 and 7 (setup +51.6 ps, hold +6.9 ps, 3,678 hold cells), so
the flow repeats exactly from committed files. The own checks after the
sign-off passed (scan shift, X after reset, layout measures).

Worst paths of each mode at their worst corner:

====== ===== ======== ====== ======================================================= ================
mode   check slack ps corner start -> end                                           class
====== ===== ======== ====== ======================================================= ================
func   setup +51.6    SS     sequencer.current_mask[14] -> sequencer.count[14]        within mclk
func   setup +65.4    SS     sequencer.current_mask[36] -> sequencer.remaining[15]    within mclk
func   setup +65.8    SS     sequencer.current_mask[14] -> sequencer.count[15]        within mclk
func   setup +72.5    SS     sequencer.current_mask[36] -> sequencer.count[12]        within mclk
func   setup +77.3    SS     record_fifo[2] write_pointer_sync.q[6] -> read_dropped[6] within mclk
func   hold  +6.9     FF     fabric0_header[38] -> port 8 header_tap[38]              port input
func   hold  +7.2     FF     fabric0_header[29] -> port 8 header_tap[29]              port input
func   hold  +7.7     FF     fabric2_header[9] -> port 10 header_tap[9]               port input
func   hold  +7.9     FF     fabric2_header[7] -> port 10 header_tap[7]               port input
func   hold  +8.0     FF     fabric2_header[8] -> port 10 header_tap[8]               port input
shift  setup +5314    SS     step_length[1] -> scan_out[17]                           port output
shift  setup +5321    SS     compressor 0 queue_field[279] -> scan_out[2]             port output
shift  setup +5325    SS     scan_in[1] -> port 1 count[27]                           port input
shift  setup +5330    SS     compressor 0 queue_field[5] -> scan_out[1]               port output
shift  setup +5341    SS     scan_in[15] -> port 12 header_tap[2]                     port input
shift  hold  +11.9    FF     compressor 1 record_out[26] -> record_out[28]            scan shift
shift  hold  +11.9    FF     compressor 1 record_out[54] -> record_out[55]            scan shift
shift  hold  +11.9    FF     port 4 record_field[8] -> port 5 cmp_mask[43]            scan shift
shift  hold  +11.9    FF     port 8 cmp_value[89] -> port 10 cmp_mask[25]             scan shift
shift  hold  +12.0    FF     trace_merge bank_write_data[31] -> bank_write_data[40]   scan shift
====== ===== ======== ====== ======================================================= ================

The five worst setup paths of ``func`` are all within the mclk domain, in the
trigger sequencer's count arithmetic (a chain of full adders). The first
launches from a leaf 39 ps later than its capture leaf, so skew takes that
much of its slack. Run 5 had +107.7 ps because its tree put those registers
on other leaves; no port buffer or hold cell lies on any of these paths. The
setup repair stops once every end meets its margin, so it does not recover
slack that a later tree gives away.
