rebank-traces-3: port traces and hop figures with the request slice taken out
=============================================================================

The request slice of rebank-traces-2 (``gse_request_slice``) was taken out of
the top again (*Plan*, "RTL freeze"). The trace comparison was
repeated on that RTL, with the result stage change and the packed slot
credits kept::

    make rebank

Both builds took 223 s and the eighteen simulations with their comparisons
25 s, beside other jobs. The script printed::

    workload reference: bench PASS, hop_max_cycles 9, expansions_per_kcycle 3000.00, cycles 24344
    workload legacy: bench PASS, hop_max_cycles 9, expansions_per_kcycle 3000.00, cycles 24344
    workload: traces identical in all 7 scopes, every port at every core_clk edge
    hop figures of the reference workload run: 65491 hops, longest 9 cycles (bound 12)
      hop cycles: 9: 65491
      row transfer to issue: 8: 65491
      issue to request transfer: 1: 65491
      first requests of a query: 3329, stale rows: 0
    ...
    PASS traces identical in workload, directed, drain, fairness, deadlock, registers, core_reset, csr_reset, reset_length

Every run passed the testbench in both builds, and no ``LEGACY FAIL`` line was
printed. The cycles of each run, from the last ``queries accepted`` line of
the reference build's log:

============= ========= ================================
bench run     cycles    note
============= ========= ================================
workload      24,344
directed      5,208
drain         9,264     longest query 3,465 cycles
fairness      11,662
deadlock      7,472
registers     9,352
core_reset    5,076
csr_reset     5,800
reset_length  23,964
============= ========= ================================

The hop is back at 9 cycles in every hop, as in rebank-traces-1, with 3 cycles
of the bound of 12 left. The faults of rebank-traces-1 were not put into the
old store's model again.
