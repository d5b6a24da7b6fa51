Engine implementation
=====================

``gse_engine`` is hardened once with OpenROAD-flow-scripts on ASAP7 and placed
six times by the top. Its flow is in ``flow/gse_engine`` and its constraints in
``constraints``. The macros have a typical view only, so every timing figure
here is an estimate, and each figure names the run that made it.

Constraints
-----------

The flow reads ``constraints/gse_engine.sdc``. Sign-off reads one file for
each mode, ``constraints/gse_engine.func.sdc`` and
``constraints/gse_engine.shift.sdc``. All three are in ps and fF.

============================ ============ ============ ==============================
setting                      flow         func         shift
============================ ============ ============ ==============================
``core_clk`` period          909          909          10,000
uncertainty, setup and hold  27 and 10    27 and 10    27 and 10
``scan_enable``              free         held at 0    held at 1
scan port budgets            620 / 675    620 / 675    4,000 / 4,675
============================ ============ ============ ==============================

The flow leaves ``scan_enable`` free so that hold repair also sees the shift
paths into the ``SI`` pins. Every mode derates cells and nets by 5% early and
late, and the context and filter banks by 10% on top of that, because their
Liberty views are typical only. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and
outputs load 5 fF, as at the top. The maximum transition is 150 ps and the
maximum fanout 32.

Port budgets
~~~~~~~~~~~~

