engine-eco-1: repair on the routed engine, stopped in detailed routing
======================================================================

``flow/gse_engine/eco.tcl`` on ``5_route.odb`` of engine-route-8, eight
threads. Extraction with the flow's rules, read into both corners, gave the
same figures as sign-off's first run: setup -106.4 ps, hold -13.9 ps, 629 pins
over the slew limit.

Repair, in one session:

============================== ===================================================
step                           result
============================== ===================================================
clock nets                     22 nets: the clock port got a buffer halfway to
                               its loads, 21 branches a copy of their driver
                               beside their slow loads (BUFx12f or BUFx8, SLVT)
``repair_design``              354 buffers on 331 nets, 42 cells resized
setup repair                   -247.7 ps on 204 endpoints before, -7.8 ps on 4
                               after (323 cells resized, 3 cloned)
hold repair                    -53.3 ps on 1,238 endpoints before, -32.5 ps and
                               -143.7 ps in all after 21 buffers
                               (RSZ-0064)
wires deleted                  7,307 nets of 4,816 new, changed or moved cells
============================== ===================================================

New and changed nets had no parasitics in the repair (EST-0027: "no estimated
parasitics"), so its setup and hold figures rest on wire-less nets and are
not the layout's.

Incremental global routing then took about 15 minutes and wrote
``5_4_eco_grt.odb``. Detailed routing, first in the same session and then in
a session of its own on that database, reported 808,076 violations at 30% of
its first iteration, at about 30 GB, where the full routing of engine-route-8
ended that iteration with 43,399. Both runs were stopped, after 21 and 12
minutes of routing; the cause was not found. The first two attempts of the
stage stopped earlier: one was replaced by the copy-the-driver form of the
clock repair, and one stopped at DRT-0509 (a deprecated layer option).

The stage stays outside the build path (``make engine-eco``,
``make engine-eco-route``), and the engine's final database is still the one
of engine-route-8.
