Run 7: ECO for the electrical misses
====================================

The ECO stage (``flow/eco.tcl``) works on the routed database. After run 6
it buffers each port whose net meets anything other than buffers,
inverters and flop data pins (three ports: ``crst_n``, ``frst_n``,
``ahb_hresp``), and runs the slew repair with the case analysis on
``scan_en`` taken off, since the timer gives a net under case analysis no
slew. A first attempt with a 20% slew margin and the case left on changed
nothing, which showed the cause. The repair resized the INVx2 that drove
the 39 pins. Only the changed nets were routed again.

``signoff --only electrical,slack`` on the ECO'd layout (commit
``beb3e92``):

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    figures: period_ns=0.938 setup_slack_ns=0.051635 hold_slack_ns=0.006906

==================  =============  =============
item                run 6          run 7
==================  =============  =============
slew, SS            334 ps (fail)  within limit
port buffers        3 missing      pass
setup slack         +51.6 ps       +51.6 ps
hold slack          +4.9 ps        +6.9 ps
==================  =============  =============

The whole sign-off was not run again on this layout, so the design is not
signed off: the checks other than electrical and slack were last passed on
the layout of run 6.
