Runs
====

One row per run that decided something. Times are wall clock on 4 threads
unless the record says otherwise. WNS and TNS are setup at the slow corner in
mode func; hold is the worst hold slack over the corners; area is standard-cell
area without fill.

====  =======================  ===========  =========  ========  ========  ========  =====  ==========  ======================
run   stage reached            commit       WNS ps     TNS ps    hold ps   overflow  DRC    area um2    record
====  =======================  ===========  =========  ========  ========  ========  =====  ==========  ======================
1     synthesis                ``3d3defb``  -37 (est)  n/a       n/a       n/a       n/a    7,743       01-comparators.rst
2     detailed placement       ``39382a8``  +35.5      0         n/a       n/a       n/a    8,936       02-first-placement.rst
====  =======================  ===========  =========  ========  ========  ========  =====  ==========  ======================
