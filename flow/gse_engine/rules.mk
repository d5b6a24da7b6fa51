ENGINE_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
ENGINE_ROOT := $(abspath $(ENGINE_FLOW_DIR)/../..)

FLOW_HOME ?= /opt/orfs/flow
ENGINE_WORK = $(ENGINE_ROOT)/build/flow_engine
ENGINE_RESULTS = $(ENGINE_WORK)/results/asap7/gse_engine/base
ENGINE_STAMPS = $(ENGINE_WORK)/stamps
ENGINE_CORES ?= 6

# Threads of each layout stage, as the signed-off engine (engine-fix-1) was
# built. OpenROAD's results repeat at a fixed count, so make rebuilds that
# layout only at these counts, whatever ENGINE_CORES says; ENGINE_CORES sets
# the views of the placed and clock-tree databases.
ENGINE_PLACE_CORES ?= 12
ENGINE_ROUTE_CORES ?= 10
ENGINE_FIX_CORES ?= 8
ENGINE_ROUTE_VIEW_CORES ?= 6

# Timing-driven global placement takes about 95% of the stage's time, so CI,
# which judges constraints, macros, supplies and the floorplan but not slack,
# may turn it off with ENGINE_GP_TIMING_DRIVEN=0.
ENGINE_GP_TIMING_DRIVEN ?= 1
ENGINE_STAMP = python3 $(ENGINE_ROOT)/flow/common/stamp.py

# The platform sets DONT_USE_CELLS with '=', so only the command line can extend
# it. DFFHQx4 has no scan twin. Synthesis maps to LVT only, and SLVT and RVT
# are left to timing repair.
ENGINE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ENGINE_SYNTH_DONT_USE = $(ENGINE_DONT_USE) *_ASAP7_75t_SL *_ASAP7_75t_R
# The engine's own modules only, so that a change to the top's RTL leaves
# the engine's stages as they are.
ENGINE_MODULES = engine beam_match clock_gate context_bank fifo filter filter_bank first_one \
  merge request_queue result_buffer scorer slot_table sorter
ENGINE_RTL_FILES = $(or $(ENGINE_RTL),$(patsubst %,$(ENGINE_ROOT)/rtl/gse_%.sv,$(ENGINE_MODULES)))

ENGINE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(ENGINE_FLOW_DIR)/config.mk WORK_HOME=$(ENGINE_WORK) \
  NUM_CORES=$(ENGINE_CORES) ENGINE_RTL="$(ENGINE_RTL_FILES)"
ENGINE_SDC_FILES = $(ENGINE_ROOT)/constraints/gse_engine.sdc
ENGINE_SYNTH_INPUTS = $(ENGINE_RTL_FILES) $(ENGINE_SDC_FILES)

# the settings of a stage are the named sections of config.mk
engine_settings = $(shell sed -n '$(foreach section,$(1),/^\# $(section)/,/^$$/p;)' $(ENGINE_FLOW_DIR)/config.mk)
ENGINE_SYNTH_SETTINGS = $(call engine_settings,macros synthesis)
ENGINE_FLOORPLAN_SETTINGS = $(call engine_settings,outline macro.placement power routing)
ENGINE_PLACE_SETTINGS = $(call engine_settings,routing placement)
ENGINE_FLOORPLAN_INPUTS = $(ENGINE_SDC_FILES) \
  $(addprefix $(ENGINE_FLOW_DIR)/,outline.tcl pins.tcl post_floorplan.tcl scan_swap.tcl \
  macros.tcl macro_tracks.tcl post_macro_place.tcl pdn.tcl check_grid.tcl checks.tcl)
ENGINE_PLACE_INPUTS = $(addprefix $(ENGINE_FLOW_DIR)/,post_global_place.tcl scan_stitch.tcl post_detail_place.tcl checks.tcl)
ENGINE_CTS_SETTINGS = $(call engine_settings,clock.tree)
ENGINE_ROUTE_SETTINGS = $(call engine_settings,global.and.detailed.route)
ENGINE_DETAIL_ROUTE_SETTINGS = $(call engine_settings,detail.routing)
ENGINE_CTS_INPUTS = $(addprefix $(ENGINE_FLOW_DIR)/,pre_cts.tcl post_cts.tcl macro_clocks.tcl clone_gates.tcl clock_slew.tcl \
  clock_insertion.tcl checks.tcl)

