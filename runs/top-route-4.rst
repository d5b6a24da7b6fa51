top-route-4: crossings repaired one corner at a time, trunk stems with own drivers
==================================================================================

The top's flow in ``build/h_top``, four threads, on the views of the engine's
clock-tree database of this session (``cts4_views``, estimated wires), through
global routing with repair. Run 2 took 1,815 s from the tree on. Figures are
the flow's own and those of a script that loads one corner a session, with
that corner's engine view, reads ``constraints/gse_cluster.func.sdc`` as
sign-off does and estimates parasitics (``build/h_top/sta_corner.sh``, not
committed). No detailed routing, extraction or sign-off run was made.

Changes:

- ``flow_exceptions.tcl`` cuts the paths between ``core_clk`` and
  ``csr_clk`` only in sessions with both corners loaded. There OpenSTA gives
  ``csr_clk`` the latest corner's latency up to its clock gate for late
  arrivals and the earliest for early ones (1,076.1 ps at the gate output at
  both corners, against 755.8 ps at the fast one alone).
- ``corner_repair.tcl`` repairs those paths in sessions of one corner each,
  after the tree and after global routing: fast hold, then slow setup and
  hold, then fast hold again (``cluster_corners`` in ``rules.mk``). In these
  sessions only, the paths inside each clock are cut, so that the repair
  works on the crossings alone; without the cut, a fast-only session spent
  slow setup that it cannot see (6,843 buffers, slow setup -539 ps on the
  placed views). Those paths stay timed in the two-corner sessions and by
  sign-off.
- ``post_cts.tcl`` balances the tree with ``csr_clk`` deleted, measured on
  ``core_clk`` through the divider's gate; the constraints create it again.
- ``pre_cts.tcl`` gives each trunk stem its own driver at the branch point.
- ``cluster-grt`` stops after global routing and its corner repairs;
  ``cluster-route`` continues from it.

=========================================== ================== ================== ==================
figure (ps, WNS / TNS)                      committed flow,    this flow, tree    this flow, global
                                            tree stage                            route
=========================================== ================== ================== ==================
one corner, slow setup                      -29.1 / -161.6     -27.7 / -195.2     -58.5 / -3,522.5
one corner, slow hold                       -14.0 / -15.6      +19.1              +31.7
one corner, fast hold                       -20.6 / -130.1     -7.7 / -31.3       -14.1 / -29.0
crossing hold core to csr (slow / fast)     +23.3 / -2.8       +52.7 / +12.1      +54.8 / +12.4
crossing hold csr to core (slow / fast)     -14.0 / -20.6      +41.3 / +12.6      +47.3 / +16.4
``skid_result`` hold, fast                  —                  +12.1 or more      +10.7 or more
=========================================== ================== ================== ==================

The crossing repair cost 18 hold buffers after the tree and 3 after global
routing.

The skid registers' hold stall of top-route-3 reproduced on these views
(run 1, -40.5 ps before repair at global routing, stopped after about 28
minutes). Its cause is clock skew: the trunk was balanced on placement
estimates that came out 20 to 35% optimistic at global routing, and one
branch net that ran on to the stems on both sides put engine 4's registers
63 ps apart from the skid group of column 4, against 11 ps in the tree's
estimate. With a driver for each stem that drift fell from 53 to 35 ps, and
hold repair at global routing finished in 788 s with 614 buffers.

Left at global routing, one corner at a time: setup of 705 ``row_data``
pins (worst -26.0 ps), the six ``row_req_ready`` pins (-40.9 to -58.5 ps),
``u_engine_3/result_ready`` (-45.7 ps) and ten ``head_query`` pins (-10.3
ps); fast hold on ``row_req_ready`` (-14.1 ps). The strip's clock runs 55 to
70 ps behind the engines' registers at the slow corner. The engine's tighter
``-max`` on ``row_req_ready`` did not reach the top: its arcs in these views
(setup 26.2 and hold 202.8 ps at the slow corner) leave setup plus 1.68
times hold at -17.5 to -32.9 ps. The hold arc comes from a short path to
late-clocked registers, which the ``-max`` budget does not touch. Padding
the taps again on global-route parasitics before the repair is not written.

One session of an early test was killed from outside the run (an
``openroad`` kill of the engine's flow that matched it); it was run again by
hand and finished.
