engine-place-6: synthesis without FSM recoding, context banks apart, macros on the M4 tracks
=============================================================================================

The build folder of the previous session was gone, so the engine was built
again from synthesis, eight threads, with the changes that engine-route-8 had
asked for:

- ``SYNTH_ARGS = -noabc -nofsm``, and ``stage1_in_bank`` of the filter
  declared as a packed array. Synthesis had widened the unpacked array into
  two 32-bit words, so sign-off's rtl check paired the filter's registers by
  wrong names; without ``-nofsm`` it had recoded ``stage6_old_position``.
  Four sorter registers that synthesis replaces by a constant are listed
  under ``[[retimed]]``.
- The context banks of a column stand two rows apart, and the north band is
  28.38 um.
- Every macro is moved onto the M4 tracks before the supply grid is built.
- ``row_req_ready`` has a maximum input delay of 525 ps.

========================== ===================================================
figure                     value
========================== ===================================================
synthesis                  65,090 cells, 14,007 um² with the macros
core                       103.896 x 263.52 um, starting utilization 51.83%
south band                 12.48 um
macros moved onto tracks   6 context banks, by 12 or 24 dbu
detailed placement         setup +1.29 ps at the slow corner, ideal clocks
repair after placement     no setup or hold violation
run time                   13 min 38 s (global placement 5 min 1 s)
========================== ===================================================

``signoff run --only rtl`` on the synthesized netlist of this RTL passed, with
56 of 37,716 compare points resting on random cycles (``build/lead``
configuration pointing at ``1_synth.odb``, not committed). The same check on
the first placement of the session, before the array was packed, failed on
111 registers and 3 macro inputs of filter bank 1. ``signoff run --only
lock,design,bench,coverage,mutants`` on the engine passed; the two mutant
survivors are the ones listed in the verification document.
``scripts/check_floorplan.py`` passes on this placement.
