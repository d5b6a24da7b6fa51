top-route-14: the top on the boundary RTL, routed on the engine's tree views
============================================================================

``make cluster-final CLUSTER_CORES=4`` in a clean clone of ``50ecb19`` with
an empty build folder, on the views of engine-route-13's clock-tree database
(``make engine-tree-views``), so that the top was routed while the engine
routed. The GDS merge took engine-eco-6's GDS, which lacks the new
``result_more`` pin, so this top's GDS serves no layout check. The top
carries rtl-boundary-1's RTL, the scan chains that run out along the strip
and back (``a5cab63``), ``core_clk`` at the middle of the south edge with
top-clock-14's repeated trunk, and the scan inputs' hold margin in the flow's
constraints (``f16dbd6``). top-clock-15's faster trunk came later and is not
in it.

================================== ================== =====================
figure                             top-route-13       top-route-14
================================== ================== =====================
setup / hold after the tree        see its record     +5.5 / +12.0 ps
setup at SS, global routing,       -8.4 ps            +32.8 ps
one corner a session
hold at FF, global routing         11.7 ps            13.6 ps
engine clock pins at SS (mean)     478.8 to 483.1 ps  244.1 to 254.4 ps
top registers at SS                741.8 to 755.6 ps  554.3 to 602.2 ps
detailed routing                   0 violations       0 violations, 54 min,
                                                      9.6 GB
================================== ================== =====================

With the session of both corners, global routing read -87.4 ps at SS, all
of it between ``csr_clk`` and ``core_clk``, where a generated clock's
latency mixes the corners; the session of the slow corner alone, as
sign-off times it, read +32.8 ps with no setup path to repair.

By the tree views the engines' registers lie 500.9 to 596.0 ps after the
pin, so this top's insertion is about 600 ps before extraction, over the
specification's 595 ps. top-clock-15 takes the engine pins from about
250 ps to about 150 ps.

Not run
-------

Sign-off, ``make targets`` and ``make flat-timing``: they need the
engine's final database and views, which engine-route-13's ECO had not
written when this record was made.
