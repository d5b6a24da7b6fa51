signoff-1: make signoff as one command on the final pair
=========================================================

``SIGNOFF_CORES=10 SIGNOFF_RECORD=1 make signoff`` in a clean checkout of
``d4d2488`` (``git status`` empty), with ``build/`` holding the stages of
engine-fix-1 and top-skew-1. Wall time 118 min 35 s. Step logs are in
``build/signoff_steps``, not in the repository.

Every layout stage's inputs matched its stamp in the build folder, so the
two layout steps rebuilt nothing: they took 2 s and 4 s. A rebuild from an
empty build folder was not run. The stages had been built at the thread
counts that the README names, not at this run's 10.

=================== ======== ========== ===============================================
step                result   time       figures
=================== ======== ========== ===============================================
engine-layout       pass     2 s        every stage current by its stamp
cluster-layout      pass     4 s        every stage current by its stamp
views               pass     475 s      hand-off views of both levels; no
                                        ``fakeram7_64x256`` in 19 files
signoff-engine      pass     1,886 s    ``SIGNOFF PASS gse_engine: 28 passed``
signoff-cluster     pass     2,950 s    ``SIGNOFF PASS gse_cluster: 29 passed``
scan-shift          pass     187 s      cluster: 8 chains of 9,798 to 9,805 flops,
                                        78,414 in all, 0 mismatches
reset-sim           pass     143 s      no control output unknown after power-up
                                        and after each reset
rebank              pass     322 s      traces identical in all eleven runs
flat-timing         pass     799 s      worst setup +7.37 ps, worst hold +2.38 ps
targets             pass     337 s      8 of 8 met
withdrawn-shape     pass     8 s        19 passed
=================== ======== ========== ===============================================

Sign-off on the engine (engine-fix-1), ``signoff run signoff/gse_engine.toml
-j 10 --record``: setup +4.40 ps at SS (``row_data[620]`` to
``stage0_code[460]``), hold +2.34 ps at FF (``head_data[29]`` to the output
``result_distance[29]``), clock-pin slew up to 40.1 ps at TT, IR 0.62%
(VDD) and 0.62% (VSS), power 129.1 mW; not applicable: frozen, antenna,
rebuilt, levels, faults, record.

Sign-off on the top (top-skew-1), ``signoff run signoff/gse_cluster.toml
-j 10 --record``: setup +7.37 ps at SS (``g_position[4]``'s
``west_valid`` to ``g_position[3]``'s ``west_result[109]``), hold +2.38 ps
at FF (``position_limit[5][1]`` to ``position_limit[5][3]/SI``), +26.7 ps
at SS and +11.4 ps at TT; clock-pin slew up to 50.2 ps at TT; port skew
12.8 ps on ``core_clk`` and 0.8 ps on ``csr_clk`` at SS; IR 1.76% (VDD,
12.4 mV) and 1.49% (VSS); power 787.1 mW at TT; levels (the engine's run
says PASS); drc (the deck ran on 448 of the die's 2,240 windows; 664,491
markers lie in 17 rules that stock blocks break too, which sign-off does
not judge); lvs (no LVS deck in the kit: metal and vias traced to the
cells' pins, not inside the engines); mutants with one listed survivor
(``u_engine_5.load_window`` stuck at 0, a control mutant); not applicable:
frozen, antenna, rebuilt, faults, record. ``runs/signoff.csv`` was renewed
from both runs (``--record``); the only figure that changed is the top's
power, 787.086 to 787.079 mW.

``make targets`` in the run:

======================= ============= ========== ================================
target                  specification measured   detail
======================= ============= ========== ================================
insertion ``core_clk``  595 ps        501.5 ps   ``u_engine_0/id_lookup_slot[3]``
skew ``core_clk``       100 ps        85.2 ps    engine 3 to engine 0
insertion ``csr_clk``   715 ps        412.0 ps   ``csr_stage_reset_n``
skew ``csr_clk``        100 ps        1.7 ps
skew across both        100 ps        91.2 ps    ``u_csr.axil_rdata[20]`` to
                                                 ``u_engine_0/id_lookup_slot[3]``
SLVT share              35%           2.46%      12,812 of 521,104 cells
engine utilization      52% +- 1      52.00%
top channels            12 um         11.64 um
======================= ============= ========== ================================

Flat timing read every path across an engine's boundary met in both modes
at both corners; hold inside each engine equals the engine alone within
0.04 ps.

Outside the run: ``make rebank-gates`` on the final netlists of both levels
passed in 441 s (top-skew-1). The requirements' clock entry at the
southwest corner stays missed (pending row ``clock_entry_latency``), so the
block is not signed off.
