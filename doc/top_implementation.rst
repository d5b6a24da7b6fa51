Top implementation
==================

``gse_cluster`` is hardened with OpenROAD-flow-scripts as one flat block in
which the six engines are hardened macros, read from the engine's abstract
(LEF and Liberty). The top's own logic lies in a strip along the south edge,
apart from the row ports' buffers in a band along the north edge. The scripts are in
``flow/gse_cluster/`` and the constraints in ``constraints/``.

Constraints
-----------

The flow reads ``constraints/gse_cluster.sdc``. Sign-off reads
``gse_cluster.func.sdc``, which is the flow's file with ``scan_enable`` held
low, and ``gse_cluster.shift.sdc``. Times are in ps and loads in fF.

Clocks
~~~~~~

========= ========= ================================================================
clock     period    source
========= ========= ================================================================
core_clk  909 ps    port ``core_clk``; 10,000 ps in shift mode
csr_clk   1,818 ps  the output of the clock gate in ``gse_clock_divider``, found by
                    query (instance ``*u_csr_clock_gate*``, an ``ICG`` cell)
========= ========= ================================================================

The divider's phase flip-flop enables the gate in every second cycle, so the
gate passes every second ``core_clk`` pulse. ``csr_clk`` is therefore declared
with ``-edges {1 2 5}`` of ``core_clk``: it rises with ``core_clk``, falls
454.5 ps later, and repeats every 1,818 ps. The gate has timing arcs only from
its clock pin, so the clock's latency is traced through the gate and not
through the phase flip-flop. In shift mode ``scan_mode`` is 1, the gate's test
enable passes every pulse, and ``csr_clk`` is no clock of its own.

Both clocks have 27 ps of setup and 10 ps of hold uncertainty. Cell and net
delays are derated by 5% early and late.

Ports
~~~~~

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 5 fF.
Budgets count from the mean clock arrival at the registers
(``at_mean_arrival``), and every ``-min`` is 0.

=========================================== ========= ========== ======== =====================================
ports                                       clock     input      output   reason
=========================================== ========= ========== ======== =====================================
``row_*`` (row and row request)             core_clk  455        410      graph memory
``query_*``                                 core_clk  365        365      query source
``result_*``                                core_clk  365        365      result sink
``axil_*``                                  csr_clk   640        640      AXI4-Lite master
``csr_phase``                               core_clk             365      read by the AXI4-Lite master's
                                                                          core_clk logic beside the query
                                                                          and result ports
``scan_enable`` (flow only)                 core_clk  0                   changes only between shift and
                                                                          capture
``scan_in*``, ``scan_out*``                 core_clk  0          0        read by the chip only while
                                                                          shifting
``scan_in*``, ``scan_out*`` (shift mode)    core_clk  4,000      4,000    40% of the shift period
other ports (shift mode)                    core_clk  4,000      4,000    held by the tester while shifting
=========================================== ========= ========== ======== =====================================

Exceptions
~~~~~~~~~~

================================================ ============ ==========================================================
exception                                        modes        reason
================================================ ============ ==========================================================
``set_case_analysis 0 scan_mode``                flow, func   functional clocking: the gate passes every second pulse
``set_case_analysis 0 scan_enable``              func         held low in operation
``set_case_analysis 1`` on both                  shift        shift clocking and scan inputs selected
``set_max_delay 909 -ignore_clock_latency``      all          ``core_rst_n`` and ``csr_rst_n`` are asynchronous and
from the reset pins, ``set_false_path -hold``                 reach only the first flip-flop of their synchronizers;
                                                              the bound keeps that wire within one ``core_clk`` period
================================================ ============ ==========================================================

``scan_enable`` is left free in the flow so that hold is repaired on the
shift paths.

