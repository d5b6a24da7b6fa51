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

![final gse_engine, engine-fix-1](runs/engine-fix-1.png)

Sign-off status. The block is not signed off. One `make signoff` run on a
clean checkout of `80f2037` gave SIGNOFF PASS at both levels, and every one of
the project's own checks in it passed (signoff-2, as signoff-1 on `d4d2488`
before the thread counts were pinned), but the requirements'
clock entry is missed: `core_clk` enters at the middle of the south edge, not
at the southwest corner where the chip's spine ends, and counted from there
its insertion delay is estimated at 657 to 792 ps against 595 ps (pending row
`clock_entry_latency`). That run rebuilt no layout stage, since every
stage's inputs matched the stamps in the build folder (engine-fix-1,
top-skew-1); a rebuild from an empty build folder was not run on this
commit. Sign-off read setup +4.40 ps at SS and hold +2.34 ps at FF on the
engine (28 checks), and setup +7.37 ps and hold +2.38 ps on the top (29
checks).

The boundary between the engines and the top is registered at the causes
that flat timing showed (rtl-boundary-1), and the engine's port budgets are
derived from the top's layout (port-budgets-1). The bench, coverage,
mutants, rebank traces and reset simulation pass on that RTL.

- Reset change (`f670b08`; reset-mend-1, top-route-18): every engine
  position's reset copy and every engine's boundary reset is loaded from the
  core synchronizer at the same edge, and `csr_clk` runs through a core
  reset; the change is in the top only.
- Engine (engine-route-17, then engine-fix-1): rebuilt from synthesis on
  an empty build folder, routed with no violation at ten threads, and its
  ECO's 132 nets routed to 0 violations. Sign-off then read setup -9.76 ps
  on input paths behind hold buffers and slew up to 214.4 ps on 11 pins,
  eight of them on a buffer that the ECO's slew repair had put halfway to
  its loads. A last repair on the routed database (`eco_fix.tcl`, stage
  `engine-eco-fix`) swapped 10 hold buffers from RVT to LVT while keeping
  at least 38 ps of hold through each, split that net at its far group of
  loads, moved two buffers next to their loads, and routed its 29 nets to 0
  violations in 26 minutes. Sign-off on the result: SIGNOFF PASS.
- Top (top-route-18): laid out from synthesis on engine-route-17's routed
  views before its ECO, routed with no violation at six threads in 37
  minutes; its ECO (setup -7.0 to +7.2 ps, and the crossings' hold at FF
  -41.2 to +12.0 ps) routed clean in its second attempt. Sign-off on that
  database failed only its clocks check: 103.96 ps of clock-pin slew at TT
  against 60, on a leaf net whose wire reaches three registers 45 um from
  its buffer. A last repair of the top (`eco_fix.tcl`, stage
  `cluster-eco-fix`) gives each group of slow clock pins, no wider than
  20 um, a copy of its leaf buffer; five copies, 11 nets routed clean in 9
  minutes.
- Skew repair (top-skew-1): the nine buffers of `csr_clk`'s tree go from
  SLVT to LVT of the same footprint on the top's last repair database
  (`eco_skew.tcl`, stage `cluster-eco-skew`), with no wire change, which
  clocks `csr_clk`'s registers 9 ps later and takes the skew across both
  clocks from 100.4 ps to 91.2 ps. Sign-off on the result: SIGNOFF PASS.
