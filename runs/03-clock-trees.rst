Run 3: clock trees and the SRAM clock lead
==========================================

The architecture asks for one tree per domain, at most 350 ps of insertion
and 80 ps of skew over every sink including the SRAM clock pins, and a lead
of at least 25 ps at the fast corner of each SRAM clock pin over the macro's
own launch registers, so that the macros' 50 ps hold is met by the schedule.
Three structures were tried on the placed design.

Hanging each SRAM clock pin on a buffer inserted before the tree, in front
of its launch registers, failed: the tree builder cloned those buffers (68
copies) and the macro pins ended on leaf nets, 15 to 70 ps after their
launch registers at the fast corner (bank 1: macro 158 ps, launch 102 ps).
Hanging the pin one level up on an ancestor net gave only 5 to 15 ps of
lead, because tree levels are 16 to 20 ps apart at the fast corner, and a
25 fF pin on a trunk net slowed the whole subtree (25 ps on mclk when it
hung on the port net).

The structure that was kept takes the SRAM clock pins off before the tree
and puts one held stage (a buffer) in front of every load of each root net,
so every register is one stage later; the SRAM branches are fed from the
root net beside the held stage nearest the pin, with one or two buffers
chosen for a fast-corner lead of at least 27 ps and a slow-corner lead of at
most 60 ps. A first version with long stubs from the root net distorted
mclk (83 ps of skew at the slow corner); without the stubs, and with the
held stages resized after the branches, the registers behind each held
stage start within 7 ps of each other.

Two more fixes came from the routed layout. The double-width trunk rule was
written by the router as taper over all 3,685 um of trunk wire, since M5 to
M7 have no wider vias, so the trunk rule is double spacing at single width.
And signoff's shift-mode hold check (run 4) failed by 12 ps at the fast
corner on a chain head fed from ``scan_in``, because the mclk tree was 23 ps
later than the other two and the scan inputs are timed from the mean
arrival over the three trees; buffers behind the roots of the earlier trees
now bring the three means in line at the fast corner.

==========================  ============  =============  ============
figure (extracted, routed)  cclk          fclk           mclk
==========================  ============  =============  ============
sinks                       5,093         2,625          4,205
mean arrival, FF, before    95.6 ps       96.1 ps        123.6 ps
mean arrival, FF, after     132.7 ps      129.4 ps       130.5 ps
skew, SS, before            10.8 ps       12.0 ps        60.9 ps
==========================  ============  =============  ============

Insertion at the slow corner rose to at most 241 ps with the trees in line,
within the 350 ps limit. SRAM leads at the fast corner before the last fix:
FIFO read clocks 27 to 33 ps, banks 4 to 7 25 to 31 ps, banks 0 to 3 20 to
25 ps, FIFO 2 write clock 25 ps; hold repair covers what is short. These
figures rest on the typical-only SRAM views and are estimates.
