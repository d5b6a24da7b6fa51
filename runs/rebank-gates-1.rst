rebank-gates-1: cluster port trace on the synthesized netlists
==============================================================

The workload was run on the gate-level netlist of the cluster and compared,
edge by edge at the cluster's ports, with the same run of the RTL on the old
store's model (*Context store rebank*, "Gate-level comparison"). No final
netlist exists yet, so the synthesized netlists were used::

    python3 scripts/rebank/gate_traces.py --out build/rebank/gates-1 \
        TOP/results/asap7/gse_cluster/base/1_2_yosys.v \
        ENGINE/results/asap7/gse_engine/base/1_2_yosys.v

The top netlist has 27,202 cells and six ``gse_engine`` instances, and the
engine netlist 64,923 cells and 16 macros. Their 55 cell types are LVT apart
from ``ICGx1_ASAP7_75t_R``, and the two sequential ones (``DFFHQNx1`` and
``ICGx1``) matched the kit's models in the random check. Compilation used
three jobs and the simulation one thread. The script printed::

    legacy bench built in 164 s, peak memory 2415 MB
    gate-level bench built in 204 s, peak memory 3597 MB
    workload legacy: bench PASS, exit 0, cycles 24344, 5 s, peak memory 11 MB
    workload gate-level: bench PASS, exit 0, cycles 24394, 9 s, peak memory 12 MB
    workload: first difference at edge 0, csr_phase: gate-level 1, legacy 0
    FAIL the port traces of workload differ from edge 0

Peak memory is the sum over the build's processes, sampled every half second.
The whole workload runs at gate level in 9 s, so run time does not limit the
comparison.

Cause
-----

The traces were compared edge by edge to find which ports differ, and
when.

=========== ================================================================
edges       ports that differ
=========== ================================================================
0 to 8      ``csr_phase`` (0 and 2), ``query_ready`` (1 and 2),
            ``result_valid`` (0 to 2), ``row_ready`` (even edges),
            ``row_req_valid`` (3f at edge 0, one engine fewer every two
            edges), AXI4-Lite readies and valids
9 to 21     ``axil_awready``, ``axil_wready``, ``axil_arready``, the
            testbench's ``axil_bready`` and ``axil_rready``, and data
22 to 74    data only: ``result_*``, AXI4-Lite read data and responses until
            their first transfer, ``row_req_data`` of idle lanes
75          ``row_valid`` of engine 1, a testbench output
from 75     valids and data of every port
=========== ================================================================

Every netlist flip-flop starts with ``QN`` at 0, so its ``Q`` side is 1,
while Verilator starts every RTL variable at 0. Until reset or a first load
reaches a register, the ports behind it differ. From edge 9 to 74 every row
request of both runs is the same in valid and content, but at edge 75 the
graph memory returns engine 1's row (the same data) two edges later in the
gate-level run. The bench's models share one ``$urandom`` stream, and the
gate-level build schedules their always blocks in another order than the
RTL build. The runs then take different paths and end at different cycles,
and both pass the testbench. The difference therefore comes from the bench
set-up and not from the netlist, but it hides any netlist fault.

Fix
---

None in this run. The comparison needs stimulus that does not depend on the
order of the bench's processes, and a first compared edge after every
register behind the ports has been reset or loaded. rebank-gates-2 replays
the legacy run's inputs instead of running the testbench at gate level, and
compares from the end of the reset sequence, without a change to the
testbench.

Checks of the check
-------------------

================================================= =============================================
input                                             result
================================================= =============================================
top netlist cut after 100,000 lines               FAIL, the gate-level bench does not build
                                                  (Verilator syntax error)
first behavioural model of ``DFFASRHQNx1``, which FAIL in the model check, kit 1, behavioural 0
kept set after set was released in reset          at step 156, since fixed
================================================= =============================================

The netlist with one inverted output bit was not run, because the comparison
already fails on the good netlist. Neither of the final netlists nor a placed
or routed netlist has been run.
