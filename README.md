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

The design is **not signed off**. The placed engine and the floorplanned top
exist; clock trees, routing, GDS and `signoff run` in full are the next work.
What is open is listed in `signoff/pending` and below.

Targets and measured results
----------------------------

TARGETS_TABLE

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