The flow reads ``gse_cluster.flow.sdc``, which sources ``gse_cluster.sdc``
and adds one line: a ``-min`` input delay of 0 on the ``axil_*`` inputs
against ``core_clk``'s mean arrival, with ``-add_delay`` and no ``-max``. In
shift mode the csr registers run on ``core_clk`` through the divider's
gates, later than ``core_clk``'s mean, and shift mode counts these inputs
from that mean; hold there failed by 43.3 ps at FF in top-route-8, since the
flow had no such check to repair. The line gives the flow that check and
adds no setup path. Sign-off does not read it.

Floorplan
---------

The engines stand in one row along the north edge, engine 0 at the west end,
all at R0, over the strip. The geometry follows from the engine's LEF size and
four settings in ``config.mk`` (``STRIP_ROWS``, ``NORTH_ROWS``,
``ENGINE_CHANNEL``, ``ENGINE_WEST_GAP``), computed by ``outline.py``. ``engines.tcl`` finds the
instances of master ``gse_engine``, orders them by the index in
``u_engine_N``, and places engine ``N`` at ``x0 + N * pitch``.

Engine origins lie on multiples of 0.432 um, the common multiple of the
0.054 um site and the 0.048 um M5 track pitch, so each engine is on the
placement grid and its M5 pins are on the top's M5 tracks. Rows start at the
core's south edge, and the engines sit a whole number of rows above it.

========================= ====================== ====================================================
size                      value                  derivation
========================= ====================== ====================================================
engine                    105 x H um             the abstract's SIZE; H is 264.6 (engine-place-4)
channel between engines   11.64 um               pitch 116.64 um, the largest multiple of 0.432 um
                                                 within 105 + 12 um
core margin               0.864 um x, 1.08 um y  two placement grid steps, four rows
strip                     41.85 um (155 rows)    west pins, below; engines from 42.93 um up
north band                2.7 um (10 rows)       the row ports' buffers, below
die width                 690.336 um             2 x 0.864 + 5 x 116.64 + 105, to 0.432 um
die height                46.71 + H um           1.08 + 41.85 + H (to a whole row) + 2.7 + 1.08;
                                                 311.31 um at that H (top-route-13)
========================= ====================== ====================================================

The row halo of 6 um on each side of an engine covers the whole channel, so
the channels hold no rows. Above and below an engine the halo is 0.54 um.

Every port gets a buffer, and the buffers of the row ports must sit between
the port and the engine pin. The north band above the engines holds them: 708
``BUFx2`` cells an engine take 229 um of row, which is about 27% of the 840 um
that eight usable rows give over an engine's width. All other top cells lie in
the strip.

The strip height is set by the west pins. They are 679 signals and the
empty slot that ``core_clk`` held before it moved to the south edge, at one
pin on every second track of M4 (0.096 um) and of M6 (0.128 um). That takes
680 / (1/0.096 + 1/0.128) = 37.3 um at least. From the
core's south edge to 0.5 um below the engines there are 752 such slots.

Pins
----

``pins.tcl`` places every port. The north edge carries each engine's row
ports. For every row pin of an engine (``row_valid``, ``row_ready``,
``row_data[b]``, ``row_req_valid``, ``row_req_ready``, ``row_req_data[b]``)
the top port of engine ``e`` (bit ``678e + b`` of ``row_data``,
``26e + b`` of ``row_req_data``, bit ``e`` of the single ones) is placed on
the die's north edge at the x of the engine pin, on the same layer (M5). Port,
buffer and engine pin line up, so each row bit runs straight down through the
north band, and the graph memory's bit order is the engine's. There are 708 such pins an engine, 4,248 in all.

The west edge carries, from south to north, ``core_rst_n``, ``csr_rst_n``,
the scan ports, ``csr_phase``, the AXI4-Lite port, the query port and the
result port, each bus in ascending bit order, on the sorted M4 and M6 slots.
The lowest M6 slot held ``core_clk`` and stays empty, so that no west pin
moved when the clock left that edge. ``core_clk`` is placed on M5 at the
south edge, on the M5 track nearest the middle of the channel between
engines 2 and 3, found from the placed engines (x 344.988 um). The script
stops with an error if any port is left without a place or the slots run
out.

