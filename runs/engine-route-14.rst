engine-route-14: the engine rebuilt with global-route margins and a repair session on the final routes
======================================================================================================

``make engine-tree-views``, ``make engine-grt`` and ``make engine-gds
engine-views ENGINE_CORES=8`` in the checkout, with an empty build folder,
from ``b81c90b`` on. The RTL, floorplan and trees are engine-route-13's;
synthesis, placement and the tree came out the same (64,939 cells, setup
-33.46 ps after the tree, insertion 231.0 to 294.0 ps). The changes are in
the stages after the tree.

Changes
-------

- ``core_rst_n`` has a minimum input delay of -5 ps in the engine's
  constraints and ``signoff/gse_engine.toml`` (*Plan*, "Engine port
  budgets").
- The global-route hook's setup repair keeps buffers
  (``-skip_buffer_removal``), the slew repair runs again after it, and the
  margins are 15 ps of setup and 12 ps of hold, from engine-route-13's loss
  of 9 to 15 ps between global routing and extraction.
- A repair session of its own on the hook's final routes
  (``grt_repair.tcl``): slew, setup, hold and setup again, outside the
  incremental routing, with the changed nets routed once at the end.

Global routing
--------------

A first try with 20 ps of hold margin found 8,791 endpoints short of it.
Each hold buffer routes its nets again in the hook (about 3 s a buffer, in
``FastRouteCore::getOverflow2D`` under ``RepairHold::makeHoldDelay``), and
after 30 minutes about 600 were placed, so the try was stopped and the
margin set to 12 ps (2,662 endpoints short).

============================================ =================================
step                                         setup / hold (ps), slew pins
============================================ =================================
hook, before its timing repair               -30.74 / -20.04
hook, after setup repair                     +8.99 (setup)
hook, end (hold repair at 12 ps and its      -12.39 / +8.95, 25 pins over
incremental routing)                         150 ps, worst 510.2 ps at
                                             ``stage7_nearer[14]$_DFF_P_/D``
repair session, slew and setup               0.00 / +2.19, 0 pins
repair session, slew, setup and hold         -8.65 / +11.85, 0 pins
repair session, slew, setup, hold, setup     0.00 / +11.85, 0 pins
============================================ =================================

The hook took 48 minutes and each repair session about 5. Global routing
ended with no overflow, and ``scan_enable`` at 88.5 ps at most, no pin over
120 ps. Insertion at global routing: 238.5 to 334.1 ps, mean 269.3 ps.

Detailed routing
----------------

Its iterations fell 42,773, 13,930, 13,088, 3,055, 1,422, 1,064, 845, 699,
513, 412, 299, 294, 286, 164, 159, 153, 153, 168, 116, 87, 38, 21, 21, then
15 for four iterations and 1 from the twenty-eighth on, against
engine-route-13's 41,599, 12,794, 12,598, 1,159, 740, 448, 324, 229, 111 and
100 before it reached none. After the fifteenth the 153 violations (78
end-of-line keep-out, 23 shorts, 22 end-of-line spacing, 17 metal spacing,
13 cut spacing, on M2 to M5) lay in two spots, about 60 at x 70 to 75 um,
y 60 to 65 um, and the rest near x 55, y 40 to 55 um. The one left is an M3
spacing violation between ``_029622_`` and VSS at (71.09, 57.22) um, at the
edge of the first spot. The routing had passed 2 h 50 min and was still
iterating when this record was written.

The two spots are not dense in cell area (54% and 45% of the site area in
5 um and 5 by 15 um windows of ``5_1_grt.odb``, against 69% and 78% in two
windows elsewhere), but are pin-dense: 117 cells with 503 pins on 309 nets
in the first window and 284 cells with 1,326 pins in the second, most of
them unnamed logic gates and ``place*`` buffers. Which unit they belong to
was not traced.
