rebuild-top-1: the top rebuilt from synthesis at the pinned thread counts
=========================================================================

``make cluster-final CLUSTER_WORK=/var/cache/gse/rebuild_top`` on ``80f2037``,
an empty work folder, beside signoff-2 on the same machine. The rules' pinned
counts applied (6 threads from synthesis to detailed routing, 8 for the ECO,
6 for the last repair, 4 for the skew repair, 10 for the final report). The
engine's views were the build folder's (engine-route-17's routed views and
engine-fix-1's final views), not rebuilt. Each database was compared with the
one of top-skew-1 in ``build/flow_top`` by its SHA-1. The run took 135 min 32 s.

============================ ==================== =======================
database                     SHA-1 (first 12)     against top-skew-1
============================ ==================== =======================
``1_2_yosys.v``              ``87d116565332``     identical
``1_synth.odb``              ``3eb97f12b0dc``     identical
``2_floorplan.odb``          ``f66bac17ac84``     identical
``3_place.odb``              ``98105936bb22``     identical
``4_cts.odb``                ``e39d910be830``     identical
``5_1_grt.odb``              ``d92083b11daf``     identical
``5_2_route.odb``            ``923f545afdc1``     identical
``5_route.odb``              ``79ca9542d1e2``     identical
``5_4_eco_grt.odb``          ``776d364cd230``     identical
``5_5_eco_route.odb``        ``a7312680c50a``     identical
``5_6_fix_grt.odb``           ``d77610c26365``     identical
``5_6_fix_route.odb``         ``b49a37ee6236``     identical
``5_7_skew.odb``              ``58a1452f4479``     identical
``6_final.odb``               ``19ce39cc8810``     identical
``6_final.v``                 ``1e47f6417151``     identical
``6_final.def``               ``c2a6ecef06ce``     identical
``6_final.spef``              ``4b8f3a195c2a``     differs only in its ``*DATE`` line
``6_final.gds``               ``df175bbccfac``     same size; identical once the
                                                   dates of its 211 BGNLIB and
                                                   BGNSTR records are left out
                                                   (own Python reading of the
                                                   records)
============================ ==================== =======================

Detailed routing gave the same violation counts at each iteration as
top-route-18 (31,658, 5,499, 4,162, 185, 4, then 0).

The engine was not rebuilt from an empty folder in this run; its stages'
counts are pinned from the logs of engine-route-17 and engine-fix-1.
