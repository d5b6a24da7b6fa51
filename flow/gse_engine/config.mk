ENGINE_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
REPO_ROOT := $(abspath $(ENGINE_FLOW)/../..)
export ENGINE_FLOW

export DESIGN_NAME = gse_engine
export DESIGN_NICKNAME = gse_engine
export PLATFORM = asap7

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# synthesis
ENGINE_RTL ?= $(filter-out $(REPO_ROOT)/rtl/gse_cluster.sv,$(wildcard $(REPO_ROOT)/rtl/*.sv))
export VERILOG_FILES = $(ENGINE_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(REPO_ROOT)/constraints/gse_engine.sdc
export ENGINE_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 909
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT RVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc -nofsm
export SYNTH_HIERARCHICAL = 0

# outline, pins, scan cells
export CORE_UTILIZATION_TARGET = 52
export ENGINE_WIDTH = 105.0
export PRE_FLOORPLAN_TCL = $(ENGINE_FLOW)/outline.tcl
export FOOTPRINT_TCL = $(ENGINE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(ENGINE_FLOW)/post_floorplan.tcl

# macro placement and rows
export MACRO_PLACEMENT_TCL = $(ENGINE_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 0.5 0.5
export POST_MACRO_PLACE_TCL = $(ENGINE_FLOW)/post_macro_place.tcl
# Rows stop 2.16 um short of each pin edge. With 0.54 um, every M4 track in
# front of the 208 pins of a bank carried a pin wire, and the vertical
# escapes shared the 11 M5 and 15 M3 tracks of the channel with long wires
# running along the bank, so one wdata_in net detoured over the regfile on
# M5 and shorted its M4 obstruction twice (engine-eco-6, engine-eco2-7). The
# outer sides lie on the edge of the core, so only the pin edges lose rows.
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 0.54

# power grid
export PDN_TCL = $(ENGINE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(ENGINE_FLOW)/check_grid.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4

# placement
export PLACE_DENSITY = 0.62
# The multiplexers of the merge network (the cells of merged_beam) stand at x 60
# to 80 um, y 40 to 60 um, west of the east beam banks. The global routing of
# engine-route-10 left its congestion there, and the markers of detailed routing
# after five iterations were 803 of 1,337 in that 20 by 20 um bin (8,060 of
# 14,648 in the full reroute of engine-eco-4, which did not converge). Placement
# is therefore routability-driven, which spreads cells where the routing
# estimate is congested.
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(ENGINE_FLOW)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(ENGINE_FLOW)/post_detail_place.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(ENGINE_FLOW)/post_detail_place.tcl
export TNS_END_PERCENT = 100

# clock tree
# The buffers are SLVT, since the far registers lie about 310 um from the
# clock pin and the tree has 250 ps.
export PRE_CTS_TCL = $(ENGINE_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(ENGINE_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -clk_nets core_clk \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
export HOLD_SLACK_MARGIN = 8
export SETUP_SLACK_MARGIN = 5

# global and detailed route
# The gcells over the context column keep some overflow that only the
# detailed router, with the real tracks, can clear (engine-route-2), so the
# global route is handed on with that overflow left.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 20 -congestion_report_iter_step 5 -allow_congestion -verbose
export PRE_GLOBAL_ROUTE_TCL = $(ENGINE_FLOW)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(ENGINE_FLOW)/post_global_route.tcl
# the repairs after global routing are in post_global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export SKIP_REPORT_METRICS = 0

# detail routing
export PRE_DETAIL_ROUTE_TCL = $(ENGINE_FLOW)/pre_detail_route.tcl
# engine-route-14 reached one violation (M3 spacing to VSS) in its 28th
# iteration and kept it through iteration 49, about 1 h 40 min more. This
# stage stops after 30 iterations, and the ECO stage releases the nets that
# the routing report still names and routes them among the kept wires
# (eco_route.tcl).
export DETAILED_ROUTE_END_ITERATION = 30
