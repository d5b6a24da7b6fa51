top-route-5: tree balanced at the slow corner and padded again on the routed wires
==================================================================================

The top's flow in ``build/h2_top``, four threads, on a copy of the engine's
clock-tree views of engine-route-9 (taken at 01:39), through global routing
and its repairs (run 4, 759 s for the global-route stage). Figures one corner
at a time come from the script of top-route-4 (not committed). No detailed
routing, extraction or sign-off run was made.

Changes:

- The pads of the engine taps and the strip groups are set at the slow
  corner (``CLOCK_BALANCE_CORNERS = slow``), with the strip 5 ps ahead of the
  engines' registers (``CLOCK_STRIP_LEAD``), and balance the midpoint of
  early and late arrival, as the port budgets count. Pads lose more delay
  from slow to fast than the engine's own tree (0.66 against 0.77), so the
  fast corner's balance left the strip late at the slow one.
- ``grt_balance.tcl`` pads the tree again on the global-route wires before
  any repair, removing pads as well as adding them (17 removed and 1 added).
  On routed wires the strip had come out about 45 ps later than estimated.
- ``grt_repair.tcl`` runs the stock repairs in a session of its own (in the
  same session as the padding's edits ``repair_design`` stopped with
  EST-0104), then adds a hold cell at engine inputs that miss fast hold but
  have setup room (46 cells), which the stock repair left (RSZ-0064).

========================================= ===================== =====================
figure (ps, WNS / TNS), one corner        top-route-4 (its      this run
a session                                 views of 00:20)
========================================= ===================== =====================
slow setup                                -58.5 / -3,522.5      -21.6 / -99.0
slow hold                                 +31.7                 +30.0
fast hold                                 -14.1 / -29.0         -53.2 / -357.2
fast setup                                +127.4                +130.0
crossing hold, core to csr (slow / fast)  +54.8 / +12.4         +57.1 / +13.9
crossing hold, csr to core (slow / fast)  +47.3 / +16.4         +94.8 / +39.8
strip mean less engine registers, slow    +20 to +38            -4 to +6
========================================= ===================== =====================

On the views of 00:20 and 01:39 the same database of top-route-4 read slow
setup -79.4 ps and fast hold -40.5 ps: the engine's later tree views are
worse for the top by themselves (``row_req_ready``'s fast hold arc rose
from 171.4 to 197.9 ps).

Left: slow setup on the six ``row_req_ready`` pins (-12.7 to -21.6 ps) and
fast hold on the six ``row_req_ready`` pins (-37.9 to -53.2 ps) and the six
``row_valid`` pins (-3.1 to -18.8 ps); shift mode has the same fast hold
misses. Every other path meets. Three nets miss the slew limit by up to
21.9 ps, as before. The top cannot close these inputs: moving the strip
trades 1.68 ps of setup for each ps of hold, and setup plus 1.68 times hold
is -85 to -103 ps on ``row_req_ready``. The engine's hold arcs come from
short paths to its late registers, since its constraints set ``-min 0`` at
its own mean arrival while the top can deliver data about 50 ps earlier (the
clock derate). A negative minimum input delay on ``row_req_ready`` (about
-65 ps) and ``row_valid`` (about -30 ps), which sign-off's port rule allows,
would make the engine's hold repair pad those inputs, and ``row_req_ready``
also needs its long path in the engine about 22 ps shorter. That engine
change was not made in this session. The hold-cell loop has no guard
against a cell on a heavy ``row_data`` pin costing more setup (up to 90 ps)
than the 25 ps it assumes; no pin went negative in this run.
