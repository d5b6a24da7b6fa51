Integration
===========

``gse_cluster`` is a hardened block of 690.336 x 311.310 um (top-route-13),
placed 16 times on the chip. It takes queries and returns results on its west
edge, reads the chip's graph memory through six row channels on its north
edge, and is controlled over AXI4-Lite. The ports and registers are specified
in *Interface*. This page gives what the chip must provide around the block,
with the figures of the last layout and the run that measured each. Figures
of power and IR drop rest on the macros' typical-only models and are
estimates.

Pins
----

The six engines stand in a row 42.93 um above the south edge, engine ``e``
from ``0.864 + 116.64 e`` to ``0.864 + 116.64 e + 105`` um east of the west
edge, so the channels between them are 11.64 um wide. Every signal pin lies
on the die edge and is 0.192 um deep.

=========== ============================================ ============ ================================================
edge        ports                                        layer        position
=========== ============================================ ============ ================================================
north       ``row_*`` and ``row_req_*`` of engine ``e``  M5           straight above the engine pin of the same name
                                                                      and bit, 708 pins an engine (4,248 in all)
                                                                      between x 2.46 and 687.47 um
west        resets, scan, ``csr_phase``, AXI4-Lite,      M4 and M6    every second M4 track (0.096 um) and every
            query, result (679 pins)                                  second M6 track (0.128 um), taken in order of
                                                                      height, from y 1.16 to 38.41 um
south       ``core_clk``                                 M5           x 344.988 um, the M5 track nearest the middle
                                                                      of the channel between engines 2 and 3
east        none
=========== ============================================ ============ ================================================

The row pins of engine ``e`` follow the engine's own order from west to east:
``row_data`` bits ``678e`` to ``678e + 677``, ``row_valid[e]``,
``row_ready[e]``, ``row_req_valid[e]``, ``row_req_ready[e]`` and
``row_req_data`` bits ``26e`` to ``26e + 25``, so the graph memory's bit order
is the engine's and each row bit runs straight down into the block. The west
pins run from south to north in this order: ``core_rst_n``, ``csr_rst_n``, the
scan ports, ``csr_phase``, the AXI4-Lite port, the query port and the result
port, each bus in ascending bit order. No pin lies on the west edge above the
strip, because the top has no horizontal signal layer over an engine.

Clock entry
~~~~~~~~~~~

``core_clk`` enters on M5 at x 344.988 um of the south edge, between engines
2 and 3, where the chip's clock must be delivered. The entry was moved there
from the southwest corner, where the chip's spine ends. From the corner the
trunk took about 480 ps at SS to the engines' clock pins at global routing,
against the 330 ps of the insertion split, and the insertion delay measured
770.6 ps against 595 ps (top-route-13, own-checks-13). From the middle of
the edge the engines' clock pins came at 252.1 to 260.4 ps at global routing
(top-clock-14, an estimate).

The chip must deliver ``core_clk`` at the pin, which lies about 345 um along
the block's south edge from the spine's end. The block's latest register is
clocked 501.5 ps after the pin (``make targets``, top-skew-1). For it to be
clocked with the chip's other sinks, 595 ps after the spine's end, the chip's
route from the spine's end to the pin has a latency budget of about 93 ps,
which needs 0.27 ps/um or less over the route. At 0.45 to 0.84 ps/um the
route takes 155 to 290 ps, and the block's registers are then clocked about
657 to 792 ps after the spine's end, 62 to 197 ps after the chip's other
sinks. The block does not meet 595 ps from the spine's end. The item stays
open until the top's trunk is made faster (it took 0.84 ps/um at global
routing in top-clock-14) or the chip states the latest arrival at the middle
of the south edge against the spine's end.

Clocks
------

``core_clk`` has a period of 909 ps. The block's insertion delay from its pin
is to be at most 595 ps and the skew at most 100 ps. The chip's registers that
exchange data with the block are expected at the same clock arrival as the
block's registers, since every port budget below counts from the mean clock
arrival at the block's registers, and with the entry at the middle of the
south edge this holds only within the route's latency budget above. ``make
targets`` measured them on the final pair (top-skew-1 on engine-fix-1, late
arrivals at SS); the previous layout, with the pin at the southwest corner,
on the routed top of own-checks-13 (engine-eco-6 and top-route-13).

======================== ========== ================== ======================
figure                   limit      previous layout    final pair
                                                       (top-skew-1)