# From the clock tree on, timing is repaired at the slow and the fast corner
# together. Placement keeps the single slow corner it was built with.
ENGINE_LATE_ORFS = $(ENGINE_ORFS) DONT_USE_CELLS="$(ENGINE_DONT_USE)" CORNERS="slow fast" \
  SLOW_LIB_FILES='$$(WC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' FAST_LIB_FILES='$$(BC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'

.PHONY: engine-synth engine-floorplan engine-place-gp engine-place engine-cts engine-grt engine-route \
  engine-eco engine-eco-route engine-eco-fix engine-eco-fix-route engine-eco2 engine-final engine-gds engine-views engine-placed-views engine-tree-views engine-route-views engine-check engine-image FORCE

engine-synth: $(ENGINE_RESULTS)/1_synth.odb
engine-floorplan: $(ENGINE_RESULTS)/2_floorplan.odb
engine-place-gp: $(ENGINE_RESULTS)/3_3_place_gp.odb
engine-place: $(ENGINE_RESULTS)/3_place.odb

# Each stage depends on a stamp that is rewritten only when the hash of its
# inputs changes, since the build folder may be older or newer than the checkout.
$(ENGINE_STAMPS)/%.stamp: FORCE
	@$(ENGINE_STAMP) check $@ $(ENGINE_STAMP_ARGS) >/dev/null || $(ENGINE_STAMP) write $@ $(ENGINE_STAMP_ARGS)

$(ENGINE_STAMPS)/synth.stamp: ENGINE_STAMP_ARGS = --text "$(ENGINE_SYNTH_DONT_USE)" --text '$(ENGINE_SYNTH_SETTINGS)' $(ENGINE_SYNTH_INPUTS)
$(ENGINE_STAMPS)/floorplan.stamp: ENGINE_STAMP_ARGS = --text "$(ENGINE_DONT_USE)" --text '$(ENGINE_FLOORPLAN_SETTINGS)' $(ENGINE_FLOORPLAN_INPUTS)
$(ENGINE_STAMPS)/place.stamp: ENGINE_STAMP_ARGS = --text "$(ENGINE_DONT_USE) $(ENGINE_GP_TIMING_DRIVEN)" --text '$(ENGINE_PLACE_SETTINGS)' $(ENGINE_PLACE_INPUTS)

$(ENGINE_RESULTS)/1_synth.odb: $(ENGINE_STAMPS)/synth.stamp
	$(ENGINE_ORFS) DONT_USE_CELLS="$(ENGINE_SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys do-1_synth

$(ENGINE_RESULTS)/2_floorplan.odb: $(ENGINE_RESULTS)/1_synth.odb $(ENGINE_STAMPS)/floorplan.stamp
	$(ENGINE_ORFS) DONT_USE_CELLS="$(ENGINE_DONT_USE)" do-floorplan

$(ENGINE_RESULTS)/3_3_place_gp.odb: $(ENGINE_RESULTS)/2_floorplan.odb $(ENGINE_STAMPS)/place.stamp
	$(ENGINE_ORFS) DONT_USE_CELLS="$(ENGINE_DONT_USE)" GPL_TIMING_DRIVEN=$(ENGINE_GP_TIMING_DRIVEN) \
	  do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Timing is repaired once after detailed placement, and the repaired database
# is the placement that later stages start from.
$(ENGINE_RESULTS)/3_place.odb: $(ENGINE_RESULTS)/3_3_place_gp.odb
	$(ENGINE_ORFS) DONT_USE_CELLS="$(ENGINE_DONT_USE)" do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(ENGINE_ORFS) DONT_USE_CELLS="$(ENGINE_DONT_USE)" do-3_6_place_repair_timing
	cp $(ENGINE_RESULTS)/3_6_place_repair_timing.odb $@

