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

The design is **not signed off**. Both levels are placed; clock trees,
routing, GDS, the hand-off views and `signoff run` in full have not been run
yet, so no check beyond `lock`, `design`, `bench`, `coverage`, `mutants` and
the early constraint checks has a result. Open work and known weaknesses:

- The engine is about 65,000 cells and 105 x 264.6 um against the planned
  25,000 and 105 x 185 um, so the die is about 690 x 306 um. The in-engine
  insertion budget of 250 ps is at risk (the far register is about 311 um
  from the engine's clock tap) and unmeasured.
- The top's own cells grew to an estimated 26,500 with the skid-buffered
  result chain (30,000 allowed at synthesis, 20,000 planned).
- The workload figure has no margin: 3,000 is the port's full rate, so any
  lost row fails it. Its window opens 1,000 cycles after every engine has had
  32 active slots, later than the plan's definition, to leave out the load
  ramp (doc/verification.rst).
- Mutant survivors that no port shows are listed in doc/verification.rst.
- Not built yet: the rebank trace comparison against a model of the old
  64x256 store, the scan shift simulation, the four-state reset simulation,
  flat timing, the insertion and skew script, and the hand-off views.

Targets and measured results
----------------------------

Figures name the run that made them (records in `runs/`). The placement
runs predate the last two RTL changes (the load rule's hysteresis in the
engine's slot table and the result chain's skid registers in the top), which
CI places again but which have no recorded run yet. Timing before
the clock tree is with ideal clocks and rests on the typical-only SRAM
models, so it is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| `core_clk` at SS, 0.63 V, 100 C, 5% OCV | 909 ps, setup slack >= 0 | engine +17.1 ps after placement; top +129.6 ps after placement on the engine's placed abstract | engine-place-4, top-place-1 |
| `csr_clk`, divided from `core_clk` | 1,818 ps | met at the top's placement (paths inside the top) | top-place-1 |
| hold at SS and FF | >= 0 | not judged before the clock tree | — |
| insertion delay | 595 ps `core_clk`, 715 ps `csr_clk` | not measured: no clock tree yet | — |
| skew | 100 ps | not measured: no clock tree yet | — |
| hop, row accepted to next row request | 12 cycles at most | 9 cycles | bench, workload run |
| throughput | 3,000 expansions per 1,000 cycles (3.3 G/s) | 3,000 | bench, workload run |
| SLVT share | 35% of cells at most | 0.04% of the placed engine's 69,011 cells | engine-place-4 |
| engine starting utilization | 52% | 51.8% | engine-place-4 |
| top channels | 12 um at most | 11.64 um | top-place-1 |
| routing layers | engine M1 to M5, top to M7, M8 and M9 supply | set in both flows; nothing routed yet | — |
| static IR drop | 3% per rail (1% engine, 2% top) | not measured: no routed grid | — |
| engine size | about 25,000 cells planned | 65,073 cells at synthesis, so the beam depth stays 16 | engine-place-4 |
| top size | about 10,000 of its own | 21,078 of its own at synthesis before the skid-buffered result chain (about +5,400) | top-place-1 |
| SRAM macros | 96 | 96 (16 in each of six engines) | engine-place-4 |
| withdrawn shape `fakeram7_64x256` | in no netlist | none in the synthesized netlists of either level | `make withdrawn-shape` |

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

`make ci` runs, for both levels, `signoff run --only lock,design,bench,mutants`; the
engine's flow through placement; the floorplan and scan target check
of the placed engine; the top's synthesis; the check that no netlist holds
`fakeram7_64x256`; and `signoff run --early` on both levels. Other targets:
`make bench`, `make engine-place`, `make cluster-place`, `make cases`.
