rtl-boundary-1: registers at the engine and top boundary
========================================================

Flat timing on engine-eco-6 and top-route-13 (own-checks-13) missed at three
crossings between an engine and the top, each with a cause in the RTL:

- the result chain, setup -53.28 ps at SS: ``result_valid`` left the engine
  through the high-fanout ``local_reset_n`` and drove the top's 448-bit
  result select and the result stage's clock-gate enables;
- the top's reset into an engine, setup -18.72 ps at SS: ``delayed_reset_n[5]``
  gated ``load_valid`` at the top and reached slot-table clock-gate enables
  in engine 5, from a register clocked about 155 ps after those gates;
- ``row_req_ready``, hold -13.72 ps at FF: the pin drove the request queue's
  pop, pointers and output register, so its short and long paths shared one
  cone.

Changes
-------

============ ==============================================================
commit       change
============ ==============================================================
``bce548e``  the engine gates ``result_valid`` with a kept port reset register
             and adds ``result_more`` (a second result waits, or one enters
             the empty buffer), both from flip-flops; the result stage's
             select, ``engine_ready`` and clock-gate enables come from its
             ``engine_waiting`` register
``f06deaf``  a kept copy of each position's reset register drives the
             engine's ``core_rst_n`` and gates ``load_valid`` and
             ``result_ready``; the engine's port reset register gates
             ``row_ready``, ``load_ready`` and ``row_req_valid``
``7b792e8``  the request queue ends in a two-entry port stage, whose refill
             and the queue's pop are decided from the stage's valid bits, so
             ``row_req_ready`` reaches a read pointer and two valid bits only
============ ==============================================================

A first version of ``bce548e`` registered the engine's valid without
``result_more``. The sustained workload then read 2999.85 expansions per
1000 cycles and the fairness run gave engine 0 0.4658 of the results, so the
prediction was added (design review table).

Checks on the changed RTL
-------------------------

Run on ``7b792e8`` and on the merged main branch, before any layout of it:

============================== =========================================
check                          result
============================== =========================================
``make bench``, both levels    design 14 of 14, bench 12 of 12;
                               3000.00 expansions per 1000 cycles,
                               hop 9 cycles (9 before)
coverage, engine               lines 588 of 588, branches 188 of 188
coverage, cluster              lines 870 of 870, branches 306 of 307
                               (``gse_csr.sv:185``, as before)
mutants, engine                29 of 30, control 20 of 20 (the listed
                               survivor 13)
mutants, cluster               30 of 30, control 19 of 20 (the listed
                               survivor 100)
``make rebank``                9 tests identical, 65,491 hops, longest 9
``make reset-sim``             pass, 5,026 cycles, with the engine port
                               checks on all six engines
============================== =========================================

Coverage and mutants were not run on ``f06deaf`` alone. The testbench's new
held-valid checks at the cluster's ports, and the reset simulation's engine
port checks, were each seen to fail on altered copies of the RTL
(Verification, "Checks" and "Scan shift and four-state reset simulations"). The sign-off testbench
may not reach inside the design, so the engines' own ports are checked by the
reset simulation only.

Not run
-------

Flat timing and sign-off on layouts of this RTL: the figures that decided
the changes are own-checks-13's, and their effect is measured by the next
layouts of both levels.