# synthesis to global routing
$(addprefix $(ENGINE_RESULTS)/,1_synth.odb 2_floorplan.odb 3_3_place_gp.odb 3_place.odb 4_cts.odb 5_1_grt.odb): \
  override ENGINE_CORES = $(ENGINE_PLACE_CORES)
# detailed routing, the ECO's extraction, repair and routing
$(addprefix $(ENGINE_RESULTS)/,5_route.odb 5_4_eco_before.spef 5_4_eco_grt.odb 5_5_eco_route.odb 5_7_eco2_route.odb): \
  override ENGINE_CORES = $(ENGINE_ROUTE_CORES)
# the last repair and its routing, the final report, the GDS and the final views
$(addprefix $(ENGINE_RESULTS)/,5_6_fix_grt.odb 5_6_fix_route.odb 6_final.odb 6_final.gds gse_engine.lef): \
  override ENGINE_CORES = $(ENGINE_FIX_CORES)
$(ENGINE_RESULTS)/route5_views/gse_engine.lef: override ENGINE_CORES = $(ENGINE_ROUTE_VIEW_CORES)

engine-cts: $(ENGINE_RESULTS)/4_cts.odb
engine-grt: $(ENGINE_RESULTS)/5_1_grt.odb
engine-route: $(ENGINE_RESULTS)/5_route.odb
engine-eco: $(ENGINE_RESULTS)/5_4_eco_grt.odb
engine-eco-route: $(ENGINE_RESULTS)/5_5_eco_route.odb
engine-eco2: $(ENGINE_RESULTS)/5_7_eco2_route.odb
engine-eco-fix: $(ENGINE_RESULTS)/5_6_fix_grt.odb
engine-eco-fix-route: $(ENGINE_RESULTS)/5_6_fix_route.odb
engine-final: $(ENGINE_RESULTS)/6_final.odb
engine-gds: $(ENGINE_RESULTS)/6_final.gds
engine-views: $(ENGINE_RESULTS)/gse_engine.lef
ENGINE_PLACED_VIEWS = $(ENGINE_RESULTS)/placed_views
ENGINE_PLACED_SOURCE ?= 3_place
engine-placed-views: $(ENGINE_PLACED_VIEWS)/gse_engine.lef
ENGINE_TREE_VIEWS = $(ENGINE_RESULTS)/cts4_views
engine-tree-views: $(ENGINE_TREE_VIEWS)/gse_engine.lef

# ENGINE_LATE_TEXT names the late stages' command-line settings in their stamps
ENGINE_LATE_TEXT = $(ENGINE_DONT_USE) corners slow fast
$(ENGINE_STAMPS)/cts.stamp: ENGINE_STAMP_ARGS = --text "$(ENGINE_LATE_TEXT)" --text '$(ENGINE_CTS_SETTINGS)' $(ENGINE_CTS_INPUTS)
$(ENGINE_STAMPS)/route.stamp: ENGINE_STAMP_ARGS = --text "$(ENGINE_LATE_TEXT)" --text '$(ENGINE_ROUTE_SETTINGS)' \
  $(addprefix $(ENGINE_FLOW_DIR)/,pre_global_route.tcl post_global_route.tcl grt_repair.tcl scan_tree.tcl clone_gates.tcl \
  clock_insertion.tcl eco_clock.tcl clock_slew.tcl checks.tcl)

$(ENGINE_RESULTS)/4_cts.odb: $(ENGINE_RESULTS)/3_place.odb $(ENGINE_STAMPS)/cts.stamp
	$(ENGINE_LATE_ORFS) do-cts

# the hook's repairs, then slew and setup once more on its final routes
# (grt_repair.tcl), in a session of its own
$(ENGINE_RESULTS)/5_1_grt.odb: $(ENGINE_RESULTS)/4_cts.odb $(ENGINE_STAMPS)/route.stamp
	$(ENGINE_LATE_ORFS) do-5_1_grt
	mv $(ENGINE_RESULTS)/5_1_grt.odb $(ENGINE_RESULTS)/5_1_grt_hook.odb
	$(ENGINE_LATE_ORFS) RUN_SCRIPT=$(ENGINE_FLOW_DIR)/grt_repair.tcl RUN_LOG_NAME_STEM=5_1_grt_repair run
	test -s $(ENGINE_RESULTS)/5_1_grt.odb