======================== ========== ================== ======================
``core_clk`` insertion   595 ps     770.6 ps           501.5 ps
``core_clk`` skew        100 ps     87.1 ps            85.2 ps
``csr_clk`` insertion    715 ps     714.3 ps           412.0 ps
``csr_clk`` skew         100 ps     5.2 ps             1.7 ps
skew across both clocks  100 ps     not measured       91.2 ps
======================== ========== ================== ======================

``csr_clk`` exists only inside the block. It is ``core_clk`` divided by two,
and ``csr_phase`` shows its phase on the west edge. An AXI4-Lite master on
``core_clk`` drives and samples the AXI4-Lite port only at the edges that end
a cycle with ``csr_phase`` high (*Interface*, "Clocks"). Each transfer thus has
two ``core_clk`` periods, and the chip's constraints declare the paths between
the master's registers and the AXI4-Lite ports as multicycle paths of two
periods for setup and one for hold. ``csr_phase`` is low while the core
domain is in reset, and ``csr_clk`` stops low then unless ``csr_rst_n`` is
low too, so an AXI4-Lite access that is in progress at a core reset alone
completes after it.

Port budgets
------------

The block is closed against the budgets below, set in the block's
constraints for each mode. Each figure is the chip's part of the path, before
the port for an input and after it for an output, and the block closes its
own part within the rest of the period. Budgets count from the mean clock
arrival at the block's registers, inputs are driven by a
``BUFx4_ASAP7_75t_R`` and outputs see 5 fF.

In functional mode (``scan_mode`` and ``scan_enable`` low):

================================= =========== =========== ================ =============
ports                             input (ps)  output (ps) clock            edge
================================= =========== =========== ================ =============
``row_*``, ``row_req_*``          455         410         ``core_clk``     north
``query_*``                       365         365         ``core_clk``     west
``result_*``                      365         365         ``core_clk``     west
``csr_phase``                                 365         ``core_clk``     west
``axil_*``                        640         640         ``csr_clk``      west
``scan_in*``, ``scan_out*``       100         100         ``core_clk``     west
``core_rst_n``, ``csr_rst_n``     \-          \-          asynchronous     west
================================= =========== =========== ================ =============

In shift mode (``scan_mode`` and ``scan_enable`` high, ``core_clk`` at 10 ns)
every input and output, the functional ports included, has 4,000 ps, and the
tester holds the functional inputs steady. In both modes each reset pin
reaches its synchronizer's first flip-flop inside the block within one
``core_clk`` period (909 ps), with no hold check. The minimum delays are 0 ps
throughout.

Resets
------

``core_rst_n`` and ``csr_rst_n`` are asynchronous, active low, and
synchronized inside the block for both assertion and release. The edges at
which each port is held low, counted from the first edge that sees the pin's
new level, what each reset does alone and its minimum length are given in
*Interface*, "Resets". Both may be asserted at any time, and while a domain
is in reset the block completes no transfer on that domain's ports.

At power-up ``core_clk`` must run. Both resets are asserted, ``core_rst_n`` is
held for at least 8 ``core_clk`` cycles and released first, and ``csr_rst_n``
is released after it. ``csr_phase`` shows ``csr_clk`` edges only after the
core reset ends inside the block, and ``csr_rst_n`` must then still be low for
four of them, so it is held low for at least 12 ``core_clk`` cycles after
``core_rst_n`` rises. The same holds for any csr reset that is low during a
core reset, which must also fall at least 8 ``core_clk`` cycles before
``core_rst_n`` rises (*Interface*, "Resets"). The first AXI4-Lite access may follow at once. Queries
may be offered at any time after the core reset, and ``query_ready`` rises
when the block can take them. ``csr_phase``, the AXI4-Lite handshakes and the
result port are undefined before ``core_clk`` edge 4 (*Interface*, "Resets"),
so the AXI4-Lite master and the result sink must not act on them at the first
three ``core_clk`` edges. A master or sink held in its own reset ignores
them. Leaving shift mode requires both resets, in the power-up order, since
shifting overwrites every flip-flop on the chains.

Graph memory
------------

The row protocol and its ordering rules are specified in *Interface*, "Rows".
The graph memory may return rows in any order, and may hold
``row_req_ready`` low for any time. Accepting a row never depends on
``row_req_ready``, because each engine holds every request that it cannot
send. The graph memory's latency is counted from the edge that transfers a
request to the edge after which its row is offered (``row_valid`` high), so
that the row can be transferred at the next edge. Every engine takes a row in
every second cycle on the sustained workload while the latency stays within
42 cycles (latency-1, *Plan*, "Throughput").

