engine-synth-1: first synthesis of the engine
=============================================

The first complete engine RTL was synthesized by the engine flow
(OpenROAD-flow-scripts, Yosys with ``read_slang``, ``CORNER = WC``, LVT only,
empty adder map, ``-noabc``). Yosys reported::

    85135 1.54E+04 cells
    10437 3.04E+03   DFFHQNx1_ASAP7_75t_L
     9139  666.233   BUFx2_ASAP7_75t_L

The count is well above the planned 25,000, so under the sizing rule of the
plan the beam depth stays 16, and the planned size is corrected in the
specification instead. The count without the 9,139 buffers was about 76,000,
over the 75,000 that the size check allows (1.5 times the locked 50,000).

The RTL was then reduced before placement: the filter's per-lane word
selection, the slot table's lookups and the merge were rewritten, which gave
67,369 cells (6,869 buffers) and 8,770 um² in the next synthesis, and a later
timing rework gave 51,041 cells by a plain Yosys ``synth``. The 10,400
flip-flops did not change much: they are the per-slot query IDs, entry
indices and counts (64 slots), the 1,024 filter word valid bits, the
32-entry request queue and the pipeline registers of eight lanes.

========================= ============ ============
figure                    before       after
========================= ============ ============
cells (ORFS synthesis)    85,135       67,369
cell area (um²)           15,400       8,770
flip-flops                10,437       10,432
========================= ============ ============
