engine-route-17: the engine rebuilt from synthesis, routed clean
================================================================

``make engine-grt ENGINE_CORES=12`` and then ``make engine-gds engine-views
ENGINE_CORES=10`` on an empty build folder, with the engine's RTL, constraints
and flow of ``46c46ac`` (the reset change touches only the top's RTL,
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

The ECO's detailed routing (ten threads, 54 min, peak 29.2 GB) routed the
132 nets left without wires (``FLW-0117``): 2,139, 473, 403, 214, 160, 150,
101, 99, 81, 69, 21, 8, 7, 7 and 0 violations, with no stop on a pin
without access; 714,971 um of wire, 1,014,693 vias, no antenna violation.
On the ECO's extraction after routing (``5_4_eco_after.rpt``)::

   FLW-0100 after: setup -4.5 ps, hold 4.7 ps, slew violations 11, capacitance violations 0
   u_request_queue.port_valid[0]$_SDFFE_PN0P_/D   -4.51 (VIOLATED)
   stage0_code[429]$_DFF_P_/D                     -4.47 (VIOLATED)
   stage0_index[37]$_DFF_P_/D                     -3.10 (VIOLATED)
   max slew: _078798_/A1 214.44, _073393_/B1 213.17, _074151_/B2 212.33,
   _074673_/A1 210.77, _072551_/A1 207.23, _071298_/B1 201.21,
   _073733_/A 193.27, _072927_/B2 193.17, local_reset_n/D 176.74,
   hold37656/Y 175.77, load_ready 154.44 (limit 150)

So the repair's +5.07 ps of setup on its estimate came back to -4.5 ps once
the changed nets were routed, and ten slew pins appeared that the estimate
before routing did not show (one, ``load_ready``, before the ECO). Their
nets were not read further in this session. ``6_final``, the GDS and the
views at the three corners were then written by ``make engine-gds
engine-views``.

Sign-off's timing and electrical groups
---------------------------------------

``signoff run signoff/gse_engine.toml --only slack,electrical,clocks -j 4``
on the final database (signoff 1.6d)::

   OPEN  electrical   13 of 19 items passed
     fail slew/func/SS: 11 pins over; worst _078798_/A1 0.2144 ns (at most 0.15), _073393_/B1 0.2132 ns
     fail slew/func/TT: 8 pins over; worst _078798_/A1 0.2059 ns
     fail slew/func/FF: 8 pins over; worst _078798_/A1 0.2041 ns
     (the same in shift mode)
   OPEN  slack        35 of 36 items passed
     fail setup/func/SS: -0.00976 ns, row_req_ready to u_request_queue.port_valid[0]$_SDFFE_PN0P_/D;
          6 of 26321 endpoints miss, by 0.02957 ns in all

   PASS  clocks       10 of 10 items passed
   figures: period_ns=0.909 setup_slack_ns=-0.00976 hold_slack_ns=0.002161

The six setup misses are inputs: ``row_req_ready`` into the request queue
(-9.8 ps) and ``row_data`` into ``stage0_code`` and ``stage0_index`` (-9.7 to
-0.2 ps). Hold is met at every corner, by +2.2 ps at FF in func at worst.

The slew pins, read on ``6_final.odb`` (an odb query of each pin's net,
driver, sinks and bounding box): eight of the eleven are the sinks of one
net, ``eco_slew_net_37614``, driven by ``eco_slew_37615`` (BUFx6f), a buffer
that the ECO's slew repair inserted, with 8 sinks over a 39.1 um box; one is
``local_reset_n``'s D pin behind ``hold37656`` (HB4xp67), the one hold
buffer that the ECO inserted, 35.8 um from the flop; the eleventh is
``load_ready``. So the ECO's own new cells make most of the misses; why a
BUFx6f over 39 um gives 214 ps (its input slew, or the route of its net)
was not read.
