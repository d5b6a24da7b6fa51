engine-route-6: global routing with the clock on M2 to M5
=========================================================

engine-route-5's global routing was run again on the same database
(engine-cts-3) to finish its timing repair. Before repair it showed setup
-102.9 ps on 1,107 endpoints, against -31.7 ps after the tree with estimated
wires. Setup repair reached -38.5 ps on 43 endpoints. Hold repair then started
on 1,769 endpoints (worst -107.7 ps at ``u_code_bank.u_ram/ce_in``) and, after
about 650 iterations and half an hour, still stood at -73.8 ps and 3,166 ps in
total, with legalisation every few dozen buffers taking minutes. The run was
stopped.

A separate session routed the same database globally on four threads and
reported the clock (``build`` probe, not part of the flow)::

    Clock core_clk
     437.08 source latency stage1_valid$_SDFF_PN0_/CLK ^
    -204.86 target latency u_stage2_gate.u_icg/CLK ^
     259.22 setup skew
     239.29 source latency stage6_index[104]$_DFF_P_/CLK ^
    -422.53 target latency stage8_beam[228]$_DFF_P_/CLK ^
    -213.17 hold skew
    worst slack min -86.00
    tns min -31275.35

The worst hold paths end at ``stage8_beam`` registers behind the stage-8
clock gate. At the fast corner their leaf buffer took 78 ps and the gate's
output 64 ps, most of it the wire from the branch buffer: global routing had
laid the tree's long branches on M2 and M3, whose resistance is about twice
M5's, while the tree was sized with M5's (``set_wire_rc -clock -layer M5``).
The next worst paths were hold from ``scan_enable`` to ``SE`` pins of the same
registers, against a port budget that counts from the mean arrival.

Two fixes followed (commit ``8987bd2``): the clock is routed on M4 and M5
only, and ``scan_enable``, which both sign-off modes hold by case analysis,
is a false path in the flow's repair only.