Power grid
----------

========== ================================== ======================= ================================
layer      width, pitch (um)                  where                   joins
========== ================================== ======================= ================================
M1, M2     0.018 rails, 0.54                  strip, north band       M2 to M5
M5         0.12, 5.4 a pair                   strip, north band       stacked to M8
M7         0.544, 2.7 a pair                  over each engine        engine M6 pins, M8
M8         2.0, 1.0 apart, 6.0 a pair         strip and engines       M9
M8         0.8, 0.5 apart, one pair           north band              M9
M9         2.0, 1.0 apart, 6.0 a pair         whole die               bumps
========== ================================== ======================= ================================

The engines draw nearly all of the power, about 4.6 W/mm² over their area
at the workload's activity, so the mesh is as dense as the deck allows. M8
and M9 straps are 2.0 um wide, the largest width of M8, and wide M8 and M9
wires keep 1.0 um apart. The top routes no signal above M7.

The strip has no M6 straps. M6 stays free for the west pins and the clock
trunk, and the M5 straps reach the M8 mesh through stacked vias. The north
band is fed the same way: a pair of 0.8 um M8 straps lies over it, and the
main M8 pattern ends 1.0 um below that pair. The engines' halo is 0.2 um on
their north side and 0.5 um elsewhere, so that the band's M5 straps cross
every row rail of the band. Over each engine a macro grid of M7 straps
crosses the engine's horizontal M6 supply pins. The band's position is found
from the placed engines. The M6 to M7 and M5 to M8 connections use a cut
pitch of 0.078 um, since the default V6 arrays break the 45 nm cut spacing,
and the M8 to M9 connection uses 0.114 um for the same reason on V8. Each M5
to M8 stack has at most eight rows of cuts, because a full array under a wide
M8 strap lands more M6 than the 0.64 um of vertical width that the deck
allows on M6 (M6.W.2); eight rows land 0.60 um. The platform has no
resistance for M8 and M9, so the final report's power analysis reads the
extraction rules' values from ``layer_rc.tcl``.

``ir_trial.tcl`` (``make cluster-ir-trial``) solves the grid on the
floorplan with each engine's power lumped and a uniform power for each cell.
It compares grids and is no sign-off figure. The trials that chose this grid
are in top-pdn-2.

Bump model
~~~~~~~~~~

The cluster is fed from the chip's bumps above it, modelled as feed points on
the M9 straps. Each rail has bumps on a 50 um square pitch with 16 um pads, and
the VSS array is offset from the VDD array by 25 um in x and y. The VDD pads
are centred at (25 + 50i, 25 + 50j) um and the VSS pads at
(50 + 50i, 50 + 50j) um, every pad lying wholly on the die, which gives 84
VDD and 78 VSS bumps on the die of 690.3 x 311.3 um. A bump's feed points are
the crossings of its pad's horizontal centre line with the M9 straps of its
rail whose centre lies under the pad. With straps of each rail every 6.0 um,
every pad covers two or three of them: 222 feed points on VDD and 210 on VSS
in the IR trials of top-pdn-2 (126 and 114 with the earlier 10.8 um pitch).

The feed points are generated, not typed: ``bumps.tcl`` (``make
cluster-bumps``) reads the M9 straps of the floorplan's database and writes
the ``[power]`` table that ``signoff/gse_cluster.toml`` carries as
``sources.VDD`` and ``sources.VSS``. It stops if a bump has no strap of its
rail under its pad. The table must be generated again whenever the outline or
the M9 straps change.

