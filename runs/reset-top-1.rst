reset-top-1: the top with the reset change, laid out to detailed routing on the engine's tree views
===================================================================================================

A trial of the reset change at the top, not a sign-off candidate:
``make cluster-route CLUSTER_CORES=4
ENGINE_VIEWS=build/flow_engine/results/asap7/gse_engine/base/cts4_views`` on
an empty top build folder, with the RTL of the working tree that was then
committed with this record (every position's reset copy and every engine's
boundary reset loaded from the core synchronizer at the same edge; the
divider running ``csr_clk`` through a core reset while the csr synchronizer
holds the csr reset) and engine-route-17's views of its clock-tree database
(``make engine-tree-views``), which the top's flow takes for its layout while
the engine routes. No ECO, final stage, extraction or sign-off ran on it.

Global routing: no overflow; after the flow's repairs the slow corner read
setup +8.5 ps and hold +28.8 ps, the fast corner setup +57.1 ps and hold
+11.7 ps (``FLW-0167``, flow constraints, estimated parasitics). Detailed
routing: 0 violations after its iterations, 777,172 um of wire and 595,424
vias, 48 min at four threads, 9.1 GB.

The reset paths, from ``flow/gse_cluster/reset_paths.tcl`` on the global-route
database (placement parasitics, both corners; end points and slack in ps)::

   slow  setup  core synchronizer -> strip_reset_n[5]/D            +327.91
   slow  setup  core synchronizer -> engine_reset_n[5]/D           +337.34
   slow  hold   core synchronizer -> core_reset_n/D                +77.36
   slow  setup  engine_reset_n[5] -> u_engine_5/result_ready       +69.45
   slow  setup  engine_reset_n[0..4] -> their engines' pins        +115.21 to +153.55
   slow  setup  csr_phase port +105.52, hold +254.79
   slow  setup  u_clock_divider.gate_phase/D +231.36, hold +270.69
   fast  hold   core synchronizer -> core_reset_n/D                +39.52
   fast  hold   engine_reset_n[4] -> u_result_stage.engine_waiting/SI  +26.98
   fast  setup  csr_phase port +264.53, hold +140.32

The loads of the synchronizer's output now reach engine 5's end of the strip
in one cycle and still keep over 300 ps of setup at SS.

A first version of the change gated the five AXI4-Lite handshakes with the
csr synchronizer's ``core_clk`` output instead of changing the divider. On
the same flow's global-route database that gate's path into the ports missed
setup by 111.55 ps at SS and hold by 136.92 ps at FF (port budgets of 640 ps
against ``csr_clk``, placement parasitics), since a ``core_clk`` launch
leaves the outputs one ``core_clk`` period before the next ``csr_clk`` edge;
that version was dropped before this layout.

Picture: ``reset-top-1.png`` (``flow/gse_cluster/picture_routed.tcl`` on
``5_route.odb``).
