Runs
====

Each row is one run of the flow or of the testbench that decided something.
Slack is at the slow corner (SS, 0.63 V, 100 C, 5% OCV), with ideal clocks
before clock tree synthesis and estimated or global-route parasitics after
it, and rests on the typical-only SRAM models, so every timing figure here is
an estimate. Top runs before the engine's routed views rest on a stand-in of
the engine's timing. A dash means that the stage does not
give the figure. Records of the runs are in the files named in the last
column.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um²)
     - record
   * - engine-synth-1
     - gse_engine
     - synthesis
     - —
     - —
     - —
     - —
     - —
     - 15,400 (85,135 cells)
     - engine-synth-1.rst
   * - engine-place-1
     - gse_engine
     - detailed placement
     - -131.4
     - -18,843
     - not timed
     - —
     - —
     - —
     - engine-place-1.rst
   * - engine-place-2
     - gse_engine
     - detailed placement
     - -83.8
     - -9,355
     - not timed
     - 0.193 at the end of global placement
     - —
     - 15,280 placed, 57% of the core
     - engine-place-2.rst
   * - engine-place-3
     - gse_engine
     - placement and timing repair
     - -3.3
     - -39
     - +9.8
     - —
     - —
     - 10,019 um² of cells, taps aside
     - Engine implementation, placement results
   * - engine-place-4
     - gse_engine
     - placement and timing repair
     - +17.1
     - 0
     - +9.7
     - 0.193 at the end of global placement
     - —
     - 15,661 placed, 57% of the core
     - engine-place-4.rst
   * - engine-place-5
     - gse_engine
     - placement and timing repair
     - +15.6
     - 0
     - not timed
     - —
     - —
     - —
     - Engine implementation, placement results
   * - top-standin
     - gse_cluster
     - detailed placement
     - +127.2
     - 0
     - +2.0
     - 0.098
     - —
     - die 690.3 x 231.9 um
     - top-place-1.rst
   * - top-engine-place
     - gse_cluster
     - detailed placement
     - +129.6
     - 0
     - +1.8
     - —
     - —
     - die 690.3 x 305.9 um
     - top-place-1.rst
   * - engine-place-6
     - gse_engine
     - placement and timing repair, context banks in two rows
     - +12.2
     - 0
     - +9.7 (ideal clocks)
     - 0.194 at the end of global placement
     - —
     - 73,710 instances, 57.3% of the core
     - engine-cts-1.rst
   * - engine-cts-1
     - gse_engine
     - clock tree and repair at both corners
     - -20.7
     - -404
     - +8.0 (margin 8 ps)
     - —
     - —
     - 3,433 hold buffers
     - engine-cts-1.rst
   * - engine-route-1
     - gse_engine
     - global routing, stopped
     - —
     - —
     - —
     - 103,176 (no extra iterations); 14,716 congested gcells after ten
     - —
     - —
     - engine-route-1.rst
   * - engine-route-2
     - gse_engine
     - global routing of the placement, column of facing pairs
     - +20.2 (placement)
     - 0
     - +9.6 (ideal clocks)
     - 48,078 after five extra iterations
     - —
     - 73,923 instances, 57.3%
     - engine-route-2.rst
   * - engine-cts-2
     - gse_engine
     - placement and clock tree, banks back to back
     - -31.6
     - -343
     - -14.1 (margin 8 ps included)
     - 28,750 after five extra iterations, before the tree
     - —
     - 73,241 instances after placement, 57.2%
     - engine-cts-2.rst
   * - engine-route-3
     - gse_engine
     - global routing after the tree
     - —
     - —
     - —
     - 145,084 after five extra iterations with the clock rule; without it 28,985 after fifteen, M3 at 82.5% after twenty
     - —
     - —
     - engine-route-3.rst
   * - rebank-traces-1
     - gse_cluster
     - RTL simulation, nine testbench runs
     - —
     - —
     - —
     - —
     - —
     - traces identical
     - rebank-traces.rst
   * - rebank-traces-2
     - gse_cluster
     - RTL simulation, nine testbench runs, with the request slice
     - —
     - —
     - —
     - —
     - —
     - traces identical, hop 10 cycles
     - rebank-traces-2.rst
   * - rebank-traces-3
     - gse_cluster
     - RTL simulation, nine testbench runs, request slice taken out
     - —
     - —
     - —
     - —
     - —
     - traces identical, hop 9 cycles
     - rebank-traces-3.rst
   * - rebank-gates-1
     - gse_cluster
     - gate-level simulation of the synthesized netlists, workload
     - —
     - —
     - —
     - —
     - —
     - traces differ from edge 0, bench passes
     - rebank-gates-1.rst
   * - rebank-gates-2
     - gse_cluster
     - legacy bench runs replayed on the synthesized netlists
     - —
     - —
     - —
     - —
     - —
     - traces identical from edge 37 on synthesized, post-CTS and routed top netlists, fault found at edge 53
     - rebank-gates-2.rst
   * - top-cts-1
     - gse_cluster
     - scan, clock trunk and tree on a stand-in engine view
     - +6.4
     - —
     - +12.0
     - —
     - —
     - —
     - top-cts-1.rst
   * - top-route-1
     - gse_cluster
     - global routing on a stand-in engine view
     - -5.9
     - -5.9
     - +11.9
     - 0
     - not routed in detail
     - —
     - top-route-1.rst
   * - signoff-partial-1
     - both
     - signoff run --only on the engine's tree database and the top's netlist
     - —
     - —
     - —
     - —
     - —
     - placement, grid, macros, size, structure, crossings pass; timing checks need routing
     - signoff-partial-1.rst
   * - engine-route-4
     - gse_engine
     - global routing of the placement, banks under the filter columns
     - —
     - —
     - —
     - 2,814 after five extra iterations, against 65,034 back to back
     - —
     - —
     - engine-route-4.rst
   * - engine-cts-3
     - gse_engine
     - placement and clock tree, context columns under the filter banks
     - -31.7 (+17.2 after placement)
     - -616
     - -20.4 (margin 8 ps included)
     - 43 after five extra iterations, before the tree
     - —
     - 71,992 instances after placement, 56.9%
     - engine-cts-3.rst
   * - engine-route-5
     - gse_engine
     - global routing after the tree, context columns
     - —
     - —
     - —
     - 0 (M3 at 59.7%)
     - not routed in detail
     - —
     - engine-route-5.rst
   * - engine-route-6
     - gse_engine
     - global routing after the tree, clock on M2 to M5, repair stopped
     - -38.5 after setup repair (-102.9 before)
     - —
     - -73.8 when stopped (fast corner)
     - 0
     - not routed in detail
     - —
     - engine-route-6.rst
   * - engine-route-7
     - gse_engine
     - global routing after the tree, clock on M4 and M5; detailed routing stopped at DRT-0255
     - -39.2 after repair, -78.1 in the stage report
     - -1,988
     - met with the 8 ps margin
     - 0
     - stopped in the first iteration (filter bank pins off track)
     - —
     - engine-route-7.rst
   * - engine-route-8
     - gse_engine
     - detailed routing, final report, GDS, views; first full signoff run (extracted, signoff's figures)
     - -106.4 (118 endpoints)
     - -2,877
     - -13.9 at the fast corner (9 endpoints)
     - —
     - 6 M4 spacing markers at stacked beam banks; the kit's deck passes
     - 16,923 um² of cells, 62%
     - engine-route-8.rst
   * - engine-eco-1
     - gse_engine
     - repair on the extracted routed wires; detailed routing stopped at 808,076 violations in its first iteration
     - -7.8 after repair on wire-less new nets (estimate)
     - —
     - -32.5 after repair (estimate)
     - —
     - stopped
     - —
     - engine-eco-1.rst
   * - top-route-2
     - gse_cluster
     - through the final report on the engine's clock-tree views; CTS runs on the routed views
     - -84.2 (final, extracted)
     - -4,570.6
     - -21.6 on row_data (fast)
     - 0
     - 0 after the sixth iteration
     - 196,632 um² die, 167,326 instances
     - top-route-2.rst
   * - top-route-3
     - gse_cluster
     - committed flow on the routed engine's views; stopped in hold repair at global routing
     - -113.3 at global routing (2,626 endpoints)
     - -80,095 at the endpoints
     - -25.1 when stopped (-45.9 before repair)
     - 0
     - not routed in detail
     - —
     - top-route-3.rst
   * - engine-place-6
     - gse_engine
     - synthesis without FSM recoding, context banks two rows apart, macros on the M4 tracks; placement and repair
     - +1.29 (ideal clocks)
     - 0
     - no violation
     - —
     - —
     - 9,054 um² of cells at synthesis, 51.83% at the start
     - engine-place-6.rst
   * - engine-cts-4
     - gse_engine
     - trials of the tree alone with split clock gates (placement parasitics, no repair)
     - —
     - —
     - —
     - —
     - —
     - —
     - engine-cts-4.rst
   * - engine-route-9
     - gse_engine
     - clock tree with split gates, global routing and repair
     - +9.8 after repair
     - 0
     - met with the 8 ps margin
     - 0
     - not yet routed in detail
     - 16,563 um², 60%
     - engine-route-9.rst
   * - top-route-4
     - gse_cluster
     - crossings repaired one corner at a time, a driver per trunk stem; global routing on the engine's tree views
     - -58.5 (one corner at a time)
     - -3,522.5
     - -14.1 at the fast corner (row_req_ready)
     - 0
     - not routed in detail
     - —
     - top-route-4.rst
   * - top-route-5
     - gse_cluster
     - tree balanced at the slow corner and padded again on the routed wires; global routing
     - -21.6 (one corner at a time, row_req_ready)
     - -99.0
     - -53.2 at the fast corner (row_req_ready)
     - 0
     - not routed in detail
     - —
     - top-route-5.rst
   * - engine-route-10
     - gse_engine
     - detailed routing of engine-route-9, no violation after 32 iterations; final report, GDS, views
     - +5.24 (final report, extracted)
     - 0
     - +0.92 at the fast corner (final report)
     - —
     - 0 after the 32nd iteration
     - 119 slew misses in the final report
     - engine-route-10.rst
   * - engine-cts-5
     - gse_engine
     - trial of wider row input budgets (-max 550, -min -65 and -30), stopped after the tree
     - -7.9
     - -20.3
     - -40.6 (repair withdrawn)
     - —
     - —
     - —
     - engine-cts-5.rst
   * - engine-cts-6
     - gse_engine
     - trial of a ready-only select in the request queue (RTL in a scratch copy), through global routing
     - +5.8
     - 0
     - -54.8 at the fast corner (request queue)
     - 0
     - —
     - —
     - engine-cts-6.rst
   * - top-route-6
     - gse_cluster
     - rehearsal: top-route-5 routed in detail, final report and GDS
     - -48.0 (extracted, one corner at a time)
     - -1,814.0
     - -50.9 at the fast corner (row_req_ready)
     - 0
     - 0 after 8 iterations
     - 172,814 (design area with the engines)
     - top-route-6.rst
   * - engine-eco-2
     - gse_engine
     - repair of engine-route-10 on its extracted wires; detailed routing killed for memory twice
     - +5.2 (repair estimate)
     - 0
     - +8.0 with the margin (repair estimate)
     - —
     - 51,915 after the first iteration
     - —
     - engine-eco-2.rst
   * - top-route-7
     - gse_cluster
     - GDS on engine-route-10's views; full sign-off
     - -21.1 (signoff)
     - -384.2
     - -6.7 at SS, -55.4 in shift mode (signoff)
     - 0
     - 0 after 6 iterations; signoff drc 858 markers in two rules
     - —
     - top-route-7.rst
   * - top-route-8
     - gse_cluster
     - top-route-7 synthesized without state machine recoding; sign-off in part
     - -27.5 (signoff)
     - -487.1
     - met in functional mode; -43.3 in shift mode (signoff)
     - 0
     - 0
     - —
     - top-route-8.rst
   * - top-route-9
     - gse_cluster
     - current RTL (request slice out), grid stacks of eight rows, shift-mode hold check in the flow; sign-off in part
     - -40.1 (signoff)
     - -4,241
     - met in both modes (signoff)
     - 0
     - 0
     - 6,088
     - top-route-9.rst
   * - top-route-10
     - gse_cluster
     - top-route-9 with slew and capacitance margins in the global-route repair; sign-off in part
     - -48.7 (signoff)
     - -5,997
     - -3.0 at FF, 2 endpoints (signoff)
     - 0
     - 0
     - —
     - top-route-10.rst
   * - engine-eco-3
     - gse_engine
     - detailed routing of the engine-eco-2 repair, stopped twice (11,303 and 11,272 violations left)
     - —
     - —
     - —
     - —
     - 11,272 after seven iterations
     - —
     - engine-eco-3.rst
   * - engine-eco-4
     - gse_engine
     - the engine-eco-2 repair routed in full (all signal wires removed), stopped
     - —
     - —
     - —
     - —
     - 13,294 after eight iterations
     - —
     - engine-eco-4.rst
   * - top-pdn-1
     - gse_cluster
     - grid of the floorplan only; M5-to-M8 stacks held to eight rows of cuts
     - —
     - —
     - —
     - —
     - M6.W.2 160 to 0 in a window, M4 and up
     - —
     - top-pdn-1.rst
   * - top-pdn-2
     - gse_cluster
     - supply grid trials on the floorplan and placement (static IR trial, not sign-off)
     - —
     - —
     - —
     - —
     - —
     - —
     - top-pdn-2.rst
   * - engine-route-11
     - gse_engine
     - routed from routability-driven placement, clock and hold repair at global routing; full sign-off
     - -31.0 (signoff)
     - -320.1 (final report)
     - -0.126 at FF, 1 endpoint (signoff)
     - 0
     - 0
     - —
     - engine-route-11.rst
   * - top-route-11
     - gse_cluster
     - denser supply mesh, result-stage select, clock-slew repair; on engine-route-10's views; sign-off in part
     - -30.2 (signoff)
     - -1,270
     - -36.0 at SS, 1 endpoint; 7 at FF (signoff)
     - 0
     - 0
     - —
     - top-route-11.rst
   * - engine-eco-5
     - gse_engine
     - ECO on engine-route-11, routed in full; not adopted (hold cells used as slew buffers)
     - -194.0 (final report)
     - -1,000.1
     - +0.8 (extracted)
     - 0
     - 0
     - —
     - engine-eco-5.rst
   * - top-route-12
     - gse_cluster
     - top-route-11's flow with the scan output buffered at the engine pin, on engine-route-11's views; sign-off in part
     - -53.9 (signoff)
     - -3,310
     - -16.9 at FF, 6 endpoints (signoff)
     - 0
     - 0
     - —
     - top-route-12.rst
   * - engine-eco-6
     - gse_engine
     - ECO on engine-route-11 (slew repair on the extracted wires, targets for the top), routed in full; the final database
     - +2.17 (signoff)
     - 0
     - +0.39 at FF (signoff)
     - 0
     - 2 (M4 shorts at a regfile pin)
     - —
     - engine-eco-6.rst
   * - engine-eco2-7
     - gse_engine
     - second ECO pass on engine-eco-6, routed in full; not adopted
     - -10.4 (extracted, against the ECO's targets)
     - —
     - +9.1 (extracted)
     - 0
     - 2 (M4 shorts, same net)
     - —
     - engine-eco2-7.rst
   * - top-route-13
     - gse_cluster
     - on engine-eco-6's views with the clock-gate checks; clock-slew repair at global routing taken out; sign-off in part
     - -53.3 (signoff)
     - -716
     - -3.5 at FF, 4 endpoints (signoff)
     - 0
     - 0
     - —
     - top-route-13.rst
   * - engine-fp-12
     - gse_engine
     - pin-edge channels of 2.16 um, planned scan_enable tree, gate clustering trial; stopped in global routing (GRT-0116 after the stock repair)
     - -51.55 (global route, before repair)
     - -652.6
     - -14.81 (global route, before repair)
     - 0 (first pass); 1 in 3 gcells after repair
     - —
     - —
     - engine-fp-12.rst
   * - top-clock-14
     - gse_cluster
     - global route on engine-eco-6's views, ``core_clk`` at the middle of the south edge, trunk on M6 and M7; scan-input hold margin in the flow's constraints
     - -13.1 (global route)
     - -20.6
     - 11.7 at FF (global route)
     - 0
     - —
     - —
     - top-clock-14.rst
   * - rtl-boundary-1
     - both
     - RTL: result select from flip-flops, reset copies at each engine, request port stage; bench, coverage, mutants, rebank, reset simulation
     - —
     - —
     - —
     - —
     - —
     - —
     - rtl-boundary-1.rst
   * - top-clock-15
     - gse_cluster
     - global route on top-clock-14's placement, unrepeated triple-width branches from a west and an east driver at the pin
     - -25.7 (global route)
     - -59.9
     - 10.7 at FF (global route)
     - 0
     - —
     - —
     - top-clock-15.rst
   * - engine-route-13
     - gse_engine
     - boundary RTL, pin-edge channels, planned ``scan_enable`` tree; routed clean, ECO with incremental routing in progress
     - -5.3 (extracted, before the ECO)
     - —
     - -7.0 (extracted, before the ECO)
     - 0
     - 0
     - —
     - engine-route-13.rst
   * - top-route-14
     - gse_cluster
     - boundary RTL on engine-route-13's tree views, scan chains out and back, ``core_clk`` at the middle of the south edge; routed
     - +32.8 (global route)
     - 0
     - 13.6 at FF (global route)
     - 0
     - 0
     - —
     - top-route-14.rst
   * - own-checks-14
     - both
     - flat timing and targets on top-route-14 and engine-route-13 before its ECO
     - -28.74 (flat)
     - —
     - -82.40 at FF (flat)
     - —
     - —
     - —
     - own-checks-14.rst
   * - engine-route-14
     - gse_engine
     - global-route margins and a repair session on the final routes; detailed routing at one violation from its 28th iteration, still running at landing
     - 0.00 (global route)
     - 0.00
     - +11.85 (global route)
     - 0
     - 1 (iteration 28 on)
     - —
     - engine-route-14.rst
   * - top-early-15
     - gse_cluster
     - routed on engine-route-14's tree views, to read the trunk after extraction
     - -33.00 (extracted)
     - —
     - -28.50 at FF (extracted)
     - 0
     - 0
     - —
     - top-early-15.rst
   * - top-early-17
     - gse_cluster
     - trunk at minimum width padded on extracted figures, top ECO; routed on the tree views
     - +13.07 (extracted, after the ECO)
     - —
     - +9.90 at FF (extracted, after the ECO)
     - 0
     - 0
     - —
     - top-early-17.rst
   * - engine-route-15
     - gse_engine
     - detailed routing stopped after 30 iterations; ECO routing stopped (694 nets, 14,731 violations at its first iteration); scan port path read
     - -8.19 (extracted, scan_out[0])
     - -23.59
     - +1.32 at FF (extracted)
     - 0
     - 1
     - 17,045 (cells)
     - engine-route-15.rst
   * - top-route-15
     - gse_cluster
     - routed on engine-route-15's views before its ECO; ECO routing in progress at landing
     - -9.49 (extracted, before the ECO)
     - —
     - +9.3 (extracted, before the ECO)
     - 0
     - 0
     - —
     - top-route-15.rst
   * - engine-eco-route-1
     - gse_engine
     - ECO diagnostic on engine-route-15: two incremental windows with congestion allowed, nets compared by pins; 147 nets to route instead of 695; routing 2,798 to 1 violation (the same M3 spacing to VSS) by the tenth iteration, stopped at the seventeenth; the mirroring of the cell at that violation not yet routed; top ECO trial routed clean
     - —
     - —
     - —
     - 0
     - 1
     - —
     - engine-eco-route-1.rst
   * - trial-15
     - gse_engine, gse_cluster
     - trial pair: engine-route-15 without ECO as the final engine, top-route-15 with its ECO; sign-off's timing group on copies of the configurations, flat timing, targets (6 of 8, core_clk insertion 518.0 ps, skews 100.8 and 102.2 ps); top hold -41.37 ps at FF on csr_clk to core_clk; trial-15b with the crossings' repair passes the top's slack check
     - engine -8.31, top +21.9 (trial-15b)
     - —
     - engine +4.8, top +11.5 (trial-15b)
     - —
     - engine 1, top 0
     - —
     - trial-15.rst
   * - engine-route-16
     - gse_engine
     - from placement with the new scan stitch; global routing without overflow, -0.48 / +9.50 ps; detailed routing killed for memory in its second iteration, restarted at eight threads, running at landing
     - -0.48 (global routing)
     - —
     - +9.50 (global routing)
     - 0
     - —
     - —
     - engine-route-16.rst
   * - latency-1
     - gse_cluster
     - workload over fixed graph memory latencies: 3,000 rows a thousand cycles up to 42 cycles of latency, 2,990.55 to 2,991.05 at 52, 2,870 at 55
     - —
     - —
     - —
     - —
     - —
     - —
     - latency-1.rst
   * - reset-mend-1
     - gse_cluster, gse_engine
     - the reset change on the bench (14 of 14; min_reset and power_up fail on the old RTL), coverage, mutants (no new survivor), four-state reset simulation and rebank traces; power_up_strict fails at core_clk edges 1 to 3, before edge 4, with 63 of 200 seeds
     - —
     - —
     - —
     - —
     - —
     - —
     - reset-mend-1.rst
   * - reset-top-1
     - gse_cluster
     - trial of the reset change at the top on engine-route-17's tree views, to detailed routing; reset paths met at both corners (+327.9 ps at the far copies)
     - +8.5 (global routing)
     - 0.0
     - +11.7 (global routing, FF)
     - 0
     - 0
     - —
     - reset-top-1.rst
   * - engine-route-17
     - gse_engine
     - rebuilt from synthesis on an empty build folder; global routing as engine-route-16; detailed routing at ten threads ended with 0 violations; ECO: 11 VT swaps and one hold buffer, 132 nets routed to 0 violations; final and views written; sign-off's slack check setup -9.76 ps on 6 input endpoints, hold met; slew up to 214.4 ps on 11 pins
     - -9.76 (sign-off, final)
     - -29.57 (sign-off)
     - +2.2 (sign-off, FF)
     - 0
     - 0 (ordinary routing)
     - —
     - engine-route-17.rst
   * - engine-fix-1
     - gse_engine
     - last repair of engine-route-17 on its ECO's routed database (eco_fix.tcl): 10 hold cells from RVT to LVT for input setup, one slew net split, three buffers moved, 29 nets routed to 0 violations; SIGNOFF PASS (28 checks)
     - +4.40 (sign-off, final)
     - 0.0 (sign-off)
     - +2.3 (sign-off, FF)
     - 0
     - 0
     - 11,816 (cells)
     - engine-fix-1.rst
   * - top-route-18
     - gse_cluster
     - the top with the reset change on engine-route-17's routed views, ECO and a last repair (five clock leaf-buffer copies) on engine-fix-1's final views; SIGNOFF PASS (29 checks); flat timing PASS; targets 7 of 8
     - +7.37 (sign-off, final)
     - 0.0 (sign-off)
     - +2.38 (sign-off, FF)
     - 0
     - 0
     - 6,370 (cells)
     - top-route-18.rst
   * - top-skew-1
     - gse_cluster
     - skew repair of top-route-18's last repair database (eco_skew.tcl): the nine buffers of csr_clk's tree from SLVT to LVT, no wire change; targets 8 of 8 (skew across both clocks 91.2 ps, from 100.4); rebank traces on the final netlists pass
     - +7.37 (sign-off, final)
     - 0.0 (sign-off)
     - +2.38 (sign-off, FF)
     - 0
     - 0
     - 6,370 (cells)
     - top-skew-1.rst
   * - signoff-1
     - both
     - make signoff as one command on a clean checkout of d4d2488 (engine-fix-1, top-skew-1 from the build folder by their stamps): 11 of 11 steps pass; SIGNOFF PASS at both levels (28 and 29 checks), flat timing, targets 8 of 8, scan shift, reset simulation, rebank traces, views and withdrawn shape; 119 min
     - +4.40 / +7.37 (sign-off)
     - 0.0 (sign-off)
     - +2.34 / +2.38 (sign-off, FF)
     - 0
     - 0
     - —
     - signoff-1.rst
   * - signoff-2
     - both
     - make signoff again on a clean checkout of 80f2037 (each layout stage's thread count pinned; layout from the build folder by its stamps): 11 of 11 steps pass; SIGNOFF PASS at both levels, flat timing, targets 8 of 8; 117 min
     - +4.40 / +7.37 (sign-off)
     - 0.0 (sign-off)
     - +2.34 / +2.38 (sign-off, FF)
     - 0
     - 0
     - —
     - signoff-2.rst
   * - rebuild-top-1
     - gse_cluster
     - the top rebuilt from synthesis in an empty work folder at the pinned thread counts on 80f2037: every database from synthesis to the final one byte for byte as top-skew-1's (the SPEF and GDS but for their dates); the engine not rebuilt
     - +7.37 (as top-skew-1)
     - —
     - —
     - 0
     - 0
     - 6,370 (cells)
     - rebuild-top-1.rst
