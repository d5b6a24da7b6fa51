rebank-gates-2: legacy bench runs replayed on the synthesized netlists
======================================================================

rebank-gates-1 ran the testbench itself on the netlists and failed from edge
0, through the power-up state and through stimulus that followed Verilator's
scheduling. The comparison now replays the legacy RTL run's inputs at the
cluster's ports and compares outputs from the end of the reset sequence
(*Context store rebank*, "Gate-level comparison"). No final netlist exists
yet, so the synthesized netlists were used again, for the nine bench runs of
``make rebank``::

    make rebank-gates REBANK_TOP_NETLIST=TOP/results/asap7/gse_cluster/base/1_2_yosys.v \
        REBANK_ENGINE_NETLIST=ENGINE/results/asap7/gse_engine/base/1_2_yosys.v

Compilation used three jobs and each simulation one thread. The whole run
took 465 s. The script printed, among its other lines::

    legacy bench built in 113 s, peak memory 2419 MB
    rtl replay bench built in 64 s, peak memory 2316 MB
    gate-level replay bench built in 130 s, peak memory 3592 MB
    workload legacy: bench PASS, exit 0, cycles 24344, 4 s, peak memory 11 MB
    workload reset: core_rst_n high from edge 18, out of reset in every engine from edge 27, csr_rst_n high from edge 30, csr registers out of reset from edge 37
    workload: outputs compared from edge 37 to 24343, 37 edges skipped
      workload rtl zero: identical at edges 37 to 24343 (24307 edges), 37 edges skipped, outputs agree from edge 0
      workload rtl random 1: identical at edges 37 to 24343 (24307 edges), 37 edges skipped, outputs agree from edge 7
      workload rtl random 2: identical at edges 37 to 24343 (24307 edges), 37 edges skipped, outputs agree from edge 6
      workload gate-level zero: identical at edges 37 to 24343 (24307 edges), 37 edges skipped, outputs agree from edge 22
      workload gate-level random 1: identical at edges 37 to 24343 (24307 edges), 37 edges skipped, outputs agree from edge 2
      workload gate-level random 2: identical at edges 37 to 24343 (24307 edges), 37 edges skipped, outputs agree from edge 8
    PASS workload, directed, drain, fairness, deadlock, registers, core_reset, csr_reset, reset_length: port traces of the rebanked RTL and the netlists identical to the old store's from the end of the first reset

Each of the 54 replays was identical from its first compared edge. A
workload replay took 4 s on the RTL and 8 s on the netlists. The rebanked
RTL's workload replay from a zero power-up state wrote a trace byte for byte
equal to the legacy run's, so the replay reproduces the testbench's stimulus.

============= ================== ==================== ===============================
bench run     edges in the trace first compared edge  outputs agree from (0, seeds 1, 2), RTL / netlists
============= ================== ==================== ===============================
workload      24,344             37                   0, 7, 6 / 22, 2, 8
directed      5,208              37                   0, 7, 6 / 22, 2, 8
drain         9,264              37                   0, 7, 6 / 22, 2, 8
fairness      11,662             37                   0, 7, 6 / 22, 2, 8
deadlock      7,472              37                   0, 7, 6 / 22, 2, 8
registers     9,352              37                   0, 7, 6 / 22, 2, 8
core_reset    5,076              37                   0, 7, 6 / 22, 2, 8
csr_reset     5,800              37                   0, 7, 6 / 22, 2, 8
reset_length  23,964             29                   0, 7, 6 / 14, 2, 8
============= ================== ==================== ===============================

Cause and fix
-------------

The legacy trace already held every input port at every edge, so no trace
module was changed. The script takes the input lines as stimulus, and
``gse_cluster_replay`` drives them into the netlist at the falling edge
before each edge, so the stimulus no longer depends on the order in which
Verilator schedules the testbench's models. The first compared edge is taken
from the reset pins in the legacy trace: the last engine leaves reset at edge
27 and the csr registers at edge 37, so edges 0 to 36 are skipped. Payloads
behind registers without reset are compared only while their ``valid`` is
high. In the workload from a random power-up (seed 1) the RTL's ``result_*``
payload differed until edge 897, ``row_req_data`` until edge 75 and
``axil_rdata`` until edge 21, and ``row_ready``, the last control port to
agree, until edge 6. The trace modules, the testbench and
``compare_traces.py`` are unchanged, and ``make rebank`` still printed
``PASS traces identical`` for the nine bench runs, with the longest hop at 9
cycles.

