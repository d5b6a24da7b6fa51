SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow

include flow/gse_engine/rules.mk
include flow/gse_cluster/rules.mk

SIGNOFF_CORES ?= 4
CHECKS ?= lock,design,bench

.PHONY: ci bench cases withdrawn-shape early engine-abstract

ci:
	scripts/ci.sh

cases:
	python3 model/make_cases.py

bench:
	signoff run signoff/gse_engine.toml --only $(CHECKS) -j $(SIGNOFF_CORES) --out build/signoff/engine-bench
	signoff run signoff/gse_cluster.toml --only $(CHECKS) -j $(SIGNOFF_CORES) --out build/signoff/cluster-bench

# The top's synthesis and placement need the engine's abstract. Until the
# engine is routed it is written from the placed database. Each corner's
# timing view is written in a session of its own, since with several corners
# loaded the fast view would get the slow clock-to-output.
ENGINE_VIEW_CORNERS = BC:fast TC:typical WC:slow

engine-abstract: $(ENGINE_RESULTS)/gse_engine.lef

$(ENGINE_RESULTS)/gse_engine.lef: $(ENGINE_RESULTS)/3_place.odb
	for view in $(ENGINE_VIEW_CORNERS); do \
	  $(ENGINE_ORFS) DONT_USE_CELLS="$(ENGINE_DONT_USE)" ABSTRACT_SOURCE=3_place CORNER=$${view%%:*} do-generate_abstract && \
	  mv $(ENGINE_RESULTS)/gse_engine_typ.lib $(ENGINE_RESULTS)/gse_engine_$${view##*:}.lib || exit 1; \
	done

cluster-synth: $(ENGINE_RESULTS)/gse_engine.lef

withdrawn-shape: engine-synth cluster-synth
	python3 scripts/check_withdrawn_shape.py $(ENGINE_RESULTS)/1_2_yosys.v $(CLUSTER_RESULTS)/1_2_yosys.v

early: engine-place cluster-synth
	signoff run signoff/gse_engine.toml --early $(ENGINE_RESULTS)/3_place.odb -j $(SIGNOFF_CORES) --out build/signoff/engine-early
	signoff run signoff/gse_cluster.toml --early $(CLUSTER_RESULTS)/1_2_yosys.v -j $(SIGNOFF_CORES) --out build/signoff/cluster-early
