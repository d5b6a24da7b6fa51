CLUSTER_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
CLUSTER_ROOT := $(abspath $(CLUSTER_FLOW_DIR)/../..)
CLUSTER_WORK ?= $(CLUSTER_ROOT)/build/flow_top
FLOW_HOME ?= /opt/orfs/flow
CLUSTER_CORES ?= 4

# Threads of each layout stage, as the signed-off top (top-skew-1) was built.
# OpenROAD's results repeat at a fixed count, so make rebuilds that layout
# only at these counts, whatever CLUSTER_CORES says.
CLUSTER_LAYOUT_CORES ?= 6
CLUSTER_ECO_CORES ?= 8
CLUSTER_FIX_CORES ?= 6
CLUSTER_SKEW_CORES ?= 4
CLUSTER_FINAL_CORES ?= 10
cluster-synth cluster-floorplan cluster-place cluster-cts cluster-grt cluster-route: \
  override CLUSTER_CORES = $(CLUSTER_LAYOUT_CORES)
cluster-eco: override CLUSTER_CORES = $(CLUSTER_ECO_CORES)
cluster-eco-fix: override CLUSTER_CORES = $(CLUSTER_FIX_CORES)
cluster-eco-skew: override CLUSTER_CORES = $(CLUSTER_SKEW_CORES)
cluster-final: override CLUSTER_CORES = $(CLUSTER_FINAL_CORES)

