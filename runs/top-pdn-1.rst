top-pdn-1: M5-to-M8 via stacks of the strip grid
================================================

Sign-off drc of top-route-7 failed with 729 markers of M6.W.2 and 129 of
V7.M7.EN.1. Each M6.W.2 marker is 1.536 um tall and sits on an M5 strap
(x = 2.7 + 5.4k um, the VDD and VSS straps 0.192 um apart) under an M8 strap
of the strip (y about 2 to 7, 13 to 18, 23 to 28 and 34 to 39 um), along the
whole strip. The grid's DEF defines ``VIA56_20_1_78_78`` for these stacks,
whose M6 landing is 0.046 by 1.536 um: ``add_pdn_connect -layers {M5 M8}``
fills the full height of the 1.6 um M8 strap with cuts, and the deck allows
at most 0.64 um of vertical width on M6.

Fix
---

The M5-to-M8 connection in ``flow/gse_cluster/pdn.tcl`` now takes
``-max_rows 8``, which lands 0.600 um of M6. That width is under the limit
and is none of the widths that M6.W.3 forbids.

Check on a floorplan window
---------------------------

The grid alone was built by pdngen on the tapcell database of a top run to
global routing on engine-route-10's views (a scratch build, the same
figures as top-route-8 at global routing), once with the old grid and once
with the new, and each was written as DEF. The top cell's shapes in the
window x 150 to 260 um, y 0 to 42 um (which holds the top-route-7 markers at
x 160 to 176 um) were streamed to GDS through the platform's layer map,
layers M4 and up were kept, and the platform's KLayout deck ran on them
with four threads. The scripts of this check stayed in the scratch build and
are not committed.

============ ======= ============ ============ ============
grid         M6.W.2  V5.M6.AUX.2  V7.M8.AUX.2  V4.M5.AUX.2
============ ======= ============ ============ ============
old          160     3,200        4,536        6,080
eight rows   0       1,280        2,456        6,080
two rows     0       320          1,496        6,080
============ ======= ============ ============ ============

The AUX.2 classes are auxiliary layers of the deck that the engine's report
shows in large numbers too; they are not the rules that failed sign-off.

Not checked
-----------

- The V7.M7.EN.1 markers (y 38.284 to 38.316 um) sit where top-route-8's
  routed database has a 21-row V7 array over a 20-row V6 array whose landing
  starts 32 nm higher. The window above did not show that marker with the old
  grid, so its cause is not confirmed; an eight-row stack no longer reaches
  the strap's edge, but only a sign-off drc of a routed top can show it.
- Layers below M4 and the whole strip were not checked: the strip with all
  layers passed 11 GB and was stopped beside the engine's routing.
- No top has been routed with the new grid, and neither drc nor ir of
  ``signoff run`` has been run on it.
- Each stack now has 8 cuts a layer in place of 20 or 21, so its resistance
  rises from about 1.4 to about 3.5 ohm (the platform's via resistances).
  This is an estimate and was not run; ir of ``signoff run`` still cannot run
  on the top (see top-route-8).