- Own checks on the final pair (top-skew-1 with engine-fix-1), in the
  same `make signoff` run: flat timing passes (setup +7.37 ps, hold +2.38
  ps at FF, every path across an engine's boundary met); `make targets`
  meets 8 of 8; scan shift, hand-off views and the withdrawn-shape check
  pass; reset simulation and the rebank traces pass on the RTL. Outside
  that run, the rebank traces also pass on the final netlists of both
  levels (`make rebank-gates`, top-skew-1).

The open items, each with its figure, are in `signoff/pending`, and the run
records in `runs/`.

![routed gse_cluster, top-skew-1 (drawn as top-route-18, since a threshold voltage swap is not drawn)](runs/top-route-18.png)

Known misses and weaknesses:

- `csr_clk` gives one short cycle at the release of a core reset that a csr
  reset overlaps. It is safe only under the integration rule that such a csr
  reset falls at least 8 `core_clk` cycles before `core_rst_n` rises and
  stays low 12 after; the four-state reset simulation checks the csr reset
  stages at every short cycle it meets, and fails on a run that breaks the
  rule, but the sign-off bench cannot reach inside the design to check it.
- The engine's ECO lets up to 20 nets beside its repair lose their wires in
  the incremental global routing and routes them again (2 on
  engine-route-17); more stop it (FLW-0211).
- Clock skew across `core_clk` and `csr_clk`: 91.2 ps against 100 on
  top-skew-1 (`make targets`); `core_clk` alone 85.2 ps. The engine's own
  tree spreads over about 67 ps (418 to 485 ps inside engine 2), which
  leaves little room between the two clocks' trees.
- Clock entry latency, missed (pending row `clock_entry_latency`): the
  chip must deliver `core_clk` at the pin, about 345 um from the southwest
  corner, where its spine ends and where the requirements put the entry.
  Counted from there the insertion delay is about 657 to 792 ps against
  595 (501.5 ps from the pin, top-skew-1, and the chip's route at 0.45 to
  0.84 ps/um). The plan's clock entry section gives the budget that this
  leaves the chip.
- Hold margins on the final pair are thin: sign-off reads +2.34 ps at FF
  inside the engine and +2.38 ps at the top (`slack` passes at both
  levels), and flat timing reads its worst hold, +2.38 ps at FF, on the
  scan path `position_limit[5][1]` to `position_limit[5][3]/SI`, whose
  two registers the top's last repair put on different copies of their
  leaf buffer (+6.33 ps at the top before that repair).
- Each hold buffer that the engine's global-route hook inserts routes the
  block again (about 3 s each), so its hold margin is 12 ps, and the
  repair session on the final routes (`grt_repair.tcl`) repairs outside the
  incremental routing, where new nets are timed on estimates until they are
  routed once at the end.
- The engine's ECO routing takes about 20 minutes an iteration at first
  (pin access 8 minutes, then 2,798, 430, 289, 97, 63, 61, 61, 6 and 1
  violations at six threads, engine-eco-route-1), since every new cell in
  the dense spot at x 70 to 80 um, y 50 to 70 um disturbs kept wires, and
  it stops once or more on pins without access (DRT-1231), each stop
  costing a restart. The ordinary routing stalls in the same spot
  (engine-route-14, -15). A density limit there before placement was not
  tried.
- The top's ECO compared cells only by master and place, which misses
  the nets of swapped pins: on top-route-15 its repair changed 218 nets
  where that comparison found 120. The incremental global routing happened
  to strip the other 98 as well, so they were routed again. The top now
  compares nets by their pins too, and counts nets outside the repair
  that lose their wires (none in that trial) instead of stopping.
- After extraction the engine loses about 5 ps of setup and 10 ps of hold
  against its global routes (engine-route-13, engine-route-15), so its
  timing after routing is closed by the ECO and a last repair on the
  routed database, each with an incremental routing of 25 to 55 minutes.
- The engine ECO's slew repair (`eco_slew.tcl`) puts its buffer halfway
  from the driver to the far loads' centroid; on engine-route-17 one such
  buffer drove eight loads spread over 20 um up to 214 ps, which the last
  repair had to split again. The top's tree repair after CTS sees
  estimated wires only, and 25 clock pins read over 55 ps at SS once
  routed (top-route-18), which the top's last repair mended.
- The top's repair sessions estimate M6 at the data bundles' 0.240 fF/um,
  so they read the far engines' clock pins up to about 50 ps late; only the
  clock balance uses the trunk's 0.125 fF/um.
- The top's ECO times new short nets without wires and leaves the paths
  between `core_clk` and `csr_clk` to the one-corner repairs at global
  routing.
- The workload figure has no margin: 3,000 expansions per kcycle is the
  port's full rate. It holds up to 42 cycles of graph memory latency
  (latency-1).
- IR drop: in sign-off's analysis of the top each engine counts as one
  instance with its own run's power, so the engine's own drop is judged in
  the engine's run only. The top's 1.76% (top-route-18) leaves 0.24% of
  margin.
- The final pair was built with different thread counts a stage (engine:
  synthesis to global routing 12, detailed routing and the ECO 10, last
  repair, final and views 8; top: layout 6, ECO 8, last repair 6, skew
  repair 4, final 10). OpenROAD's results repeat at a fixed count, so the
  rules pin these counts a stage (`ENGINE_PLACE_CORES` and the rest in
  `flow/gse_engine/rules.mk`, `CLUSTER_LAYOUT_CORES` and the rest in
  `flow/gse_cluster/rules.mk`), whatever `ENGINE_CORES`, `CLUSTER_CORES` or
  `SIGNOFF_CORES` say. The counts of the engine's stages are read from the
  logs of their runs; those of the top's layout and ECO from the notes of
  their runs, since the top's recipes do not echo their command lines. The
  top rebuilt from synthesis in an empty work folder at these counts gave
  every database byte for byte as before, the SPEF and GDS but for their
  dates (rebuild-top-1); the engine has not been rebuilt so.
- Extraction in OpenROAD moves routed wires (OpenROAD issue 11471), so no
  flow session writes a database after extracting.
- `write_timing_model` leaves clock-gating checks out of the engine's
  views, and its constraints are scalars measured at the engine's own input
  driver; `gating_views.tcl` and `gating_arcs.py` merge the clock-gate
  checks in and give every input a 150 ps slew limit, so that a slow wire
  into an engine is repaired and reported at the top.
- The sign-off testbench may not reach inside the design, so the engines'
  own port rules are checked by the reset simulation only.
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
band registers, setup -227 ps and congestion at global routing). The
latest (`adfbc43`) comes from top-route-10's setup report: the result stage's
data select now takes the engine's `result_valid` through one gate, since
four levels of select from that late input missed setup by 48.7 ps. The
top's bench, coverage, mutants and reset simulation passed again after it
(cluster-bench10). Three more (`bce548e`, `f06deaf`, `7b792e8`) register the
crossings between the engines and the top that flat timing missed
(own-checks-13): the result select from flip-flops, with the engine's new
`result_more` output, a reset copy at each engine, and a request port stage.
The bench, coverage, mutants, rebank traces and reset simulation passed
again after them (rtl-boundary-1). The reset change (`f670b08`) loads the
engine positions' reset copies and the engines' boundary resets from the core
synchronizer at the same edge, and runs `csr_clk` through a core reset while
the csr reset is asserted.

