SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow

include flow/gse_engine/rules.mk
include flow/gse_cluster/rules.mk
include flow/handoff/views.mk

SIGNOFF_CORES ?= 4
CHECKS ?= lock,design,bench

.PHONY: ci signoff bench cases withdrawn-shape early rebank rebank-gates scan-shift reset-sim flat-timing targets

ci:
	scripts/ci.sh

# both levels from RTL to GDS, the sign-off command on each, and the project's
# own checks; it takes hours, runs outside CI, and resumes from the steps that
# passed on the same inputs (scripts/signoff.sh)
signoff:
	scripts/signoff.sh

cases:
	python3 model/make_cases.py

bench:
	signoff run signoff/gse_engine.toml --only $(CHECKS) -j $(SIGNOFF_CORES) --out build/signoff/engine-bench
	signoff run signoff/gse_cluster.toml --only $(CHECKS) -j $(SIGNOFF_CORES) --out build/signoff/cluster-bench

# The top is laid out on the routed engine's views before its ECO, and its
# ECO and final stages read the final engine's views. CI, which does not
# route the engine, gives the top the placed engine's views instead
# (ENGINE_VIEWS=$(ENGINE_PLACED_VIEWS)).
cluster-synth: $(ENGINE_LEF)
cluster-eco: $(ENGINE_FINAL_VIEWS)/gse_engine.lef

# port traces of every testbench run against a model of the old 64x256 store
REBANK_TESTS = workload directed drain fairness deadlock registers core_reset csr_reset reset_length min_reset power_up

rebank:
	python3 scripts/rebank/compare_traces.py --out build/rebank/traces $(addprefix --test ,$(REBANK_TESTS))

# the legacy bench runs replayed at the cluster's ports of the rebanked RTL and the final netlists
REBANK_TOP_NETLIST ?= $(CLUSTER_RESULTS)/6_final.v
REBANK_ENGINE_NETLIST ?= $(ENGINE_RESULTS)/6_final.v

rebank-gates:
	python3 scripts/rebank/gate_traces.py --out build/rebank/gates $(addprefix --test ,$(REBANK_TESTS)) \
		$(REBANK_TOP_NETLIST) $(REBANK_ENGINE_NETLIST)

# scan chains flushed through the final netlists
scan-shift:
	python3 scripts/scan_shift/run_scan_shift.py --top gse_engine $(ENGINE_RESULTS)/6_final.v --work build/scan_shift/engine
	python3 scripts/scan_shift/run_scan_shift.py --top gse_cluster $(CLUSTER_RESULTS)/6_final.v $(ENGINE_RESULTS)/6_final.v --work build/scan_shift/cluster

# four-state simulation of the resets
reset-sim:
	python3 scripts/reset_sim/run_reset_sim.py

# timing of the top with its engines as one netlist, and the targets that
# sign-off does not measure
flat-timing:
	scripts/flat_timing/flat_timing.py

targets:
	scripts/targets/targets.py

withdrawn-shape: engine-synth cluster-synth
	python3 scripts/check_withdrawn_shape.py $(ENGINE_RESULTS)/1_2_yosys.v $(CLUSTER_RESULTS)/1_2_yosys.v

ENGINE_PLACED_SOURCE ?= 3_place

early: $(ENGINE_RESULTS)/$(ENGINE_PLACED_SOURCE).odb cluster-synth
	signoff run signoff/gse_engine.toml --early $(ENGINE_RESULTS)/$(ENGINE_PLACED_SOURCE).odb -j $(SIGNOFF_CORES) --out build/signoff/engine-early
	signoff run signoff/gse_cluster.toml --early $(CLUSTER_RESULTS)/1_2_yosys.v -j $(SIGNOFF_CORES) --out build/signoff/cluster-early
