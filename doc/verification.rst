Verification
============

The cluster is verified by one self-checking testbench, ``gse_cluster_tb``
(tb/), against a reference model of the search function written in Python
(model/). The testbench instantiates ``gse_cluster`` as ``dut`` and drives it
only at its ports. Around it sit one graph memory model for each engine, a
query source, a result sink and an AXI4-Lite master, each in its own module.
The model and the testbench are written from *Interface*, and the RTL is
checked against them.

The testbench is built with ``verilator --binary --timing`` and runs from the
root of the checkout. A run is selected with ``+test=NAME``, and
``+period_ns=P`` sets the period of ``core_clk`` (0.909 if it is not given).
``+verbose`` prints progress every 1,000 cycles and every AXI4-Lite transfer.
A run ends with ``BENCH PASS`` or ``BENCH FAIL``. Every run has a watchdog on
the number of ``core_clk`` cycles.

Reference model and cases
-------------------------

``model/gse_model.py`` implements the search of *Interface*, sections "Search
function" and "Visited filter", for one query at a time, given the graph as a
row function and a code function. For each query it returns the 16 entries in
beam order, the number of expansions, filter hits, filter overflows and
expansions that had at least one overflow lane. Filter hits and overflows are
counted over the lanes that reach the filter, which are the lanes left after
the duplicate and entry drops. ``model/make_cases.py`` writes the cases in a
few seconds from fixed seeds::

   python3 model/make_cases.py

Every file is read with ``$readmemh`` and starts with a comment line that names
the generator.

=========================== ============================================================
file                        one line holds
=========================== ============================================================
``queries.hex``             valid bit (bit 100), code, entry node and query ID
``expected_<limit>.hex``    query ID, the 16 indices and distances as on the result
                            port, then expansions, filter hits, filter overflows and
                            expansions with overflow (16 bits each)
``graph.hex``               valid bit (bit 244), node, its code and its eight neighbors
=========================== ============================================================

========== ========= ================== =====================================================
case       queries   expansion limits   contents
========== ========= ================== =====================================================
workload   4,096     32, 3, 1           hash graph, random codes, distinct entry nodes
directed   54        32, 1              hash graph with the rows and codes of ``graph.hex``
========== ========= ================== =====================================================

Graph
-----

The workload graph covers all 2^20 nodes and is computed, not stored, by the
same function in the model and in the graph memory model
(``tb/gse_bench_pkg.sv``). ``mix`` is the splitmix64 finalizer: add
``0x9E3779B97F4A7C15``, then ``z = (z ^ z >> 30) * 0xBF58476D1CE4E5B9``,
``z = (z ^ z >> 27) * 0x94D049BB133111EB`` and ``z ^ z >> 31``, all modulo 2^64.

=============== ==============================================================
item            value for node ``x``
=============== ==============================================================
code            ``mix(0x5A5A000000000000 | x)``
degree ``d``    ``5 + (mix(0xA5A5000000000000 | x) & 3)``, so 5 to 8
lane ``n < d``  ``mix(x << 3 | n) & 0xFFFFF``
lane ``n >= d`` the neighbor of lane ``n - d``
=============== ==============================================================

Lanes beyond the degree repeat earlier lanes, so rows padded by repetition
occur throughout the workload. The directed case replaces the rows and codes
of the nodes listed in its ``graph.hex`` and keeps the hash graph elsewhere.
Its rows are built for the cases of the design review:

- three neighbors on three words of bank 5, the third closest to the query
  (it passes untested and must be merged), which later returns both as a
  tested lane and as an overflow lane and must not be merged again
- lanes 0 and 1 on two words of bank 3 and node X in lanes 2 and 3 on a third
  word of bank 3, a row with one neighbor repeated and a row padded by
  repetition (X enters the beam once)
- rows that lead back to the entry node, with the entry node in a different
  lane in each row, for two entry nodes whose 20 bits are complements
- node 0 as a neighbor while the beam still has empty entries
- equal distances within a row and against the beam
- entry rows with neighbors at distance 64 (code ``~Q``) and 63, and lanes
  that repeat the entry node, around closer neighbors, so that the top bit of
  a lane's distance is set both for valid and for dropped lanes

The generator checks in the model that each of these rows does what it is
built for before it writes the case.

Checks
------

The checks are made at the ports in every run.

- Every result is compared with the model by query ID, and every accepted
  query gives exactly one result. A result for a query that a core reset
  removed fails the run.
- The first row request of a query is for its entry node, and the query then
  makes exactly as many requests, and receives as many rows, as the model has
  expansions. No later request of the query is for its entry node.
- An engine never requests a slot again before that slot's row has been
  accepted, and never accepts rows in two consecutive cycles.
- Counters are read over AXI4-Lite once every query has returned and compared
  with the model's totals for the queries of each engine. ``STALE_ROWS`` is
  compared with the rows that arrived for a slot with no request outstanding.
  ``STATUS`` must then read ``0x3f``.
- No AXI4-Lite response comes without an accepted access, and none comes for
  an access that a csr reset abandoned.