Each bump of a rail serves 2,500 um². At about 1.6 W/mm², the density at
which the kit's experience was taken, that is 4 mW, or 5.7 mA at 0.7 V, a
bump. There a 50 um pitch with one feed point a bump read 2.7% of drop, and feed
points on the straps under a 16 um pad read 1.3%. The pitch of 50 um with
points under the pad was therefore expected to stay within the top's 2% share
of the 3% limit. The workload's power came out at 785 mW, 3.7 W/mm² over the
die and about 4.6 W/mm² over the engines, and the first grid read 7.76% in
sign-off (top-route-9). The bump pitch was kept, and the mesh was made
denser instead (top-pdn-2).

Scan
----

After the floorplan, ``scan.tcl`` swaps every flip-flop of the top for its
``SDFH`` twin of the same size and threshold voltage, with ``SE`` on
``scan_enable``, because ``scan_replace`` does not run on ASAP7. The four
flip-flops of the two reset synchronizers stay plain and lie on no chain.
After global placement every scan flip-flop of the top joins the engine column
whose clock pin lies nearest. Inside a column the flip-flops are taken one clock
group after another (the free flip-flops of the column, or those behind one
clock gate), each group from south to north, and that order is cut into 16
shares. Chain ``i`` runs from the buffer of port ``scan_in[i]`` east through
one share of every column, comes back west through a second share of every
column in reverse, and its last flip-flop drives ``scan_in[i]`` of engine 0.
In the west column, where every chain starts and ends, the shares nearer the
ports go out and the others come back. The outbound share there is taken in
order of distance from the port, and the return share ends on the flip-flop
nearest the engine's pin. The flip-flops left over by the division go to the
chains in turn, so that the chains differ by one flip-flop at most. The flow's
buffer on ``scan_in[i]`` stands next to engine 0 before stitching and is moved
to the port. With one column for each chain, the hops from the east columns
back to engine 0 reached 526 um, and flat timing missed setup on the longest
by 136.08 ps (own-checks-13). Consecutive flip-flops of a group share most of
their clock path, so few shift hops need hold buffers; with the flip-flops
taken by place alone, hold repair ran out of buffers after 8,300. The engines
are chained 0 to 5 by the RTL, and engine 5 drives ``scan_out[i]``. Every
``SDFH`` gives ``QN``, so a chain inverts once for each flip-flop.

``scan_enable`` reaches every scan flip-flop, the six engines and the clock
gates. It runs along the strip on a repeated trunk like the clock's, 18 um
below the engines, and the loads of each engine column hang on a buffer of
their own at that column. The stitching step then repairs the net with a
fanout limit of 40, which builds local trees below those buffers. Without the
trunk and the limit, the placement's repair strung the buffers into one chain
of 55 along the strip (3.8 ns to engine 5). Engine 5's ``scan_out`` pins lie
about 680 um from their ports, so their port buffers move to the ports and
the wires between are repeated in the same way.

Clock trunk
-----------

``core_clk`` enters on M5 at the middle of the south edge, between engines 2
and 3. ``pre_cts.tcl`` builds the trunk by script before the tree builder
runs, and the tree builder only fills in the subtrees of the strip.

The root buffer stands at the pin and drives the climb to the trunk line,
6 um below the engines. There a west and an east driver (``BUFx24``, SLVT)
each drive one unrepeated branch on M6 to the far engine's x, and the three
engine taps and three strip feeds of that side hang on it. A tap buffer
(``BUFx16f``) 2 um below each engine's clock pin drives that pin, and a feed
buffer drives the strip's subtrees of that column. The engine path is three
buffers: root, branch driver and tap. The trunk nets carry a non-default rule
of double spacing at the minimum width on M4 to M7. The clock's inner nets
route on M5 to M7 (``MIN_CLK_ROUTING_LAYER``), and only the nets that reach
registers come down to M2. The clock divider's phase flip-flop and gate are
placed beside the pin, and the gate's tap hangs on the root.

