top-route-10: global-route repair with slew and capacitance margins
===================================================================

top-route-9 left 79 pins over the 320 ps slew limit after routing, and its
worst setup path ended in an ``INVx1`` driving 22 fF at 246 ps of slew. The
global-route repair (``grt_repair.tcl``) now calls ``repair_design
-slew_margin 20 -cap_margin 15`` instead of the stock helper, which takes no
margin. Otherwise the flow and RTL are those of top-route-9. ``make
cluster-final CLUSTER_WORK=build/flow_top10 ENGINE_VIEWS=build/views_route10
CLUSTER_CORES=6``, from synthesis in a folder of its own, at six threads
(top-route-9 ran at four, so placement and the tree are not the same
database). The picture is ``runs/top-route-10.png``.

At global routing the repair found 1,434 slew and 140 capacitance violations
and inserted 2,664 buffers in 1,319 nets (top-route-9: 733 slew violations,
1,375 buffers in 758 nets), and 1,018 hold buffers (981). Setup at global
routing stood at -10.5 ps at SS after the corner sessions (top-route-9:
-10.1). Detailed routing took 47 minutes, beside other jobs, to no violation
(31,464, 5,055, 3,576, 88, 9, 6, 6, 0).

Sign-off, with a copy of ``signoff/gse_cluster.toml`` whose three paths name
``build/flow_top10`` (not committed): ``signoff run build/top10.toml --only
slack,electrical,clocks,equiv,size -j 4 --out build/signoff/cluster-route10``:

============ ============================ ==========================================
check        top-route-9                  top-route-10
============ ============================ ==========================================
size         pass, 29,695 cells           pass
equiv        pass, 6 of 6                 pass, 6 of 6
electrical   79 slew pins, 1 to 2 cap     pass, 13 of 13
             pins
setup, SS    -40.1 ps, 324 endpoints,     -48.7 ps, 404 endpoints, 6.00 ns in all
             4.24 ns in all               (``u_engine_3/result_valid`` to
                                          ``g_position[3].u_result_stage``)
hold         met in both modes            -3.0 ps at FF in both modes, 2 endpoints
                                          (``g_position[4].u_stat_counters.
                                          west_read[20]`` to position 3's)
clocks       clock-pin slew 97.2 ps on 3  clock-pin slew 99.6 ps on 3 of 7,774 pins
             pins                         (the same dispatch register); tree and
                                          port skew pass
============ ============================ ==========================================

The worst setup path is again the result chain: the engine's
``result_valid`` leaves 631 ps after its clock pin, and what is left of the
period goes to the stage's select, its fan-out and two repeaters on the way
to the register. The margins cleared the slew misses but not this path, whose
cause is the engine's late output and the registers' distance, not a weak
driver alone. Other checks were not run on this database (SIGNOFF FAIL: 3 passed, slack and
clocks failed).
