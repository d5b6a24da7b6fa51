engine-place-4: placement after the timing rework
=================================================

The RTL of the timing rework (engine-place-2) was synthesized and placed by the
engine flow: 65,073 cells with 11,752 flip-flops, 9,058 um² of cells at
synthesis, a core of 103.9 x 263.5 um at a starting utilization of 51.8%, and
15,661 um² (57% of the core) after repair. Global placement ended at an
overflow of 0.193. The reports after detailed placement and after timing
repair gave::

    detailed place report_wns        wns max 0.00
    detailed place report_tns        tns max 0.00
    worst slack max 17.08
    place repair timing hold_violation_count   hold violation count 0

Setup is met at the slow corner with ideal clocks, 17 ps of margin on a
909 ps period, which is the placed-timing target of this stage (within 5%).
The worst setup paths start at ``row_req_ready`` (into the request queue's
clock gates) and at the phase register (``accept_cycle``). Hold slack with
ideal clocks is +9.7 ps; hold is judged for real only after the clock tree.

============= ================ ===============
figure        engine-place-2   engine-place-4
============= ================ ===============
WNS (ps)      -83.8            +17.1
TNS (ps)      -9,355           0
cells         67,369           65,073
placed area   15,280 um²       15,661 um²
core height   258.1 um         263.5 um
============= ================ ===============

The layout picture of this run is ``runs/engine_placed.png``.
