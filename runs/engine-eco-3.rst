engine-eco-3: detailed routing of the engine-eco-2 repair
=========================================================

The repaired database of engine-eco-2 (``5_4_eco_grt.odb``, 417 cells
changed) holds wires for 74,343 of its 77,585 signal nets. The detailed
router reads those wires and marks each such net as already routed, so its
first three iterations only route nets without wires. Even so, the first
iteration of engine-eco-2 ended with 51,915 violations and about the wire
length of a full routing, and later iterations went on over the whole block.

Guides removed from routed nets (trial, not kept)
-------------------------------------------------

The router had assigned tracks to every guide, 371,157 vertical wires as in
a full routing, and those track wires seemed the likely source of the
violations. The trial removed the guides of every net that kept its wire
(``dbNet::clearGuides`` in ``eco_route.tcl`` before ``detailed_route``,
74,342 nets, 3,243 left to route), at eight threads:

================ ======================== ===========================
iteration        engine-route-10 (full)   guides removed
================ ======================== ===========================
0                43,346                   52,897
1                14,447                   21,474
2                14,014                   16,780
3                4,115                    15,126
4                2,211                    13,948
6                1,015                    12,628
9                636                      11,303
================ ======================== ===========================

Track assignment fell to 35,843 vertical wires, but the first iteration
still ended with 52,897 violations, so the track wires were not their
cause. They lie in the kept wires as the router reads them back (shorts
and end-of-line keep-outs on M2 to M4 across the block), and their cause
was not found. From the fourth iteration on the router removed about 5% of
the violations an iteration, with two to four of the eight threads busy,
where the full routing had dropped to 2,211. The run was stopped during the
eleventh iteration, after three hours.

Routing as planned
------------------

``eco_route.tcl`` went back to the committed script (all guides kept), and
``make engine-eco-route`` was started again at ten threads.

================ ======================== =========================== ===========================
iteration        engine-route-10 (full)   guides removed              all guides
================ ======================== =========================== ===========================
0                43,346                   52,897                      51,915
1                14,447                   21,474                      20,931
2                14,014                   16,780                      16,913
3                4,115                    15,126                      13,915
4                2,211                    13,948                      12,462
5                1,337                    13,273                      11,901
6                1,015                    12,628                      11,272
================ ======================== =========================== ===========================

With the guides the router follows the trial's course, a little lower, so
the guides were not the cause of the slow repair either. At 11,272
violations after the seventh iteration (two hours and ten minutes) it could
not end within the session, and its work would not survive it, since the
router writes nothing until it ends, so it was stopped.
``5_5_eco_route.odb`` was not written, and the engine's final database and
views are still those of engine-route-10. The read-back violations are the
next thing to find: a router run on the unchanged ``5_route.odb`` would show
whether reading routed wires alone makes them.
