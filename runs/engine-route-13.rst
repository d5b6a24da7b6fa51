engine-route-13: the engine on the boundary RTL, routed clean by the ordinary flow
==================================================================================

``make engine-gds engine-views ENGINE_CORES=8`` in a clean clone of
``8c2115a`` with an empty build folder (the first step of ``make
signoff``), after a restart at global routing for ``816eaf6`` (a comment in
the stage's settings broke the stamp's quoting). The RTL is rtl-boundary-1's,
the constraints carry the port budgets of port-budgets-1, and the floorplan
and trees are engine-fp-12's: rows 2.16 um short of every macro pin edge,
the planned ``scan_enable`` tree, and the trunk's double spacing. The slew
repair after global routing now runs in the stage's hook with congestion
allowed (``SKIP_INCREMENTAL_REPAIR``), since the stock repair stopped on
GRT-0116 at one gcell of overflow in engine-fp-12.

Flow figures
------------

================================ ====================== ======================
figure                           engine-route-11        engine-route-13
================================ ====================== ======================
cells after synthesis            65,074                 64,939
setup after the tree (SS)        +5.2 ps                -33.5 ps (TNS -55.9)
``core_clk`` insertion, tree     254.6 to 341.3 ps      231.0 to 294.0 ps
hold buffers at the tree         2,149                  4,780
global routing overflow          0                      0
setup / hold after global route  see its record         +3.39 / +7.80 ps
``scan_enable`` worst slew, GRT  355.0 ps               88.5 ps (0 pins over
                                                        120 ps of 14,007)
insertion at global routing      241.8 to 311.7 ps      238.5 to 331.8 ps
                                                        (mean 269.2)
detailed routing                 1 h 11 min, 15 iter.   1 h 48 min, 0
                                                        violations, 29.0 GB
extracted, before the ECO (SS)   -31.0 / -0.126 ps      -5.3 / -7.0 ps,
                                                        71 slew pins
================================ ====================== ======================

The two M4 shorts at the filter bank regfile's ``wdata_in[34]`` pin, which
engine-eco-6 and engine-eco2-7 ended with, are gone: the ordinary detailed
routing ended with no violation and no antenna violation. Its iterations
fell 41,599, 12,794, 12,598, 1,159, 740, 448, 324, 229, 111, 100 and then to
0, against 35,803, 9,363 and 8,437 in engine-route-11's first three.

The latest register at global routing, ``event_filter_hits[3]`` at
331.8 ps, sits on the leaf of event registers by the south edge that
engine-fp-12 found late.

Slew after global routing
-------------------------

Global routing ended with 63 pins over 150 ps at SS, the worst 427 ps on
``net24379`` (a ``BUFx5`` to 13 loads in the merge network). Extraction
read 71, the worst 460 ps on the same net. The timing repair after the slew
repair removed 14 buffers (``UnbufferMove``); whether those removals made
these nets slow was not read. The ECO on the extracted wires buffers them
(``eco_slew.tcl``).

ECO
---

The ECO changed 293 cells: slew buffers on 17 nets from the extracted wires,
6 more slew repairs, 222 hold buffers, and it removed the wires of 296 nets.
Incremental detailed routing (``eco_route.py``) then kept every other wire:

- attempt 1, 1,151 nets to route, stopped after about five minutes on
  ``[ERROR DRT-1231] Pin u_load_buffer.g_entry\[0\].entry\[4\]$_DFF_P_/SE
  does not have access point``, a scan flop's enable on a net that the ECO
  left alone;
- attempt 2, with that net's wire removed as well (1,152 nets), passed the
  point where attempt 1 stopped. Its iterations fell 16,214, 6,223, 4,963,
  3,608 and 3,135, about nine minutes each, against the full routing's
  41,599, 12,794 and 12,598 at about 12 minutes each; it was still routing
  when this record was written.

Why the incremental routing starts with thousands of violations for a
change of 293 cells was not read; one possible cause, not checked, is kept
wires over the sites where the new cells now stand.

Not run
-------

The ECO's routing to its end, the final report, the views, and ``signoff
run`` on this engine.