The graph memory's side of each row channel must be reset with
``core_rst_n``, the same pin. While the pin is low the graph memory drops
every request that it holds for the block, those taken while the pin is low
included, and returns no row for any of them, and its own reset must be
complete within the 8 cycles of the block's minimum. With the pin low for
those 8 cycles, edge 9 is the first that sees it high again, and the row
ports of every engine are low from edge 6 at the latest through edge 12 at
the earliest (*Interface*, "Resets"). So no request of a query that the reset
clears reaches a graph memory whose reset ends with the pin, and the first
request after the reset comes at edge 13 at the earliest. A row that still
arrives after the reset for a slot with no request outstanding is dropped and
counted in ``STALE_ROWS``, so a count above zero after a reset shows that the
channel reset was missed. A ``csr_rst_n`` alone does not touch the row
channels.

Control registers
-----------------

The AXI4-Lite register map, the responses and the order of a read and a write
to one register are specified in *Interface*, "Control registers". The block
decodes 12 address bits and ignores bits ``[1:0]``, and every register that
can be written holds eight bits or fewer in byte 0.

Supply
------

The block has one supply, ``VDD`` and ``VSS``, at 0.7 V nominal and 0.63 V at
the slow corner. It carries its own mesh on M8 and M9: 2.0 um straps, 1.0 um
apart, a pair every 6.0 um, with M9 over the whole die (*Top implementation*,
"Power grid"). The block's supply pins are its M9 straps, and the chip feeds
them from bumps above the block.

The block's drop was solved with each rail fed at the points of a bump model:
bumps of each rail on a 50 um square pitch with 16 um pads, the VSS array
offset from the VDD array by 25 um in x and y, only pads wholly on the die
counted, and each bump feeding the M9 straps of its rail under its pad. That
gives 84 VDD bumps with 222 feed points and 78 VSS bumps with 210, generated by
``flow/gse_cluster/bumps.tcl`` from the floorplan. The figures below hold for
bumps at this pitch over the whole block, and the drop from the bumps to the
straps is outside the block's budget.

=================================== =================================== ==============================
figure                              value                               run
=================================== =================================== ==============================
power, workload at TT               788.9 mW, 775.9 mW of it in the     top-route-13, sign-off
                                    six engines                         (estimate)
power of one engine                 129.3 mW                            engine-eco-6, sign-off
                                                                        (estimate)
macros by the specification         115.2 mW (96 macros at 1.0 or       specification's figures
                                    1.4 mW)
static drop in the top's grid       1.81% on VDD (12.7 mV at            top-route-13, sign-off
                                    ``u_engine_0``), 1.47% on VSS       (estimate)
                                    (10.3 mV at ``u_engine_1``),
                                    limit 2%
static drop inside an engine        0.857% on VDD (6.0 mV), 0.852% on   engine-eco-6, sign-off
                                    VSS (5.96 mV) from its M6 pins,     (estimate)
                                    limit 1%
=================================== =================================== ==============================

The two levels' drops add to 2.67% on VDD and 2.32% on VSS, within the
specification's 3% for each rail.

The chip routes nothing over the block. Signals use M1 to M7 and the supply
mesh M8 and M9, so the block is a full obstruction up to M9. The block has no
halo of its own: its rows end 0.864 um inside the east and west edges and
1.08 um inside the south and north edges. The chip must keep its own cells
and wires outside the die, and leave routing access to the pins at the die
edge on their layers: M5 along the whole north edge for the row channels, M4
and M6 along the west edge up to 38.4 um from the south edge, and the clock's
route to the middle of the south edge. The east edge carries no pin. The M9
straps end inside the die (from y 4.73 to 308.55 um), so a block abutted on
any side shares no supply wire with it, and each block is fed from its own
bumps.

Scan
----

The block has eight scan chains from ``scan_in[7:0]`` to ``scan_out[7:0]``.
``scan_mode`` is held high for test and low in operation, and ``scan_enable``
high shifts the chains. In shift mode every flip-flop is clocked by
``core_clk`` at 10 ns (100 MHz), ``csr_clk`` included, and a capture cycle is
applied at the same period.

Shifting overwrites every flip-flop on the chains, ``CONTROL``,
``EXPANSION_LIMIT`` and the AXI4-Lite port's state included, so leaving shift
mode requires both resets in the power-up order (`Resets`_).

