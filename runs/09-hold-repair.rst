Run 9: hold repair held to the need
===================================

Run 8's layout carried 3,678 hold cells (337 um2), 3,394 of them on the
port inputs. Its record said that only 301 of these were needed at FF, ten
times fewer than were placed.

Cause
-----

The hold paths of the port tap flops were read at each repair stage (for
example ``cluster5_header[63]`` into ``g_port[5]`` ``header_tap[63]``). All
repairs run on propagated clocks, with the port budgets already counted from
the built tree, at both corners in one session:

=========================  ===============  ==========  ===========================
stage                      cells added      margin      what it saw
=========================  ===============  ==========  ===========================
clock tree, placement RC   2,789            3 ps        1,085 ends, worst -56 ps SS, -38 ps FF
scan shift                 52               10 ps       37 chain links
global route               835              3 ps        14 ends at -0.08 ps, then padding
ECO, extracted             2                0 ps        none failing, 6 ends padded
=========================  ===============  ==========  ===========================

The need at the clock tree is real. A tap flop's data has no logic in front
of it, and its minimum input delay of 0 ps counts from the register at the
mean clock arrival. Against that reference the capture clock carries the
whole 5% derate with no pessimism removed (13 ps at FF), the 8 ps
uncertainty and about 8 ps of library hold, so each tap needs about 30 ps at
FF. Three things made it cost ten times what was reported:

- Every hold cell was a BUFx2 or BUFx4 of 12 to 17 ps at FF, because the
  kit's delay cells (HB1xp67 to HB4xp67) fall under the ``*xp*`` pattern that
  bars the weak cells. Each tap took three or four cells.
- On global routes the repair padded every end that met hold narrowly, as a
  guard against coupling and variation that the sign-off does not time: 830
  cells for 14 ends that missed by 0.08 ps.
- The record's "needed" figure counted a cell as needed only when its path
  fails without that one cell. Where three cells share a path with more slack
  than one cell's delay, none counts. Taking every hold cell's delay off each
  port path at once, 981 ends need delay at FF (median 28.9 ps, worst
  35.1 ps), which at the cells' mean of 14.3 ps is 2,343 cells, not 301.

Fix
---

Hold repair now goes through one procedure at every stage, which frees the
regular-Vt delay cells for that call alone. Global route and the ECO repair
to the common 3 ps margin, and the layout hooks keep the repair to the ends
that miss it. The constraints did not change.

Result
------

``signoff run --only slack,electrical`` on the new layout: both pass, setup
+51.6 ps, hold +1.8 ps (``ahb_haddr[1]`` into the AHB address register at
FF). Layout measures, before (run 8) and after, by class and corner (worst
hold slack in ps, hold cells and area in um2):

================  ======  ======  ======  ======  ======  ======  ==============  ==============
class             SS      SS      TT      TT      FF      FF      cells, um2      cells, um2
                  before  after   before  after   before  after   before          after
================  ======  ======  ======  ======  ======  ======  ==============  ==============
within a domain   57.8    59.0    35.0    35.6    18.8    19.0    1, 0.07         1, 0.06
macro pins        89.1    90.0    46.4    46.8    22.0    22.4    33, 2.41        0, 0
scan shift        33.8    33.8    20.4    18.5    10.9    8.3     250, 18.75      73, 4.39
I/O               20.7    9.1     17.3    8.8     7.9     2.9     3,394, 315.63   1,381, 112.91
all classes                                                       3,678, 336.86   1,455, 117.35
================  ======  ======  ======  ======  ======  ======  ==============  ==============

Hold cells now take 1.27% of the standard-cell area, against 3.56% before and
the budget of 8%. Of the I/O class's 1,381 cells, 1,285 fail their path at FF
when taken out alone, and with every hold cell taken off each port path 916
ends need delay at FF (median 22.7 ps, worst 33.0 ps), or 1,345 cells at
their mean delay of 23.8 ps. The class is thus 1.03 to 1.07 times its need
at FF, and under the bound of twice that.

Setup did not move (+51.6 ps, the sequencer paths of run 8's record). Shift
hold took 73 cells, under run 6's 250, so the chains stay ordered by
placement.

Not done: the port tap flops still need about 23 ps each at FF. A trial that
clocked them from one level further up the tree gained only 4 ps at SS,
because the copy of each leaf buffer drove a long wire and slowed its parent
branch, and it was dropped.
