rebank-traces-2: port traces and hop figures with the request slice
===================================================================

The top now passes each engine's row requests through a request slice
(``gse_request_slice``, *Plan*, "Row flow control"), so that ``row_req_ready``
drives flip-flops only. The slice adds one register stage to every hop, and
the trace comparison of rebank-traces-1 was repeated on that RTL to measure
the new hop and to show that the old store still gives identical traces. The
dispatch's slot credits, now a packed array, changed in the same RTL.

::

    make rebank

which runs ``scripts/rebank/compare_traces.py`` on all nine testbench runs
into build/rebank/traces. Both builds were made from scratch in 345 s on two
threads, and the eighteen simulations with their comparisons took 27 s. The
script printed::

    workload reference: bench PASS, hop_max_cycles 10, expansions_per_kcycle 3000.00, cycles 24294
    workload legacy: bench PASS, hop_max_cycles 10, expansions_per_kcycle 3000.00, cycles 24294
    workload: traces identical in all 7 scopes, every port at every core_clk edge
    hop figures of the reference workload run: 65429 hops, longest 10 cycles (bound 12)
      hop cycles: 10: 65429
      row transfer to issue: 8: 65429
      issue to request transfer: 2: 65429
      first requests of a query: 3326, stale rows: 0
    ...
    PASS traces identical in workload, directed, drain, fairness, deadlock, registers, core_reset, csr_reset, reset_length

Every run passed the testbench in both builds, and no ``LEGACY FAIL`` line was
printed.

============================================ ================== ==================
figure (workload, whole run)                 rebank-traces-1    rebank-traces-2
============================================ ================== ==================
longest hop                                  9                  10
row transfer to issue                        8 in every hop     8 in every hop
issue to request transfer                    1 in every hop     2 in every hop
hops                                         65,491             65,429
expansions per 1,000 cycles (window)         3000.00            3000.00
cycles of the run                            24,344             24,294
============================================ ================== ==================

The engine's part of the hop is unchanged, and the extra cycle lies between
the engine's issue and the transfer at the cluster's port. The hop bound of 12
cycles now has 2 cycles of margin. The faults of rebank-traces-1 were not put
into the old store's model again.