The branches were triple width in top-clock-15, planned at a third of M6's
resistance. Extraction reads them at M6's own resistance whatever their
width: the west branch of top-early-15 read 4,246 ohm and 45.6 fF, its far
engine pin came 50 ps later than the global-route estimate, and the strip
and the far engines ran about 40 ps behind the near engines and 75 ps behind
``csr_clk``. The trunk is now planned and padded at 11.86 ohm/um and at the
0.125 fF/um that extraction gave its double-spaced wire, in the tree
sessions (``set_wire_rc -clock``) and in the global-route balance
(``set_layer_rc`` on M6 and M7 in ``grt_balance.tcl``). The repair sessions
keep the data bundles' 0.240 fF/um on M6 (below), so they read the far
engines' clock pins up to about 50 ps late. A repeater at the middle of each
branch, the optimum spacing for a ``BUFx24`` at these figures being about
145 um, would save about 15 ps and is not placed.

The top's registers are grouped by the engine column nearest them. Each
column's registers hang on one tap buffer at their centroid, and every clock
gate has a tap buffer of its own, so that its gated registers are balanced
apart from the free ones. ``clock_tree_synthesis -clk_nets`` builds the trees
below the column taps and below the clock gates' outputs, and nothing else.

Registers in the north band, above the engines, are grouped apart, by
column, on a north band tap at their centroid in the band. Since the
channels hold no rows, the clock reaches the band in one unrepeated wire of
about 270 um up the channel beside the column's engine: a driver in the
strip at the column's stem end (``clock_north_drop_N``, on the trunk's
rule) and a receiver in the band (``clock_north_rise_N``) ahead of
the tap. The RTL of this checkout puts no register there (0 north band taps
in top-route-9); the row request slices of commit ``8f3a4f5`` did. Hung on
the strip's column taps, their registers got a buffer named
``clone_1_clock_strip_tap_N`` below each strip tap, made before the tree
builder ran by a command that was not found, came 350 ps early at the slow
corner without balance, and had 1.3 ns of slew on that buffer's 270 um input
wire at global routing. With the north band taps they balanced to 660 to
673 ps at the slow corner. The slices were then taken out for their other
costs (*Plan*, "RTL freeze").

Balancing adds pad buffers (``BUFx12f``, SLVT) ahead of tap buffers. Before
the subtrees exist the engine taps are padded to the latest engine. After
them every engine tap and every register group is padded until, at the slow
and at the fast corner, it reaches the latest register arrival as it stood
before padding. An engine's registers count at its clock pin plus the mean of
the view's ``min_clock_tree_path`` and ``max_clock_tree_path`` at that
corner, because the timer adds that path behind the pin, and a group's at the
mean arrival of its registers. Clock wires are estimated at M6's resistance
while the tree is built, since the trunk and the subtrees' inner nets route
on M5 to M7.

The engine's tree is mostly wire, so its delay at the fast corner is about
77% of that at the slow corner, while a pad's is about 66%. The pads, the
strip's subtree buffers and the clock gates are therefore SLVT (the
wrapper's RVT ``ICGx1`` is swapped for an SLVT ``ICGx4`` before the tree is
built). The pads are set at the slow corner (``CLOCK_BALANCE_CORNERS``), with
the strip's registers 5 ps ahead of the engines' (``CLOCK_STRIP_LEAD``) and
arrivals counted at the midpoint of early and late, as the port budgets
count them, since the row inputs' setup binds at the slow corner and hold at
the fast one is repaired. Balanced at the fast corner, the strip ended about
40 to 75 ps behind the engines at the slow one (top-route-2, top-route-4).
Each trunk stem has its own driver at its branch point, so that no branch
net runs on to the stems of both sides. While the tree is balanced,
``csr_clk`` is deleted and its registers are measured on ``core_clk``
through the divider's gate, because with both corners loaded OpenSTA gives
``csr_clk`` the latest corner's latency up to the gate. The hold buffers that
the platform bars are freed for the repair after the tree, since the
engines' row inputs need hold delay at the fast corner.

A view whose clock tree path exceeds one ``core_clk`` period was written
before the engine's tree was built (the unbuffered clock net gives 2.3 to
6.6 ns), and the flow then stops with FLW-0152 unless
``ENGINE_CLOCK_LATENCY`` gives the figures, one for each corner, slow first.

