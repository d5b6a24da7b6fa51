reset-mend-1: the reset change (``f670b08``) on the bench, the reset simulation and the rebank traces
=====================================================================================================

RTL: ``46c46ac`` with the reset change committed with this record
(``rtl/gse_cluster.sv``: every position's reset copy and every engine's
boundary reset loaded from the core synchronizer at the same edge;
``rtl/gse_clock_divider.sv``: ``csr_clk`` runs through a core reset while the
csr synchronizer holds the csr reset, and the ``csr_phase`` port is low in a
core reset). Bench: the committed ``tb/`` with the new runs ``min_reset``,
``power_up`` and ``power_up_strict``. Runs of 2026-12-26/27, in build
folders outside the checkout.

A first version of the change gated the AXI4-Lite handshakes in ``gse_csr``
with the csr synchronizer's ``core_clk`` output; it was dropped for the port
timing that reset-top-1 records, and the figures below are all on the
version committed.

Sign-off's function checks
--------------------------

``signoff run signoff/gse_cluster.toml --only lock,design,bench,coverage,mutants -j 3``::

   PASS  lock 2/2 · design 14/14 · bench 14/14 · coverage 3/3 · mutants 2/2
     lines 873 of 873, branches 308 of 309 (not rtl/gse_csr.sv:185, an
     address withdrawn while arready is high)
     mutants 30 of 30, control 19 of 20
     note: survivor 100 (control): rtl/gse_engine.sv:803: u_engine_5.load_window stuck at 0
   SIGNOFF PARTIAL gse_cluster

``signoff run signoff/gse_engine.toml`` with the same checks: lines 588 of
588, branches 188 of 188, bench 12 of 12, mutants 29 of 30 and control 20
of 20 (the listed survivor: the write clock of
``u_filter.g_bank[0].u_bank.u_regfile``), SIGNOFF PARTIAL.

An earlier cluster run of the same checks had a new survivor,
``rtl/gse_clock_divider.sv:22: '!csr_early_reset_n' stuck at 0``, which stops
``csr_clk`` in every core reset and so undoes the change. ``reset_length``
now holds a write response behind ``bready`` through both of its cases with
both resets asserted; on a copy of the RTL with that mutant it fails
(``BENCH FAIL cycle 5343: axi4-lite ready or valid high in reset at csr_clk
edge 2 with csr_rst_n low: ... bvalid 1``), and sign-off's run above
catches it.

The new runs
------------

``min_reset`` (core reset of exactly 8 cycles while requests wait in engine
5, the graph memory model reset with the pin): passes for seeds 1 to 10; on
HEAD's RTL ``BENCH FAIL cycle 289: engine 5 sends a request of a query that
the core reset cleared ... and the graph memory, out of its reset, takes
it``, then a wrong result and ``round 0: engine 5 took 1 stale rows``.

``power_up`` (both pins low from time zero, ``bready`` and ``rready`` high
from the start, random start state with ``+verilator+rand+reset+2``, judged
from ``core_clk`` edge 4): 200 of seeds 1 to 200 pass; the first read after
the release was accepted at ``csr_clk`` edge 5 in every seed. On HEAD's RTL,
seed 7: ``BENCH FAIL cycle 11: axi4-lite port at the csr_clk rising edge of
core_clk edge 12 after power-up: awready 1 wready 1 bvalid 1 arready 1
rvalid 1``, and responses without a request.

``power_up_strict`` (the same, judged from power-up, before edge 4 where the port is undefined; not in
sign-off's list): 63 of seeds 1 to 200 fail, first at ``core_clk`` edge 1 in
21 seeds, edge 2 in 32 and edge 3 in 10, never later; 55 of the failing
edges give a response (``bvalid`` 30 times, ``rvalid`` 40 times). Before
edge 4 the divider's flip-flop and the registered core reset still hold
power-up values.

Bench figures, seed 1: workload 3000.00 expansions per thousand cycles,
longest hop 9, 24,320 cycles; directed 5,322; drain 9,390 (longest query
3,573); fairness 11,662; deadlock 7,306; registers 9,356; core_reset 5,055
(17 queries removed); csr_reset 5,972; reset_length 25,109; min_reset
19,666; power_up 2,352.

Four-state reset simulation and rebank traces
---------------------------------------------

``python3 scripts/reset_sim/run_reset_sim.py --seed N``: seeds 1 to 3 pass,
each with one double ``csr_clk`` pulse checked (seed 1: 5,947 cycles, 3,935
queries, 6,686 rows, 2,711 results). With ``+csr_release_after=0`` (the csr
pin released with the core pin, against the integration rule) it fails:
``FAIL cycle 5239: csr_clk passed two consecutive core_clk pulses,
csr_stage_reset_n 0 then 1, csr_reset_n 0 then 0``. On HEAD's RTL it fails
35 checks (the handshakes unknown at cycle 11, ``row_req_valid`` of engines
1 to 5 unknown at cycles 4 to 8).

``scripts/rebank/compare_traces.py`` over the 11 runs: ``PASS traces
identical``; the workload had 65,377 hops, the longest 9 cycles.