CLUSTER_RTL ?= $(filter-out %/gse_engine.sv,$(wildcard $(CLUSTER_ROOT)/rtl/*.sv $(CLUSTER_ROOT)/rtl/macros/*.sv))
CLUSTER_SDC = $(CLUSTER_ROOT)/constraints/gse_cluster.sdc $(CLUSTER_ROOT)/constraints/gse_cluster.flow.sdc
# The top is laid out, from synthesis to detailed routing, on the views of
# the routed engine before its ECO (route5_views, written on the ECO's own
# extraction), so that it is built while the engine's ECO runs. The top's ECO,
# its final report and its GDS read the final engine's views and layout,
# which sign-off reads too.
ENGINE_FINAL_VIEWS ?= $(CLUSTER_ROOT)/build/flow_engine/results/asap7/gse_engine/base
ENGINE_VIEWS ?= $(CLUSTER_ROOT)/build/flow_engine/results/asap7/gse_engine/base/route5_views
ENGINE_LEF ?= $(ENGINE_VIEWS)/gse_engine.lef
ENGINE_LIB ?= $(ENGINE_VIEWS)/gse_engine_slow.lib
ENGINE_FAST_LIB ?= $(ENGINE_VIEWS)/gse_engine_fast.lib
ENGINE_GDS ?= $(ENGINE_FINAL_VIEWS)/6_final.gds
ENGINE_FINAL_LIBS = $(ENGINE_FINAL_VIEWS)/gse_engine_slow.lib $(ENGINE_FINAL_VIEWS)/gse_engine_fast.lib

# cells kept out of the top
# the platform's list, DFFHQx4 (no scan twin) and RVT; synthesis maps to LVT
# alone and leaves SLVT to timing repair
CLUSTER_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R
CLUSTER_SYNTH_DONT_USE = $(CLUSTER_DONT_USE) *_ASAP7_75t_SL

CLUSTER_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CLUSTER_FLOW_DIR)/config.mk WORK_HOME=$(CLUSTER_WORK) NUM_CORES=$(CLUSTER_CORES) \
  CLUSTER_RTL="$(CLUSTER_RTL)" ENGINE_LEF=$(ENGINE_LEF) ENGINE_LIB=$(ENGINE_LIB) \
  ENGINE_FAST_LIB=$(ENGINE_FAST_LIB) ENGINE_GDS=$(ENGINE_GDS)

# From the clock tree on, timing is repaired at the slow and the fast corner
# together.
CLUSTER_LATE_ORFS = $(CLUSTER_ORFS) DONT_USE_CELLS="$(CLUSTER_DONT_USE)" CORNERS="slow fast"
# the ECO and the final stages on the final engine's views
CLUSTER_CLOSE_ORFS = $(CLUSTER_LATE_ORFS) ENGINE_LEF=$(ENGINE_FINAL_VIEWS)/gse_engine.lef \
  ENGINE_LIB=$(ENGINE_FINAL_VIEWS)/gse_engine_slow.lib ENGINE_FAST_LIB=$(ENGINE_FINAL_VIEWS)/gse_engine_fast.lib
# the ECO's repair of the paths between the two clocks, at the fast corner
# alone (eco_crossings.tcl)
CLUSTER_CROSS_ORFS = $(CLUSTER_ORFS) DONT_USE_CELLS="$(CLUSTER_DONT_USE)" CORNERS=fast \
  ENGINE_LEF=$(ENGINE_FINAL_VIEWS)/gse_engine.lef ENGINE_LIB=$(ENGINE_FINAL_VIEWS)/gse_engine_slow.lib \
  ENGINE_FAST_LIB=$(ENGINE_FINAL_VIEWS)/gse_engine_fast.lib
CLUSTER_STAMP = python3 $(CLUSTER_ROOT)/flow/common/stamp.py
CLUSTER_RESULTS = $(CLUSTER_WORK)/results/asap7/gse_cluster/base

# pictures need the GUI build of openroad, drawing off screen
CLUSTER_PICTURE = QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -exit $(CLUSTER_FLOW_DIR)/picture.tcl
CLUSTER_PICTURE_ROUTED = QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -exit $(CLUSTER_FLOW_DIR)/picture_routed.tcl
CLUSTER_PICTURE_CLOCK = QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -exit $(CLUSTER_FLOW_DIR)/picture_clock.tcl

# stage inputs
# the settings of a stage are the named sections of config.mk
# (apostrophes dropped, since the text is quoted for the shell)
cluster_settings = --text '$(subst ',,$(shell sed -n '$(foreach section,$(1),/^\# $(section)$$/,/^$$/p;)' $(CLUSTER_FLOW_DIR)/config.mk))'
CLUSTER_LATE_TEXT = --text "$(CLUSTER_DONT_USE) corners slow fast $(ENGINE_CLOCK_LATENCY)"
CLUSTER_SYNTH_INPUTS = $(CLUSTER_RTL) $(CLUSTER_SDC) $(ENGINE_LEF) $(ENGINE_LIB) \
  $(CLUSTER_FLOW_DIR)/outline.py --text "$(CLUSTER_SYNTH_DONT_USE)" \
  $(call cluster_settings,engine.abstract synthesis)
CLUSTER_FLOORPLAN_INPUTS = $(CLUSTER_WORK)/synth.stamp $(CLUSTER_FLOW_DIR)/outline.py \
  $(CLUSTER_FLOW_DIR)/engines.tcl $(CLUSTER_FLOW_DIR)/pins.tcl $(CLUSTER_FLOW_DIR)/pdn.tcl \
  $(CLUSTER_FLOW_DIR)/post_floorplan.tcl $(CLUSTER_FLOW_DIR)/scan.tcl $(CLUSTER_FLOW_DIR)/picture.tcl \
  --text "$(CLUSTER_DONT_USE)" $(call cluster_settings,outline engines.and.pins power.grid routing)
CLUSTER_PLACE_INPUTS = $(CLUSTER_WORK)/floorplan.stamp $(CLUSTER_FLOW_DIR)/post_global_place.tcl \
  $(CLUSTER_FLOW_DIR)/clock_trunk.tcl \
  $(CLUSTER_FLOW_DIR)/scan.tcl $(CLUSTER_ROOT)/flow/gse_engine/scan_stitch.tcl \
  $(CLUSTER_FLOW_DIR)/report_place.tcl $(CLUSTER_FLOW_DIR)/picture.tcl \
  --text "$(CLUSTER_DONT_USE)" $(call cluster_settings,routing placement)
CLUSTER_CTS_INPUTS = $(CLUSTER_WORK)/place.stamp $(CLUSTER_SDC) $(ENGINE_FAST_LIB) \
  $(CLUSTER_FLOW_DIR)/pre_cts.tcl $(CLUSTER_FLOW_DIR)/post_cts.tcl $(CLUSTER_FLOW_DIR)/clock_trunk.tcl \
  $(CLUSTER_ROOT)/flow/gse_engine/clock_slew.tcl \
  $(CLUSTER_FLOW_DIR)/flow_exceptions.tcl $(CLUSTER_FLOW_DIR)/corner_repair.tcl \
  $(CLUSTER_LATE_TEXT) $(call cluster_settings,clock.tree)
CLUSTER_GRT_INPUTS = $(CLUSTER_WORK)/cts.stamp $(CLUSTER_FLOW_DIR)/post_global_route.tcl \
  $(CLUSTER_ROOT)/flow/gse_engine/clock_slew.tcl \
  $(CLUSTER_FLOW_DIR)/grt_balance.tcl $(CLUSTER_FLOW_DIR)/grt_repair.tcl \
  $(CLUSTER_FLOW_DIR)/clock_trunk.tcl $(CLUSTER_FLOW_DIR)/flow_exceptions.tcl \
  $(CLUSTER_FLOW_DIR)/corner_repair.tcl $(CLUSTER_FLOW_DIR)/wire_rc.tcl $(CLUSTER_LATE_TEXT) \
  $(call cluster_settings,routing global.and.detailed.route)
CLUSTER_ROUTE_INPUTS = $(CLUSTER_WORK)/grt.stamp $(CLUSTER_LATE_TEXT) \
  $(call cluster_settings,routing global.and.detailed.route)
CLUSTER_FINAL_INPUTS = $(CLUSTER_WORK)/skew.stamp $(CLUSTER_FLOW_DIR)/layer_rc.tcl $(ENGINE_FINAL_LIBS) \
  $(CLUSTER_FLOW_DIR)/picture_routed.tcl $(ENGINE_GDS) $(CLUSTER_LATE_TEXT) \
  $(call cluster_settings,power.grid final)

.PHONY: cluster-synth cluster-floorplan cluster-place cluster-cts cluster-grt cluster-route cluster-eco cluster-eco-fix cluster-eco-skew cluster-final cluster-bumps cluster-ir-trial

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

# Paths between core_clk and csr_clk are repaired with one corner loaded a
# session, since with both loaded csr_clk takes its latency from the wrong
# corner: hold at the fast corner, then setup and hold at the slow one, then
# the fast corner's hold again.
# arguments: corner, source stage, target stage, repair_timing flags, parasitics
cluster_corner = $(CLUSTER_ORFS) DONT_USE_CELLS="$(CLUSTER_DONT_USE)" CORNERS=$(1) \
  CORNER_SOURCE=$(2) CORNER_TARGET=$(3) CORNER_REPAIR="$(4)" CORNER_STAGE=$(5) \
  RUN_SCRIPT=$(CLUSTER_FLOW_DIR)/corner_repair.tcl RUN_LOG_NAME_STEM=$(3) run && \
  test -s $(CLUSTER_RESULTS)/$(3).odb
cluster_corners = $(call cluster_corner,fast,$(1),$(1)_fast,-hold,$(2)) && \
  $(call cluster_corner,slow,$(1)_fast,$(1)_slow,,$(2)) && \
  $(call cluster_corner,fast,$(1)_slow,$(1)_fast_again,-hold,$(2)) && \
  cp $(CLUSTER_RESULTS)/$(1)_fast_again.odb $(CLUSTER_RESULTS)/$(1).odb

# the trunk, the engine taps and the strip's subtrees, balanced and repaired
cluster-cts: cluster-place
	@$(CLUSTER_STAMP) check $(CLUSTER_WORK)/cts.stamp $(CLUSTER_CTS_INPUTS) || { \
	  $(CLUSTER_ORFS) clean_cts && \
	  $(CLUSTER_LATE_ORFS) do-cts && \
	  $(call cluster_corners,4_cts,placement) && \
	  $(CLUSTER_STAMP) write $(CLUSTER_WORK)/cts.stamp $(CLUSTER_CTS_INPUTS); }

# The tree is padded again on the routed wires, and the repairs follow in
# a session of their own: after the padding's edits, repair_design in the
# same session stops with EST-0104.
cluster-grt: cluster-cts
	@$(CLUSTER_STAMP) check $(CLUSTER_WORK)/grt.stamp $(CLUSTER_GRT_INPUTS) || { \
	  $(CLUSTER_ORFS) clean_route && \
	  $(CLUSTER_LATE_ORFS) do-5_1_grt && \
	  mv $(CLUSTER_RESULTS)/5_1_grt.odb $(CLUSTER_RESULTS)/5_1_grt_routed.odb && \
	  $(CLUSTER_LATE_ORFS) RUN_SCRIPT=$(CLUSTER_FLOW_DIR)/grt_balance.tcl RUN_LOG_NAME_STEM=5_1_grt_balance run && \
	  test -s $(CLUSTER_RESULTS)/5_1_grt_balanced.odb && \
	  $(CLUSTER_LATE_ORFS) RUN_SCRIPT=$(CLUSTER_FLOW_DIR)/grt_repair.tcl RUN_LOG_NAME_STEM=5_1_grt_repair run && \
	  test -s $(CLUSTER_RESULTS)/5_1_grt.odb && \
	  $(call cluster_corners,5_1_grt,global_routing) && \
	  PICTURE_ODB=$(CLUSTER_RESULTS)/5_1_grt.odb PICTURE_PNG=$(CLUSTER_WORK)/gse_cluster_clock.png \
	    $(CLUSTER_PICTURE_CLOCK) > $(CLUSTER_WORK)/picture.log 2>&1 && \
	  $(CLUSTER_STAMP) write $(CLUSTER_WORK)/grt.stamp $(CLUSTER_GRT_INPUTS); }

cluster-route: cluster-grt
	@$(CLUSTER_STAMP) check $(CLUSTER_WORK)/route.stamp $(CLUSTER_ROUTE_INPUTS) || { \
	  $(CLUSTER_LATE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
	  $(CLUSTER_STAMP) write $(CLUSTER_WORK)/route.stamp $(CLUSTER_ROUTE_INPUTS); }

# Repair on the extracted routed wires, with every unchanged cell locked in
# legalisation, and incremental detailed routing of the changed nets
# (the engine's eco_route.py releases the nets of pins without access).
CLUSTER_ECO_INPUTS = $(CLUSTER_WORK)/route.stamp $(CLUSTER_LATE_TEXT) \
  $(addprefix $(CLUSTER_FLOW_DIR)/,eco_extract.tcl eco.tcl eco_crossings.tcl eco_route.tcl clock_trunk.tcl flow_exceptions.tcl) \
  $(CLUSTER_ROOT)/flow/gse_engine/eco_wires.tcl \
  $(CLUSTER_ROOT)/flow/gse_engine/eco_route.py $(ENGINE_FINAL_LIBS)
cluster-eco: cluster-route
	@$(CLUSTER_STAMP) check $(CLUSTER_WORK)/eco.stamp $(CLUSTER_ECO_INPUTS) || { \
	  rm -f $(CLUSTER_RESULTS)/5_4_eco_grt.odb $(CLUSTER_RESULTS)/5_5_eco_route.odb && \
	  $(CLUSTER_CLOSE_ORFS) RUN_SCRIPT=$(CLUSTER_FLOW_DIR)/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract run && \
	  $(CLUSTER_CLOSE_ORFS) RUN_SCRIPT=$(CLUSTER_FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run && \
	  test -s $(CLUSTER_RESULTS)/5_4_eco_grt.odb && \
	  $(CLUSTER_CROSS_ORFS) RUN_SCRIPT=$(CLUSTER_FLOW_DIR)/eco_crossings.tcl RUN_LOG_NAME_STEM=5_4_eco_crossings run && \
	  python3 $(CLUSTER_ROOT)/flow/gse_engine/eco_route.py --log $(CLUSTER_WORK)/logs/asap7/gse_cluster/base/5_5_eco_route.log \
	    --released $(CLUSTER_RESULTS)/5_5_eco_released_pins.txt -- \
	    $(CLUSTER_CLOSE_ORFS) RUN_SCRIPT=$(CLUSTER_FLOW_DIR)/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route run && \
	  test -s $(CLUSTER_RESULTS)/5_5_eco_route.odb && \
	  $(CLUSTER_STAMP) write $(CLUSTER_WORK)/eco.stamp $(CLUSTER_ECO_INPUTS); }

# The last repair on the ECO's routed top (eco_fix.tcl): clock leaf nets
# whose far loads read over 55 ps of slew at SS on the extracted wires get a
# copy of their driver beside those loads; the changed nets are routed
# among the kept wires.
CLUSTER_FIX_INPUTS = $(CLUSTER_WORK)/eco.stamp $(CLUSTER_LATE_TEXT) \
  $(addprefix $(CLUSTER_FLOW_DIR)/,eco_fix_extract.tcl eco_fix.tcl eco_fix_route.tcl clock_trunk.tcl flow_exceptions.tcl) \
  $(addprefix $(CLUSTER_ROOT)/flow/gse_engine/,eco_wires.tcl clock_slew.tcl eco_route.py) $(ENGINE_FINAL_LIBS)
cluster-eco-fix: cluster-eco
	@$(CLUSTER_STAMP) check $(CLUSTER_WORK)/fix.stamp $(CLUSTER_FIX_INPUTS) || { \
	  rm -f $(CLUSTER_RESULTS)/5_6_fix_grt.odb $(CLUSTER_RESULTS)/5_6_fix_route.odb && \
	  $(CLUSTER_CLOSE_ORFS) RUN_SCRIPT=$(CLUSTER_FLOW_DIR)/eco_fix_extract.tcl RUN_LOG_NAME_STEM=5_6_fix_extract run && \
	  $(CLUSTER_CLOSE_ORFS) RUN_SCRIPT=$(CLUSTER_FLOW_DIR)/eco_fix.tcl RUN_LOG_NAME_STEM=5_6_fix run && \
	  test -s $(CLUSTER_RESULTS)/5_6_fix_grt.odb && \
	  python3 $(CLUSTER_ROOT)/flow/gse_engine/eco_route.py --log $(CLUSTER_WORK)/logs/asap7/gse_cluster/base/5_6_fix_route.log \
	    --released $(CLUSTER_RESULTS)/5_6_fix_released_pins.txt -- \
	    $(CLUSTER_CLOSE_ORFS) RUN_SCRIPT=$(CLUSTER_FLOW_DIR)/eco_fix_route.tcl RUN_LOG_NAME_STEM=5_6_fix_route run && \
	  test -s $(CLUSTER_RESULTS)/5_6_fix_route.odb && \
	  $(CLUSTER_STAMP) write $(CLUSTER_WORK)/fix.stamp $(CLUSTER_FIX_INPUTS); }

# csr_clk's tree buffers from SLVT to LVT on the last repair's database
# (eco_skew.tcl), for the skew across both clocks; no wire changes
CLUSTER_SKEW_INPUTS = $(CLUSTER_WORK)/fix.stamp $(CLUSTER_FLOW_DIR)/eco_skew.tcl
cluster-eco-skew: cluster-eco-fix
	@$(CLUSTER_STAMP) check $(CLUSTER_WORK)/skew.stamp $(CLUSTER_SKEW_INPUTS) || { \
	  rm -f $(CLUSTER_RESULTS)/5_7_skew.odb && \
	  $(CLUSTER_CLOSE_ORFS) RUN_SCRIPT=$(CLUSTER_FLOW_DIR)/eco_skew.tcl RUN_LOG_NAME_STEM=5_7_skew run && \
	  test -s $(CLUSTER_RESULTS)/5_7_skew.odb && \
	  $(CLUSTER_STAMP) write $(CLUSTER_WORK)/skew.stamp $(CLUSTER_SKEW_INPUTS); }

# 6_final.odb, .v and .spef from the final report on the skew repair's database
# (the platform has no density fill), then the GDS merged with the engine's
cluster-final: cluster-eco-skew
	@$(CLUSTER_STAMP) check $(CLUSTER_WORK)/final.stamp $(CLUSTER_FINAL_INPUTS) || { \
	  $(CLUSTER_CLOSE_ORFS) clean_finish && \
	  cp $(CLUSTER_RESULTS)/5_7_skew.odb $(CLUSTER_RESULTS)/6_1_fill.odb && \
	  cp $(CLUSTER_RESULTS)/5_route.sdc $(CLUSTER_RESULTS)/6_1_fill.sdc && \
	  $(CLUSTER_CLOSE_ORFS) do-6_final.sdc do-6_report elapsed && \
	  $(CLUSTER_CLOSE_ORFS) do-gds && \
	  PICTURE_ODB=$(CLUSTER_RESULTS)/6_final.odb PICTURE_PNG=$(CLUSTER_WORK)/gse_cluster_routed.png \
	    $(CLUSTER_PICTURE_ROUTED) > $(CLUSTER_WORK)/picture.log 2>&1 && \
	  $(CLUSTER_STAMP) write $(CLUSTER_WORK)/final.stamp $(CLUSTER_FINAL_INPUTS); }

# The feed points of the bump model, on the floorplan's M9 straps, for the
# [power] table of the sign-off configuration.
# A static IR trial of pdn.tcl on the floorplan (ir_trial.tcl): six engines
# at the power that sign-off read for top-route-9, each cell at 0.47 uW.
IR_ENGINE_WATTS ?= 0.1286
IR_CELL_WATTS ?= 4.7e-7
cluster-ir-trial: cluster-floorplan
	mkdir -p $(CLUSTER_WORK)/ir_trial
	IR_ODB=$(CLUSTER_RESULTS)/2_3_floorplan_tapcell.odb IR_PDN=$(CLUSTER_FLOW_DIR)/pdn.tcl \
	  IR_ENGINE_WATTS=$(IR_ENGINE_WATTS) IR_CELL_WATTS=$(IR_CELL_WATTS) IR_OUT=$(CLUSTER_WORK)/ir_trial \
	  openroad -no_init -no_splash -threads 2 -exit $(CLUSTER_FLOW_DIR)/ir_trial.tcl

cluster-bumps: cluster-floorplan
	BUMP_ODB=$(CLUSTER_RESULTS)/2_floorplan.odb BUMP_TOML=$(CLUSTER_WORK)/bumps.toml \
	  openroad -no_init -no_splash -exit $(CLUSTER_FLOW_DIR)/bumps.tcl
