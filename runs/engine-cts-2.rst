engine-cts-2: placement and clock tree with the context banks back to back
==========================================================================

The engine was placed with the context banks back to back in one column
(engine-route-2) and given the clock tree of engine-cts-1, with the macro
clock join that takes only ungated leaves and a hold margin of 8 ps.

================================== ===============
figure                             engine-cts-2
================================== ===============
instances after placement          73,241
utilization after placement        57.2%
setup WNS after placement (ideal)  +18.6 ps
hold WNS after placement (ideal)   +9.5 ps
setup WNS after the tree, slow     -31.6 ps
setup TNS after the tree, slow     -343 ps
hold WNS after the tree            -14.1 ps (margin 8 ps included)
area added by hold repair          5.2%
engine clock tree path, slow view  506 to 541 ps
engine clock tree path, fast view  383 to 428 ps
run time, 8 threads                20 min placement, 15 min tree
================================== ===============

The worst setup path ends at a clock gate's test enable (``SE``), fed from the
``scan_enable`` port, which the flow's constraints leave free so that shift
paths get hold repair; sign-off's functional mode holds ``scan_enable`` low and
does not time it. The worst hold path ends at a scan input (``SI``), and hold
repair stopped there with ``RSZ-0064``; the repair after global routing
continues on it.

The clock tree path comes from the views written from this database
(``cts_views``, estimated wires). It is twice the 250 ps that the plan gives
the engine's tree, so the 595 ps insertion target of ``core_clk`` cannot be
met with this tree. The builder balances the register tree against the
deepest gated branch: clock gates are sinks of the root tree, and the ungated
registers and shallow branches get chains of delay buffers to match it
(engine-cts-1). No change to the tree was tried in this session.

A second build of the same tree on the same placement with
``-balance_levels``, without repair, gave register latencies at the slow
corner identical to the stock build (362 ps minimum, 403 ps median, 469 ps
maximum, 11,753 registers), so that option does not reach the gated
branches' imbalance here.