Routing and final stages
------------------------

Timing is repaired after the tree with the slow and the fast corner loaded,
with 5 ps of setup and 12 ps of hold margin. From the tree on, the flow adds
exceptions of its own (``flow_exceptions.tcl``), which sign-off does not
read. Setup from ``scan_enable`` is not repaired, since both sign-off modes
hold it constant and it changes only between shift and capture. In sessions
with both corners loaded the paths between ``core_clk`` and ``csr_clk`` are
cut, since OpenSTA then gives ``csr_clk`` the latest corner's latency up to
its clock gate for late arrivals and the earliest for early ones. They are
repaired in sessions of one corner each (``corner_repair.tcl``): hold at the
fast corner, setup and hold at the slow one, and hold at the fast one again.
In those sessions alone the paths inside each clock are cut, so that the
repair works on the crossings only; they stay timed in the two-corner
sessions and by sign-off.

Global routing (``cluster-grt``) routes without the stock repair. The tree is
then padded again on the routed wires (``grt_balance.tcl``, which also
removes pads), because the strip came out about 45 ps later on them than on
the placement estimate. The stock repairs follow in a session of their own
(``grt_repair.tcl``), together with hold cells at engine inputs that miss
fast hold and have setup room, which the stock repair leaves, and then the
one-corner crossing repairs. Slew and capacitance are repaired there with
margins of 20% and 15% (``repair_design -slew_margin 20 -cap_margin 15``),
since the routed wires come out slower than the global-route estimate: without
them top-route-9 left 79 pins over the slew limit after routing, and with them
top-route-10 left none, at 2,664 buffers inserted at global routing instead
of 1,375.

Every session on global-route wires estimates M4 at 0.205 and M6 at 0.240
fF/um (``wire_rc.tcl``) in place of the platform's 0.189 and 0.176. The
strip's long nets run in dense bundles, and a regression of the extracted
capacitance of 9,575 routed nets on their length by layer gave 0.202 on M4
and 0.223 on M6, with 0.253 at the 90th percentile of nets routed on M6
alone (``scripts/wire_rc/calibrate.py``, top-route-6). With the platform's
figures, setup fell from -21.6 ps at global routing to -48.0 ps after
extraction, with 404 slew misses.

Signals route on M2 to M7. Antennas are repaired after global and after
detailed routing, and filler cells close the rows.

The routed database then gets an ECO (``cluster-eco``). A session of its
own extracts the routed wires (``eco_extract.tcl``), since extraction moves
some wires and no session that extracts writes a database. ``eco.tcl``
reads that SPEF at both corners and repairs slew, setup (keeping buffers)
and hold with the flow's margins. It estimates no parasitics, so that a new
buffer does not route the block again, and new short nets are timed without
wires. Unchanged cells are locked while the new and resized ones are
legalised, and the nets that the repair changed lose their wires: new
nets, nets whose pins differ (a swapped pin) and every net of a changed
cell, found by comparison with the routed block (the engine's
``eco_wires.tcl``). On top-route-15 that is 218 nets where the cells alone
had given 120 (engine-eco-route-1). Nets outside the repair that the
incremental global routing strips are counted (FLW-0214). With both
corners loaded, ``flow_exceptions.tcl`` cuts the paths between
``core_clk`` and ``csr_clk``, so a second session, ``eco_crossings.tcl``,
loads the fast corner alone, cuts the paths inside each clock and repairs
hold on the crossings, as ``corner_repair.tcl`` does at global routing: on
trial-15 it took them from -41.3 ps to +12.8 ps with 29 hold buffers,
whose setup at SS had about 690 ps to spare (an own timing probe of the
trial top).
``eco_route.tcl`` routes those nets among the kept wires, and the engine's
``eco_route.py`` releases the net of any pin that an attempt finds without
access (DRT-1231) and routes again.

