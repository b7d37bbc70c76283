Run 4: routing and the first timing sign-off of the routed layout
=================================================================

Global routing of the first routed layout began with 430 tracks over on 364
edges and ended with no overflow after the router's rounds (M4 22% used).
Detailed routing ended with no violation after five iterations, in 7 s on
8 threads. The flow's own timing after extraction gave +99 ps of setup and
+0.8 ps of hold in func at both corners, and the ECO stage found nothing to
repair.

``signoff --only slack,electrical,clocks`` on that layout (28 minutes, 24 of
them in the clocks check):

=====================================  ==================================
item                                   result
=====================================  ==================================
setup func SS, TT, FF                  +104, +189, +213 ps
hold func SS, TT, FF                   +10.8, +10.7, +3.5 ps
setup shift SS                         +5.35 ns
hold shift SS, TT, FF                  +10.2, +0.3, -8.0 ps (fail)
clock latency, skew, port skew         203 ps, 49 ps, 27.5 ps
clocks                                 16 of 16 items pass
electrical, port buffers               fail: 81 ports meet logic with
                                       no buffer
=====================================  ==================================

The shift hold miss was two endpoints, ``scan_in[21]`` to the first flop of
an mclk chain (-12 ps in all). ``scan_in`` is timed from the mean clock
arrival over the three trees, with a reference register that sign-off picks
for each corner, and the mclk tree arrived later than the others. The shift
hold margin went from 3 to 10 ps, and the trees were brought in line (run
3); a second run with the margin alone still failed by 2.9 ps on the same
path. The miss was closed only after run 5, by timing ``scan_in`` earlier in
the shift repair (run 6 has no shift hold miss).

The port buffers miss is open: the AHB inputs, ``scan_en`` and the watched
ports' valid and ready, which feed the stall flop's gate, reach logic
straight from the pin.