- A valid that the design raises is held with its payload until its
  transfer, at the result port, at each row request port (which is the
  engine's own, since the top has no stage on the row ports) and on the
  AXI4-Lite write and read response channels. The rule is not applied at an
  edge at which the port is held low by its reset (see `Reset windows`_).

The held-valid rule was seen to fail on two altered copies of the RTL: one
whose request port stage took its data from the write pointer (directed and
deadlock runs, ``row request port of engine 0 payload changed while valid
waited``), and one whose read data was inverted while ``axil_rvalid`` waited
(csr_reset run, ``axi4-lite read response payload changed while valid
waited``).

The load and result ports of the engines and ``result_more`` lie inside the
top, and the testbench does not reach inside the design, so their rules are
checked in the four-state reset simulation instead (see "Engine port rules"),
and so are the csr reset stages at the release of a core reset (see "csr_clk
at a core release").

Reset windows
~~~~~~~~~~~~~

The testbench changes a reset pin between two clock edges and counts the edges
of the domain's own clock from the change, so that edge 1 is the first one that
sees the new level. Each port is checked against its window in *Interface*,
"Resets". The ``csr_clk`` edges that the testbench counts are those that the
``csr_phase`` port shows, which are the only ones at which a master samples
the AXI4-Lite port. Inside a core reset ``csr_phase`` shows none, while
``csr_clk`` runs on there if the csr reset is asserted. Such a clock has
passed its edge 4, or its edge 3 where the csr reset started it, by
``core_clk`` edge 7 after the csr pin falls, so the AXI4-Lite window starts
at csr edge 4 or at that ``core_clk`` edge, whichever comes first, and ends at
csr edge 3 after the pin rises.

================================= ============================================
check                             edges, with the pin low and after it rises
================================= ============================================
every ``valid`` and ``ready`` of  low in the port's window: the top's own
a port                            ports, the row ports of every engine and
                                  the AXI4-Lite port
query held through the release    accepted at edge 4 exactly
row held through the release      accepted at edge 5 or 6, since an engine
                                  takes a row at most every second cycle
``csr_phase`` after the release   high at edge 4, the first ``csr_clk`` rising
                                  edge, and alternating from then on until
                                  the pin falls again
================================= ============================================

The min_reset run also models a core reset synchronizer that takes the pin
one edge late, at the fall, at the rise or at both. The change reaches the
design one cycle after the pin, while the graph memories and the windows
follow the pin, and each bound of the core windows that counts from that
change moves one edge later. Every other run, and the csr reset in every run,
has the synchronizer take the pin at the first edge.

A transfer before the first edge of its port's window is taken as a normal
transfer. The testbench drops its own record of a part at that edge: results
and the counters' expected values at the top's, and the queries that the
engines have started, their slots and stale rows, and the queries still on
their way to an engine at the engines'.

An AXI4-Lite access held through the release of a csr reset must be accepted
no earlier than ``csr_clk`` edge 4 after the pin rises and no later than that
edge plus the number of edges that the same access takes outside a reset. An
access that is under way when ``csr_clk`` stops for a core reset must be
accepted after as many ``csr_clk`` edges as outside a reset.

The resets are applied at their minimum lengths (*Interface*, "Resets"): the
core reset for 8 ``core_clk`` cycles, the csr reset for 4 ``csr_clk`` rising
edges, and, with both asserted, the csr reset for 12 ``core_clk`` cycles after
the core reset pin rises.

Workload figures
----------------

An active slot is counted from the ports alone. A query becomes active at the
transfer of its first row request, which is for its entry node, and stays
active until its result has been transferred. The entry nodes of the workload
are distinct, so the first request names the query and, through its port, the
engine. An engine's active slots are its active queries. A slot whose query
has finished and whose result is still on its way out is counted until the
result leaves, even if the next query of that slot has already started.

The window opens 1,000 ``core_clk`` edges after the first edge by which every
engine has had 32 active slots, and lasts 20,000 edges. An engine that is
still filling its slots may hold ``row_ready`` low to write a waiting query's
code (*Interface*, "Rows"). An engine that has just reached 32 active slots
may still do so for up to 16 code writes, until 48 of its slots hold codes
(*Plan*, context-port schedule), and at the top's dispatch rate these writes
end within a few hundred cycles. The delay keeps that ramp out of a figure
whose bound is the port's full rate. An engine's count of active slots dips
below 32 for a few cycles whenever a query finishes before its partner slot's
code is written, so 32 active slots are not required in every engine at one
edge. The workload then prints:

================================== ============================================================
figure                             definition
================================== ============================================================
``expansions_per_kcycle``          rows accepted by all engines in the window, times 1000 / 20,000
``hop_max_cycles``                 largest number of edges from a row transfer to the next
                                   request transfer of the same slot, both in the window
``filter_overflow_pct``            filter overflows over eight lanes an expansion, whole run
``expansions_with_overflow_pct``   expansions with at least one overflow lane, whole run
``cycles``                         ``core_clk`` cycles of the whole run
================================== ============================================================

The run fails if ``expansions_per_kcycle`` is below 3000, if
``hop_max_cycles`` is above 12, or if the window has not opened by cycle
10,000. In this run every graph memory answers after 20 to 28 cycles, in random
order, within the 42 cycles up to which the workload holds 3,000 (*Plan*,
"Throughput"), and ``row_req_ready`` and ``result_ready`` are always high. The workload also
prints, for each engine, the cycles of the window in which it could have taken
a row and had none offered, and those in which a row was offered and not
taken. With ``+verbose`` it also prints each of the latter with its cycle.

Runs
----

=============== ========================================================================
run             what it does and checks
=============== ========================================================================
workload        sustained workload and its figures, counters at the end
directed        the directed case with random memory latency (1 to 40 cycles), rows
                out of order, ``row_req_ready`` and ``result_ready`` low 30% of the
                time; then expansion limit 1, one query at a time, with a stale row
                sent to the slot that has just finished (and to an unused slot every
                fourth query); then expansion limit 0, which must act as 1
drain           ``result_ready`` held low for 1,000 cycles once every engine has 32
                active slots; every query must return within 6,000 cycles of its
                acceptance
fairness        expansion limit 1 and ``result_ready`` high one cycle in four with
                every engine busy; each engine's share of results 300 to 2,700 must
                lie within 10% of one sixth
deadlock        ``row_req_ready`` held low for 400 cycles with every engine's slots
                outstanding; every row that the memories hold must be accepted
registers       reset values, access types and SLVERR on unmapped addresses (reads
                return 0, writes change nothing), byte strobes, ignored address
                bits, register bits outside the fields (read 0, writes to them
                ignored), a read and a write of one register at the same edge, engine
                enable (disabled engines get no queries and finish theirs, no query
                is accepted with every engine disabled, and with one engine enabled
                at a time, in turn engines 0, 1, 3, 0, 4, 3 and 3, each query goes
                to that engine)
core_reset      core reset in mid-traffic with a register read under way and a
                query held through the release; a register read started during the
                reset; rows outstanding at a core reset that arrive afterwards as
                stale rows; the reset taking effect in each cycle of a handshake on
                the query, row request, row and result ports
csr_reset       csr reset in mid-traffic with a read under way (abandoned, and
                ``CONTROL`` and ``EXPANSION_LIMIT`` back to their reset values while
                queries go on); the reset taking effect in each cycle of a write,
                a read, a write response and a read response; a write and a read
                held through the release
reset_length    both resets at their minimum lengths from the start state, each
                alone and both together in mid-traffic, both again with the csr
                pin falling 4 cycles into a core reset of 9 cycles (``csr_clk``
                has stopped and the csr reset starts it, and the release gives
                two consecutive ``csr_clk`` pulses), in both cases with a write
                response held behind ``axil_bready`` (it must not be given, and
                ``axil_bvalid`` must be low at the first ``csr_clk`` edge after
                the core release), and a core or csr reset of
                minimum length started in each of eight cycles of an
                ``EXPANSION_LIMIT`` write and of a counter read (the write must take
                effect in the engines after a core reset and be undone by a csr
                reset; the read returns the old count or 0; across a core reset
                both are accepted after their usual number of ``csr_clk`` edges)
min_reset       engine 5 alone (``CONTROL`` 0x20) with its graph memory answering
                after exactly 150 cycles and reset with the pin, in four rounds
                with the synchronizer taking the pin at the first edge, late at the
                fall, late at the rise and late at both. In each round 16 queries
                under ``EXPANSION_LIMIT`` 255 fill engine 5 and their first
                requests wait behind ``row_req_ready[5]`` held low. ``core_rst_n``
                is then low for its minimum of 8 cycles, the graph memory may take
                a request again from edge 9, the first that sees the pin high, and
                16 queries under limit 32 follow from edge 12. No request for a
                cleared query's entry node may be transferred once the pin is high,
                the 16 old queries must be removed and the 16 new ones must give
                their results, and engine 5 must take no stale row (``STALE_ROWS``
                reads 0)
power_up        run with ``+verilator+rand+reset+2``, so every flip-flop starts from a
                random value. Both pins are low from time 0, ``core_rst_n`` for 8
                cycles and ``csr_rst_n`` for 12 to 15 more, every valid of the
                AXI4-Lite master is low and ``axil_bready`` and ``axil_rready`` are
                high, and a read of ``CONTROL`` waits through the csr release. At no
                ``csr_clk`` rising edge that ``csr_phase`` shows from ``core_clk``
                edge 4 until that read is accepted may ``axil_bvalid`` or
                ``axil_rvalid`` be high, nor a ready before ``csr_clk`` edge 4 after
                ``csr_rst_n`` rises. The read must be accepted at edge 4 to 4 plus
                its usual number of edges and return the reset value, and the
                directed case then runs. The core windows are checked from edge 4.
                ``csr_phase`` and the handshakes at ``core_clk`` edges 1 to 3, where
                they are undefined, are printed and not judged
power_up_strict power_up judged from the first ``core_clk`` edge, before edge 4 where
                *Interface*, "Resets" gives the port as undefined. It records what
                the port does there (`Power-up before edge 4`_) and is not one of
                the sign-off runs
=============== ========================================================================

The bound of the drain run follows from the workload: a query may wait for its
partner slot for up to 32 expansions of at most 64 cycles, take as many itself,
wait the 1,000 cycles of back-pressure and then one cycle for each of up to 384
results ahead of it, which gives 5,480 cycles.

Results
-------

Measured with Verilator 5.046 on the RTL of this checkout in run
reset-mend-1, with ``+verilator+seed+1`` as ``signoff`` runs the bench. The
first eleven rows are the bench check of ``signoff run
signoff/gse_cluster.toml --only lock,design,bench,coverage,mutants``
(159 s with its build). The last row and the seed sweeps are
single runs of the same testbench.

================ ======== ==================================================
run              result   figures and notes
================ ======== ==================================================
workload         pass     ``expansions_per_kcycle`` 3000.00,
                          ``hop_max_cycles`` 9,
                          ``filter_overflow_pct`` 1.79,
                          ``expansions_with_overflow_pct`` 13.04,
                          24,320 cycles
directed         pass     5,322 cycles
drain            pass     longest query 3,573 cycles (bound 6,000)
fairness         pass     every engine 0.1667 of the results
deadlock         pass     7,306 cycles
registers        pass     9,356 cycles
core_reset       pass     17 queries removed by the reset
csr_reset        pass     5,972 cycles
reset_length     pass     25,109 cycles
min_reset        pass     128 queries accepted, 64 removed by the resets,
                          19,666 cycles, also with seeds 1 to 10
power_up         pass     2,352 cycles, also with seeds 1 to 200. The csr
                          release came 12 to 15 cycles after the core
                          release and the first read was accepted at
                          ``csr_clk`` edge 5 after it in all 200
power_up_strict  fail     63 of seeds 1 to 200 (see `Power-up before edge 4`_)
================ ======== ==================================================

The min_reset run fails on the RTL of the previous release, which carried the
core reset east one register a position, at the first round::

   BENCH FAIL cycle 289: engine 5 sends a request of a query that the core
   reset cleared (slot 0, node e7d80) at edge 1 after the pin rose, and the
   graph memory, out of its reset, takes it

followed by a result that differs from the model and ``round 0: engine 5
took 1 stale rows after the reset``. On the same RTL, whose ``csr_clk``
stopped through every core reset, the power_up run fails with seed 7::

   BENCH FAIL cycle 11: axi4-lite port at the csr_clk rising edge of core_clk
   edge 12 after power-up: awready 1 wready 1 bvalid 1 arready 1 rvalid 1
   BENCH FAIL cycle 11: axi4-lite ready or valid high in reset at csr_clk
   edge 1 with csr_rst_n low: awready 1 wready 1 bvalid 1 arready 1 rvalid 1
   BENCH FAIL cycle 11: write response without an accepted write
   BENCH FAIL cycle 11: read response without an accepted read

The second line is the AXI4-Lite window's start at ``core_clk`` edge 7 after
the csr pin falls (`Reset windows`_). The window checks were seen to fail on
a copy with ``row_req_valid`` also gated by the domain reset (``row request
port of engine 0 valid fell before its transfer``) and on a copy with
``query_ready`` one edge late (``query held through a core reset not
accepted by edge 4 after the pin rose``).

The workload's figure depends on the order in which the graph memories return
rows, which each build draws from the seed in its own way. Before the result
stages took a result in every cycle (*Plan*, "Top"), an engine left a row
untaken for two cycles next to a finishing query, one to three times in the
window, which gave 2999.85 to 2999.95 with seeds 1 to 3. Before the result
stages alternated under short contention (*Design review*, "Result chain
share costs a row"), 10 of seeds 1 to 200 lost one row next to a finishing
query and read 2999.95, as did seed 3 on the synthesized top and seed 1 on
the routed top of top-route-8; with the change every seed of 1 to 400 reads
3000.00, with Verilator's random start state; those seeds were run with the
request slice in the RTL, and on the RTL above only seed 1 was run.

Power-up before edge 4
----------------------

*Interface*, "Resets" gives ``csr_phase`` and the AXI4-Lite handshakes as
undefined before ``core_clk`` edge 4 after power-up. The power_up_strict run
records what they do there. At edges 1 to 3 the divider's phase flop and the
registered core reset hold power-up values and can show a ``csr_clk`` rising
edge at which a ready or valid still holds its power-up value. With seeds 1 to
200 (reset-mend-1) the run failed with 63: first at edge 1 with 21 seeds, at
edge 2 with 32 and at edge 3 with 10. Of its 68 failing edges, 55 in 54 seeds
gave a response (``axil_bvalid`` 30 times, ``axil_rvalid`` 40 times) and 13
showed only a ready. No seed failed from edge 4 on, and the power_up run
passed with all 200.

Reset misses
------------

Some reset checks are weaker than the rest.

- Only the core reset's synchronizer can be made to take the pin late in the
  testbench, and only the min_reset run does so. The AXI4-Lite windows assume
  that the csr pin's synchronizer takes the pin at the first edge.
- The testbench sees no ``csr_clk`` edge inside a core reset, and the
  AXI4-Lite window's start there is the ``core_clk`` bound of `Reset
  windows`_, not a count of ``csr_clk`` edges.
- The held-valid rule on the AXI4-Lite responses applies again from
  ``csr_clk`` edge 4 after the pin rises. No bad input has been shown to fail
  at that edge.
- The csr reset stages at the two consecutive ``csr_clk`` pulses of a core
  release are checked only in the four-state simulation, and not at the
  power-up release (see "csr_clk at a core release").
- In the four-state simulation the divider's phase flop, which has no reset,
  toggles from X and stays X through the power-up core reset, so ``csr_clk``
  is X there until the release. Icarus takes each change of ``csr_clk`` to or
  from X as an edge, and those clear the csr reset stages by ``core_clk`` edge
  4, so that run shows the handshakes known without real ``csr_clk`` edges
  inside the core reset (`Four-state reset`_). The testbench's power_up run
  covers the real edges from random start states.

Coverage and mutants
--------------------

``signoff run`` with ``--only coverage,mutants`` was run on each level with
three jobs, with the workload's bound lowered to 2900 in a scratch copy of
the checkout, because the RTL of that time missed 3000 by one to three rows
and no mutant is judged while a run fails. Both levels pass both bars.

============= ============ ======== ========== ================= ================
level         wall time    lines    branches   mutants caught    control mutants
                                               (bar 26 of 30)    (bar 14 of 20)
============= ============ ======== ========== ================= ================
gse_engine    8 to 10 min  100%     100%       29                17
gse_cluster   18 to 24 min 100%     99.6%      29                18
============= ============ ======== ========== ================= ================

With the result stages' alternation under short contention the workload
passes unchanged, and ``signoff run --only lock,design,bench,coverage,mutants``
with three jobs gave on the top lines 844 of 844, branches 294 of 295,
mutants 30 of 30 and control mutants 19 of 20, the survivor being engine 5's
``load_window`` listed below. With the request slice added as well, the top
gave lines 866 of 866, branches 305 of 306 (the same ``gse_csr`` branch),
mutants 30 of 30 and control mutants 19 of 20 with the same survivor, and the
engine passed with its two listed survivors. With the slice taken out again
(``cluster-bench9``, one job, 43 minutes for the
mutants) the top gave lines 844 of 844, branches 294 of 295 (the same
branch), mutants 30 of 30 and control mutants 19 of 20, the survivor again
engine 5's ``load_window``. The engine's own run was not repeated on this
RTL; the engine's RTL is unchanged, and its bench is the cluster testbench.
After the result stage's select change (``adfbc43``, ``cluster-bench10``,
three jobs, 15 minutes for the mutants) the top gave lines 847 of 847,
branches 298 of 299 (the same branch), mutants 30 of 30 and control mutants
19 of 20 with the same survivor, and the four-state reset simulation
passed. The engine's full sign-off of engine-route-11 (``engine-route11``)
passed bench, coverage and mutants on the unchanged engine RTL.

On the RTL with the result select from flip-flops (``bce548e``), the reset
copies at each engine's boundary (``f06deaf``) and the request port stage
(``7b792e8``), with the held-valid checks in the testbench, both levels were
run with two jobs. The bench check passed on both levels (3000.00 expansions
a thousand cycles, longest hop 9 cycles, drain 3,465 cycles). ``--only coverage,mutants`` gave on the engine lines and
branches 100%, mutants 29 of 30 and control mutants 20 of 20 (7 minutes for
the mutants), and on the top lines 100%, branches 99.7% (the same
``gse_csr`` branch), mutants 30 of 30 and control mutants 19 of 20 (23
minutes). The survivors are a filter bank's write clock inverted on the
engine and engine 5's ``load_window`` stuck at 0 on the top, both listed
below. On the same RTL the four-state reset simulation passed with the
figures of its table above (2,856 cycles, 1,945 queries, 3,687 rows, 1,779
results, 48 writes and 140 reads), and ``make rebank`` gave identical traces
in all nine runs, with a longest hop of 9 cycles over 65,491 hops of the
workload.

On the RTL of this checkout (reset-mend-1, the bench of eleven runs,
``--only lock,design,bench,coverage,mutants`` with three jobs, 14 minutes for
the mutants) the top gave lines 873 of 873, branches 308 of 309, mutants 30 of
30 and control mutants 19 of 20, the survivor engine 5's ``load_window`` stuck
at 0. The engine (the same options, 5 minutes for the
mutants) gave lines 588 of 588, branches 188 of 188, mutants 29 of 30, the
survivor the filter bank's write clock listed below, and control mutants 20
of 20. The rebank trace comparison
(``scripts/rebank/compare_traces.py`` with the eleven runs of ``make
rebank``) gave identical traces in all eleven, with a longest hop of 9 cycles
over 65,377 hops of the workload.

The branch that is never reached is a read address withdrawn while
``arready`` is high (``gse_csr``), which an AXI4-Lite master never does.

The directed case's far rows and its two complementary entry nodes, and the
registers run's single-engine sequence, were added for survivors of the first
draw (a compare bit of the sorter's fifth layer, bit 14 of the entry index
kept for the entry drop, and one step of the dispatch's round-robin search).
The write response that reset_length holds through both resets was added for
a survivor of the reset-mend-1 draw, ``!csr_early_reset_n`` stuck at 0 in
``gse_clock_divider``, which stops ``csr_clk`` inside every core reset. On a
copy of the RTL with that change the run fails::

   BENCH FAIL cycle 5343: axi4-lite ready or valid high in reset at csr_clk
   edge 2 with csr_rst_n low: awready 0 wready 0 bvalid 1 arready 0 rvalid 0

In the sign-off run of reset-mend-1 the reset_length run catches it (mutant
22 of the draw). The survivors that remain change nothing at the cluster's ports:

- a write clock of a filter bank inverted. The filter never reads a word in
  the cycle in which it writes it, because a slot's rows are a hop apart.
- load enables that are only power savings: the intake's head register
  loading on every pop, a second-word lane of the filter also loading the
  first word, the engine's stage 1 registers loading in every cycle, and
  the second-word search ignoring lane 0, which is always on its bank's first
  word.
- the engine's reset gate on ``result_valid``, which matters only in the
  cycle in which the engine's reset takes effect, when the top's result stage
  is already in reset.
- the engine's code-write window stuck closed in engine 5. Codes then wait for
  a free accept cycle instead of a held one, which the interface allows, and
  the window's row rate rises slightly. With the window stuck closed in every
  engine, the workload still gives 3000.00 (24,322 cycles against 24,344), and
  with 40 cycles of memory latency every engine still reaches 32 active slots
  (cycle 523 against 529), so no test at the ports can tell it apart.

After the change to the csr reset (commit ``9fe2e8a``) the cluster's run gave
30 of 30 mutants and 19 of 20 control mutants, lines 100% and branches 99.7%,
on a draw that placed no mutant on the changed lines. The testbench is two-state,
so the reset values that the core domain uses while the csr synchronizer's
output is low are seen only by the four-state reset simulation: a mutant that
held that selection at the registers would pass the testbench.


After ``stage1_in_bank`` of the filter was declared as a packed array (see
*Netlist against the RTL* below), the engine's run with three jobs passed
again: lock, design, bench, coverage and mutants, with the same two
survivors (a filter bank's write clock inverted, and the engine's reset gate
on ``result_valid``).

With the top's request slice and the packed slot credits, the cluster's run
(``--only lock,design,bench,coverage,mutants``, two jobs, 22 minutes for the
mutants) passed every check with the workload at its full bound: lines 100%
(861 of 861), branches 99.7% (302 of 303, the same AXI4-Lite branch), 30 of 30
mutants and 19 of 20 control mutants. The one survivor is the code-write
window stuck closed in engine 5, already listed above. The draw put four
mutants on the changed modules (the slice's ``port_ready``, the dispatch's
engine select and round-robin search, and a load return of the strip), and
the bench caught all four. The engine's run, whose bench is the cluster
testbench and so sees the slice, passed as well with two jobs (10 minutes for
the mutants): lines and branches 100%, 29 of 30 mutants and 19 of 20 control
mutants, with the same two survivors (a filter bank's write clock inverted,
and the engine's reset gate on ``result_valid``).

Netlist against the RTL
-----------------------

Sign-off's rtl check pairs the netlist's registers with the RTL's by name.
On the engine it failed twice for reasons in synthesis, not in the logic:

- Without ``-nofsm``, synthesis recoded ``stage6_old_position`` into 16
  registers (engine-route-8).
- Synthesis widened the unpacked array ``stage1_in_bank`` into two words of
  32 bits, so the check paired the filter's bank 1 registers with bits of
  other banks and 111 registers and 3 macro inputs differed (first placement
  of engine-place-6). The array is now packed, with the same indexing.

The sorter's lane bit 2 at positions 4 to 7 after layer two is always 1,
since the first two layers exchange keys only inside each group of four
lanes. Synthesis replaces those four registers (``after_first[42]``,
``[52]``, ``[62]``, ``[72]``) by a constant, and the engine's sign-off
configuration lists them under ``[[retimed]]``, so what they feed rests on
the check's random runs. On the synthesized netlist of engine-place-6 the
check passed, with 56 of 37,716 compare points on random cycles. The top's
synthesized netlist (on the placed engine's views) passed the same check.

On the top's routed netlist of top-route-8 the check failed on 20 registers
for the same reason. Synthesis merged the dispatch's unpacked array
``slot_credit`` into three words of 14 bits, each holding the credits of two
engines, so the netlist's ``slot_credit[1][0]`` to ``[6]`` hold engine 2's
credit and ``slot_credit[0][7]`` to ``[13]`` engine 1's, which no RTL register
pairs with. Every register whose next state reads those credits then differed
or had no partner: ``slot_free`` and ``slot_spare`` of engines 1 and 2, and
``u_csr.axil_rdata[1]`` and ``[2]``, which load ``engine_idle`` (a credit
count of 64) when ``STATUS`` is read. The control registers themselves were
not at fault. The array is now packed with the same indexing, and the top's
synthesis names the credits ``slot_credit[0]`` to ``[41]``, engine ``e`` in
bits ``7e`` to ``7e + 6``, as the check reads the RTL. On the routed top of
top-route-9, with the packed array, the check passed 6 of 6 items.

Scan shift and four-state reset simulations
-------------------------------------------

Two short simulations cover what ``signoff`` does not run: the shift of
every scan chain through a netlist, in Verilator, and the cluster RTL with
four-state values through each reset, in Icarus Verilog. Each is one command that exits with 0
only when it passes, prints one summary line and fails on a tool that is
missing, exits with an error, runs past its time-out or ends without its
verdict.

Scan shift
~~~~~~~~~~

``scripts/scan_shift/run_scan_shift.py`` takes the netlist of a level, then
the netlists of the blocks that it instantiates, and the name of the level::

   scripts/scan_shift/run_scan_shift.py --top gse_engine \
       build/flow_engine/results/asap7/gse_engine/base/6_final.v
   scripts/scan_shift/run_scan_shift.py --top gse_cluster \
       build/flow_top/results/asap7/gse_cluster/base/6_final.v \
       build/flow_engine/results/asap7/gse_engine/base/6_final.v

The script first traces every chain in the netlist, from ``scan_out[i]`` back
through ``SDFH`` flops (``QN`` to ``SI``), buffers, inverters and block
instances to its scan input. The trace fails on any other cell, an undriven
net, a loop, a chain that starts at another chain's ``scan_in`` or passes
through an odd number of inverters, and on a total that differs from the
number of ``SDFH`` flops in the netlist, a block counted once for each
instance.

The simulation is built with ``verilator --binary --timing``. Standard cells
are the functions of the kit's TT Liberty files, written as Verilog by
``read_liberty`` in yosys for each threshold voltage used. The clock gates
have a model of their own, a latch that is open while ``CLK`` is low and takes
``ENA | SE``, since ``read_liberty`` leaves out cells described by a state
table. Macros use the models in ``rtl/macros``.

Only the fan-in of the shift is simulated: every ``SDFH`` flop and clock gate,
and every cell that drives, through any logic, an ``SI``, ``SE`` or ``CLK``
pin of a flop, a ``CLK`` or ``SE`` pin of a clock gate, or a scan output. The
``D`` pin of each ``SDFH`` and the ``ENA`` pin of each clock gate are tied low,
because neither is read while ``SE`` is high. A flop or clock gate whose
``SE`` is not high therefore loses its pattern or its clock, and the chain
fails. This cuts the top from 534,523 cells to 123,027, six engines included.

``core_clk`` runs at 100 MHz, ``scan_enable`` and ``scan_mode`` are held
high, the resets are held high and every other input low. Each chain gets
random bits from a seed of its own. The simulation has no X, so a chain's
length is found by trying every length up to the longest traced chain plus a
tenth and 64 bits, and comparing the whole pattern at each. The pattern has
that many bits too (``--pattern`` sets another length). The run passes when
for every chain

- ``scan_out[i]`` shows the whole pattern at exactly one length ``L``,
  inverted when ``L`` is odd, since every ``SDFH`` inverts from ``SI`` to
  ``QN``
- ``L`` equals the traced length

and the lengths add up to the number of ``SDFH`` flops in the netlist. A
broken, stuck or crossed chain matches at no length, and a chain that bypasses
a flop gives a wrong total. The summary line also gives the number of other
flops and latches, which are not in any chain.

The chains are timed in both modes. The kit's Liberty gives ``SI`` of every
``SDFH`` cell a setup and a hold check without a condition, beside those
that depend on ``SE``, so holding ``scan_enable`` by case analysis leaves the
``SI`` paths timed in ``func`` mode too, in sign-off and in flat timing alike.
Flat timing (*Flat timing and target checks*) holds ``scan_enable`` by the
case analysis of each mode's constraints, 0 in ``func`` and 1 in ``shift``,
and fails unless every ``SE`` pin of the scan flops and clock gates, the six
engines' included, takes that value. On engine-eco-6 and top-route-13 it
counted 84,369 such pins flat and 12,763 in the engine alone. With the case on
``scan_enable`` left out of the top's functional constraints, the flat session
failed with ``84368 of 84369 scan enable pins not held at 0``. The one pin
left at 0 was the clock divider's gate, whose ``SE`` is ``scan_mode``.

Four-state reset
~~~~~~~~~~~~~~~~

``scripts/reset_sim/run_reset_sim.py`` simulates the cluster RTL of the
checkout (``--rtl`` names another copy, ``--seed`` the seed of the traffic,
1 if it is not given)::

   scripts/reset_sim/run_reset_sim.py

Icarus does not parse all of the RTL, so yosys (``read_slang
--keep-hierarchy``) first writes it as plain Verilog, and that form is
simulated. Only ``proc`` and the passes that lower its multiplexers
(``pmuxtree``, ``bmuxmap``, ``demuxmap``, ``bwmuxmap``) are run, and nothing
is optimized. A synchronous reset then stays a multiplexer in front of its
flop, which gives X while its select is X, and no register or memory word gets
an initial value (the script fails if one does). The macros are the models in
``rtl/macros`` and the clock gates the kit's ``ICGx1`` model. Every flop and
memory word starts at X.

The testbench ``scripts/reset_sim/reset_sim_tb.sv`` drives the ports only,
in this order, with the resets at their minimum lengths (*Interface*,
"Resets"):

1. both resets low from time 0, ``core_rst_n`` for 8 ``core_clk`` cycles and
   ``csr_rst_n`` for 12 cycles more, with every AXI4-Lite valid low and
   ``axil_bready`` and ``axil_rready`` high from time 0
2. 700 cycles of traffic
3. ``core_rst_n`` alone for 8 cycles, in traffic, then 700 cycles of traffic
4. ``csr_rst_n`` alone for 4 ``csr_clk`` rising edges, in traffic, then 700
   cycles of traffic
5. both together as in step 1, in traffic, then 700 cycles of traffic
6. ``core_rst_n`` alone 20 times for 8 cycles each, 13 to 122 cycles apart
   (268 before the first), then 700 cycles of traffic. Before every second
   reset ``result_ready`` is held low, for 268 cycles the first time and 63
   to 121 cycles after that, and released 0 to 7 cycles before the pin
   falls, so the reset meets results waiting in the engines and in the result
   chain, result transfers starting again and loads on their way.
7. ``core_rst_n`` for 9 cycles, in traffic, with ``csr_rst_n`` falling 4
   cycles after it and rising 12 cycles after it rises, then 700 cycles of
   traffic. ``csr_clk`` has stopped for the core reset when the csr reset
   starts it again, and the release comes on the phase at which ``csr_clk``
   passes two consecutive ``core_clk`` pulses.

In traffic a query is offered in three cycles out of four, each engine's graph
memory answers every request after 4 to 19 cycles, ``result_ready`` is high
in three cycles out of four, and an AXI4-Lite master that follows
``csr_phase`` writes ``EXPANSION_LIMIT`` (2, so that queries finish quickly)
in every fourth access and reads ``STATUS`` and the counters in the others.
The graph memories drop their requests while ``core_rst_n`` is low, and the
master abandons its access while ``csr_rst_n`` is low and holds
``axil_bready`` and ``axil_rready`` high.

The control outputs are ``csr_phase``, ``query_ready``, ``result_valid``,
``axil_awready``, ``axil_wready``, ``axil_bvalid``, ``axil_bresp``,
``axil_arready``, ``axil_rvalid``, ``axil_rresp``, ``row_req_valid[5:0]`` and
``row_ready[5:0]``. Data outputs, and ``scan_out`` outside shift, are not
checked. The run passes when

- no control output is X or Z at the falling edge of any ``core_clk`` cycle
  from the release of ``csr_rst_n`` in step 1 to the end
- in step 1 each core control output is known from the first edge at which
  its reset holds it low, counted in ``core_clk`` edges from time 0: edge 4
  for the top's own ports, ``csr_phase`` included, and edge 5 for the row
  ports of every engine (*Interface*, "Resets"). The AXI4-Lite readies and
  valids are known from edge 4 at every ``csr_clk`` rising edge that
  ``csr_phase`` shows, the only edges at which a master samples them, and
  ``axil_bresp`` and ``axil_rresp`` from the csr release.
- from ``core_clk`` edge 4 until the first access accepted after the csr
  release in step 1, no ``csr_clk`` rising edge sees ``axil_bvalid`` or
  ``axil_rvalid`` at 1, and none before ``csr_clk`` edge 4 after the release
  sees ``axil_awready``, ``axil_wready`` or ``axil_arready`` at 1. A ``csr_clk``
  rising edge is one at which ``csr_phase`` is a known 1, and an X on a
  ready or valid is not counted as a handshake here. The check of unknown
  outputs above covers the X.
- every traffic period after a reset has at least one transfer of a query, a
  row, a result, a write response and a read response
- no assertion of the RTL fails
- no engine port rule below fails at any engine, and every rule except
  ``load_held`` applies at least once at every engine
- ``csr_stage_reset_n`` and ``csr_reset_n`` are a known 0 at both pulses
  wherever a known ``csr_clk`` passes two consecutive ``core_clk`` pulses,
  and at least one such pair is checked

The assertions of ``gse_dispatch_stage`` and ``gse_result_stage`` start after
the first reset: sign-off's gate-level runs start from random register
values, in which the registered reset may read 1 before any reset has acted.
The cluster testbench also holds every assertion of the design (``$assertoff``)
until its first reset sequence ends, since in the top's gate-level runs the
engines are RTL behind the top's netlist and their resets arrive through
registers of the top; the result buffer's assertion otherwise fired at the
first edge of every run (top-route-7).

csr_clk at a core release
~~~~~~~~~~~~~~~~~~~~~~~~~

Where ``csr_clk`` runs inside a core reset, it passes two consecutive
``core_clk`` pulses at the release, which is safe only while the csr domain
is held in reset (*Integration*, "Resets"). The simulation reads
``csr_clk``, ``csr_stage_reset_n`` and ``csr_reset_n`` of ``dut`` by
hierarchical reference at every ``csr_clk`` rising edge and prints ``FAIL
cycle N: csr_clk passed two consecutive core_clk pulses`` with both stages'
values where either is not a known 0 at either pulse. A pulse of an unknown
``csr_clk`` is not counted, so the release of the power-up core reset, where
``csr_clk`` is X, is not checked. Step 7 gives one such pair with every seed.
``+csr_release_after=N`` sets how long ``csr_rst_n`` stays low after
``core_rst_n`` rises in step 7 (12 if it is not given). With 0, against the
integration rule, seed 1 fails (reset-mend-1)::

   RESET csr inside core, core released at cycle 5235, csr at cycle 5235
   FAIL cycle 5239: csr_clk passed two consecutive core_clk pulses,
   csr_stage_reset_n 0 then 1, csr_reset_n 0 then 0
   RESET_SIM FAIL 1

The testbench cannot make this check, since sign-off's design check forbids
a bench that reaches inside the design, and a ``bind`` to ``gse_csr`` failed
it (``bench/inside``).

Engine port rules
~~~~~~~~~~~~~~~~~

The reset simulation also watches the ports of all six engines, by
hierarchical reference into the simulated form (``dut.u_engine_0`` to
``dut.u_engine_5``, whose port names the conversion keeps). The rules are
those of *Interface*, "Ports of gse_engine". At every rising edge of
``core_clk`` the values before the edge are compared with copies registered
at the edges before, since Icarus has no ``$past``. A rule must give a known 1,
so an X in one of its operands fails it, and payloads are compared with X as a
value. The rules apply at an engine from the edge after the first one at which
its ``core_rst_n`` is low, because its registers need not be known before.

==================== ============================================== ==============================
rule                 must hold at every edge                        applies (counted)
==================== ============================================== ==============================
``engine_quiet``     ``load_ready``, ``result_valid``,              after an edge with
                     ``row_req_valid`` and ``row_ready`` are low    ``core_rst_n`` low at which
                     if ``core_rst_n`` was low at the edge before   one of the four was high
``top_quiet``        ``load_valid`` and ``result_ready`` are low    at the first edge with
                     if ``core_rst_n`` is low                       ``core_rst_n`` low, if one of
                                                                    the two was high at the edge
                                                                    before
``result_held``      ``result_valid`` and the result payload are    at every such edge
                     unchanged after an edge at which
                     ``result_valid`` was high and ``result_ready``
                     low, with ``core_rst_n`` high at both edges
``load_held``        the same for ``load_valid`` and the load       at every such edge
                     payload
``result_predicted`` ``result_valid`` equals ``result_more`` of     where ``result_more`` was
                     the edge before after a transfer there, and    high at the edge before
                     ``result_valid`` or ``result_more`` of the
                     edge before otherwise, with ``core_rst_n``
                     high at this edge and the two before
==================== ============================================== ==============================

A broken rule prints ``FAIL cycle N: engine E RULE`` with the port values, at
most four lines for each rule and engine. A rule other than ``load_held`` that
never applied at an engine fails the run too (``FAIL engine E RULE never
exercised``), and the counts are printed in ``PORTS`` lines. ``load_held``
never applies, because the dispatch raises ``load_valid`` only while
``load_ready`` is high (asserted in ``gse_dispatch_stage``). On the RTL of
this checkout with seed 1 (reset-mend-1) the rules applied as follows.

======== ================ ============= =============== ============= ====================
engine   ``engine_quiet`` ``top_quiet`` ``result_held`` ``load_held`` ``result_predicted``
======== ================ ============= =============== ============= ====================
0        23               6             1,797           0             1,600
1        23               5             1,169           0             1,170
2        23               1             679             0             883
3        23               1             441             0             698
4        23               2             290             0             581
5        23               4             203             0             484
======== ================ ============= =============== ============= ====================

``result_held`` applies at engine 5, the east end of the result chain, only
while the whole chain is held, which is why the first hold of step 6 lasts
268 cycles. With 68 cycles it applied there at no edge with seed 2 (``FAIL
engine 5 result_held never exercised``).

Each rule was seen to fail on an altered copy of the RTL, run as
``scripts/reset_sim/run_reset_sim.py --rtl COPY``. Every copy failed the run
with a non-zero exit.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - change
     - rule
     - first failure and totals
   * - ``result_more`` tied low in ``gse_engine``
     - ``result_predicted``
     - ``FAIL cycle 70: engine 1 result_predicted, core_rst_n 1 then 1, load
       valid 1 ready 1, result valid 1 ready 0 more 0``, at all six engines,
       2,413 failed checks and 2,407 failed assertions of
       ``gse_result_stage``
   * - ``load_ready`` gated by ``core_rst_n`` in place of the port reset,
       so it rises one cycle early
     - ``engine_quiet``
     - ``FAIL cycle 11: engine 0 engine_quiet, core_rst_n 0 then 1, load valid
       0 ready 1``, at all six engines after every core reset, 138 failed
       checks
   * - ``row_req_valid`` not gated by the port reset
     - ``engine_quiet``
     - ``FAIL cycle 4: engine 0 engine_quiet, core_rst_n 0 then 0, ...
       row_req_valid x`` at power-up and ``FAIL cycle 724: engine 0
       engine_quiet, core_rst_n 0 then 0, ... row_req_valid 1`` in the core
       reset of step 3, at all six engines, 43 failed checks
   * - ``engine_ready`` of ``gse_result_stage`` not gated by the port reset
     - ``top_quiet``
     - ``FAIL cycle 725: engine 2 top_quiet, core_rst_n 1 then 0, ... result
       valid 1 ready 1``, at engines 0, 2, 3 and 5, 7 failed checks
   * - bit 0 of ``result_id`` inverted in every accept cycle
     - ``result_held``
     - ``FAIL cycle 72: engine 0 result_held, core_rst_n 1 then 1``, at all
       six engines, 3,899 failed checks
   * - ``load_ready`` low in every read cycle
     - ``load_held``
     - ``FAIL cycle 23: engine 0 load_held, core_rst_n 1 then 1, load valid 0
       ready 1``, at all six engines, 139 failed checks and 130 failed
       assertions of ``gse_dispatch_stage``

``top_quiet`` applies only a few times at each engine, and the altered copy
of its row failed at four of the six.

Results
~~~~~~~

The scan shift was run with Verilator 5.046 on the engine's final netlist
and on netlists written with ``write_verilog`` before the final ones: the
engine after clock tree synthesis (``4_cts.odb`` of engine-cts-3), and two
tops with six instances of that engine, the placed top of the flow (whose
5,069 own flops were not yet in the chains, so its chains run through the
engines only) and a top after clock tree synthesis from a development run on a
stand-in engine view, whose chains run through the top's 7,759 scan flops
first. The reset simulation was run with Icarus
13.0 and yosys 0.69, with seeds 1 and 2 of the traffic before the top's
request slice was added, with seed 1 while it was in, with seed 1 after it
was taken out, both before and after the engine port rules and step 6 were
added, and with seeds 1 to 3 on the RTL of this checkout (reset-mend-1).

==================== ==================================================== ==============
run                  result                                               time
==================== ==================================================== ==============
scan, engine CTS     pass, 8 chains of 1,469 to 1,470 flops, 11,753 as    67 s
                     in the netlist (18,923 of 81,889 cells simulated)
scan, engine final   pass, 8 chains of 1,469 to 1,470 flops, 11,753 as    65 s
                     in the netlist (19,442 of 80,280 cells simulated),
                     on ``6_final.v`` of engine-route-8
scan, top placed     pass, 8 chains of 8,814 to 8,820 flops, 70,518 as    224 s
                     in the netlists
scan, top CTS        pass, 8 chains of 9,783 to 9,790 flops, 78,277 as    239 to 384 s
                     in the netlists (123,027 of 534,523 cells
                     simulated), 4 plain flops outside the chains (the
                     reset synchronizers)
scan, top-route-9    pass, 8 chains of 9,773 to 9,780 flops, 78,222 as    163 s (prepare,
                     in the netlists, with engine-route-10's final        compile and
                     netlist (113,851 of 497,560 cells simulated)         simulate)
reset, seed 1        pass, 2,856 cycles, 1,912 queries, 3,616 rows, 1,737 2 min 15 s
                     results, 48 writes and 137 reads
reset, seed 2        pass, 2,856 cycles, 1,913 queries, 3,635 rows, 1,751 3 min 25 s
                     results, 48 writes and 137 reads
reset, seed 1, with  pass, 2,856 cycles, 1,915 queries, 3,643 rows, 1,758 1 min 39 s
the request slice    results, 48 writes and 138 reads
reset, seed 1, steps pass, 2,856 cycles, 1,945 queries, 3,687 rows, 1,779 82 s (convert,
1 to 5               results, 48 writes and 140 reads                     compile and
                                                                          simulate)
reset, seed 1,       pass, 5,026 cycles, 3,346 queries, 5,516 rows, 2,259 129 s (convert,
engines reset in     results, 82 writes and 241 reads, every engine port  compile and
turn                 rule held                                            simulate)
reset, seed 1,       pass, 5,947 cycles, 3,935 queries, 6,686 rows, 2,711 118 s (convert,
reset-mend-1         results, 95 writes and 280 reads, every engine port  compile and
                     rule held, one double ``csr_clk`` pulse checked      simulate)
reset, seed 2,       pass, 5,947 cycles, 3,946 queries, 6,692 rows, 2,693 121 s (convert,
reset-mend-1         results, 97 writes and 283 reads, one double pulse   compile and
                                                                          simulate)
reset, seed 3,       pass, 5,947 cycles, 3,939 queries, 6,684 rows, 2,701 118 s (convert,
reset-mend-1         results, 96 writes and 282 reads, one double pulse   compile and
                                                                          simulate)
==================== ==================================================== ==============

The time is wall clock for the whole command, the scan runs on two threads,
most of it Verilator's build (213 to 345 s for the top, depending on the
machine's load). Whole-netlist simulation of the top in Verilator had not
finished building after 18 minutes and was not used. The scan check sees
connectivity, order, clocking and the scan enable in shift only: logic off
the shift is not simulated, there is no X and no timing, and flops outside the
chains are counted in its summary but do not fail it. A lockup latch or a
multiplexer on a chain would make the trace fail until the script knows it.

Before commit ``9fe2e8a`` the core domain's control outputs were checked only
up to the release of ``core_rst_n``, and in step 1 ``query_ready`` was X in
cycle 11, the first after the core reset ends at the top, because the engine
enables waited for a csr reset that only a running ``csr_clk`` applies. Icarus
counts a change of ``csr_clk`` to or from X as an edge, so there the csr
synchronizer had taken its reset from the unknown pulses before the core reset
stopped ``csr_clk``; with real edges the enables stay unknown until about the
fourth ``csr_clk`` edge after the core release. With the check extended to the
whole of step 1, the RTL before that commit fails (``FAIL cycle 11:
query_ready is x``), and the RTL after it passes.

On the RTL of the previous release, whose ``csr_clk`` stopped through every
core reset and whose core reset reached the engines one register a position,
the run fails in step 1 with 35 failed checks: ``row_req_valid`` and
``row_ready`` of engines 1 to 5 are unknown through cycles 4 to 8 (``FAIL
cycle 4: row_req_valid[1] is x``), and the five AXI4-Lite handshakes at cycle
11, before the first ``csr_clk`` edge that ``csr_phase`` shows after the core
release.

The same treatment of X clock edges applies everywhere, and a memory write
whose enable is X is skipped. In those places the simulation can show a known
value where the hardware's is undefined.
