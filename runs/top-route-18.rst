top-route-18: the top with the reset change on the signed-off engine
====================================================================

``make cluster-route CLUSTER_CORES=6`` from synthesis, then ``make
cluster-final CLUSTER_CORES=8``, in ``build/flow_top``, with the RTL of
``f670b08`` (the reset change) and the flow of this commit. The top
was laid out to detailed routing on ``route5_views`` (engine-route-17's
routed block before its ECO, written one corner a session on the ECO's own
extraction), and its ECO, last repair, final report and GDS read the final
engine's views and GDS (engine-fix-1), which sign-off reads too. Log files
are in the build folder, not in the repository.

Flow figures
------------

======================================= ===================================
figure                                  value
======================================= ===================================
synthesis                               27,306 cells (25,243 logic)
global route end, after the balance     slow setup +23.0 ps, hold +28.2 ps;
                                        fast setup +149.3 ps, hold +11.1 ps
                                        (``FLW-0167``, estimates)
``csr_clk`` to ``core_clk``, GRT end    setup +23.0 ps, hold +94.2 ps
detailed routing                        31,658, 5,499, 4,162, 185, 4, then
                                        0 violations; 36 min 44 s at six
                                        threads, 7.3 GB
extracted, before the ECO               setup -7.0 ps, hold +8.9 ps
the ECO's repair                        19 buffers (``repair_design``), 2
                                        Vt swaps, 67 hold buffers: +7.2 /
                                        +12.0 ps; 88 cells, 173 nets
the crossings' repair (FF alone)        ``csr_clk`` to ``core_clk`` hold
                                        -41.2 to +12.0 ps, 39 hold buffers;
                                        251 nets to route in all
the ECO's routing                       attempt 1 stopped on DRT-1231 at
                                        ``g_position[2].u_stat_counters.queries[1]/SE``;
                                        attempt 2: 611, 61, 46, 0
                                        violations in 8 min
======================================= ===================================

Sign-off on the ECO's database
------------------------------

``signoff run signoff/gse_cluster.toml -j 12 --record``, every check, 46
min, with the pending row ``gse_cluster:slack`` removed before it:

``SIGNOFF FAIL gse_cluster (not signed off): 28 passed; failed: clocks``

- slack 30 of 30: setup +7.37 ps at SS in func, hold +6.33 ps at FF,
  both modes.
- clocks 11 of 13: clock-pin slew at TT 103.96 ps against 60 at
  ``position_limit[5][1]/CLK``, 23 of 7,786 pins over, in both modes.
  Read on the final database (own OpenROAD probe, routed parasitics, SS):
  the leaf net ``clknet_4_15__leaf_clock_strip_tap_4_out`` runs from its
  BUFx12f at x 505.6 um to three ``position_limit[5]`` registers at x 546
  to 551 um and one counter at x 476 um, on 25 fF of wire, and its far
  loads read 107.7 ps. The tree's repair after CTS (``repair_clock_slew
  57`` in ``post_cts.tcl``) sees estimated wires only.
- levels passes (the engine's own run, engine-fix-1, says PASS on the same
  GDS and RTL); ir 1.76% (12.4 mV); routing, drc (the deck ran on 448 of
  the die's 2,240 windows; 664,469 markers lie in 17 rules that stock
  blocks break too), lvs, electrical, gatesim 22 of 22, bench 14 of 14,
  coverage, mutants (one listed survivor), equiv, rtl, crossings, sdc,
  exceptions, constrained, power and goals pass.

The last repair
---------------

``eco_fix.tcl`` (stage ``cluster-eco-fix``), on the ECO's routed database
and its own extraction (``eco_fix_extract.tcl``): ``FLW-0220 fix_before:
setup 7.4 ps, hold 6.3 ps, clock pin slew up to 107.7 ps, 25 clock pins over
55 ps``. The slow clock pins of each leaf net are grouped by place, no group
wider than 20 um, and each group gets a copy of the net's BUFx12f at its
centroid, fed from the driver's input:

- ``clknet_4_15__leaf_clock_strip_tap_4_out``: one copy beside the counter
  at x 476.2 um, one beside the three ``position_limit[5]`` registers at x
  548.6 um;
- ``clknet_leaf_14_clock_gated_7``: two copies beside ten loads each, at x
  496.4 and 538.4 um;
- ``clknet_leaf_3_clock_strip_tap_1_out``: one copy beside one load.