Budgets count from the mean clock arrival at the registers (``at_mean_arrival``
of the sign-off's SDC helper). They are derived from the top's layout in
*Plan*, "Engine port budgets", and ``signoff/gse_engine.toml`` holds the
engine to them in both modes. The flow and the functional mode carry the same
budgets, and shift mode differs only at the scan ports.

Synthesis
---------

======================== ========================================== =================================================
setting                  value                                      reason
======================== ========================================== =================================================
``CORNER``               ``WC``                                     the platform's default is the fast corner
``ASAP7_USE_VT``         ``LVT SLVT RVT``                           LVT maps the logic, SLVT is left to timing repair,
                                                                    and RVT holds the driving cell and the clock gate
``DONT_USE_CELLS``       platform list, ``DFFHQx4``, and for        ``DFFHQx4`` has no scan twin; given on make's command
                         synthesis also SLVT and RVT                line because the platform sets it with ``=``
``ADDER_MAP_FILE``       empty                                      the stock adder map is slow at this clock
``SYNTH_ARGS``           ``-noabc -nofsm``                          ``-noabc`` made no difference in cells or area;
                                                                    without ``-nofsm`` synthesis recoded
                                                                    ``stage6_old_position`` into 16 registers that
                                                                    sign-off's rtl check cannot pair (engine-route-8)
``SYNTH_HIERARCHICAL``   0                                          instance names keep the hierarchy, which the
                                                                    macro placement reads
======================== ========================================== =================================================

The first synthesis of the engine RTL gave 85,135 cells (9,139 of them ABC
buffers) with 10,437 flip-flops. The RTL of runs engine-place-1 to 3 gave
67,369 cells (6,869 ABC buffers) with 10,432 flip-flops, and that of
engine-place-4 65,073 cells with 11,752 flip-flops, 9,058 um² of cells by their
LEF size. Every count is well above the planned 25,000, so the beam depth
stays 16 under the sizing rule of *Plan*, "Beam depth".

Floorplan
---------

The engine is 105 um wide, which the top's clock trunk depends on, and its
height follows from the synthesized cell and macro area at the starting
utilization of 52% (``flow/gse_engine/outline.tcl``, run before the floorplan
is made). The core lies 0.54 um inside the die on every side.

=========================== ============== ==========================================================
size                        engine-place-4 derivation
=========================== ============== ==========================================================
core width                  103.896 um     105 − 2 × 0.54, down to whole sites (0.054 um)
cells at synthesis          9,058 um²      LEF area of the synthesized netlist
macros                      5,136 um²      8 × 16.72 × 21.6 and 8 × 8.36 × 33.6
core height                 263.52 um      (9,058 + 5,136) / 0.52 / 103.896, up to four rows (1.08 um)
die                         105 x 264.6    core plus margins
utilization at the start    51.84%         cells and macros over the core
=========================== ============== ==========================================================

Macro placement
~~~~~~~~~~~~~~~

``flow/gse_engine/macros.tcl`` finds the banks by master, sorts each kind by
instance name, and derives every position from the core. Every bank is R0 or
MY and fixed. Rows are cut 0.54 um above and below every macro and
2.16 um beside it. The outer side of every bank lies on the core's edge, so
the cut leaves a channel free of cells in front of each pin edge, where the
pin wires turn onto their M4 tracks. With 0.54 um, every M4 track in front
of a filter bank's 208 pins carried a pin wire, and the vertical escapes
shared the channel's 11 M5 and 15 M3 tracks with long wires running along
the bank, so one ``wdata_in`` net of ``u_filter.g_bank[5]`` detoured over
the regfile on M5 and shorted its M4 obstruction twice (engine-eco-6,
engine-eco2-7). The 2.16 um channel holds 45 M5 and 60 M3 tracks. Every
macro is then
moved onto the M4 tracks by less than half a pitch (``macro_tracks.tcl``):
the pins lie on every third M4 track, and off the tracks the router found
no way into them (engine-route-7).

* The filter banks stand in two columns of four (134.4 um tall) that hang from
  the north band, the west column mirrored with its pins facing east at the
  core's west edge, the east column at R0 with its pins facing west at the
  east edge.
* The north band is the top 28.38 um of the core, under the row pins, and
  holds no macro.
* The context banks stand in two columns of four under the filter columns,
  the west column mirrored at the core's west edge and the east column at R0
  at the east edge, so that their pins face the middle. The banks of a column
  stand two rows (0.54 um) apart: stacked without a gap, the wire to the
  lowest pin of each bank passed within the M4 spacing of the next bank
  (engine-route-8). The middle is about
  70.5 um wide between the context columns and 87 um between the filter
  columns, and holds no macro.
* The rest of the south of the core, at least 11 um under the context
  columns, is left to the load and result logic.

The three floorplans before this one, with the context banks in the middle of
the engine, did not route (engine-route-1 to 3); this one overflowed 23 times
less in global routing of the placed engine (engine-route-4).

Pins
~~~~

``flow/gse_engine/pins.tcl`` places every pin from the port list on M5
(0.024 x 0.24 um), spread evenly on every third M5 track, 0.144 um apart, and
fails on a port that has no side. Because the top places the engines on a
0.432 um grid, the engine's M5 tracks are also the top's.

====== ===== ======================================================================= ===============
edge   pins  order, west to east                                                     span (um)
====== ===== ======================================================================= ===============
north  708   ``row_data[0]`` to ``row_data[677]``, ``row_valid``, ``row_ready``,      1.596 to 103.404
             ``row_req_valid``, ``row_req_ready``, ``row_req_data[0]`` to ``[25]``
south  589   ``core_rst_n``, ``cfg_expansion_limit``, ``load_valid``,                 9.852 to 95.100
             ``load_ready``, ``load_id``, ``load_entry``, ``load_code``,
             ``result_valid``, ``result_ready``, ``result_id``, ``result_index``,
             ``result_distance``, ``event_*``, ``scan_enable``, ``scan_in``,
             ``scan_out``, each bus in ascending bit order
====== ===== ======================================================================= ===============

``core_clk`` sits at 52.476 um, the middle of the south edge, where the top's
tap lands, with two free slots on each side.

Power grid
~~~~~~~~~~

========== ============================================ =============================================
layer      shapes                                       purpose
========== ============================================ =============================================
M1, M2     0.018 um rails on every row                  standard cells
M5         VDD and VSS straps, 0.12 um wide, 0.072 um   carry the rails up and cross the macros'
           apart, every 5.4 um                          horizontal M4 stripes, joined by a macro grid
M6         straps 0.288 um wide, every 5.4 um           the engine's supply pins, which the top joins
                                                        from M7
========== ============================================ =============================================

Signals route on M2 to M5 (``MAX_ROUTING_LAYER`` M5). The static IR drop of
the engine (limit 1%) has not been measured yet.

Scan
----

``flow/gse_engine/scan_swap.tcl`` replaces every flip-flop after the floorplan
is made, because ``scan_replace`` does not run on ASAP7. Synthesis maps every
flop to ``DFFHQNx*``. Its twin ``SDFHx*`` of the same size and threshold has
only ``QN``, and both give ``QN = !D``, so ``D``, ``CLK`` and ``QN`` carry over
and ``SE`` joins ``scan_enable``. A flop with a true ``Q`` output would get
``SDFHx4`` and an inverter, and any other sequential cell stops the flow.

``flow/gse_engine/scan_stitch.tcl`` stitches eight chains after global
placement. Each chain first takes the free flop nearest its ``scan_in[i]``
pin as its first flop and the free flop nearest its ``scan_out[i]`` pin as its
last, since all sixteen scan pins stand between x 93 and 95 um on the south
edge: with columns alone, chain 0 ended about 75 um west of its pin behind
four repeaters and missed the port's 0.675 ns output budget by 8.19 ps after
routing (engine-route-15). The other flops are cut into eight columns of
equal count, west to east, and chain ``i`` climbs the west half of column
``i`` and comes down its east half between its two end flops. On
engine-route-15's placement the end flops lie 8.4 to 13.1 um from their
pins. Each chain starts at a buffer on ``scan_in[i]`` and ends at a buffer
that replaces the tie cell on ``scan_out[i]``. Every ``SDFH`` inverts from
``SI`` to ``QN``, so a bit shifted through a chain of ``N`` flops arrives
inverted when ``N`` is odd. In engine-place-4 the 11,752 flops formed eight
chains of 1,469.

Flow checks
-----------

The flow stops, and so does CI, when any of these fails.

=============================== ==================== ===================================================
check                           stage                how
=============================== ==================== ===================================================
constraint that matches nothing floorplan            the SDC is read again with every "not found"
                                                     warning of the timer counted as an error
illegal macro                   macro placement,     orientation R0 or MY, fixed, inside the core,
                                global placement     no overlap
unconnected supply              power grid,          every supply pin on a net, and ``check_power_grid``
                                detailed placement   on VDD and VSS (fixed cells only before
                                                     detailed placement)
unconstrained endpoint          global placement     unconstrained paths of the timer, clock pins aside
=============================== ==================== ===================================================

``scripts/check_floorplan.py`` then holds the placed engine and the flow's
settings to the floorplan and scan targets: the starting utilization of 52%
(within one point) and the width of 105 um, the two filter columns and the two
rows of facing context pairs with their channels, the north and south bands,
R0 and MY only, the pin sides and bit order, ``core_clk`` at the middle of
the south edge, signal pins on M1 to M5 and supply pins on M6 only, every
flop a scan flop in one of eight chains of balanced length from
``scan_in[i]`` to ``scan_out[i]``, and every ``SE`` driven from
``scan_enable``.

Running
-------

The top ``Makefile`` includes ``flow/gse_engine/rules.mk``.

========================= ================================================================
target                    result under ``build/flow_engine/results/asap7/gse_engine/base``
========================= ================================================================
``engine-synth``          ``1_synth.odb``
``engine-floorplan``      ``2_floorplan.odb``: outline, pins, scan cells, macros, taps, grid
``engine-place-gp``       ``3_3_place_gp.odb``: global placement and scan chains (CI)
``engine-place``          ``3_place.odb``: resized, legalized and timing repaired
``engine-cts``            ``4_cts.odb``: clock tree, macro clocks joined, repair at both corners
``engine-grt``            ``5_1_grt.odb``: global routing and its repair
``engine-route``          ``5_route.odb``: detailed routing and fill cells
``engine-eco``            ``5_4_eco_grt.odb``: repair on the extracted routed wires
``engine-eco-route``      ``5_5_eco_route.odb``: its detailed routing
``engine-eco-fix``        ``5_6_fix_grt.odb``: the last repair on the ECO's routed block
``engine-eco-fix-route``  ``5_6_fix_route.odb``: its detailed routing
``engine-final``          ``6_final.odb``, ``.v``, ``.def``, ``.spef`` from ``5_6_fix_route`` (or
                          ``ENGINE_FINAL_SOURCE``, such as ``5_5_eco_route`` or ``5_route``)
``engine-tree-views``     the views of ``4_cts`` in ``cts4_views/``
``engine-gds``            ``6_final.gds``
``engine-views``          ``gse_engine.lef`` and ``gse_engine_{fast,typical,slow}.lib``
``engine-placed-views``   the same views of ``3_place`` (or ``ENGINE_PLACED_SOURCE``) in
                          ``placed_views/``, for a top that starts early
``engine-check``          runs ``scripts/check_floorplan.py`` on ``3_3_place_gp.odb``
``engine-image``          ``build/flow_engine/engine_placed.png`` of the placed engine
========================= ================================================================

Each stage depends on a stamp under ``build/flow_engine/stamps`` that is
rewritten only when the hash of the stage's inputs changes (its scripts, the
SDC, the RTL for synthesis, and its own sections of ``config.mk``), so a build
folder older or newer than the checkout is judged by content, never by date.
Each layout stage runs at the thread count that the final engine
(engine-fix-1) was built with, since OpenROAD's results repeat only at a
fixed count: ``ENGINE_PLACE_CORES`` (12) from synthesis to global routing,
``ENGINE_ROUTE_CORES`` (10) for detailed routing and the ECO,
``ENGINE_FIX_CORES`` (8) for the last repair, the final report, the GDS and
the final views, and ``ENGINE_ROUTE_VIEW_CORES`` (6) for the routed views
before the ECO. ``ENGINE_CORES`` (6 unless given) sets the rest, and
``ENGINE_GP_TIMING_DRIVEN=0`` turns off the timing-driven mode of global
placement, for CI, which also sets ``ENGINE_PLACE_CORES=8``.

