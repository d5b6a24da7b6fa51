latency-1: sustained workload over fixed graph memory latencies
================================================================

The plan derived a latency budget from 32 active slots covering a round trip
of 2 x 32 = 64 cycles (52 cycles of latency at the hop bound, 55 at the
measured hop of 9). This run measures it on the RTL. The workload test was run
with every graph memory answering after one fixed latency instead of 20 to 28
cycles, everything else as in the testbench's workload: queries without
pause, expansion limit 32, ``row_req_ready`` and ``result_ready`` always
high, rows returned in random order among those due, a window of 20,000
cycles opened 1,000 cycles after every engine has had 32 active slots.

Latency ``L`` is the setting of the testbench's graph memory model: a
request transferred at edge ``c`` is due at edge ``c + L``, the model raises
``row_valid`` after that edge, and the row can be transferred at edge
``c + L + 1`` at the earliest (one edge later when the engine takes rows at
the other parity).

How it was run
--------------

RTL at ``46c46ac`` with the first version of the reset change
(``rtl/gse_cluster.sv``, and in ``rtl/gse_csr.sv`` a gate on the AXI4-Lite
handshakes that was later dropped; neither touches the data path), copied to
a build folder outside the checkout. The testbench is a copy
of ``tb/`` at ``46c46ac`` in which ``run_workload`` takes ``+latency=L`` and
then calls ``memories(L, L, 1'b1, 0, 0)`` in place of
``memories(20, 28, 1'b1, 0, 0)``; nothing else differs. Build and run, three
at a time::

   verilator --cc --exe --main --build --timing --timescale 1ns/1ps \
     -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
     -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
     --top-module gse_cluster_tb -o bench -MAKEFLAGS OPT_FAST=-O1 \
     -MAKEFLAGS OPT_GLOBAL=-O1 -j 3 --Mdir obj \
     clock_gate_cell.sv fakeregfile_128x64.sv fakeram7_128x64.sv \
     RTL (designs/gse_cluster.json) BENCH (its bench files)
   ./obj/bench +verilator+seed+S +test=workload +period_ns=0.909 +latency=L

The clock gate model is ``scripts/rebank/clock_gate_cell.sv``. Without
``+latency`` the copy gives 3000.00 and a longest hop of 9 (seed 1), as the
workload run does.

Results
-------

Rows accepted by the six engines a thousand cycles in the window
(``FIGURE expansions_per_kcycle``), over the seeds named. The longest hop was
9 cycles in every run. The last column is the sum over the six engines of the
window's cycles in which an engine could have taken a row and none was
offered, the mean of the seeds.

======= ======== =============== ======================= ==================
``L``   seeds    runs at 3000.00 rows a thousand cycles  no row offered
                                                         (cycles a run)
======= ======== =============== ======================= ==================
40      1 to 10  10 of 10        3000.00                 0
41      1 to 10  10 of 10        3000.00                 0
42      1 to 20  20 of 20        3000.00                 0
43      1 to 20  15 of 20        2999.95 to 3000.00      0.2
44      1 to 10  1 of 10         2999.75 to 3000.00      2.4
45      1 to 10  0 of 10         2999.10 to 2999.55      14.1
46      1 to 10  0 of 10         2998.75 to 2999.25      28.2
47      1 to 10  0 of 10         2997.75 to 2998.05      44.8
48      1 to 5   0 of 5          2997.50 to 2997.80      78.6
49      1 to 5   0 of 5          2996.85 to 2997.05      66.0
50      1 to 5   0 of 5          2996.60 to 2996.85      109.4
51      1 to 5   0 of 5          2996.45 to 2996.70      74.6
52      1 to 5   0 of 5          2990.55 to 2991.05      236.2
53      1 to 5   0 of 5          2942.85 to 2944.25      1,189.6
54      1 to 5   0 of 5          2937.15 to 2939.10      2,300.0
55      1 to 5   0 of 5          2870.35 to 2871.80      2,738.8
56      1 to 5   0 of 5          2865.10 to 2867.00      5,135.6
60      1 to 5   0 of 5          2716.15 to 2716.75      11,035.8
======= ======== =============== ======================= ==================

The workload holds 3,000 rows a thousand cycles up to a latency of 42
cycles. At that latency a slot's round trip, from a request transfer through
the row's transfer and the hop to the next request, is 52 or 53 cycles.
From 43 to 52 cycles the loss is small and comes from cycles with no row
offered: a filter carries no row from its query's finish until the row of
the next query's first request on it returns, and the 2 x 32 = 64 derivation
counted every filter as busy. From 53 cycles, where the round trip reaches
63 to 64 cycles, the loss is 2% and more.

Diagnosis and fix
-----------------

The derivation in *Plan*, "Throughput", and the latency in *Integration*,
"Graph memory", now state the measured figure and the filter's idle time.
No RTL file was changed for it.

Not run
-------

``gse_engine`` alone was not measured: the project has no testbench for the
engine alone (its bench configuration runs the cluster's testbench), and no
build at ``BEAM_DEPTH`` 20. The figures are of the RTL only; no netlist was
simulated.

The testbench now takes ``+latency=L`` in its workload run (committed with
this record). With it, on the committed RTL and seed 1, ``+latency=42``
gives ``BENCH PASS`` (3000.00) and ``+latency=46`` gives ``BENCH FAIL cycle
24936: expansions_per_kcycle 2999.05 is below 3000``, inside the range of the
table above.