A last repair (``cluster-eco-fix``) follows on the ECO's routed database,
on an extraction of its own (``eco_fix_extract.tcl``). ``eco_fix.tcl``
takes every register clock pin over 55 ps of slew at SS on the extracted
wires, groups the slow pins of each clock leaf net by place, no group
wider than 20 um, and gives each group a copy of the net's leaf buffer at
its centroid, fed from the buffer's input, as ``repair_clock_slew`` does
after CTS on estimated wires. Only the copies move in legalisation, the
changed nets lose their wires, up to 20 other nets that lose theirs are
routed again with a warning and more stop it, and ``eco_fix_route.tcl``
routes them through ``eco_route.py``. On top-route-18 sign-off's clocks
check had read 103.96 ps at TT (against 60) on three registers 45 um from
their leaf buffer; five copies and 11 routed nets took it under the limit.

A skew repair (``cluster-eco-skew``, ``eco_skew.tcl``) then swaps every
buffer of ``csr_clk``'s tree, from the divider's clock gate down to the
registers, from SLVT to LVT. Each LVT master has the same size and pin
shapes as the SLVT one, which the script checks before each swap, so no
wire changes. ``make targets`` on top-route-18 before it read the skew
across both clocks as 100.4 ps, from ``csr_clk``'s earliest register at
401.1 ps to ``core_clk``'s latest at 501.5 ps; the nine swaps (the root
``BUFx12f`` and eight leaf ``BUFx8``) move ``csr_clk``'s registers later
by about 9 ps at SS in an own flat timing probe of that pair. RVT would
add more but is kept out of the top. The final report starts from the
skew repair's database, and the final GDS merges the engine's GDS (``ENGINE_GDS``). The kit's ``fakeram`` and ``fakeregfile``
cells in the engine have no layout, which ``GDS_ALLOW_EMPTY`` allows.

Running the flow
----------------