Clock tree
----------

Synthesis gives 123 clock gates (``gse_clock_gate``, one ``ICGx1`` each), and
most of them reach registers all over the engine: the stage 2 gate clocks
1,006 registers in a box of 79 x 231 um, a slot gate 36 registers over 110 um.
The stock tree builder then built a subtree from each gate's place to all its
registers and delayed the ungated registers to match the deepest one, so the
registers lay 271.8 to 509.0 ps behind the clock pin at the slow corner
(engine-route-8).

``pre_cts.tcl`` therefore does the following before the tree is built:

1. Every macro pin on a net that clocks flip-flops is moved to a net of its
   own, so that the builder does not give the macros a tree apart from their
   registers.
2. Each gate is split (``clone_gates.tcl``). Its registers are cut in halves
   along the longer side of their box until a part has at most 24 registers
   and spans at most 30 um in width plus height, and each part gets a copy of
   the gate at its centre, fed by the same clock, enable and test enable. A
   copy has the function of the original, so no register's next state
   changes.
3. Every gate becomes ``ICGx4`` in SLVT, which drives its part directly.
4. The clock wires are estimated on M5.

Only the clock port's net gets a tree (``CTS_ARGS`` with ``-clk_nets
core_clk``), built from SLVT buffers (``BUFx12f``, ``BUFx8``, ``BUFx4f``);
the gates are its sinks. ``post_cts.tcl`` then gives each macro clock pin a
copy of the nearest leaf buffer of the ungated tree, fed from that buffer's
input, reads the constraints again with the tree built, gives every leaf
net with a clock pin over 57 ps of slew at the slow corner a copy of its
driver beside the slow pins (``clock_slew.tcl``), frees the hold buffers (``HB*xp67``) that the platform
bars, and repairs setup and hold at the slow and fast corners together with
margins of 5 and 8 ps. A false path from ``scan_enable`` holds for this
repair only, since both sign-off modes hold that port by case analysis. From
the tree on, the flow reads both corners (``CORNERS = slow fast``); placement
keeps the slow corner alone.

