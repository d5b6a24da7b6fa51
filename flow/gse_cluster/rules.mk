CLUSTER_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
CLUSTER_ROOT := $(abspath $(CLUSTER_FLOW_DIR)/../..)
CLUSTER_WORK ?= $(CLUSTER_ROOT)/build/flow_top
FLOW_HOME ?= /opt/orfs/flow

CLUSTER_RTL ?= $(filter-out %/gse_engine.sv,$(wildcard $(CLUSTER_ROOT)/rtl/*.sv $(CLUSTER_ROOT)/rtl/macros/*.sv))
CLUSTER_SDC = $(CLUSTER_ROOT)/constraints/gse_cluster.sdc
ENGINE_VIEWS ?= $(CLUSTER_ROOT)/build/flow_engine/results/asap7/gse_engine/base
ENGINE_LEF ?= $(ENGINE_VIEWS)/gse_engine.lef
ENGINE_LIB ?= $(ENGINE_VIEWS)/gse_engine_slow.lib

# cells kept out of the top
# the platform's list, DFFHQx4 (no scan twin) and RVT; synthesis maps to LVT
# alone and leaves SLVT to timing repair
CLUSTER_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R
CLUSTER_SYNTH_DONT_USE = $(CLUSTER_DONT_USE) *_ASAP7_75t_SL

CLUSTER_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CLUSTER_FLOW_DIR)/config.mk WORK_HOME=$(CLUSTER_WORK) NUM_CORES=3 \
  CLUSTER_RTL="$(CLUSTER_RTL)" ENGINE_LEF=$(ENGINE_LEF) ENGINE_LIB=$(ENGINE_LIB)
CLUSTER_STAMP = python3 $(CLUSTER_ROOT)/flow/common/stamp.py
CLUSTER_RESULTS = $(CLUSTER_WORK)/results/asap7/gse_cluster/base

# pictures need the GUI build of openroad, drawing off screen
CLUSTER_PICTURE = QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -exit $(CLUSTER_FLOW_DIR)/picture.tcl

# stage inputs
CLUSTER_SYNTH_INPUTS = $(CLUSTER_RTL) $(CLUSTER_SDC) $(ENGINE_LEF) $(ENGINE_LIB) \
  $(CLUSTER_FLOW_DIR)/config.mk --text "$(CLUSTER_SYNTH_DONT_USE)"
CLUSTER_FLOORPLAN_INPUTS = $(CLUSTER_WORK)/synth.stamp $(CLUSTER_FLOW_DIR)/outline.py \
  $(CLUSTER_FLOW_DIR)/engines.tcl $(CLUSTER_FLOW_DIR)/pins.tcl $(CLUSTER_FLOW_DIR)/pdn.tcl \
  $(CLUSTER_FLOW_DIR)/picture.tcl $(CLUSTER_FLOW_DIR)/config.mk --text "$(CLUSTER_DONT_USE)"
CLUSTER_PLACE_INPUTS = $(CLUSTER_WORK)/floorplan.stamp $(CLUSTER_FLOW_DIR)/config.mk \
  $(CLUSTER_FLOW_DIR)/report_place.tcl $(CLUSTER_FLOW_DIR)/picture.tcl --text "$(CLUSTER_DONT_USE)"

.PHONY: cluster-synth cluster-floorplan cluster-place

cluster-synth:
	@$(CLUSTER_STAMP) check $(CLUSTER_WORK)/synth.stamp $(CLUSTER_SYNTH_INPUTS) || { \
	  $(CLUSTER_ORFS) clean_synth && \
	  $(CLUSTER_ORFS) DONT_USE_CELLS="$(CLUSTER_SYNTH_DONT_USE)" synth && \
	  $(CLUSTER_STAMP) write $(CLUSTER_WORK)/synth.stamp $(CLUSTER_SYNTH_INPUTS); }

cluster-floorplan: cluster-synth
	@$(CLUSTER_STAMP) check $(CLUSTER_WORK)/floorplan.stamp $(CLUSTER_FLOORPLAN_INPUTS) || { \
	  $(CLUSTER_ORFS) clean_floorplan && \
	  $(CLUSTER_ORFS) DONT_USE_CELLS="$(CLUSTER_DONT_USE)" do-floorplan && \
	  PICTURE_ODB=$(CLUSTER_RESULTS)/2_floorplan.odb PICTURE_PNG=$(CLUSTER_WORK)/gse_cluster_floorplan.png \
	    $(CLUSTER_PICTURE) > $(CLUSTER_WORK)/picture.log 2>&1 && \
	  $(CLUSTER_STAMP) write $(CLUSTER_WORK)/floorplan.stamp $(CLUSTER_FLOORPLAN_INPUTS); }

# placement ends with a report of the strip, timing and legality
cluster-place: cluster-floorplan
	@$(CLUSTER_STAMP) check $(CLUSTER_WORK)/place.stamp $(CLUSTER_PLACE_INPUTS) || { \
	  $(CLUSTER_ORFS) clean_place && \
	  $(CLUSTER_ORFS) DONT_USE_CELLS="$(CLUSTER_DONT_USE)" do-place && \
	  PICTURE_ODB=$(CLUSTER_RESULTS)/3_place.odb PICTURE_PNG=$(CLUSTER_WORK)/gse_cluster_placed.png \
	    $(CLUSTER_PICTURE) > $(CLUSTER_WORK)/picture.log 2>&1 && \
	  $(CLUSTER_STAMP) write $(CLUSTER_WORK)/place.stamp $(CLUSTER_PLACE_INPUTS); }
