top-route-2: the top through the final report on the engine's clock-tree views
==============================================================================

The top's flow at commit ``57a8575`` in a work folder of its own
(``build/top_trial``), on the views of the engine's clock-tree database
(``engine-tree-views``, estimated wires), three threads: placement 4 min 36 s,
clock tree 6 min 27 s, global route 41 min 45 s, detailed route 1 min 35 s (no
violation left at the sixth iteration), final report 7 min 42 s. No GDS was
merged, since the engine had none then. 167,326 instances, 196,632 um² of die.

================================ ==================================================
figure, final report (extracted) value
================================ ==================================================
setup, slow corner               -84.2 ps, -4,570.6 ps in all: six
                                 ``u_engine_*/row_req_ready``, 285 ``west_result``
                                 and 17 ``skid_result`` registers, ``result_ready``
hold, fast corner                -21.6 ps, -5,729.6 ps in all, on 776
                                 ``u_engine_*/row_data`` pins; the view's hold arcs
                                 on ``row_data`` reach 261 ps
clock at the engine pins         411 to 438 ps slow, 306 to 338 ps fast
clock at the top's registers     828 to 935 ps slow, mean 886 ps
IR drop with the stock bumps     3.35% VDD, 2.93% VSS (the flow's own analysis)
================================ ==================================================

The picture of this layout was not committed.

Runs on the routed engine's views (engine-route-8), clock tree only
------------------------------------------------------------------

Same flow, in ``build/s4_top``, four threads. Sign-off style means one corner
per session with placement parasitics; flow means the flow's report with both
corners loaded.

===================================== ====================== ======================
figure                                committed flow         clock feed of each
                                                             column as a line of
                                                             BUFx16f (trial)
===================================== ====================== ======================
setup after the tree, flow            -67.1 / -2,698.6 ps    -14.7 / -86.3 ps
setup after the tree, sign-off style  -64.5 ps, 393          -22.4 ps, 37
                                      endpoints              endpoints
``row_req_ready`` setup, slow         -64.5 to -52.8 ps      -14.6 to -2.8 ps
``row_data`` hold, fast               +13.7 ps               +11.4 ps
engine pins, slow / fast              387.5-400.6 /          386.9-400.8 /
                                      286.0-297.5 ps         286.4-297.6 ps
top registers' mean, slow / fast      773.3 / 542.8 ps       723.6 / 531.5 ps
hold buffers at the tree              2,902                  1,909
global route                          stopped in repair      0 overflow; setup
                                                             -106.6 ps after
                                                             repair, stopped in
                                                             hold repair
===================================== ====================== ======================

The lines' wire came out far longer in delay at global route than at the tree
(the engine pins 120 ps later), so the trial was dropped and the flow is as
committed. Read from these runs:

- The strip's registers are padded with SLVT buffers, whose fast-corner delay
  is about 66% of the slow one, against about 74% in the engine's tree. When
  the fast corner decides the balance, the strip ends about 45 ps after the
  engine's registers at the slow corner.
- Port paths timed from the reference register get no common-path credit on
  the shared trunk (about 28 ps at slow).
- ``row_req_ready``: setup slack plus 1.68 times hold slack, which balancing
  leaves about constant, was -28.8 ps with the committed flow; meeting both
  margins needs about +25 ps. The engine's budget on that input, not the
  top's clock, has to give it.
- Paths between ``csr_clk`` and ``core_clk`` miss hold when each corner is
  timed alone: -26.1 ps slow and -31.3 ps fast after the tree.
