Own checks on bad inputs: scan shift and reset simulations
==========================================================

The scan shift simulation and the four-state reset simulation were run on bad
inputs made in a scratch folder, and failed with exit code 1 each time. The
RTL and the netlists of the flow were not changed. The bad scan inputs are
edited copies of the placed netlist of engine-place-5, written by
``write_verilog`` from its ``3_place.odb``, which passes unedited
(*Verification*, "Scan shift and four-state reset simulations").

Scan flop bypassed
------------------

In a copy of the netlist the ``SI`` pin of
``u_slot_table.g_slot[11].slot_id[1]``, the second flop of chain 0, was
reconnected from the first flop's ``QN`` to the output of the chain's input
buffer, so that chain 0 skips ``expansion_limit[7]``::

    scripts/scan_shift/run_scan_shift.py --top gse_engine 3_place_si_moved.v

    CHAIN 0 length 1468 inverted 0 mismatches 0
    FAIL the chains hold 11751 flops, the netlist has 11752 SDFH flops
    scan_shift: FAIL 1 failures; compile 13 s, simulate 195 s

The shortened chain still shifts the pattern correctly, with the parity of its
new length, so only the count against the netlist catches it.

Inverted scan output
--------------------

In a second copy the output buffer of chain 3 (``scan_out_buffer_3``) was
changed from ``BUFx2`` to ``INVx2``, which leaves every length and the total
as they were::

    scripts/scan_shift/run_scan_shift.py --top gse_engine 3_place_out_inverted.v

    CHAIN 3 length 1469 inverted 1 mismatches 1680
    FAIL chain 3 gives 1680 of 1680 bits wrong after 1469 cycles
    scan_shift: FAIL 1 failures; compile 14 s, simulate 224 s

Control output without reset
----------------------------

In a copy of the RTL the reset of ``bvalid_q`` in ``gse_csr.sv`` was removed,
so ``axil_bvalid`` is X once the csr reset ends::

    scripts/reset_sim/run_reset_sim.py --rtl bad_rtl

    FAIL cycle 26: axil_bvalid is x
    FAIL power-up: a port saw no transfer after the reset
    reset_sim: FAIL 38462 failed checks (unknown control outputs, ports without a transfer), 265045 RTL assertions failed; convert 35 s, compile 16 s, simulate 45 s

The unknown write state spreads through the write channel, the engine enables
and the queries to every control output, and the RTL's own assertions fire on
it.

Missing inputs
--------------

A netlist that does not exist, and a run without yosys on the path::

    scripts/scan_shift/run_scan_shift.py --top gse_cluster \
        build/flow_top/results/asap7/gse_cluster/base/6_final.v \
        build/flow_engine/results/asap7/gse_engine/base/6_final.v
    scan_shift: FAIL netlist /var/cache/gse/build/flow_top/results/asap7/gse_cluster/base/6_final.v is missing

    PATH=/usr/bin:/bin python3 scripts/reset_sim/run_reset_sim.py
    reset_sim: FAIL yosys is not installed

Reset simulation on the RTL before the csr reset change
-------------------------------------------------------

Once the check covered the whole of step 1, it was run on a copy of the RTL
of commit ``e45010d`` (before ``9fe2e8a``)::

    scripts/reset_sim/run_reset_sim.py --rtl old_rtl

    FAIL cycle 11: query_ready is x
    reset_sim: FAIL 1 failed checks (unknown control outputs, ports without a transfer)

The bad input of "Control output without reset" above still fails in the same
way on the changed RTL (``FAIL cycle 26: axil_bvalid is x``).

Scan shift in Verilator
-----------------------

The scan shift simulation was rewritten to trace each chain through the
netlist and to simulate only the shift's fan-in in Verilator. It was run on
bad copies of the engine's netlist after the tree (``4_cts.odb`` of
engine-cts-3) and of a top after its tree, each failing with exit code 1::

    flop bypassed        FAIL netlist: the traced chains hold 11752 flops, the netlist has 11753 SDFH flops
    scan output inverted FAIL netlist: chain 3 of gse_engine passes through an odd number of inverters (1)
                         FAIL chain 3 gives 791 of 1682 bits wrong at its best length 1612
    chains crossed       FAIL netlist: scan_out[0] of gse_engine starts at scan_in[1]
    one flop's SE low    FAIL chain 3 gives 824 of 1682 bits wrong at its best length 13
    a clock gate's SE low FAIL chain 2 gives 795 of 1682 bits wrong at its best length 92
    top flop bypassed    FAIL netlist: the traced chains hold 78276 flops, the netlist has 78277 SDFH flops
    netlist missing      scan_shift: FAIL netlist .../flow_top/results/asap7/gse_cluster/base/6_final.v is missing
    no verilator on PATH scan_shift: FAIL verilator is not installed