Chain ``i`` runs from ``scan_in[i]`` east and back west through the top's own
flip-flops and then through chain ``i`` of engines 0 to 5 in turn, and engine
5 drives ``scan_out[i]``. Every scan flip-flop gives ``QN``, so a chain
inverts once for each flip-flop. The four flip-flops of the reset
synchronizers are on no chain.

================================ ====================== ================
figure                           value                  run
================================ ====================== ================
chains                           8                      top-route-18
length of a chain                9,798 to 9,805 flops   top-route-18
flip-flops on the chains         78,414                 top-route-18
an engine's chain                1,471 to 1,472 flops   top-route-18
shift simulation                 pass on both levels'   top-route-18
                                 final netlists
================================ ====================== ================

Sign-off
--------

The block is not signed off. One ``make signoff`` run on a clean checkout of
``80f2037`` gave SIGNOFF PASS on the engine (engine-fix-1) and on the cluster
laid out on it (top-skew-1), and the project's own checks in it passed
(signoff-2), but the clock entry below is missed. That run rebuilt no layout
stage: each stage's inputs matched the stamps in the build folder. The miss
stands in the pending list of the sign-off configuration with its figure.

=========================== ======================================================= =============================
item                        figure                                                  run
=========================== ======================================================= =============================
clock entry latency         about 657 to 792 ps from the spine's end against        top-clock-14, top-skew-1
                            595 ps: 501.5 ps at the block's pin (``make
                            targets``) and the chip's 345 um route at 0.45 to
                            0.84 ps/um
=========================== ======================================================= =============================

Hold is thin at both levels: +2.34 ps at FF inside the engine and +2.38 ps
at the top in sign-off, and +2.38 ps in flat timing on one scan path of the
top (signoff-2). The skew across both clocks is 91.2 ps against 100 ps
(top-skew-1).

Hand-off views
--------------

``make views`` builds the views of ``gse_cluster`` and of ``gse_engine`` from
the final databases into build/views, one folder a level. Every file says in
its first line that it is generated, and a README in each folder says it for
the GDS. The engine's abstract, timing models and GDS are the final
engine's, which the top's ECO and final stages read (the top's layout
stages read the routed engine's views before its ECO).

=============== ==========================================================================
view            content
=============== ==========================================================================
GDS             layout of each level; the top's holds the engine's
LEF             abstract of the top, with signal pins, ``VDD`` and ``VSS`` on M9 and
                obstructions on M1 to M8; the engine's has its supply pins on M6
Liberty         timing model of each mode (``func``, ``shift``) at SS, TT and FF, one
                corner a file
netlist         Verilog after routing of each level, the top with six engine instances
SPEF            parasitics of each level, from the platform's extraction rules
SDC             constraints of the top for the modes ``func`` and ``shift``
=============== ==========================================================================

The platform has one set of extraction rules, so one SPEF a level serves
every corner. For timing across the hierarchy, the engine's SPEF is read once
for each instance (``read_spef -path u_engine_0`` to ``u_engine_5``).

The constraints are those of sign-off with each port budget's reference
written out: the register nearest the clock's mean arrival at SS. They apply
to the netlist with its parasitics. Timed that way with the engine's model,
the top gives the same setup slack at SS as sign-off, and its hold at FF
differs by less than 1 ps, since sign-off picks the reference register at
each corner. Note that OpenSTA passes no clock edge through a clock gate whose
test enable is held high, so with the shift constraints it leaves the
registers behind the clock gates untimed. Sign-off times them.

A timing model relates its arcs to ports only. In the functional models the
control registers are therefore clocked by ``core_clk`` through the divider's
clock gate, and the ``axil_*`` arcs count from the ``core_clk`` edge that is
also a ``csr_clk`` edge. The chip times these paths over two ``core_clk``
periods, as given under "Clocks". The models are written from constraints
without the clock port's driving cell, because that cell's delay would
otherwise be counted into every arc. Each input that reaches one of the
strip's clock gates has its setup and hold raised to cover the gate's enable,
which the models leave out otherwise. In the shift models the test enables
are left free, because OpenSTA passes no clock edge through a clock gate whose
test enable is held high. Their arcs then also cover the functional paths at
the shift period.

Whether the views have passed sign-off is stated in the README with the
measured figures. Until a run has measured them, the sizes and budgets on this
page are those of the plan.
