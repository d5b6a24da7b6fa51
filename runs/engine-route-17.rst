engine-route-17: the engine rebuilt from synthesis, routed clean
================================================================

``make engine-grt ENGINE_CORES=12`` and then ``make engine-gds engine-views
ENGINE_CORES=10`` on an empty build folder, with the engine's RTL, constraints
and flow of ``46c46ac`` (the issue-26 reset change touches only the top's RTL,
which the engine's stages do not read). Log files are in the build folder
(``build/flow_engine/logs``), not in the repository.

Synthesis to global routing
---------------------------

Synthesis, floorplan, placement and the tree took 23 minutes (21:13 to 21:36
UTC), the global-route stage and ``grt_repair.tcl`` 42 minutes. Global
routing ended with the same figures as engine-route-16, which started from
the same inputs: no overflow, -0.48 ps of setup and +9.50 ps of hold with the
flow's constraints on estimated parasitics, one slew pin (``load_ready``),
and ``FLW-0130 core_clk insertion after the repair: 11788 clock pins, 240.2
to 318.5 ps, mean 268.7 ps, spread 78.3 ps``.

Detailed routing
----------------

Ten threads, 1 h 59 min, peak memory 30.2 GB. Violations after each
iteration: 41,344, 13,593, 13,035, 3,059, 1,389, 847, 623, 527, 438, 319,
169, 157, 142, 93, 60, 52, 52, 52, 32, 21, 16, 16 and 0
(``DRT-0198 Complete detail routing``); 714,554 um of wire and 1,013,279
vias. It is the first ordinary routing of the engine since engine-route-13
to end with no violation; engine-route-14 and -15 kept one M3 spacing
violation, and engine-route-16 was killed for memory.

Picture: ``engine-route-17.png`` (``flow/gse_cluster/picture_routed.tcl`` on
``5_route.odb`` at 0.25 um a pixel; supplies hidden).

ECO
---

``eco.tcl`` on the routed database, on the ECO's own extraction: before the
repair ``FLW-0100 setup -4.4 ps, hold 1.9 ps, slew violations 1``; the setup
repair changed 11 cells' threshold voltage (-4.394 to +5.065 ps on its
estimate), the hold repair inserted one buffer (-6.460 to +4.714 ps), and
``FLW-0210 66 cells changed, 130 nets changed``. Two nets beside the repair,
``_052670_`` and ``net806``, lost their wires in the incremental global
routing. The first run stopped there on ``FLW-0211``, which stops on any
such net since the loss of about 620 nets in engine-eco-route-1; the check
now lets up to 20 through with ``FLW-0214`` and routes them with the changed
nets, and the second run went on to the ECO's detailed routing.
