top-route-9: the top on the current RTL, grid and flow constraints
==================================================================

``make cluster-final ENGINE_VIEWS=build/views_route10 CLUSTER_CORES=4``, on
the engine views of engine-route-10, at commit ``bba56d7``: the result stage
change (``ca6e98b``), the packed slot credits (``8f3a4f5``), the request slice
taken out again (``bba56d7``), the grid's M5-to-M8 stacks held to eight rows of
cuts (``c958535``) and the flow's shift-mode hold check on the AXI4-Lite
inputs (``668e40e``). Detailed routing took 54 minutes, beside other jobs, to
no violation (26,082, 4,087, 2,612, 40, 5, 4, 4, 0). The picture is
``runs/top-route-9.png``.

Two attempts before it were stopped (the RTL still had the request slice):
the first at global routing, when the slices' registers in the north band
hung on a split-off buffer 350 ps early, and the second at global routing,
after the north band taps balanced them (660 to 673 ps at SS) but setup stood
at -227 ps and global routing ended in congestion (GRT-0116); see *Plan*,
"RTL freeze".

Sign-off
--------

``signoff run signoff/gse_cluster.toml --only
structure,crossings,equiv,rtl,slack,electrical,clocks,gatesim,power,ir,sdc,constrained,exceptions,antenna,routing,grid,placement,macros,size
-j 4 --out build/signoff/cluster-route9`` (SIGNOFF FAIL: 14 passed, 4
failed, antenna not applicable):

============ ============================ ==========================================
check        top-route-8                  this run
============ ============================ ==========================================
size         —                            pass, 29,695 cells of 30,000 (buffers and
                                          ties aside)
structure,   pass (``--only``)            pass
crossings
equiv        pass, 6 of 6                 pass, 6 of 6
rtl          20 registers differ          pass, 6 of 6
gatesim      16 of 18                     pass, 18 of 18 (workload at 3,000)
power        error                        pass, 785.4 mW at TT on the workload
ir           error                        fail: VDD 7.76% (54.3 mV at
                                          ``output4785``, 687.2, 308.1 um), VSS
                                          4.61% (32.3 mV at ``u_engine_5``)
setup, SS    -27.5 ps, 73 endpoints       -40.1 ps, 324 of 20,359 endpoints, 4.24
                                          ns in all (``u_engine_4/result_valid``
                                          to ``g_position[4].u_result_stage``)
hold, func   met                          met, +1.2 ps at SS, +1.5 at FF
hold, shift  -43.3 ps at FF               met, +1.1 ps at SS, +1.5 at FF
electrical   107 slew pins, 3 cap pins    79 slew pins at SS (worst
                                          ``west_result[70]/SI`` 364.5 ps), 1 cap
                                          pin at SS and TT, 2 at FF (24.5 fF)
clocks       clock-pin slew 93.5 ps on 7  clock-pin slew 97.2 ps on 3 of 7,774 pins
             pins                         (``g_position[2].u_dispatch_stage.
                                          east_engine[0]``); tree and port skew pass
sdc,         —                            pass
constrained,
exceptions
grid,        —                            pass
routing,
placement,
macros
============ ============================ ==========================================

The worst setup path starts at the engine's ``result_valid`` (633 ps after
the engine's clock pin by its view), fans out to the stage's select and ends
in an ``INVx1`` driving 22.1 fF at 246 ps of slew into the register. The
slew misses are the result chain's scan inputs and long data nets.

IR drop by region, from ``ir/VDD.voltage.csv`` (lowest voltage, 0.7 V
nominal): the strip 0.683 to 0.690 V, the north band 0.676 to 0.679 V over
the middle engines and 0.648 V and 0.646 V at the band's west and east ends.
The north band's row-port buffers (708 an engine) hang on the band's single
M6 pair, and the drop is worst at its ends. Each engine counts as one
instance with the 128.6 mW of its own run.

Own checks on this database and engine-route-10
-----------------------------------------------

``make flat-timing``: FAIL, setup -47.87 ps (``delayed_reset_n[4]`` into
engine 4's slot clock-gate enable; -35.5 ps from the result chain's scan
path into engine 0), hold -21.00 ps at FF from ``row_req_ready`` into each
engine's request queue (-14.6 to -21.0 ps, engines 0 to 5), -16.9 ps in shift
mode, and -16.75 ps at SS from ``scan_in[3]``, 30 failures; 6 unannotated drivers in the flat sessions
(954 in the run of top-route-7). ``make targets``: 4 of 8 met, insertion
825.4 ps on ``core_clk`` (595) and 741.4 ps on ``csr_clk`` (715), skew 144.4
ps (100), SLVT share 2.36%, channels 11.64 um. The withdrawn-shape check on
both synthesized netlists passed (no ``fakeram7_64x256``). ``make
scan-shift`` passed on both final netlists: the engine's 8 chains of 1,467 to
1,468 flops (11,742), and the top's 8 chains of 9,773 to 9,780 flops (78,222
with the engines'), 4 other flops (the reset synchronizers), a 10,822-bit
pattern in 21,644 cycles at 100 MHz.

Not run on this database in this session: lock, design, bench, coverage and
mutants (run on the RTL, ``cluster-bench9``), frozen, corners, parasitics,
rebuilt, levels, goals, faults, record. drc and lvs ran in their own folder
(``signoff run signoff/gse_cluster.toml --only drc,lvs -j 2 --out
build/signoff/cluster-route9-drc``): lvs passed 7 of 7 (the kit has no LVS
deck, so the GDS's metal and vias were traced to the cells' pins). The drc
had not finished when this record was written: of the windows that the deck
had written, 270 of the 448 that top-route-7's run had, none held an
M6.W.2 or V7.M7.EN.1 marker (read from the windows' marker files, which is
not the check's verdict).