The make fragment ``flow/gse_cluster/rules.mk`` has the targets
``cluster-synth``, ``cluster-floorplan``, ``cluster-place``, ``cluster-cts``,
``cluster-grt``, ``cluster-route``, ``cluster-eco``, ``cluster-eco-fix``,
``cluster-eco-skew`` and ``cluster-final``, each of which runs the ones before
it, so ``make cluster-final`` builds the top from a clean checkout once the
engine's views exist. ``cluster-final`` leaves ``6_final.odb``, ``.v``,
``.spef`` and ``.gds``. The work folder is ``build/flow_top`` unless
``CLUSTER_WORK`` names another. Each stage runs at the thread count that the
final top (top-skew-1) was built with, since OpenROAD's results repeat only
at a fixed count: ``CLUSTER_LAYOUT_CORES`` (6) from synthesis to detailed
routing, ``CLUSTER_ECO_CORES`` (8), ``CLUSTER_FIX_CORES`` (6),
``CLUSTER_SKEW_CORES`` (4) and ``CLUSTER_FINAL_CORES`` (10);
``CLUSTER_CORES`` does not change them. Each stage keeps a stamp, the hashes of its
inputs made by ``flow/common/stamp.py``: its scripts, the sections of
``config.mk`` that set it, the stamp of the stage before and the settings on
the command line. It runs again only when a hash changes, whatever the files'
times. The top is laid out, from synthesis to detailed routing, on the
views of the routed engine before its ECO (``route5_views`` in the engine's
results, written by ``make engine-route-views`` on the ECO's own extraction),
so that it is built while the engine's ECO runs. Its ECO stage, its final
report and its GDS read the final engine's views and layout
(``ENGINE_FINAL_VIEWS``, the engine's results folder), which sign-off reads
too; a change in the final engine's Liberty runs the top's ECO again, not
its layout. ``ENGINE_VIEWS``, or ``ENGINE_LEF``, ``ENGINE_LIB`` and
``ENGINE_FAST_LIB``, name other views for the layout stages. The weakness:
the layout stages see the engine's timing before its ECO, and only the
top's ECO sees the final timing.
``cluster-bumps`` writes the bump model's feed points from the floorplan.

Placement ends with a report of the strip's use, the slack at placement and
the legality of every cell, the tree step with the balanced arrivals, and
global routing with the arrivals and the slack at both corners.
``picture.tcl`` draws the floorplan, the placed top and the routed top into
the work folder.

Runs
----

Figures that rest on the stand-in abstract are estimates: its timing arcs
(60 ps setup, 180 ps clock to output at every pin) and its supply pins are
assumed, and it has no power.

================ ============================== ============ ============ ======== ======== ========== ==========
run              engine view                    die (um)     strip cells  strip    band     setup WNS  hold WNS
                                                                          use      use      (ps)       (ps)
================ ============================== ============ ============ ======== ======== ========== ==========
top-standin      stand-in, 105 x 185.04         690 x 232    22,579       10.2%    20.8%    +127.2     +2.0
top-engine-place engine's placed layout,        690 x 306    22,962       10.3%    20.8%    +129.6     +1.8
                 105 x 259.2, stand-in timing
top-route-1      engine's placed LEF, 105 x     690 x 311    33,727       17.5%    20.8%    -5.9       +11.9
                 264.6, stand-in timing with                 (placed)                       (global    (global
                 a 240 ps clock tree path                                                   route)     route)
================ ============================== ============ ============ ======== ======== ========== ==========

Run top-standin synthesized the top RTL to 21,084 cells, six of them the
engines, with 5,069 flip-flops and 2,785 um² of cells. That is above the
locked plan of 20,000 cells and within the 30,000 allowed at synthesis. Global
placement ended at a density overflow of 0.098 after 1,908 iterations; the
congestion estimate left 1,230 tiles (0.25%) over capacity, the highest
weighted congestion being 1.00. Detailed placement left no violation, every
top cell lies in the strip or the north band, and the engines stayed at their
places at R0. Slack is from ideal clocks and estimated parasitics. The
worst setup path is ``query_ready``; no slew, capacitance or fanout limit is
broken. The run took 11 minutes on three threads, 5 of them in global
placement.

Run top-engine-place took the LEF of the engine's first placed layout, which
is 259.2 um tall instead of 185, with the stand-in's timing. The floorplan
scripts followed it without change: the die grew to 690 x 306 um, the grid
joined every engine, and every row port lines up with its engine pin. Global
placement ended at an overflow of 0.0996 after 3,034 iterations, with 1,819
tiles (0.28%) over capacity in the congestion estimate. Its worst setup path
is ``scan_out[0]``.

In an earlier run without the north band, the row ports' buffers landed in
the strip, 190 um from their ports, and the row paths missed by 75 ps; the
band removed those misses. The ``scan_out`` ports, fed straight from engine 5,
missed a 365 ps budget by 150 ps and now have the whole cycle, since the chip
reads them only while shifting.

Run top-route-1 (records top-cts-1 and top-route-1) took the flow past
placement with scan, the clock trunk and routing, on a stand-in of the placed
engine's views whose clock tree paths and arcs were set by hand, because the
placed engine's own view gives a clock tree path of 6.6 ns. Synthesis gave
31,994 cells with the six engines and 7,763 flip-flops. Global routing ended
without overflow at 17% of the routing resources. With its parasitics the
engine clock pins lay at 371.5 to 389.9 ps, above the 330 ps budget, and the
top's registers at 603.6 to 672.7 ps, so their insertion is over the 595 ps
limit by up to 78 ps. Setup at the slow corner missed by 5.9 ps at one
endpoint, and hold passed with 11.9 ps at both corners, paths between
``core_clk`` and ``csr_clk`` aside.

Not run yet: the routed engine's views and GDS, which the top has to be
rebuilt on, the GDS merge, and the IR-drop analysis, which needs the engine's
power.
