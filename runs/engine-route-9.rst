engine-route-9: clock tree and global routing of engine-place-6
===============================================================

``make engine-cts`` and ``make engine-grt``, eight threads, on the placement
of engine-place-6 with the split clock gates of engine-cts-4 (868 copies,
991 gates in all) and the clock slew repair restricted to leaf nets.

=============================== ================================ ==============================
figure                          clock tree (6 min 2 s)           global routing (21 min 52 s)
=============================== ================================ ==============================
setup before repair, slow       -102.4 ps, 149 endpoints         28 endpoints
setup after repair              +4.25 ps                         +9.9 ps; +9.8 ps in the stage's
                                                                 report after the last
                                                                 incremental routing
hold before repair, fast        4,466 endpoints                  441 endpoints
hold after repair               met with the 8 ps margin,        met with the 8 ps margin,
                                3,345 hold buffers               416 hold buffers
clock slew repair               buffer halfway from the port,    —
                                one leaf net
overflow                        —                                0 (M2 47.8%, M3 58.4%,
                                                                 M4 42.0%, M5 39.2%)
``repair_design`` (20% slew     —                                1,059 buffers on 368 nets,
and 10% capacitance margin)                                      375 slew and 32 fanout
                                                                 violations
design area                     —                                16,563 um², 60%
=============================== ================================ ==============================

Clock latency of the tree database in a session of its own with placement
parasitics (rising edge, register and macro clock pins, from the clock
port), read before this run's slew repair was restricted:

========= =============================================== ======================
corner    min / p1 / median / p99 / max (ps)              worst clock pin slew
========= =============================================== ======================
SS        267.2 / 278.3 / 295.0 / 326.7 / 340.7           56.3 ps
TT        203.2 / 212.1 / 224.5 / 249.9 / 263.8           40.2 ps
========= =============================================== ======================

Against engine-route-8 (271.8 to 509.0 ps at SS in its slow view) the
latest register comes 168 ps earlier. At TT no clock pin is near sign-off's
60 ps. The hold repair after the tree is mostly on the row and control
inputs, whose minimum input delay of 0 ps counts from the mean clock
arrival, so every input needs about 50 to 65 ps of delay at the fast corner
against the latest registers, the derates and the margin.

A first global routing of an earlier tree database of this session showed
hold at -120.4 ps on scan paths and was stopped (see engine-cts-4).