$(ENGINE_STAMPS)/drt.stamp: ENGINE_STAMP_ARGS = --text "$(ENGINE_LATE_TEXT)" --text '$(ENGINE_DETAIL_ROUTE_SETTINGS)' \
  $(ENGINE_FLOW_DIR)/pre_detail_route.tcl $(ENGINE_FLOW_DIR)/macro_tracks.tcl $(ENGINE_FLOW_DIR)/pdn.tcl $(ENGINE_FLOW_DIR)/checks.tcl

$(ENGINE_RESULTS)/5_route.odb: $(ENGINE_RESULTS)/5_1_grt.odb $(ENGINE_STAMPS)/drt.stamp
	$(ENGINE_LATE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The final database is the last repair's (eco_fix.tcl) on the ECO's routed
# block. ENGINE_FINAL_SOURCE=5_5_eco_route makes the ECO's result the final
# database, and 5_route the routed flow's.
# The stock finish stage starts from 6_1_fill.odb (the platform has no
# density fill).
ENGINE_FINAL_SOURCE ?= 5_6_fix_route
$(ENGINE_RESULTS)/6_final.odb: $(ENGINE_RESULTS)/$(ENGINE_FINAL_SOURCE).odb
	cp $(ENGINE_RESULTS)/$(ENGINE_FINAL_SOURCE).odb $(ENGINE_RESULTS)/6_1_fill.odb
	cp $(ENGINE_RESULTS)/5_route.sdc $(ENGINE_RESULTS)/6_1_fill.sdc
	$(ENGINE_LATE_ORFS) do-6_final.sdc do-6_report elapsed

# Repair on the extracted routed wires, with every unchanged cell locked in
# legalisation.
$(ENGINE_STAMPS)/eco.stamp: ENGINE_STAMP_ARGS = --text "$(ENGINE_LATE_TEXT)" \
  $(ENGINE_FLOW_DIR)/eco.tcl $(ENGINE_FLOW_DIR)/eco_wires.tcl $(ENGINE_FLOW_DIR)/drc_nets.tcl $(ENGINE_FLOW_DIR)/eco_reports.tcl $(ENGINE_FLOW_DIR)/clock_slew.tcl \
  $(ENGINE_FLOW_DIR)/eco_slew.tcl \
  $(ENGINE_FLOW_DIR)/eco_clock.tcl $(ENGINE_FLOW_DIR)/checks.tcl

# extraction in a session of its own, which writes no database
$(ENGINE_STAMPS)/eco_extract.stamp: ENGINE_STAMP_ARGS = --text "$(ENGINE_LATE_TEXT)" $(ENGINE_FLOW_DIR)/eco_extract.tcl
$(ENGINE_STAMPS)/eco_route.stamp: ENGINE_STAMP_ARGS = --text "$(ENGINE_LATE_TEXT) $(ENGINE_ECO_ROUTE)" \
  $(ENGINE_FLOW_DIR)/eco_route.tcl $(ENGINE_FLOW_DIR)/eco_route.py $(ENGINE_FLOW_DIR)/eco_reports.tcl \
  $(ENGINE_FLOW_DIR)/checks.tcl
$(ENGINE_STAMPS)/views.stamp: ENGINE_STAMP_ARGS = --text "$(ENGINE_VIEW_CORNERS)" $(ENGINE_FLOW_DIR)/views.tcl \
  $(ENGINE_FLOW_DIR)/gating_views.tcl $(ENGINE_FLOW_DIR)/gating_arcs.py

$(ENGINE_RESULTS)/5_4_eco_before.spef: $(ENGINE_RESULTS)/5_route.odb $(ENGINE_STAMPS)/eco_extract.stamp
	$(ENGINE_LATE_ORFS) RUN_SCRIPT=$(ENGINE_FLOW_DIR)/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract run

$(ENGINE_RESULTS)/5_4_eco_grt.odb: $(ENGINE_RESULTS)/5_4_eco_before.spef $(ENGINE_STAMPS)/eco.stamp
	$(ENGINE_LATE_ORFS) RUN_SCRIPT=$(ENGINE_FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run

# Detailed routing of the repaired database. Incremental routing keeps the
# wires of every net that the repair left alone, and releases a net more
# after each attempt that stops on a pin without access (eco_route.py).
# ENGINE_ECO_ROUTE=full routes every signal net again.
ENGINE_ECO_ROUTE ?= incremental
$(ENGINE_RESULTS)/5_5_eco_route.odb: $(ENGINE_RESULTS)/5_4_eco_grt.odb $(ENGINE_STAMPS)/eco_route.stamp
	python3 $(ENGINE_FLOW_DIR)/eco_route.py --log $(ENGINE_WORK)/logs/asap7/gse_engine/base/5_5_eco_route.log \
	  --released $(ENGINE_RESULTS)/5_5_eco_released_pins.txt -- \
	  $(ENGINE_LATE_ORFS) ENGINE_ECO_ROUTE=$(ENGINE_ECO_ROUTE) RUN_SCRIPT=$(ENGINE_FLOW_DIR)/eco_route.tcl \
	  RUN_LOG_NAME_STEM=5_5_eco_route run

# The last repair on the ECO's routed block (eco_fix.tcl): hold cells swapped
# for setup, and the nets of slew misses split or their buffers moved; the
# changed nets are routed among the kept wires (eco_fix_route.tcl).
$(ENGINE_STAMPS)/eco_fix.stamp: ENGINE_STAMP_ARGS = --text "$(ENGINE_LATE_TEXT)" \
  $(addprefix $(ENGINE_FLOW_DIR)/,eco_fix.tcl eco_wires.tcl eco_reports.tcl clock_slew.tcl eco_clock.tcl eco_slew.tcl checks.tcl)
$(ENGINE_STAMPS)/eco_fix_route.stamp: ENGINE_STAMP_ARGS = --text "$(ENGINE_LATE_TEXT)" \
  $(addprefix $(ENGINE_FLOW_DIR)/,eco_fix_route.tcl eco_route.py eco_reports.tcl checks.tcl)
$(ENGINE_RESULTS)/5_6_fix_grt.odb: $(ENGINE_RESULTS)/5_5_eco_route.odb $(ENGINE_STAMPS)/eco_fix.stamp
	$(ENGINE_LATE_ORFS) RUN_SCRIPT=$(ENGINE_FLOW_DIR)/eco_fix.tcl RUN_LOG_NAME_STEM=5_6_fix run
	test -s $@
$(ENGINE_RESULTS)/5_6_fix_route.odb: $(ENGINE_RESULTS)/5_6_fix_grt.odb $(ENGINE_STAMPS)/eco_fix_route.stamp
	python3 $(ENGINE_FLOW_DIR)/eco_route.py --log $(ENGINE_WORK)/logs/asap7/gse_engine/base/5_6_fix_route.log \
	  --released $(ENGINE_RESULTS)/5_6_fix_released_pins.txt -- \
	  $(ENGINE_LATE_ORFS) RUN_SCRIPT=$(ENGINE_FLOW_DIR)/eco_fix_route.tcl RUN_LOG_NAME_STEM=5_6_fix_route run
	test -s $@

# A second repair on the first ECO's routed block, routed in full again
# (eco2.tcl).
$(ENGINE_STAMPS)/eco2.stamp: ENGINE_STAMP_ARGS = --text "$(ENGINE_LATE_TEXT)" \
  $(ENGINE_FLOW_DIR)/eco2.tcl $(ENGINE_FLOW_DIR)/eco_reports.tcl $(ENGINE_FLOW_DIR)/clock_slew.tcl \
  $(ENGINE_FLOW_DIR)/eco_slew.tcl \
  $(ENGINE_FLOW_DIR)/eco_clock.tcl $(ENGINE_FLOW_DIR)/checks.tcl
$(ENGINE_RESULTS)/5_7_eco2_route.odb: $(ENGINE_RESULTS)/5_5_eco_route.odb $(ENGINE_STAMPS)/eco2.stamp
	$(ENGINE_LATE_ORFS) RUN_SCRIPT=$(ENGINE_FLOW_DIR)/eco2.tcl RUN_LOG_NAME_STEM=5_7_eco2 run

$(ENGINE_RESULTS)/6_final.gds: $(ENGINE_RESULTS)/6_final.odb
	$(ENGINE_LATE_ORFS) do-gds

# Each corner's view is written in a session of its own, since with several
# corners loaded the fast view would get the slow clock-to-output. The views of
# the placed engine let the top start before the engine is routed.
ENGINE_VIEW_CORNERS = BC:fast TC:typical WC:slow

engine_views = for view in $(ENGINE_VIEW_CORNERS); do \
	  set -- $$(echo $$view | tr : ' '); \
	  $(ENGINE_ORFS) DONT_USE_CELLS="$(ENGINE_DONT_USE)" CORNER=$$1 ENGINE_VIEW=$$2 \
	    ENGINE_VIEW_SOURCE=$(1) ENGINE_VIEW_FOLDER=$(2) \
	    RUN_SCRIPT=$(ENGINE_FLOW_DIR)/views.tcl RUN_LOG_NAME_STEM=views_$(1)_$$2 run && \
	  test -s $(2)/gse_engine_$$2.lib && \
	  python3 $(ENGINE_FLOW_DIR)/gating_arcs.py $(2)/gse_engine_$$2.lib $(2)/gse_engine_$$2_gating.tsv \
	    > $(2)/gse_engine_$$2_gating.log || exit 1; \
	done

$(ENGINE_RESULTS)/gse_engine.lef: $(ENGINE_RESULTS)/6_final.odb $(ENGINE_STAMPS)/views.stamp
	$(call engine_views,6_final,$(ENGINE_RESULTS))

$(ENGINE_PLACED_VIEWS)/gse_engine.lef: $(ENGINE_RESULTS)/$(ENGINE_PLACED_SOURCE).odb $(ENGINE_STAMPS)/views.stamp
	$(call engine_views,$(ENGINE_PLACED_SOURCE),$(ENGINE_PLACED_VIEWS))

# The top is laid out on the views of the engine's clock-tree database, so
# that it can be built while the engine routes. Sign-off reads the routed
# engine's views.
$(ENGINE_TREE_VIEWS)/gse_engine.lef: $(ENGINE_RESULTS)/4_cts.odb $(ENGINE_STAMPS)/views.stamp
	$(call engine_views,4_cts,$(ENGINE_TREE_VIEWS))

# views of the routed block before its ECO, on the ECO's extraction, for a
# top that starts while the ECO runs
ENGINE_ROUTE_VIEWS = $(ENGINE_RESULTS)/route5_views
engine-route-views: $(ENGINE_ROUTE_VIEWS)/gse_engine.lef
$(ENGINE_ROUTE_VIEWS)/gse_engine.lef: $(ENGINE_RESULTS)/5_4_eco_before.spef $(ENGINE_STAMPS)/views.stamp
	$(call engine_views,5_route,$(ENGINE_ROUTE_VIEWS))

engine-check: $(ENGINE_RESULTS)/3_3_place_gp.odb
	openroad -python -exit -no_splash $(ENGINE_ROOT)/scripts/check_floorplan.py \
	  --config $(ENGINE_FLOW_DIR)/config.mk --synth $(ENGINE_RESULTS)/1_synth.odb --placed $<

engine-image: $(ENGINE_RESULTS)/3_place.odb
	echo 'read_db $<; write_def $(ENGINE_WORK)/3_place.def' > $(ENGINE_WORK)/write_def.tcl
	openroad -no_init -exit $(ENGINE_WORK)/write_def.tcl
	klayout -zz -rd def_file=$(ENGINE_WORK)/3_place.def -rd png_file=$(ENGINE_WORK)/engine_placed.png \
	  -r $(ENGINE_FLOW_DIR)/layout_image.py
