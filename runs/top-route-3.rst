top-route-3: the top on the routed engine's views, stopped in global-route repair
=================================================================================

``make cluster-final CLUSTER_CORES=7`` in ``build/flow_top``, the committed
flow on the views of engine-route-8, after the assertion change (synthesis,
floorplan and placement ran again). Synthesis to placement took about 15
minutes and the clock tree about 12.

============================ ==================================================
step                         result
============================ ==================================================
tree, setup repair           -62.5 ps and -3,113 ps at the endpoints, 922
                             endpoints, led by ``u_engine_2/row_req_ready``
                             (998 cells resized, 7 buffers)
tree, hold repair            -97.8 ps on 2,595 endpoints before, met with the
                             12 ps margin after 2,846 hold buffers
global route                 no overflow; 17.3% of the resources used (M2
                             25.2%, M4 30.5%, M6 26.1%)
``repair_design``            982 buffers on 524 nets, 88 cells resized (505
                             slew and 29 capacitance violations)
setup repair                 -113.3 ps before and after, 2,626 endpoints,
                             -80.1 ns at the endpoints, at
                             ``u_engine_2/row_req_ready``
hold repair                  -45.9 ps and -13.3 ns on 1,790 endpoints before;
                             at -25.1 ps and -2.39 ns on
                             ``g_position[4].u_result_stage.skid_result``,
                             -2,410 to -2,387 ps over its last 700 iterations,
                             when it was stopped after about 40 minutes
============================ ==================================================

The top therefore has no routed database, GDS or sign-off run. The
``row_req_ready`` window and the strip's clock balance (top-route-2) are the
causes to take up first.
