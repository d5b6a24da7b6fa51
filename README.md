Mica-GSE
========

Mica-GSE is the binary-code graph search cluster of a recommendation retrieval
accelerator. A query brings a 64-bit sign-bit code and an entry node; the
cluster walks a proximity graph held in the chip's graph memory and returns the
16 nodes nearest the query code in Hamming distance. Six identical search
engines (`gse_engine`, hardened once) sit in a row above a strip of top logic
(`gse_cluster`) that takes queries, dispatches them, collects results and holds
the AXI4-Lite control registers. The design is built on ASAP7 for 1.1 GHz at
the slow corner. Each engine keeps its 64-slot context store in eight
`fakeram7_128x64` banks, since the 64x256 shape was withdrawn, and its visited
filters in eight `fakeregfile_128x64` banks.

![routed gse_engine, engine-route-10](runs/engine-route-10.png)

The design is **not signed off**. Both levels are routed to GDS and have had
a full `signoff run`:

- Engine (engine-route-10, `runs/signoff.csv`): SIGNOFF FAIL with 25 checks
  passed, DRC, LVS, IR drop, equivalence, rtl, gate-level runs and mutants
  among them. Two fail, both from upper-level nets of the register tree:
  clocks (port skew 90.0 ps, at most 45.45, on 8 of 3,893 port registers)
  and electrical (119 pins over the 150 ps slew limit at SS). The ECO that
  splits those nets and repairs slew and hold on the extracted wires is in
  the build path (engine-eco-2), but its detailed routing has not finished:
  the router reads the kept wires back with about 52,000 violations and
  works over the whole block; it was stopped with 11,272 left after seven
  iterations (engine-eco-3).
- Top (top-route-7, on engine-route-10's views): routed in detail without a
  violation and merged into one GDS. Its sign-off failed structure,
  crossings, equiv, rtl, slack (setup -21.1 ps on the result chain, hold
  -6.7 ps at a scan input, shift-mode hold -55.4 ps at the AXI4-Lite
  inputs), electrical (105 slew pins), clocks (clock-pin slew 61.4 ps on 2
  pins) and gatesim, and could not run power and ir; LVS, routing, bench,
  coverage and mutants passed; drc failed on M6 width and V7 enclosure at
  the grid's via stacks in the strip. Those stacks now hold eight rows of
  cuts, which clears the M6 width rule in a window of the floorplan
  (top-pdn-1); no top has been routed with them yet. The top was then synthesized without
  state machine recoding and routed again (top-route-8, the database in the
  build): there structure, crossings and equiv pass with the configuration
  corrected, functional hold is met, and rtl is down to 20 registers of an
  unpacked array in the dispatch; setup misses by 27.5 ps, gatesim passes
  16 of 18, clock-pin slew reaches 93.5 ps on 7 pins, and power and ir
  still cannot run (`signoff run --only`, no drc, lvs or mutants on it).

The open items, each with its figure, are in `signoff/pending`, and the run
records in `runs/`.

![routed gse_cluster, top-route-7](runs/top-route-7.png)

Known misses and weaknesses:

- Clock insertion: 829.6 ps on `core_clk` (595 allowed) and 748.9 ps on
  `csr_clk` (715), skew 144.9 ps (100), from `make targets` on the final
  databases of engine-route-10 and top-route-7. The engine's own tree takes
  267 to 341 ps against the 250 ps planned.
- Flat timing across the hierarchy (`make flat-timing`, same databases)
  fails: setup -30.4 ps from the top's engine resets into engine clock-gate
  enables, and hold -18.4 to -20.6 ps at the fast corner from
  `row_req_ready` into each engine's request queue, which the engine's
  timing views do not show. A ready-only select in the request queue did
  not close that input in the engine (engine-cts-6). A register slice on
  each engine's row request path in the top (`8f3a4f5`) was taken out
  again: its registers stood in the north band, 270 um from the strip, and
  at global routing of top-route-9 the top's setup stood at -227 ps and
  global routing ended in congestion. The hold miss at `row_req_ready` is
  open.
- The routed top's workload run read 2,999.95 expansions per kcycle with
  two of four seeds, so gatesim failed 2 of 18 and sign-off's power and
  IR-drop checks, which take their activity from that run, could not run on
  the top. The start state plays no part: the seed sets the graph memories'
  return order, and with 10 of 200 seeds the RTL lost a row too, when an
  engine waited several cycles at its result stage. The stages now
  alternate under short contention, and seeds 1 to 400 read 3,000.00 in RTL;
  no top has been synthesized with the change yet. The workload figure has
  no margin: 3,000 is the port's full rate.
- Extraction in OpenROAD moves routed wires (OpenROAD issue 11471), so no
  flow session writes a database after extracting.
- The engine's detailed routing spends its later iterations on one thread,
  in one patch of the beam logic.
- Mutant survivors that no port shows are listed in doc/verification.rst.

RTL freeze
----------

The RTL was frozen at commit `e45010d`. One change followed, with its reason
in the commit message (`9fe2e8a`): the four-state reset simulation found
`query_ready` unknown after the power-up core reset, so the csr reset is now
synchronized on `core_clk` and the core domain uses the control registers'
reset values until it ends. A second (`b680edc`) touches assertions only:
those of `gse_dispatch_stage` and `gse_result_stage` start after the first
reset, since from a random power-up state they judged the registered reset
before any reset had acted and failed every gate-level run. A third
(`074fd1f`) declares the filter's `stage1_in_bank` as a packed array with the
same indexing: synthesis had widened the unpacked array into two 32-bit
words, and sign-off's rtl check then paired registers by wrong names. The
engine's bench, coverage and mutants passed again after it. A fourth
(`ca6e98b`) comes from the top's failing gate-level workload run: a result stage
now alternates between its engine and the east until both have waited seven
cycles, because the weighted share from the first cycle let an engine's
result buffer fill and cost a row with 10 of 200 seeds. Two more
changes (`8f3a4f5`) are in the top only. The dispatch's `slot_credit` is a packed array, as the
filter's array is: synthesis had merged it into words of two engines, which failed
the top's rtl check on the credits, on `slot_free` and `slot_spare`, and on
`u_csr.axil_rdata[1]` and `[2]`, the `STATUS` bits that compare those
credits (top-route-8). A request slice on the row request path, added in
the same commit for the fast-corner hold at `row_req_ready`, was taken out
again because of what it did to the top's layout (top-route-9: its north
band registers, setup -227 ps and congestion at global routing).

