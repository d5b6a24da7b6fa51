engine-eco-4: the repaired engine routed in full, stopped
=========================================================

engine-eco-3 kept the wires of the unchanged nets, and the router read them
back with about 52,000 violations. This run removed every signal wire of the
repaired database of engine-eco-2 (``5_4_eco_grt.odb``, 417 cells changed;
FLW-0117: wires of 74,343 nets removed, no net without a global route) and
routed the block in full along the stored global routes, with the stock
iteration limit (commit ``513f775``, ``make engine-eco-route
ENGINE_CORES=10``). It was started at the top of the session and stopped
during iteration 8, about 2 h 50 min in; the top's flow and checks ran beside it.

========= ================ =================== ==============
iteration engine-route-10  this run            time (min)
========= ================ =================== ==============
0         43,346           64,376              13.8
1         14,447           29,930              16.0
2         14,014           28,614              12.7
3         4,115            18,187              28.8
4         2,211            15,869              22.8
5         1,337            14,648              23.0
6         1,015            13,748              19.7
7         794              13,294              22.0
========= ================ =================== ==============

From the third iteration on the count fell by 3% to 8% an iteration, at about
20 minutes each, so the run could not end within the session; the router
writes nothing until it ends.

The report after iteration 5 (``5_4_eco_drc.rpt-5.rpt``) holds 14,648
markers: 6,238 end-of-line keep-outs, 4,303 shorts, 1,398 end-of-line
spacings, 1,312 metal spacings and 1,124 cut spacings, on M2 to M4 for the
most part. About 10,000 of them lie in one region of 40 by 40 um, x 40 to
80 um and y 40 to 80 um of the 105 by 264.6 um block. Of the 417 changed
cells (315 of them ``HB4xp67`` hold cells), 50 stand in that region among
its 7,227 cells, so the repair's own cells are not what crowds it.

What was not found: why the same block with the same placement but for 417
cells routes so much worse than engine-route-10. The guides differ: the
repair's incremental global routing ran with the tool's default settings,
and engine-route-10's with ``-congestion_iterations 20 -allow_congestion``;
whether the incremental run rebuilt every net's route was not checked.

The engine's final database is still that of engine-route-10.