``FLW-0210 5 cells changed, 11 nets changed``; every other net kept its
wires (``FLW-0213``). A first version that gave each net's slow loads one
copy at their common centroid (``repair_clock_slew 55``) would have put the
copy of ``clknet_4_15`` 54 um from the counter; it was stopped during its
routing and not judged.

Routing: 11 nets among the kept wires at six threads, in the first
attempt; 111, 6, 6 and 0 violations, 9 min 15 s. ``make cluster-final
CLUSTER_CORES=10`` then wrote the final database, GDS and picture
(``top-route-18.png``, ``flow/gse_cluster/picture_routed.tcl`` on
``6_final.odb``).

``signoff run signoff/gse_cluster.toml --only slack,clocks -j 4 --out
build/signoff/cluster-clocks18`` on the final database: slack 30 of 30
(setup +7.37 ps, hold +2.38 ps), clocks 13 of 13, 35 min.

Sign-off on the final database
------------------------------

``signoff run signoff/gse_cluster.toml -j 10 --record`` on the final
database, every check, 52 min, after the engine's own run (engine-fix-1):

``SIGNOFF PASS gse_cluster: 29 passed; not applicable: frozen, antenna,
rebuilt, faults, record``

- slack 30 of 30: setup +7.37 ps at SS (both modes), hold +2.38 ps at FF,
  +26.7 ps at SS, +11.4 ps at TT.
- clocks 13 of 13: clock-pin slew at TT up to 50.2 ps; ``core_clk`` latency
  0.420 ns, skew 74.4 ps, port skew 43.3 ps.
- levels: the engine's run says PASS on the same GDS and RTL (372,049
  cells over both levels).
- ir 1.76% (12.4 mV, bumps as power sources); routing; drc (the deck ran
  on 448 of the die's 2,240 windows, as sign-off draws them; 664,491
  markers lie in 17 rules that stock blocks break too, which sign-off does
  not judge); lvs (no LVS deck in the kit: metal and vias traced to the
  cells' pins, not inside the engines); electrical; gatesim 22 of 22;
  bench 14 of 14; coverage; mutants (one listed survivor); equiv; rtl;
  crossings; sdc; exceptions; constrained; power (787 mW, 774.6 mW of it
  in the engines' own runs); placement, grid, macros, size, structure,
  design, corners, parasitics and goals pass.
- ``runs/signoff.csv`` holds the figures of both levels' runs
  (``--record``).

The project's own checks on the final pair
------------------------------------------

Run one at a time with ``make``, as ``make signoff`` would run them
(``make signoff`` itself was not run, since it would have run both
levels' sign-off again):

- ``make flat-timing``: PASS, worst setup +7.37 ps
  (``g_position[4].u_result_stage.west_valid`` to
  ``g_position[3].u_result_stage.west_result[109]``), worst hold +2.38 ps
  at FF (``position_limit[5][1]`` to ``position_limit[5][3]/SI``, two
  registers on different copies of their leaf buffer since the last
  repair; +5.83 ps before it). Every path across an engine's boundary met
  in both modes at both corners (hold +6.02 ps at worst, ``row_data[13]``
  into engine 0; ``row_req_ready`` +13.13 ps at worst, in shift mode).
- ``make targets``: FAIL, 7 of 8. Skew across ``core_clk`` and ``csr_clk``
  100.4 ps against 100 (``u_csr.axil_rdata[20]`` at 402.8 ps to
  ``u_engine_0/id_lookup_slot[3]`` at 501.5 ps). Met: ``core_clk``
  insertion 501.5 ps (595), skew 85.2 ps; ``csr_clk`` insertion 402.8
  ps, skew 1.7 ps; SLVT 2.46%; engine starting utilization 52.00%; top
  channels 11.64 um. The same figures before the last repair.
- ``make scan-shift``, ``make views`` and ``make withdrawn-shape-final``
  pass; ``make reset-sim`` and ``make rebank`` pass (RTL).
- ``make rebank-gates`` on the final netlists: PASS (11 min 34 s): the cluster's
  port traces of all eleven bench runs, replayed on the final netlists of
  both levels (the top's ``6_final.v`` with six copies of the engine's),
  match the old 64x256 store's from the end of the first reset, payloads
  where their valid is high; ``scan_out`` is not compared at gate level,
  since the netlists have scan flip-flops.
