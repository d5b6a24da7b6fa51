engine-route-7: global routing with the clock on M4 and M5
==========================================================

Global routing of engine-cts-3 with the clock on M4 and M5 and
``scan_enable`` out of the repair ended without overflow, eight threads, pin
access 371 s, routing 243 s::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2        543040   266717     49.12%        0 /  0 /  0
    M3        778059   462277     59.41%        0 /  0 /  0
    M4        596980   248469     41.62%        0 /  0 /  0
    M5        575309   232739     40.45%        0 /  0 /  0

=========================== ================== ==================
figure, global-route        engine-route-6     engine-route-7
parasitics                  (clock M2 to M5)   (clock M4, M5)
=========================== ================== ==================
setup before repair         -102.9 ps, 1,107   -66.5 ps, 447
                            endpoints          endpoints
setup after repair          -38.5 ps, 43       -39.2 ps, 32
hold before repair          1,769 endpoints    803 endpoints
hold after repair           stopped at -73.8   met with the 8 ps
                                               margin (+0.2 ps)
repair time                 stopped after      2,906 s
                            about 45 min
=========================== ================== ==================

The stage's report, after the last incremental routing, gives setup
-78.07 ps and -1,988 ps in total at the slow corner, at the code bank's
inputs from ``u_load_buffer.read_pointer``. Its launch clock passes eleven
delay buffers (about 200 ps) ahead of the root of the ungated register tree,
which the tree builder added to balance that tree against the deepest
clock-gated branch. The setup skew reported is 269.7 ps. Ten pins are over
the 150 ps slew limit by up to 2.2 ps, the clock input among them.

Detailed routing of this database stopped in its first iteration, at 20%,
with 19 DRT-0255 errors ("Maze Route cannot find path") in route boxes
between x = 8 and 12 um and y = 160 and 235 um, beside the pins of the west
filter banks, after 14.6 minutes and 22 GB. Pin access had warned for every
filter bank pin that no routing track passes through its centre. The
fakeregfile's M4 pins lie on every third M4 track when the macro's origin is a
multiple of 48 nm; the filter banks stand on the row grid at y = 99.42 +
33.6 k um, 12 nm off. A hook before detailed routing now moves every
off-track macro onto the tracks (all eight filter banks by -12 nm, inside
their 0.54 um halo) and builds the supply grid again; in a test session the
grid and macro checks passed and the macro grid gave the same 112 PDN-0110
warnings as at the floorplan (commit ``1da2603``). The floorplan script itself
still places the banks on the row grid.