Targets and measured results
----------------------------

Figures name the run that made them (records in `runs/`). Slack and hold
are sign-off's and the flat timing script's, on extracted parasitics, and
all timing rests on the typical-only SRAM models, so it is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| `core_clk` at SS, 0.63 V, 100 C, 5% OCV | 909 ps, setup slack >= 0 | met: engine +4.40 ps, top +7.37 ps (sign-off, both modes); flat +7.37 ps at the top's result chain (`make flat-timing`) | engine-fix-1, top-skew-1 (signoff-2) |
| hold at SS and FF | >= 0 | met: engine +2.34 ps at FF, top +2.38 ps at FF (sign-off); flat +2.38 ps at FF on a scan path of the top | engine-fix-1, top-skew-1 (signoff-2) |
| insertion delay | 595 ps `core_clk`, 715 ps `csr_clk` | met at the block's pin: `core_clk` 501.5 ps, `csr_clk` 412.0 ps (`make targets`); missed from the spine's end at the southwest corner, where the chip's route comes on top: 657 to 792 ps estimated (pending row `clock_entry_latency`) | top-skew-1 (signoff-2) |
| skew | 100 ps | met: `core_clk` 85.2 ps, `csr_clk` 1.7 ps, across both clocks 91.2 ps (`make targets`) | top-skew-1 (signoff-2) |
| hop, row accepted to next row request | 12 cycles at most | 9 cycles | rtl-boundary-1, workload run |
| throughput | 3,000 expansions per 1,000 cycles (3.3 G/s) | 3,000 in RTL (seeds 1 to 400 with the result stage change) and on the top's synthesized and final netlists (gatesim 18 of 18) | bench, top-route-9 |
| SLVT share | 35% of cells at most | 2.46% | top-skew-1 (`make targets`) |
| engine starting utilization | 52% | 52.00% | top-skew-1 (`make targets`) |
| top channels | 12 um at most | 11.64 um | top-skew-1 (`make targets`) |
| routing layers | engine M1 to M5, top to M7, M8 and M9 supply | as specified; both final databases routed without a violation, and sign-off's routing, drc and lvs pass at both levels | engine-fix-1, top-skew-1 (signoff-2) |
| static IR drop | 3% per rail (1% engine, 2% top) | engine 0.62%, top 1.76% (sign-off's ir passes at both levels) | engine-fix-1, top-skew-1 (signoff-2) |
| engine size | about 25,000 cells planned; 75,000 at synthesis (1.5 x the locked 50,000), buffers and ties aside | 57,924 at synthesis, buffers and ties aside (65,074 in all); the size check passes | engine-route-10 |
| top size | 30,000 cells at synthesis (1.5 x 20,000), buffers and ties aside | 25,223 (the size check passes) | top-route-11 |
| SRAM macros | 96 | 96 (16 in each of six engines) | engine-route-10 |
| withdrawn shape `fakeram7_64x256` | in no netlist | none in the synthesized and final netlists and the hand-off views of either level (`make withdrawn-shape-final`) | top-skew-1 (signoff-2) |
| traces against the old 64x256 store | identical | identical at the cluster's and six engines' ports in all eleven testbench runs; at the cluster's ports on the final netlists of both levels in all eleven runs, from the end of the first reset, payloads where their valid is high | rtl-boundary-1 (`make rebank`), top-skew-1 (`make rebank-gates`) |

Scripts outside the build
-------------------------

These stay in the tree but no default target and no CI step runs them; each
ran last on the layout of the commit named:

- `flow/gse_engine/eco2.tcl` (`make engine-eco2`): a second ECO pass routed
  in full, on engine-eco-6 (record at `36928e7`, engine-eco2-7, not
  adopted). The final engine now comes from `eco_fix.tcl`.
- `flow/gse_cluster/ir_trial.tcl` (`make cluster-ir-trial`): the static IR
  trial that chose the top's grid (`079516c`, top-pdn-2).
- `scripts/bad_inputs/eco_fix_slew_report.tcl`: the bad-input runs of the
  engine's last repair (`89070ac`, engine-fix-1).
- `scripts/bad_inputs/eco_skew.tcl`: the bad-input runs of the top's skew
  repair, which stop on FLW-0251 (the divider's clock gate renamed) and
  FLW-0255 (a pin shape added to the LVT leaf buffer), on top-route-18's
  last repair database (top-skew-1).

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
`signoff`, which judges every level. The block is signed off when one `make
signoff` run gives SIGNOFF PASS at both levels and the project's own checks
pass. `scripts/install_tools.sh` installs what Debian packages and fails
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
netlists. It takes hours, so a step that passed on the same sources and built
files is not run again, and a run stopped part way resumes where it stopped
(`SIGNOFF_RECORD=1` also renews `runs/signoff.csv`). One run on a clean
checkout of `80f2037` passed all 11 steps in 117 minutes with
`SIGNOFF_CORES=10`, every layout stage taken from the build folder by its
stamp (signoff-2). Other targets:
`make bench`, `make engine-place`, `make engine-cts`, `make engine-route`,
`make engine-views`, `make engine-route-views`, `make engine-eco-fix`, `make cluster-eco`,
`make cluster-eco-fix`, `make cluster-eco-skew`, `make cluster-final`,
`make rebank-gates`, `make cases`.