The trials that chose these settings are in engine-cts-4.

Routing
-------

``pre_global_route.tcl`` takes the tree's double-spaced rule off the clock
nets, since with the rule on every clock net they took most of the
north-south tracks over the context column (engine-route-3), and gives
double spacing at the minimum width (rule ``clock_trunk``) to the trunk
alone, the clock nets whose loads are all clock buffers. The deck refuses a
width of an even multiple of the minimum (M4.W.3, M5.W.3), so the rule
doubles only the spacing. The clock stays on M4 and M5: on M2 and M3 the
tree's branches had twice the resistance it was built for (engine-route-6).
It also sets a false path from ``scan_enable`` for the
flow's repair only; both sign-off modes hold that port by case analysis.
``scan_enable`` reaches every scan flop and every clock gate copy, about
12,750 pins. Placement buffered it for fanout, and the gate copies made
ahead of the tree stay on their original's branch, so at the tree's stage
the estimate already showed 1,280 ps at a copy's ``SE`` (engine-route-11's
tree), and the routed branches came out twice as slow as the global-route
estimate after its repair (engine-route-11: 78 pins over 150 ps, up to
352 ps). ``scan_tree.tcl`` therefore removes every buffer behind the port
before global routing and builds a planned tree:

============ ====================== ============= =============
level        loads                  span          driver
============ ====================== ============= =============
leaf         up to 24 pins          30 um         ``BUFx4f``
second       up to 12 leaves        50 um         ``BUFx6f``
third        up to 6 drivers        60 um         ``BUFx12f``
spine        third-level drivers    every 40 um   ``BUFx16f``
============ ====================== ============= =============

