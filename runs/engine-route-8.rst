engine-route-8: detailed routing, final report and the first full sign-off run
==============================================================================

Detailed routing of engine-route-7's global route, with the filter banks moved
onto the M4 tracks by the hook before it, eight threads: 4 h 14 min, 30.4 GB
at its peak. Violations after each iteration, from the stage log::

    43,399  14,486  15,143  3,427  1,515  985  692  523  461  359  187  130
    94  44  44  42  42  42  35  35  28  23  20  19  19  19  17  17  8  7 ...
    7 (13 iterations)  6 (13 iterations)

The router ended with six M4 spacing violations, one at each beam bank that
stands on another: the wire to ``read_data[0]``, the lowest pin of bank k,
passes within the spacing of bank k+1's obstruction at the macros' west edge
(x = 17.24 or 87.70 um, y = 34.56, 56.16 or 77.76 um). The banks are stacked
at a pitch of 21.6 um with no gap. Fill, the final report (8 min 39 s), the GDS
and the views of each corner in a session of their own followed.

The picture of the final layout, from the final report, is
``runs/engine-route-8.png``.

Final report
------------

The stock final report reads one SPEF for both corners.

=========================== ====================================================
figure                      value
=========================== ====================================================
setup, slow corner          -106.38 ps, -2,878.1 ps in all; worst path from
                            ``u_load_buffer.read_pointer[0]`` to the code bank's
                            ``wd_in[55]``, through 4 placement buffers on nets of
                            fanout 17 and 24 and 12 hold buffers
hold, fast corner           -18.31 ps, from ``stage0_index[153]`` to filter bank
                            0
setup skew                  266.1 ps
minimum period              1,015.38 ps
slew over 150 ps            629 pins, worst 334.3 ps; long nets of about 160 um
                            driven by BUFx3 in LVT (34 fF, 4.9 kOhm extracted),
                            and clock branches (82 ps of wire to
                            ``clkbuf_leaf_90``)
design area                 16,923 um², 62% utilization
power (final report)        147 mW slow, 186 mW fast
=========================== ====================================================

At global routing (engine-route-7) ten pins were over the slew limit, by at
most 2.2 ps, and setup was -39.2 ps after repair. Extraction of the routed
wires, not the global route's estimate, gives the rest.

Sign-off run
------------

``signoff run signoff/gse_engine.toml -j 6 --out build/so_engine_1`` on this
database, 58 minutes:

================ ======= ==========================================================
check            verdict item text (shortened)
================ ======= ==========================================================
lock, design,    pass
bench, coverage
mutants          pass    29 of 30 caught, 19 of 20 in control logic
size, structure, pass
crossings, equiv
placement,       pass
macros, grid
lvs              pass    0 shorts, 0 of 81,402 nets open
drc              pass    258 rules of the kit's deck, no marker
power            pass    126.7 mW, workload run, TT
ir               pass    VDD 0.626%, VSS 0.630% (at most 1%)
corners,         pass
parasitics, sdc,
constrained,
exceptions
slack            fail    setup/func/SS -106.38 ps, 118 of 25,356 endpoints;
                         hold/func/FF and hold/shift/FF -13.85 ps, 9 endpoints
clocks           fail    port_skew at SS 84.7 ps (at most 45.45), 33 of 3,894
                         port registers over, 9 at TT and FF; clock-pin slew at
                         TT 111.9 ps (at most 60), 36 of 11,753 pins
electrical       fail    slew: 629 pins at SS, 139 at TT, 119 at FF
routing          fail    rules/Metal_Spacing/M4: the six beam-bank markers above
rtl              fail    131 of 11,833 registers' next states differ from the
                         RTL; 3 of 1,760 macro inputs (filter bank 1)
gatesim          fail    all 18 items; the assertion in ``gse_dispatch_stage``
                         fires at time 0 from random starts (seed 1 and 2)
antenna          n/a     the kit has no antenna rules
record           error   ``runs/signoff.csv`` had no row for the engine
================ ======= ==========================================================

Causes read from the reports:

- ``rtl``: the check pairs registers by name. Five RTL registers have no
  partner (``stage6_old_position[0]`` and four of ``u_sorter.after_first``),
  and twelve netlist registers have none. The synthesized netlist has sixteen
  registers ``stage6_old_position[1]`` to ``[16]`` for the RTL's five bits;
  the synthesis log shows no extracted state machine, and the pass that made
  them was not found. The registers whose next state reads them
  (``stage8_beam``, the filter's stage-2 lanes) then differ. 44 further
  points are undecided. From all ones and from the third random start every
  gate-level run passed on both netlists, which points at the pairing and
  not at the logic, but that is not a proof. The fix is in synthesis and
  restarts the engine's layout, so it was not made in this session.
- ``gatesim``: from a random start the top's registered reset may read 1
  before any reset has acted, and the assertions of ``gse_dispatch_stage``
  and ``gse_result_stage`` judge that state. They are now armed by the first
  reset (a variable with an initial value, for the assertions only).
- ``routing``: the beam banks need a gap of at least one M4 spacing in the
  floorplan; not changed in this session, since it restarts the layout.
