engine-fix-1: the last repair of engine-route-17, signed off
============================================================

``make engine-eco-fix ENGINE_CORES=8``, then ``make engine-gds engine-views
ENGINE_CORES=8``, on engine-route-17's ECO database (``5_5_eco_route.odb``
and the extraction that its session wrote, ``5_4_eco_after.spef``), with the
flow of this commit. The stages before it were not run again (their stamps
matched). Log files are in the build folder, not in the repository.

Why
---

Sign-off on engine-route-17's final database read setup -9.76 ps at SS on 6
input endpoints and slew up to 214.4 ps on 11 pins (engine-route-17.rst).
Read on that database with the routed parasitics (an own OpenROAD probe, not
sign-off):

- Every setup miss ran from ``row_req_ready`` or ``row_data`` through two or
  three hold buffers (HB4xp67 at RVT, about 100 to 120 ps each at SS) to one
  register, and kept 52 to 59 ps of hold slack at FF (sign-off's own FF
  report: +59.3 ps on ``row_data[569]`` to ``stage0_code[429]``).
- Eight slew pins were the loads of ``eco_slew_37615``, the BUFx6f that the
  ECO's slew repair inserted halfway between a driver and the centroid of
  the far loads. Its own output slew was 59.5 ps, but its eight loads lie
  about 20 um apart around it, on 25 fF of wire, and the far ones read 193
  to 214 ps (62 ps of wire delay to ``_073733_/A``).
- ``local_reset_n``'s D input was behind the ECO's hold buffer
  ``hold37656`` (HB4xp67), which stood halfway, 35 um from the register: 176
  ps on its own wire.
- ``load_ready`` (154.4 ps): its BUFx3 drove 21 fF, mostly wire to the port.

What the repair does (``flow/gse_engine/eco_fix.tcl``)
------------------------------------------------------

On the routed database and its extraction, in one session:

- Slew: every signal net with a load over 140 ps is split or its driver is
  moved, from the net's own geometry. A net with several loads gets a
  second buffer at the centroid of its far group of loads (two groups by
  location), and a buffer that drives it moves to the centroid of the rest
  and the new buffer. A hold cell with one load moves next to the load. Any
  other buffer with one load moves halfway between its own driver and the
  load and is sized to BUFx6f.
- Setup: on every path under +10 ps, each hold cell is swapped for the
  slowest hold cell (HB1 to HB4 at RVT, LVT or SLVT) that brings the
  endpoint to +10 ps while the worst hold through the cell stays at +15 ps
  or more; if none does, the one with the best setup under that rule.
- Only new, resized and moved cells move in legalisation; the changed nets
  lose their wires, and ``eco_fix_route.tcl`` routes them among the kept
  wires (``eco_route.py`` would release the nets of pins without access).

Its log:

- ``FLW-0100 fix_before: setup -4.5 ps, hold 4.7 ps, slew violations 11``
- ``FLW-0243 3 signal nets with a load over 140.0 ps``;
  ``eco_slew_net_37614: 3 of 8 loads get a buffer at 39.76 48.927``;
  ``eco_slew_37615``, ``hold37656`` and ``place12569`` moved,
  ``place12569`` sized to BUFx6f.
- ``FLW-0248 10 hold cells swapped for setup``, each HB4xp67 from RVT to
  LVT. For example ``hold37672`` took ``u_request_queue.port_valid[0]`` from
  -4.5 to +20.1 ps with 44.2 ps of hold through it, and ``hold37658`` took
  ``stage0_code[429]`` from -4.5 to +29.1 ps (45.6 ps); the least hold left
  through a swapped cell is 38.0 ps.
- ``FLW-0210 14 cells changed, 27 nets changed``. Two nets beside the
  repair, ``_052667_`` and ``net37562``, lost their wires in the
  incremental global routing and were routed with the rest (``FLW-0214``).

Routing: 29 nets among the kept wires at eight threads, in the first
attempt. The violations after each iteration were 207, 32, 8, 7, 7 and 0,
in 25 min 43 s (peak 28.2 GB). The block has 714,924 um of wire and
1,014,668 vias. The session's own extraction then read ``FLW-0100
fix_after: setup 8.7 ps, hold 4.6 ps, slew violations 0, capacitance
violations 0``.

Sign-off
--------

``signoff run signoff/gse_engine.toml -j 8 --record`` on the final
database, every check, 36 min:

``SIGNOFF PASS gse_engine: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``

- slack 36 of 36: setup +4.398 ps at SS in func, hold +2.343 ps at FF (SS
  +24.3 ps, TT +14.8 ps); shift +5.17 ns setup.
- electrical 19 of 19 (no slew, capacitance or fanout miss at any corner).
- routing 6 of 6, drc 3 of 3 (the deck ran on 60 of the die's 297
  windows, as sign-off draws them; 23,934 markers lie in 13 rules that
  stock blocks break too, which sign-off does not judge), lvs 7 of 7 (the
  kit has no LVS deck: metal traced to the cells' pins).
- clocks 10 of 10, ir (0.62%, 4.35 mV), power (129.1 mW in the workload),
  gatesim 18 of 18, equiv, rtl, sdc, exceptions, constrained, crossings,
  bench, coverage (100% lines and branches), mutants (96.7%, one listed
  survivor) and the rest pass.
- The three pending rows of the engine (``gse_engine:slack``,
  ``gse_engine:electrical``, ``gse_engine:routing``) were removed before the
  run. ``runs/signoff.csv`` holds its figures (``--record``).

Checks on bad inputs
--------------------

The repair's two checks on the slew report stop the session. Each was seen
to stop once, in a session that loaded the same database and replaced
``report_check_types`` with one that prints a single bad line
(``scripts/bad_inputs/eco_fix_slew_report.tcl``, whose header gives the
command; the run's copy had the same body):

- a violator line in another format: ``FLW-0242 1 violator lines of
  report_check_types not read``;
- a violator that names no pin or port (``no_such_cell/A1``): ``FLW-0241
  slew violator no_such_cell/A1 is neither a pin nor a port``.

What stays weak
---------------

- The hold at FF inside the engine is +2.3 ps, under the 4 to 6 ps that
  flat timing took off inside a block on trial-15; flat timing has not run
  on this engine.
- The ECO's own slew repair (``eco_slew.tcl``) still places its buffer
  halfway to the far loads' centroid; this run's repair had to undo that on
  one net. It was not changed, so that the ECO's stage stays as it ran.

Picture: ``engine-fix-1.png`` (``flow/gse_cluster/picture_routed.tcl`` on
``6_final.odb``; supplies hidden).
