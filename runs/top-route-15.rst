top-route-15: the top on the routed engine's views before its ECO
=================================================================

``make cluster-route CLUSTER_CORES=8`` from synthesis, at ``4fbdad4``, in
``build/flow_top``, on ``route5_views``: the views of engine-route-15's
routed block before its ECO, written one corner a session on the ECO's
extraction (``make engine-route-views``). The top's RTL, floorplan and trunk
(minimum width, double spacing, padded at 11.86 ohm/um and 0.125 fF/um) are
top-early-17's; only the engine views differ (top-early-17 used the tree
views). The scan stitch of the top is the one before ``09e4bad``; the
engine's new stitch does not change the top's own chains.

Flow figures
------------

======================================= ===================================
figure                                  value
======================================= ===================================
worst setup / hold, global route end    +5.29 / +12.00 ps (estimates, both
                                        corners loaded)
``csr_clk`` to ``core_clk``, GRT end     setup +16.9 ps, hold +108.7 ps
``core_clk`` to ``csr_clk``, GRT end     setup +465.2 ps, hold +44.8 ps
detailed routing                        30,491, 5,062, 3,666, 130, then 0
                                        violations; 38 min at eight threads
                                        beside the engine's ECO routing
extracted, before the ECO               setup -9.49 ps at
                                        ``g_position[3].u_result_stage.west_result[195]``
                                        (4 endpoints under 0), hold +9.3 ps
the ECO's repair on those parasitics    +21.8 / +12.0 ps, 112 cells changed,
                                        wires of 120 nets removed
======================================= ===================================

The extracted figures are the flow's constraints with both corners loaded
and the paths between the two clocks cut (``5_4_eco.log``), not sign-off's
one corner a session. The setup miss before the ECO lies inside the top, on
the result chain between stages, as in own-checks-14.

The top's ECO (``make cluster-final ENGINE_FINAL_VIEWS=.../route5_views``,
the ECO and the final report on the same pre-ECO engine views, since the
engine's final views do not exist) was routing its changed nets when this
record was written; the final report, the GDS (which needs the engine's
final GDS), ``make targets``, flat timing and sign-off were not run on this
top.
