top-cts-1: scan, the clock trunk and the strip's subtrees
=========================================================

The top was taken past placement for the first time: scan after the
floorplan and after global placement, then the clock trunk, its balancing and
the strip's subtrees. The engine's views at hand were those of its placed
database, written before the engine had a clock tree.

Engine view
-----------

With those views the top could not be timed. The view gives ``core_clk`` a
``min_clock_tree_path`` of 2,308.7 ps and a ``max_clock_tree_path`` of
6,624.2 ps, the delay of the engine's unbuffered clock net, and a pin
capacitance of 1,755 fF. The timer subtracts the clock tree path from the
capture time at an engine pin while clocks are ideal, so the floorplan's
repair saw 4,760 failing endpoints::

    u_engine_0/core_clk (gse_engine)
    -2308.7 -1426.7   macro clock tree delay
     -350.7 -1777.4   library setup time
                      -2233.9   slack (VIOLATED)

The runs below therefore used a stand-in of those views in the work folder,
not committed: the same LEF, a clock pin of 5 fF, clock tree paths of 230 and
250 ps (slow), 150 and 165 ps (typical) and 110 and 120 ps (fast), and every
arc on ``core_clk`` moved by the mean path (240 ps at the slow corner), later
for outputs and earlier for setup, as a view written from a built tree would
give. Figures from these runs are estimates of the engine's side. The clock
step now stops with FLW-0152 on a view whose clock tree path is over one ``core_clk`` period,
unless ``ENGINE_CLOCK_LATENCY`` gives the figure.

Scan
----

``scan.tcl`` swapped 7,759 flip-flops to ``SDFH`` and kept the four of the
reset synchronizers plain. Stitching after global placement first stopped
with FLW-0138, because global placement had already put a buffer on every
input port, so ``scan_in[i]`` reached engine 0 through it; the chain now
starts at that buffer's output. The top's eight chains have 969 or 970 flip-flops.

Timing-driven global placement stopped with a segmentation fault in its
virtual repair on the scan netlist (``Command terminated by signal 11`` after
``Timing-driven iteration 1/2``), so the top places without it.

``scan_enable`` reaches 7,759 scan flip-flops, six engines and 20 clock gates.
The placement's repair, with no fanout limit, strung its buffers into one
chain of 55 ``BUFx24`` along the strip, 3,822.6 ps to engine 5. A fanout limit
of 40 gave a tree of ``BUFx2`` cells with long wires, 1,064 ps, and the trunk
that followed, with a buffer of its own for each engine column, 663 to 818 ps
to the engines at placement. ``scan_out`` from engine 5 ran 680 um unbuffered
from a port buffer placed beside the engine (2,969 ps of slew, 984 ps of
wire), so the port buffer now moves to the port and the wire is repeated.

Clock
-----

The trunk's stage delays at the slow corner, with wires estimated at M5's
resistance, were about 44 ps for each 95 um stage of ``BUFx16f`` (SLVT),
0.46 ps/um::

    [INFO FLW-0164] clock_root at 27.7 ps
    [INFO FLW-0164] clock_trunk_4 at 206.4 ps
    [INFO FLW-0164] clock_west_2 at 299.4 ps
    [INFO FLW-0164] clock_stem_0_1 at 354.7 ps
    [INFO FLW-0164] clock_engine_tap_0 at 374.9 ps

The strip's taps first hung on the stems, which made the last stem stage 83 ps;
a feed buffer for each column now keeps them off the engine's path. Four pads
brought the six engine pins to 372.8 to 374.7 ps. That is 45 ps over the
330 ps budget from the pin to an engine tap, at M5's resistance; the routed
trunk's figure follows from extraction.

Padding first ran one group at a time with a parasitic estimate after every
pad, which took minutes a group, and then all groups with one estimate at the
end, which measured the pads on unparasitized nets and overshot to 726 ps.
It now pads every group in rounds with one estimate a round, and a count
rounds up only from three quarters of a pad. Three rounds added 118 pads and
brought the top's register groups to 597 to 616 ps of mean arrival (585.7 to
631.8 ps in all) against a target of 615.8 ps, the engines' pins plus the
stand-in's 240 ps.

========================================= ============== ==============
figure                                    first trunk    as built
========================================= ============== ==============
repeater spacing                          60 um          120 um
engine pins (ps)                          414 to 448     372.8 to 375.8
top registers, mean of groups (ps)        not reached    597.4 to 615.5
top registers, all (ps)                   not reached    585.7 to 631.8
scan_enable to engine 5, placement (ps)   3,822.6        663.5
========================================= ============== ==============

Repair after the tree
---------------------

The first repair after the tree found 4,546 setup misses, led by
``scan_enable`` into the engines (-475.6 ps), and then hold misses of up to
-192.7 ps at the ``SI`` pins of csr registers. A path report showed the cause:
with both corners loaded, the slow corner's hold check took ``csr_clk``'s
latency up to its clock gate from the fast corner (29.7 ps a trunk stage
against 43.6 ps for ``core_clk``), so the csr registers looked about 230 ps
early::

    Startpoint: u_csr.engine_enable[3]$_SDFFE_PN1P_ (clocked by csr_clk)
    Endpoint: u_csr.counter_hold[12]$_DFFE_PP_ (clocked by core_clk)
    Corner: slow
      29.7   43.5 ^ clock_trunk_1/Y (BUFx16f_ASAP7_75t_SL)      launch
      43.6   71.2 ^ clock_trunk_1/Y (BUFx16f_ASAP7_75t_SL)      capture
            -184.2   slack (VIOLATED)

The flow now leaves paths between ``core_clk`` and ``csr_clk``, and setup from
``scan_enable``, to sign-off (``flow_exceptions.tcl``). Setup then closed
(-5.5 ps against a 5 ps margin), but hold repair stopped with RSZ-0060 after
8,300 buffers, with 4,978 endpoints failing. With the chains stitched by place
alone, consecutive flip-flops sat on different subtrees, and every shift hop
carried the on-chip variation of about 240 ps of unshared clock path. The
chains now take one clock group after another. Hold repair still stopped at
8,308 buffers, now led by the input ports (-69.0 ps at ``query_*``) and by the
row inputs of the engines, whose stand-in hold arcs had been moved by the full
240 ps although the engine repairs hold at its own inputs. The stand-in's
hold arcs were put back to the placed view's figures for the next run.

Open
----

The insertion of the top's registers, about 616 ps, is over the 595 ps limit
for ``core_clk`` because the engine taps are late. Not checked in this run:
the routed trunk, the fast corner's balance, and any figure on the engine's
routed views.
