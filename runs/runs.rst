Runs
===  =======================  ==================  ==========  ======  ============  ========  ===  ========  ======================
run  stage reached            commit              WNS ps      TNS ps  hold ps       overflow  DRC  area um2  record
===  =======================  ==================  ==========  ======  ============  ========  ===  ========  ======================
1    synthesis                ``3d3defb``         -37 (est.)  n/a     n/a           n/a       n/a  7,743     01-comparators.rst
2    detailed placement       ``39382a8``         +35.5       0       n/a           n/a       n/a  8,936     02-first-placement.rst
3    clock tree, route        before ``b01aaba``  +99 (flow)  0       +0.8 (flow)   0         0    9,400     03-clock-trees.rst
4    timing sign-off, routed  before ``b01aaba``  +104        0       -8.0 (shift)  0         0    9,400     04-routing.rst
===  =======================  ==================  ==========  ======  ============  ========  ===  ========  ======================
