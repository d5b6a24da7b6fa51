engine-eco2-7: a second ECO pass on engine-eco-6, routed in full; not adopted
=============================================================================

``make engine-eco2 ENGINE_CORES=10`` (``eco2.tcl``): the repairs of the
first ECO again, on engine-eco-6's routed block and the parasitics that its
routing session extracted, with a 10 ps setup and an 11 ps hold margin,
then every signal wire removed and the block routed in full.

============================ ================================================
step                         result
============================ ================================================
before, extracted            setup +2.2 ps, hold +0.4 ps, 6 slew violations
slew repair                  19 signal nets split (worst 195.3 ps)
setup repair                 32 cells resized; -2.5 ps left against the
                             ECO's targets for the top
hold repair                  1,419 endpoints under the 11 ps margin, 1,351
                             hold cells (+0.8% cell area); a first try with
                             15 ps found 4,655 endpoints and added 2.8% of
                             cell area, and was stopped before routing
legalisation                 76,970 unchanged cells locked; 1,401 changed
detailed routing             50 min at ten threads, 55 iterations (36,248,
                             9,415, 8,483, 1,029, 435, 318, 186, 155, 88, 33,
                             15, ..., 4 for 36 iterations, 3, 3, ..., 2)
after, extracted             setup -10.4 ps against the ECO's targets, which
                             this session still held (``row_req_ready``,
                             budgeted 20 ps tighter there, into a
                             request-queue clock-gate enable), hold +9.1 ps,
                             14 slew violations (worst 263.1 ps)
============================ ================================================

The two violations left are again shorts on M4 between net20585 and the
filter bank regfile ``u_filter.g_bank[5].u_bank.u_regfile`` (one also with
VSS), 0.05 to 0.26 um inside the macro's edge, as in engine-eco-6. The
cells within 6 um of that macro's west edge are the same in engine-route-11
and engine-eco-6, and engine-route-11's routing reached the same pin
without a violation; the cause was not found.

Each full routing moved the worst setup by several ps from the repair's
figure on the extracted wires (engine-eco-6: +6.3 to +2.2 ps; this pass,
against the targets: -2.5 to -10.4 ps) and left new slew misses on
rerouted nets. The figures after this pass were not read against the
engine's own constraints alone (a fresh session, as eco_route.tcl's, would
do that). The result was not adopted; the final database is
engine-eco-6's.
