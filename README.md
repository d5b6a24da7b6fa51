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

![placed gse_engine](runs/engine_placed.png)

The design is **not signed off**. RTL is frozen (see below). Neither level
has been routed in detail, so there is no GDS, no hand-off view of a routed
engine and no full `signoff run` on either level; only `lock`, `design`,
`bench`, `coverage`, `mutants`, the early constraint checks and, on the
engine's clock tree database, `placement`, `grid`, `macros`, `size`,
`structure` and `crossings` have results, all passing (signoff-partial-1).
The open items, each with its figure, are in `signoff/pending`. State of the
layout:

- Engine: with the context banks in columns under the filter banks the
  engine routes globally after its tree without overflow. With the clock
  routed on M4 and M5 only (on M2 and M3 its branches came 150 ps late,
  engine-route-6), repair at global routing left setup at -39.2 ps and met
  hold with its 8 ps margin (engine-route-7). Detailed routing first stopped
  at the filter banks' pins, 12 nm off the M4 tracks; a hook before detailed
  routing now moves them onto the tracks. That detailed routing was running
  at the end of the session, down to 130 violations after 43,399 in its first
  iteration; its final report, GDS and views had not been made.
- Top: routed in a trial on the views of the engine's clock-tree database;
  its flow changes were not committed and the top has no GDS.

Known misses and weaknesses:

- Insertion delay. The engine's own tree is 506 to 541 ps at the slow corner
  (engine-cts-2, estimated wires) against the 250 ps that the plan gives it,
  and the top's trunk reaches the engine pins at 372 to 390 ps against 330 ps
  (top-route-1), so `core_clk`'s 595 ps target is missed by far. The tree
  builder balances the ungated registers against the deepest clock-gated
  branch with chains of delay buffers (engine-cts-1).
- The workload figure has no margin: 3,000 is the port's full rate. Its
  window opens 1,000 cycles after every engine has had 32 active slots
  (doc/verification.rst).
- Mutant survivors that no port shows are listed in doc/verification.rst.
- Not run: the scan shift simulation and flat timing on final netlists (none
  exist), IR drop, DRC and LVS.

RTL freeze
----------

The RTL was frozen at commit `e45010d`. One change followed, with its reason
in the commit message (`9fe2e8a`): the four-state reset simulation found
`query_ready` unknown after the power-up core reset, so the csr reset is now
synchronized on `core_clk` and the core domain uses the control registers'
reset values until it ends. The engine's RTL is unchanged since the freeze.

Targets and measured results
----------------------------

Figures name the run that made them (records in `runs/`). Timing before
detailed routing rests on estimated parasitics and the typical-only SRAM
models, and the top's on a stand-in of the engine's view, so every timing
figure here is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| `core_clk` at SS, 0.63 V, 100 C, 5% OCV | 909 ps, setup slack >= 0 | engine -31.7 ps after the tree, at a request-queue clock gate's enable fed from `row_req_ready`; top -5.9 ps at global routing | engine-cts-3, top-route-1 |
| hold at SS and FF | >= 0 | engine -20.4 ps after the tree with the 8 ps margin included, on a scan input; top +11.9 ps at global routing | engine-cts-3, top-route-1 |
| insertion delay | 595 ps `core_clk`, 715 ps `csr_clk` | missed: engine tree 506 to 541 ps alone, top trunk 372 to 390 ps to the engine pins, top registers 604 to 673 ps on a 240 ps stand-in of the engine's tree | engine-cts-2, top-route-1 |
| skew | 100 ps | engine registers 362 to 469 ps before repair (107 ps); top and engine registers within 69 ps on the stand-in | engine-cts-2, top-route-1 |
| hop, row accepted to next row request | 12 cycles at most | 9 cycles | rebank-traces-1, workload run |
| throughput | 3,000 expansions per 1,000 cycles (3.3 G/s) | 3,000 | bench, workload run |
| SLVT share | 35% of cells at most | 2.17% of the engine's 78,533 cells after the tree | engine-cts-3 |
| engine starting utilization | 52% | 51.93% | engine-route-4 |
| top channels | 12 um at most | 11.64 um | top-route-1 |
| routing layers | engine M1 to M5, top to M7, M8 and M9 supply | engine global routing on M2 to M5 without overflow; top on M2 to M7 with its mesh on M8 and M9 | engine-route-5, top-route-1 |
| static IR drop | 3% per rail (1% engine, 2% top) | not measured: no routed grid | — |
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