================================= ======================== ===============================
                                  rebank-gates-1           rebank-gates-2
================================= ======================== ===============================
stimulus                          testbench at gate level  legacy run's inputs
bench runs                        workload                 nine
first compared edge               0                        37 (29 in ``reset_length``)
rebanked RTL, 3 power-up states   not run                  identical
netlists, 3 power-up states       differ from edge 0       identical
================================= ======================== ===============================

Checks of the check
-------------------

The top netlist was wrapped so that ``row_req_data[20]``, bit 0 of engine 0's
slot tag, is inverted at the port, and the workload was replayed::

    python3 scripts/rebank/gate_traces.py --out build/rebank/gates --fault 'row_req_data[20]' TOP ENGINE

      workload gate-level zero: first difference at edge 53, row_req_data: replay 1e7d80, legacy e7d80
    FAIL the workload gate-level zero port trace differs from the legacy one at edge 53 (row_req_data)

The script exited with 1. The same difference was found from both random
power-up states, and the RTL replays still passed. Edge 53 carries engine 0's
first row request, for the entry node of the first query (``e7d80``). The
faulty netlist's build took 157 s and the whole run 220 s.

Netlists after clock tree synthesis
-----------------------------------

No routed database of either level existed, so the netlists of ``4_cts.odb``
were written by OpenROAD and replayed, to run scan flip-flops and clock
buffers through the comparison::

    read_db 4_cts.odb
    write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} NETLIST

The top netlist has 36,917 cells (7,782 ``SDFHx1``) and the engine netlist
75,014 (11,772 ``SDFHx1``). The first replay found ``scan_out`` different at
edge 37 (``44`` against ``0``), because the chains' last flip-flops now drive
it in operation while the RTL holds it low. ``scan_out`` is since left out for
netlists with scan flip-flops, and the workload then passed::

      138 cell types, 3 of them sequential and checked against the kit's models, macros fakeram7_128x64, fakeregfile_128x64, 0 physical-only cells left out
      scan_out not compared at gate level, since the netlists have scan flip-flops
    gate-level replay bench built in 181 s, peak memory 4090 MB
      workload gate-level zero: identical at edges 37 to 24343 (24307 edges), 37 edges skipped, outputs agree from edge 22
      workload gate-level random 1: identical at edges 37 to 24343 (24307 edges), 37 edges skipped, outputs agree from edge 3
      workload gate-level random 2: identical at edges 37 to 24343 (24307 edges), 37 edges skipped, outputs agree from edge 8
    PASS workload: port traces of the rebanked RTL and the netlists identical to the old store's from the end of the first reset

A gate-level replay of the workload took 20 to 22 s. The other eight bench
runs were then replayed on the same netlists with ``--test`` for each, and
all 48 replays were identical from their first compared edge (``PASS
directed, drain, fairness, deadlock, registers, core_reset, csr_reset,
reset_length``).

Routed top
----------

The top's ``5_route.odb`` appeared during the run, while the engine had no
routed database. Its netlist was written in the same way (41,724 cells, 7,782
``SDFHx1``) and replayed with the engine's netlist after clock tree
synthesis::

    gate-level replay bench built in 220 s, peak memory 4143 MB
      workload gate-level zero: identical at edges 37 to 24343 (24307 edges), 37 edges skipped, outputs agree from edge 22
      workload gate-level random 1: identical at edges 37 to 24343 (24307 edges), 37 edges skipped, outputs agree from edge 3
      workload gate-level random 2: identical at edges 37 to 24343 (24307 edges), 37 edges skipped, outputs agree from edge 8
    PASS workload: port traces of the rebanked RTL and the netlists identical to the old store's from the end of the first reset

The other eight bench runs on these netlists gave 48 identical replays in
260 s.

Not checked
-----------

The engine's routed netlist and the final netlists of both levels were not
replayed, because they did not exist yet. The fault was tried in the workload alone. The
testbench's own checks on the netlists belong to the sign-off command's
gatesim check and were not run here.