The spine runs up the engine 6 um east of its middle from the port, and
each of its buffers drives the next one and the third-level drivers
nearest to it in height. Every net above the leaves is typed as a clock net
for global routing, which keeps it on M4 and M5, and typed back as a signal
once it is routed, so that the clock repairs leave it alone. Delay on the
tree does not matter, since ``scan_enable`` is held at 0 in the functional
mode and shifts at 10 ns.

Global routing keeps its result when overflow remains
(``-allow_congestion``), so that the detailed router can judge it.

``pre_detail_route.tcl`` repeats the move onto the M4 tracks as a guard and
builds the supply grid again if any macro moved. ``pre_global_route.tcl``
also sets a slew margin of 30% and a capacitance margin of 15% for the
repair after global routing: at global routing ten pins were over the slew
limit and after extraction of the routed wires 629 (engine-route-8), and
with margins of 20% and 10% still 119 (engine-route-10).

The stock stage's own repair after global routing is skipped
(``SKIP_INCREMENTAL_REPAIR``): it routes its changed nets without allowing
congestion and stopped on GRT-0116 at an overflow of one in three gcells
(engine-fp-12). ``post_global_route.tcl`` makes the same slew and
capacitance repair first, with congestion allowed, and then repairs the
tree on the global routes: an upper-level clock net whose far loads are over 80 ps and
lie more than 60 um from its driver gets a BUFx12f halfway to them
(``eco_clock.tcl``), and a leaf clock pin over 57 ps gets a copy of its
driver beside it (``clock_slew.tcl``). Setup is then repaired to a margin
of 15 ps with buffers kept, the slew repair runs again, and hold is
repaired to a margin of 12 ps. In engine-route-10 these repairs came only
after routing, and the repaired block could not be routed again within a
session (engine-eco-3, engine-eco-4); with them at global routing the port
skew passes sign-off (engine-route-11).

