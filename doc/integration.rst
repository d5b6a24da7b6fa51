Integration
===========

``gse_cluster`` is a hardened block of about 690 x 306 um (top-place-1),
placed 16 times on the chip. It takes queries and returns results on its west edge, reads the chip's
graph memory through six row channels on its north edge, and is controlled
over AXI4-Lite. The ports and registers are specified in *Interface*. This page
gives what the chip must provide around the block.

Clocks
------

``core_clk`` (909 ps) enters at the southwest corner, where the chip's spine
ends. The block's insertion delay is at most 595 ps, measured from that pin,
and the registers at the ports are balanced within 100 ps. The chip's
registers that exchange data with the block are expected at the same insertion
delay, since every port budget below counts from the mean clock arrival at the
registers.

``csr_clk`` exists only inside the block. It is ``core_clk`` divided by two,
and ``csr_phase`` shows its phase on the west edge. An AXI4-Lite master on
``core_clk`` drives and samples the AXI4-Lite port only at the edges that end
a cycle with ``csr_phase`` high (*Interface*, "Clocks"). Each transfer thus has
two ``core_clk`` periods, and the chip's constraints declare the paths between
the master's registers and the AXI4-Lite ports as multicycle paths of two
periods for setup and one for hold. The chip's part of each such path is
640 ps, before the port for inputs and after it for outputs.

``csr_clk`` stops low while the core domain is in reset, so an AXI4-Lite
access that is in progress at a core reset completes after it.

Resets
------

``core_rst_n`` and ``csr_rst_n`` are asynchronous, active low, and
synchronized inside the block for both assertion and release. Their minimum
lengths and what each does alone are given in *Interface*, "Resets". Both may
be asserted at any time, and while a domain is in reset the block completes no
transfer on that domain's ports.

At power-up ``core_clk`` must run. Both resets are asserted, ``core_rst_n`` is
held for at least 8 ``core_clk`` cycles and released first, and ``csr_rst_n``
is released after it. ``csr_clk`` restarts only after the core reset ends
inside the block, and ``csr_rst_n`` must then still be low for four ``csr_clk``
rising edges, so it is held low for at least 12 ``core_clk`` cycles after
``core_rst_n`` rises (*Interface*, "Resets"). The first AXI4-Lite access may
follow at once. Queries may be offered at any time after the core reset, and
``query_ready`` rises when the block can take them.

Row channels
~~~~~~~~~~~~

The graph memory's side of each row channel must be reset with
``core_rst_n``, the same pin. While the pin is low the graph memory drops every
request that it holds for the block and returns no row for it, and its own
reset must be complete within the 8 cycles of the block's minimum. A row that
still arrives after the reset for a slot with no request outstanding is
dropped and counted in ``STALE_ROWS``, so a count above zero after a reset
shows that the channel reset was missed.

A ``csr_rst_n`` alone does not touch the row channels.

Graph memory
------------

The graph memory may return rows in any order, and may hold
``row_req_ready`` low for any time. Accepting a row never depends on
``row_req_ready``, because each engine holds every request that it cannot
send. Each engine stays busy while the round trip of a row, from the request
transfer to the row transfer plus the engine's own hop, stays within 64
cycles, so the graph memory's latency should stay within 52 cycles.

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers. Inputs are
driven by a ``BUFx4`` equivalent and outputs see 5 fF.

================================================= =========== =========== ============ =============
ports                                             input (ps)  output (ps) clock        edge
================================================= =========== =========== ============ =============
``row_*``, ``row_req_*``                          455         410         ``core_clk`` north
``query_*``                                       365         365         ``core_clk`` west
``result_*``                                      365         365         ``core_clk`` west
``csr_phase``                                                 365         ``core_clk`` west
``axil_*``                                        640         640         ``csr_clk``  west
``scan_*`` (shift mode, 10 ns)                    4,000       4,000       ``core_clk`` west
``core_rst_n``, ``csr_rst_n``                     \-          \-          asynchronous west
================================================= =========== =========== ============ =============

Pins
----

The west pins (680 with ``core_clk``) lie within the strip of top logic along
the south edge, below the engines, at most 43 um from the southwest corner, on
M4 and M6 at two-track spacing. ``core_clk`` is the pin nearest the corner. Nothing enters
the west edge above the strip.

The north edge carries each engine's row channel directly above that engine,
708 pins on M5 in the graph memory's bit order. Engine ``e`` spans
``0.864 + 116.64 * e`` to ``0.864 + 116.64 * e + 105`` um from the west
edge. The east
and south edges carry no signal.

Supply
------

The block has one supply, ``VDD`` and ``VSS``, at 0.7 V nominal and 0.63 V at
the slow corner. Its supply pins are the M9 straps of its mesh, and the chip
must feed every strap, by bumps or a chip mesh above M9, over the whole block.
The block keeps its static drop within 3% of the supply for each rail, 1%
inside each engine and 2% in its own mesh, with the M9 straps as sources. The
chip's drop to those straps is outside that budget. The block's macros take
115.2 mW (96 macros at 1.0 or 1.4 mW). The cells' power is measured from the
workload run and is recorded in runs/.

Signals are routed on M1 to M7, so the chip may route over the block only on
M8 and M9 between the block's straps.

Scan
----

The block has eight scan chains from ``scan_in[7:0]`` to ``scan_out[7:0]``.
``scan_mode`` is held high for test and low in operation, and ``scan_enable``
high shifts the chains. In shift mode every flip-flop is clocked by
``core_clk`` at 10 ns, ``csr_clk`` included, and a capture cycle is applied at
the same period. Leaving shift mode requires a core reset. The chain lengths
are recorded in runs/ at scan insertion.

Hand-off views
--------------

The Makefile builds the following views for ``gse_cluster`` and for
``gse_engine`` from their routed databases.

=============== ==========================================================================
view            content
=============== ==========================================================================
GDS             layout, with the engines' and the macros' layouts merged
LEF             abstract, with signal pins, supply pins and obstructions
Liberty         timing model for each mode at the slow and at the fast corner, one corner
                a file
netlist         Verilog after routing, with the SRAM macros as instances
SPEF            parasitics at the slow and the fast corner
SDC             constraints for the modes ``func`` and ``shift``
=============== ==========================================================================

The Liberty models are written from constraints without the clock port's
driving cell, because that cell's delay would otherwise be counted into every
arc.

Whether the views have passed sign-off is stated in the README with the
measured figures. Until a run has measured them, the sizes and budgets on this
page are those of the plan.
