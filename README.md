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

The design is **not signed off**. The last full `signoff run` of the engine
(engine-route-8, `runs/signoff.csv`) failed on slack, clocks, electrical,
routing and rtl, with 22 checks passing, DRC, LVS, IR drop and the gate-level
runs among them. The top has no full `signoff run`. The open items, each with
its figure, are in `signoff/pending`. State of the layout:

- Engine: rebuilt from synthesis with the fixes for those five checks
  (engine-place-6, engine-cts-4, engine-route-9). The rtl check now passes on
  the synthesized netlist; the context banks stand apart and every macro is
  on the M4 tracks; the clock gates are split into local copies, which brings
  the registers to 267 to 341 ps behind the clock pin at the slow corner
  (from 271.8 to 509.0 ps); and global routing with repair ends with setup
  +9.8 ps, hold met and no overflow. Detailed routing ended without a
  violation in 2 h 55 min, and the final report on the extracted wires gives
  setup +5.24 ps and hold +0.92 ps, with 119 pins over the slew limit
  (engine-route-10). The GDS and views are built. `signoff run --only` on
  it passes slack, rtl, sdc and constrained and fails clocks (port skew
  90.0 ps, 8 of 3,893 port registers) and electrical (119 slew pins), both
  from two clock leaf buffers whose input nets carry about 300 ps of slew; a
  full `signoff run` of this layout was not made.
- Top: on the engine's clock-tree views the flow repairs the crossings
  between `csr_clk` and `core_clk` one corner at a time, balances its tree at
  the slow corner and pads it again on the routed wires. After global
  routing every path meets, one corner at a time, except the engines'
  `row_req_ready` (setup -21.6 ps, hold -53.2 ps) and `row_valid` (hold
  -18.8 ps) inputs, which need a change in the engine (top-route-5). It has
  no detailed route, GDS or sign-off run.

Known misses and weaknesses:

- Insertion delay. The engine's registers lie 267 to 341 ps behind its clock
  pin at the slow corner after its tree (estimate), against the 250 ps of the
  clocking plan, and the top's trunk took 387 to 401 ps to the engine pins
  (top-route-2), so the 595 ps target of `core_clk` is missed.
- The engines' `row_req_ready` and `row_valid` inputs cannot close at the
  top: their hold arcs come from short paths to late registers in the engine,
  whose constraints set `-min 0` at its own mean arrival (top-route-5). Wider
  budgets in the engine left its request queue at -40.6 ps of hold, since
  `row_req_ready`'s short and long paths share one cone (engine-cts-5); a
  register on that input, an RTL change, was not made.
- The rebuilt engine has 119 slew misses in its final report: the
  `scan_enable` net to the request queue's clock gates, long data nets, and
  two leaf buffers of the register tree whose input nets the clock slew
  repair leaves to the tree (engine-route-10). Its detailed routing runs on
  one thread for its later iterations, in one patch of the beam logic.
- The engine's hold repair after the tree puts about 3,300 buffers on its
  inputs, whose minimum input delay of 0 ps counts from the mean clock
  arrival.
- The workload figure has no margin: 3,000 is the port's full rate. Its
  window opens 1,000 cycles after every engine has had 32 active slots
  (doc/verification.rst).
- Mutant survivors that no port shows are listed in doc/verification.rst.
- Not run on final netlists of both levels: flat timing and the targets
  script. The scan shift simulation passed on the engine's final netlist of
  engine-route-8.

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
engine's bench, coverage and mutants passed again after it.

Targets and measured results
----------------------------

Figures name the run that made them (records in `runs/`). The engine's
figures from engine-route-8 are sign-off's, on extracted parasitics; timing
before detailed routing rests on estimated parasitics, and all timing on the
typical-only SRAM models.

| target | specification | measured | run |
|---|---|---|---|
| `core_clk` at SS, 0.63 V, 100 C, 5% OCV | 909 ps, setup slack >= 0 | missed: engine -106.4 ps extracted after detailed routing, 118 endpoints, at the code bank's inputs; top -64.5 ps after its tree on the routed engine's views | engine-route-8 (signoff), top-route-2 |
| hold at SS and FF | >= 0 | missed: engine -13.9 ps at FF, 9 endpoints at filter bank 0; top row inputs +13.7 ps after its tree, paths between `csr_clk` and `core_clk` -31.3 ps | engine-route-8 (signoff), top-route-2 |
| insertion delay | 595 ps `core_clk`, 715 ps `csr_clk` | missed: engine registers 267.2 to 340.7 ps behind the engine pin at SS after the tree with split clock gates (estimate; 271.8 to 509.0 ps in the routed engine of engine-route-8), engine pins 387 to 401 ps from the top's port | engine-route-9, top-route-2 |
| skew | 100 ps | engine registers within 48.4 ps from 1% to 99% and 73.5 ps in all after the tree (estimate, engine-route-9); sign-off's port skew was 84.7 ps against 45.45 in engine-route-8 | engine-route-9, engine-route-8 |
| hop, row accepted to next row request | 12 cycles at most | 9 cycles | rebank-traces-1, workload run |
| throughput | 3,000 expansions per 1,000 cycles (3.3 G/s) | 3,000 | bench, workload run |
| SLVT share | 35% of cells at most | 2.17% of the engine's 78,533 cells after the tree | engine-cts-3 |
| engine starting utilization | 52% | 51.93% | engine-route-4 |
| top channels | 12 um at most | 11.64 um | top-route-1 |
| routing layers | engine M1 to M5, top to M7, M8 and M9 supply | engine global routing on M2 to M5 without overflow; top on M2 to M7 with its mesh on M8 and M9 | engine-route-5, top-route-1 |
| static IR drop | 3% per rail (1% engine, 2% top) | engine 0.626% VDD, 0.630% VSS (signoff); top not measured | engine-route-8 |
| engine size | about 25,000 cells planned; 75,000 at synthesis (1.5 x the locked 50,000), buffers and ties aside | 58,313 (65,467 with buffers and ties), the size check passes; the beam depth stays 16 | signoff-partial-1 |
| top size | 30,000 cells at synthesis (1.5 x 20,000), buffers and ties aside | 27,731 (31,988 with buffers and ties), the size check passes | signoff-partial-1 |
| SRAM macros | 96 | 96 (16 in each of six engines) | engine-cts-3 |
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