Targets and measured results
----------------------------

Figures name the run that made them (records in `runs/`). Slack and hold
are sign-off's and the flat timing script's, on extracted parasitics, and
all timing rests on the typical-only SRAM models, so it is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| `core_clk` at SS, 0.63 V, 100 C, 5% OCV | 909 ps, setup slack >= 0 | engine +5.24 ps (signoff); top -21.1 ps, 59 endpoints of the result chain (signoff); flat -30.4 ps | engine-route-10, top-route-7 |
| hold at SS and FF | >= 0 | engine +1.29 ps (signoff); top -6.7 ps at a scan input, -55.4 ps in shift mode (signoff); flat -28.1 ps | engine-route-10, top-route-7 |
| insertion delay | 595 ps `core_clk`, 715 ps `csr_clk` | missed: 829.6 ps and 748.9 ps | top-route-7 (`make targets`) |
| skew | 100 ps | missed: 144.9 ps on `core_clk` and across both clocks; 6.2 ps on `csr_clk`; engine port skew 90.0 ps against sign-off's 45.45 | top-route-7, engine-route-10 |
| hop, row accepted to next row request | 12 cycles at most | 9 cycles | rebank-traces-3, workload run |
| throughput | 3,000 expansions per 1,000 cycles (3.3 G/s) | 3,000 in RTL (seeds 1 to 400 with the result stage change); 2,999.95 on the top's final netlist with two of four seeds, before it | bench, top-route-7 |
| SLVT share | 35% of cells at most | 2.28% | top-route-7 (`make targets`) |
| engine starting utilization | 52% | 51.83% | top-route-7 (`make targets`) |
| top channels | 12 um at most | 11.64 um | top-route-7 (`make targets`) |
| routing layers | engine M1 to M5, top to M7, M8 and M9 supply | as specified; both routed in detail without a violation | engine-route-10, top-route-7 |
| static IR drop | 3% per rail (1% engine, 2% top) | engine passes sign-off's ir check; top not measured (the activity run fails) | engine-route-10, top-route-7 |
| engine size | about 25,000 cells planned; 75,000 at synthesis (1.5 x the locked 50,000), buffers and ties aside | 57,924 at synthesis, buffers and ties aside (65,074 in all); the size check passes | engine-route-10 |
| top size | 30,000 cells at synthesis (1.5 x 20,000), buffers and ties aside | the size check passes | top-route-7 |
| SRAM macros | 96 | 96 (16 in each of six engines) | engine-route-10 |
| withdrawn shape `fakeram7_64x256` | in no netlist | none in the synthesized netlists of either level | `make withdrawn-shape` |
| traces against the old 64x256 store | identical | identical at the cluster's and six engines' ports in all nine testbench runs | rebank-traces-1 |

Layout of the repository
------------------------

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file; `rtl/macros/` holds the simulation models of the two SRAM macros |
| `tb/`, `model/`, `tests/cases/` | self-checking cluster testbench, Python reference model and the cases it generates |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | OpenROAD-flow-scripts configuration and hooks of each level |
| `signoff/`, `designs/` | sign-off configurations, locked limits, open items |
| `doc/` | specification (reStructuredText): plan, interface, integration notes, verification, implementation, design review |
| `runs/` | table of the runs, run records, layout pictures |
| `scripts/` | project checks and CI steps |

Tools
-----

The project needs OpenROAD-flow-scripts with its ASAP7 platform
(`$FLOW_HOME`, default `/opt/orfs/flow`), OpenROAD, Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout, Python 3.11, and the sign-off command
`signoff`, which judges every level. Only its verdict SIGNOFF PASS counts as
signed off. `scripts/install_tools.sh` installs what Debian packages and fails
on what is missing.

Test command: `make ci`

`make ci` runs, for both levels, `signoff run --only
lock,design,bench,coverage,mutants`, and beside it the engine's flow through
global placement, the floorplan and scan target check of that placement, the
top's synthesis on the views of that placement, the check that no
synthesized netlist holds `fakeram7_64x256`, and `signoff run --early` on both
levels.

`make signoff` (`scripts/signoff.sh`) builds both levels to GDS and their
views, runs `signoff run` on the engine and then on the top, and the
project's own checks: `make scan-shift`, `make reset-sim`, `make rebank`,
`make flat-timing`, `make targets` and the withdrawn-shape check on the final
netlists. It takes hours and has not been run to its end. Other targets:
`make bench`, `make engine-place`, `make engine-cts`, `make engine-route`,
`make engine-views`, `make cluster-final`, `make cases`.
