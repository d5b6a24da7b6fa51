top-early-17: the trunk at minimum width, padded on its extracted figures
=========================================================================

The same top as top-early-15 (engine-route-14's tree views, its own work
folder, four threads), rebuilt from the clock tree with the trunk at the
minimum width and double spacing, planned and padded at 11.86 ohm/um and
0.125 fF/um (``12b67ad``, ``3f9b7b7``), and then routed. Clock arrivals are
read on the SPEF of the ECO's extraction session (``5_4_eco_before.spef``),
one corner a session.

============================= ================= =================
figure                        top-early-15      top-early-17
============================= ================= =================
engine pins at SS, GRT        139.8 to 147.9    171.1 to 175.5
engine pins at SS, extracted  158.5 to 198.2    185.6 to 198.6
engine pins at FF, extracted  117.4 to 164.2    135.2 to 164.7
strip means at SS, extracted  456.5 to 499.0    492.4 to 510.8
``csr_clk`` mean at SS        401.0             475.0
``csr_clk`` mean at FF        285.8             335.6
worst setup, extracted        -33.00 (SS)       -6.45 (SS)
worst hold, extracted         -28.50 (FF)       +3.39 (FF)
============================= ================= =================

The far and near engines now lie within 13 ps of each other at SS, the
strip's positions within 19 ps, and ``csr_clk`` 17 to 36 ps ahead of the
strip instead of 55 to 98 ps. The extracted engine pins still come 10 to
25 ps after the global-route balance.

The worst setup and hold above are read one corner a session, with the
flow's constraints and every path timed, before the top's new ECO stage
(``make cluster-eco``). The ECO read -6.5 / +3.4 ps with both corners
loaded and the paths between the two clocks cut, changed 138 cells for
+13.1 / +7.1 ps on the same parasitics (``5_4_eco.log``), and its
incremental detailed routing ended with no violation and no antenna
violation in its first attempt (14 minutes of detailed routing, no pin
released). Extracted again after it, one corner a session:

============== ============= =============
corner         setup (ps)    hold (ps)
============== ============= =============
SS             +13.07        +34.52
FF             +176.82       +9.90
============== ============= =============

These figures are the flow's constraints on the tree views of the engine,
not sign-off's on its final views.

Not run
-------

Sign-off, flat timing and ``make targets``, since the engine views are the
tree views.