The margins follow engine-route-13, which lost 9 ps of setup and 15 ps of
hold between global routing and extraction. Inside the hook every hold
buffer routes its nets again, about 3 s a buffer, so a larger hold margin
(20 ps, 8,791 endpoints short) did not finish. The hook's last round also
leaves slow nets behind its incremental routing (engine-route-14: 25 pins
over 150 ps, setup -12.39 ps). A session of its own on the final global
routes (``grt_repair.tcl``) therefore repairs slew, setup, hold and setup
again, outside the incremental routing, and routes the changed nets once
at the end: engine-route-14 came out at 0.00 ps of setup, +11.85 ps of hold
and no slew pin over 150 ps.

Global placement is routability-driven. Detailed routing of engine-route-10
needed 32 iterations (2 h 55 min at eleven threads), its later ones on one
patch of the merge network's multiplexers west of the east beam banks; with
routability-driven placement (engine-route-11) it needed 15 iterations and
1 h 11 min at ten threads. engine-route-14's ordinary detailed routing
(eight threads) stalled at about 150 violations in two pin-dense spots for
six iterations, fell to one (an M3 spacing between a signal net and VSS)
in its 28th iteration and kept that one through its 49th, about 1 h 40 min
more, when the session ended. The stage now stops after 30 iterations
(``DETAILED_ROUTE_END_ITERATION``), and the ECO routes again the nets that
the routing report still names (step 2 below).

The routed block can be repaired again on its extracted wires, since
extraction gives more slew than the global route's estimate does
(engine-route-8, engine-route-10, engine-route-11). ``make engine-eco`` and
``make engine-eco-route`` run it in three sessions:

1. ``eco_extract.tcl`` extracts the routed wires and writes the SPEF, and
   no database. Extraction reorders the wires that it reads and moves some
   of them (OpenROAD issue 11471, "extract_parasitics corrupts the routing
   it measures"), so a database written after it cannot be routed again.
2. ``eco.tcl`` first reads the detailed routing's report
   (``5_route_drc.rpt``, ``drc_nets.tcl``) and removes the wires of every
   signal net that it names, so that step 3 routes them again among the
   kept wires along their stored global routes. A missing report, a line
   or source it does not read, or a net not in the block stops the session;
   four bad reports were tried on engine-route-14's database and each
   stopped it (FLW-0133 to FLW-0136). Where a violation lies between one
   signal net and a supply net, the cell with that net's pin nearest it is
   mirrored about its vertical axis in place (``mirror_cells_at_supply_markers``),
   which takes the pin to the cell's other side, and all of its nets are
   routed again: the M3 spacing between ``_029622_`` and VSS that
   engine-route-14 and -15 ended on, and that a reroute of the net alone
   kept for eight iterations, stood at the D pin of ``_075826_`` beside a
   VSS via stack (engine-eco-route-1). It then reads the SPEF into both
   corners and repairs: the far loads
   of an upper-level clock net over 120 ps whose loads reach more than
   60 um from the driver get a BUFx12f of their own halfway to them
   (``eco_clock.tcl``); every signal net with a load over 125 ps on its
   extracted wires gets a BUFx6f halfway from its driver to its far loads
   (``eco_slew.tcl``: the global-route estimate that ``repair_design``
   reads had shown the ``scan_enable`` branches of engine-route-11 at about
   half their routed slew); leaf nets over 57 ps get a copy of their driver
   beside the slow loads (``clock_slew.tcl``); then, with the flow's
   dont-use list, ``repair_design``, and setup and hold repair with the
   flow's margins, the hold cells freed for the hold repair only. The
   timing repair works to the budgets of the routed database's SDC, which
   sign-off reads too. Every unchanged cell is
   locked while the new and resized ones are legalized.

   The incremental global routing runs in two windows, one around the
   slew repairs and one around the hold repair and the legalisation, each
   with congestion allowed (``-allow_congestion``), and the setup repair
   runs between them with sizing, Vt swaps and pin swaps only
   (``-skip_buffering -skip_gate_cloning``). ``global_route
   -end_incremental`` gives every net that it holds dirty a new global
   route and removes its detailed wires, and two things made that set far
   larger than the repair: the setup repair's trial moves, each undone,
   left the nets that they touched dirty, and without congestion allowed
   the router also rerouted the nets across the block's overflowed gcells
   for up to 30 rounds. In engine-route-15's ECO 694 nets lost their
   wires for 71 changed cells, 617 of them with unchanged pins, and the
   routing began at 14,731 violations (engine-eco-route-1). With the
   windows the same repair (39 slew splits, 5 resized cells, 2 pin swaps,
   27 hold buffers) leaves 147 nets to route, and every one of them was
   changed by the repair or named by the routing report.

   The changed nets are found by comparison with the routed block
   (``eco_wires.tcl``): new nets, nets whose pins differ (a swapped pin
   changes two nets of one cell, which the cells' masters and places do
   not show), and every net of a new, removed, resized or moved cell. Their
   wires are removed. The session then stops if any other signal net has
   no wires (FLW-0211) or any net without wires has no global route
   (FLW-0212); the first was seen to stop it on the previous ECO's
   database.
3. ``eco_route.tcl`` routes the changed nets among the kept wires of all
   others (``ENGINE_ECO_ROUTE=incremental``, the default). When the router
   stops on DRT-1231, a pin without an access point among the kept wires,
   ``eco_route.py`` adds the pin to a released list, whose nets then lose
   their wires as well, and starts the routing again from the repaired
   database, up to four times. engine-route-13's ECO stopped once so, on a
   scan flop's SE pin, and its second attempt went on past that point.
   ``ENGINE_ECO_ROUTE=full`` removes every signal wire and routes the block
   in full along the stored global routes, as engine-eco-6 did after kept
   wires were read back with about 52,000 violations (engine-eco-3). Either
   way the stage fails on any routing violation left, fills, checks
   supplies, writes ``5_5_eco_route.odb`` and only then extracts for its
   report.

4. ``eco_fix.tcl`` (``make engine-eco-fix``) is the last repair, on the
   ECO's routed block and the parasitics that ``eco_route.tcl`` extracted.
   It changes only the cells that its two rules name. Every signal net
   with a load over 140 ps is split or has its buffer moved, from the net's
   own geometry: a net with several loads gets a BUFx6f at the centroid
   of its far group of loads (two groups by location) and its driving
   buffer moves to the centroid of the rest; a hold cell with one load
   moves next to it; another buffer with one load moves halfway between its
   driver and the load and is sized to BUFx6f. On every path under +10 ps
   of setup, each hold cell is swapped for the slowest hold cell (HB1 to
   HB4, RVT, LVT or SLVT) that brings the endpoint to +10 ps while the
   worst hold through the cell stays at +15 ps or more. Unchanged cells
   are locked in legalisation, the changed nets lose their wires under the
   same checks as the ECO's (FLW-0211, FLW-0212), and ``eco_fix_route.tcl``
   routes them among the kept wires through ``eco_route.py``. On
   engine-route-17 the ECO's slew buffer had been put halfway to the
   centroid of eight loads spread over 20 um, whose wires brought the far
   ones to 214 ps, and the ECO's hold buffers left 52 to 59 ps of hold on
   input paths that missed setup by up to 9.76 ps; ``eco_fix.tcl`` swapped
   10 hold cells from RVT to LVT, split that net, moved three buffers and
   routed 29 nets clean, and sign-off passed on the result (engine-fix-1).

5. ``eco2.tcl`` (``make engine-eco2``) repairs the ECO's routed block once
   more on the parasitics that ``eco_route.tcl`` extracted, with the same
   steps and with setup and hold margins of 10 ps and 11 ps, and routes it
   in full again. engine-eco-6's full routing had taken its worst setup
   from +6.3 ps to +2.2 ps and its worst hold from the 8 ps margin to
   +0.4 ps, and left two shorts against a filter bank regfile. Routing only
   the shorted net again among the kept wires stopped at once (DRT-1231:
   with the other wires in place the router found no access point on a
   scan flop's SE pin). engine-eco2-7 ended with two shorts on the same
   net and 14 slew misses, and was not adopted.

``make engine-final`` copies the last repair's routed block
(``ENGINE_FINAL_SOURCE`` defaults to ``5_6_fix_route``, engine-fix-1), or
another stage's result (``5_5_eco_route``, ``5_route``, ``5_7_eco2_route``),
to ``6_1_fill.odb`` and runs the stock final report on it.

The views are written by ``views.tcl``, one corner in each session,
from the constraints without the driving cell. ``write_timing_model``
leaves the clock-gating checks at the clock gates' enables out of the
model: engine-route-11's slow view gave ``load_valid`` a setup of 239.9 ps
and ``result_ready`` 172.9 ps, from their paths to registers, where their
paths to clock-gate enables need 272.5 ps and 219.7 ps, and flat timing
missed those paths at the top by 25.3 ps and 33.5 ps while the top on the
views met them. ``gating_views.tcl`` therefore finds, after the model is
written, each input's worst setup and hold at any clock-gate enable, with
the clock at the port, the input at the clock edge and no uncertainty, and
``gating_arcs.py`` raises the view's setup and hold of that pin to them
(three pins: ``load_valid``, ``result_ready`` and ``row_req_ready``).

Placement results
-----------------

Runs engine-place-1 to 3 placed one state of the RTL, and engine-place-4 a
later one, in the outline of the table under `Floorplan`_. Setup and hold are
at the slow corner, from placement parasitics, with ideal clocks.

======================= ======================================== ============ ============ =============
run                     flow                                     step         WNS (ps)     TNS (ns)
======================= ======================================== ============ ============ =============
engine-place-1          routability mode on                      global       −155         −25.1
                                                                 detailed     −131         −18.8
engine-place-2          routability mode off                     global       −95          −10.1
                                                                 detailed     −84          −9.4
engine-place-3          as engine-place-2, then timing repair    repaired     −3.3         −0.039
engine-place-4          as engine-place-3, later RTL             global       +15.9        0
                                                                 detailed     +17.1        0
                                                                 repaired     +16.9        0
engine-place-5          as engine-place-4, chains stitched past  repaired     +15.6        0
                        buffers on the scan_out ties
======================= ======================================== ============ ============ =============

In engine-place-4 hold slack is +9.7 ps, and the worst setup endpoints are the
clock gate enables of the request queue and the row request port. The placed
engine has 69,011 cells (taps aside, 10,397 um²), of which 28 are SLVT and
1,199 RVT. Global placement took 645 s of its stage's 766 s, almost all of it
in the timing-driven mode. Without that mode it takes 37 s and the stage
144 s, and ``ENGINE_GP_TIMING_DRIVEN=0`` gives that run, whose slack means
nothing because the high-fanout nets are not yet buffered. CI runs the
timing-driven placement, since the top's synthesis in CI reads the abstract
of the placed engine.

In engine-place-3 the worst setup endpoints were ``SE`` pins of the sort's
output registers, reached from ``scan_enable`` through its buffer tree,
which the flow times in the functional clock. Hold slack was +9.8 ps. The
placed engine had 71,098 cells (taps aside, 10,019 um²), of which 160 were SLVT
(0.2%) and 991 RVT. Global placement took 380 s to 610 s at six threads,
depending on the load of the machine, against 706 s with the routability mode
in engine-place-1, so the flow ran without that mode until engine-route-11,
which turned it on for routing's sake (above).

Before repair (engine-place-2) the failing endpoints were, by register:

=================================== ========== ==========
endpoints                           count      worst (ps)
=================================== ========== ==========
``stage1_drop``                     8          −84
``stage6_limit``                    1          −74
``u_sorter.out_distance``           44         −70
``u_sorter.out_index``              160        −48
``u_sorter.middle``                 154        −40
``stage4_keep``                     5          −23
``stage3_distance``                 2          −14
=================================== ========== ==========

``stage1_drop`` is the compare of the eight lane indices, from
``stage0_slot``. ``stage6_limit`` starts at the port ``cfg_expansion_limit``,
whose budget of 500 ps leaves about 380 ps for the compare. The sort's second
stage runs about 20 cells from ``u_sorter.middle``.
