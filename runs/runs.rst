Runs
===  ===  =========================  ==================  ==========  ======  ============  ========  ===  ========  ======================
run  stage reached              commit              WNS ps      TNS ps  hold ps       overflow  DRC  area um2  record
===  =========================  ==================  ==========  ======  ============  ========  ===  ========  ======================
1    synthesis                  ``3d3defb``         -37 (est.)  n/a     n/a           n/a       n/a  7,743     01-comparators.rst
2    detailed placement         ``39382a8``         +35.5       0       n/a           n/a       n/a  8,936     02-first-placement.rst
3    clock tree, route          before ``b01aaba``  +99 (flow)  0       +0.8 (flow)   0         0    9,400     03-clock-trees.rst
4    timing sign-off, routed    before ``b01aaba``  +104        0       -8.0 (shift)  0         0    9,400     04-routing.rst
5    whole sign-off             ``d7e857f``         +107.7      0       -7.3 (shift)  0         0    9,315     05-first-signoff.rst
6    whole sign-off             ``c5e5a79``         +51.6       0       +4.9          0         0    9,396     06-whole-signoff.rst
7    ECO, electrical and slack  ``beb3e92``         +51.6       0       +6.9          0         0    9,465     07-eco.rst
8    whole sign-off, clean      ``0cf9b01``         +51.6       0       +6.9          0         0    9,397     08-clean-checkout.rst
9    hold repair, slack         ``73be803``         +51.6       0       +1.8          0         0    n/a       09-hold-repair.rst
10   release bars, clean        ``d6d97af``         +51.6       0       +1.8          0         0    9,176     10-first-release.rst
11   release, clean checkout    ``0fb49e2``         +51.6       0       +1.8          0         0    9,176     11-release.rst
12   release 1.1 ECO, clean     ``1c760d5``         +34.1       0       +2.7          0         0    9,263     12-release-1.1.rst
13   release 1.2, clean         ``dbd3faf``         +80.9       0       +2.7          0         0    9,173     13-release-1.2.rst
14   release 2.0, clean         ``c37967d``         +60.3       0       +3.0          0         0    9,209     14-release-2.0.rst
15   release 2.1, clean         ``34dba5b``         +51.4       0       +3.2          0         0    9,337     15-release-2.1.rst
16   release 2.2, clean         ``9621e8b``         +40.1       0       +2.7          0         0    9,328     16-release-2.2.rst
17   release 2.3 metal, clean   ``3009c26``         +40.1       0       +2.7          0         0    9,328     17-release-2.3.rst
18   release 2.4, clean         ``6fada94``         +49.2       0       +3.0          0         0    9,464     18-release-2.4.rst
===  =========================  ==================  ==========  ======  ============  ========  ===  ========  ======================

RTL freeze
----------

The RTL was frozen at commit ``39382a8``, the last change that a failing
test called for. Runs 2 to 11 built on that RTL. After the freeze every RTL
change needs a reason from a report, a review or a failing test.

Release 1.1 changed the RTL by a patch in ``eco/`` that applied to a copy, so
the frozen RTL stayed as it was, and run 12 signed off the patched copy at
commit ``1c760d5``. Commit ``1b5e8c9`` rolled the patch into the sources, the
one RTL change since the freeze, for release 1.1's interface change. Its
synthesis is byte for byte the patched synthesis that release 1.1 was checked
against, and was proved equal to release 1.1's final netlist (run 13). Run 13
builds release 1.2 on that RTL.

Run 14 builds release 2.0 on the same RTL with mclk at 1200 MHz, and signs
the one layout off at 1200 and 1066 MHz; its WNS is the 1200 MHz figure (at
1066 MHz: +84.4 ps, cclk).

Run 15 builds release 2.1, whose RTL adds clock gates to release 2.0's (commit
``35d6bbf``, proved equal to release 2.0's register by register), and signs
the one layout off at both grades; its WNS is the 1200 MHz figure (at
1066 MHz: +84.4 ps, cclk).

Run 16 builds release 2.2, which adds the release field in ``CONFIG`` and the
spare groups to release 2.1, and signs the one layout off at both grades; its
WNS is the 1200 MHz figure (at 1066 MHz: +63.3 ps, cclk).

Run 17 builds release 2.2's layout again and makes release 2.3 from it by a
change in the metal and via layers alone (the freeze at wrap, from spare
cells), signed off at both grades with its own configurations; its WNS is the
1200 MHz figure (at 1066 MHz: +63.3 ps, cclk).

Run 18 builds release 2.4, which has release 2.3's function in the sources
and repairs the crossings of the stop command, the trace and the events, and
signs the one layout off at both grades; its WNS is the 1200 MHz figure (at
1066 MHz: +75.6 ps, cclk).

``signoff.csv`` holds the figures of runs 17 and 18, written by ``--record``:
under ``hawea_dbg_1200`` and ``hawea_dbg`` for release 2.4's sign-offs at
1200 and 1066 MHz, and under ``hawea_dbg_metal_1200`` and ``hawea_dbg_metal``
for release 2.3's. The figures of earlier releases stand in the file at their
own commits.
