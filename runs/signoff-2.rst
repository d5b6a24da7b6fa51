signoff-2: make signoff again, with each layout stage's thread count pinned
===========================================================================

``SIGNOFF_CORES=10 SIGNOFF_RECORD=1 make signoff`` in a clean checkout of
``80f2037`` (``git status`` empty), the commit that pins each layout stage's
thread count in the rules, with ``build/`` holding the stages of engine-fix-1
and top-skew-1. Wall time 116 min 36 s. A commit of implementation notes
(``doc/`` only, which no step reads) landed while it ran. Step logs are in
``build/signoff_steps``, not in the repository.

Every layout stage's inputs matched its stamp, so the layout steps rebuilt
nothing (2 s and 8 s), and the views were current (11 s). Every other step
ran again, since the committed flow and scripts had changed.

=================== ======== ========== ===============================================
step                result   time       figures
=================== ======== ========== ===============================================
engine-layout       pass     2 s        every stage current by its stamp
cluster-layout      pass     8 s        every stage current by its stamp
views               pass     11 s       current; no ``fakeram7_64x256`` in 19 files
signoff-engine      pass     1,961 s    ``SIGNOFF PASS gse_engine: 28 passed``; setup
                                        +4.40 ps at SS, hold +2.34 ps at FF
signoff-cluster     pass     3,330 s    ``SIGNOFF PASS gse_cluster: 29 passed``; setup
                                        +7.37 ps at SS, hold +2.38 ps at FF
scan-shift          pass     204 s      engine: 8 chains of 1,471 to 1,472 flops;
                                        cluster: 8 chains of 9,798 to 9,805 flops
reset-sim           pass     139 s      no control output unknown after power-up
                                        and after each reset
rebank              pass     23 s       traces identical in all eleven runs (builds
                                        reused by content)
flat-timing         pass     936 s      worst setup +7.37 ps, worst hold +2.38 ps
targets             pass     363 s      8 of 8 met; skew across both clocks 91.2 ps
withdrawn-shape     pass     8 s        19 passed
=================== ======== ========== ===============================================

``--record`` wrote the same figures to ``runs/signoff.csv`` as signoff-1.
The requirements' clock entry at the southwest corner stays missed (pending
row ``clock_entry_latency``), so the block is not signed off.
