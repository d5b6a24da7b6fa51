source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage $::env(ENGINE_VIEW_SOURCE)
set folder $::env(ENGINE_VIEW_FOLDER)
set view $::env(ENGINE_VIEW)
file mkdir $folder
read_db $::env(RESULTS_DIR)/$stage.odb

# write_timing_model counts the ports' driving cell into every arc, so the
# views are written from the constraints without it.
set source [open $::env(ENGINE_SDC)]
set lines [split [read $source] "\n"]
close $source
set views_sdc $folder/views_$view.sdc
set target [open $views_sdc w]
puts $target [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] "\n"]
close $target

source $::env(PLATFORM_DIR)/setRC.tcl
# the routed block before its ECO is timed on the ECO's extraction
set extracted {6_final 6_final.spef 5_route 5_4_eco_before.spef}
if {[dict exists $extracted $stage]} {
  set ::clock_tree_built 1
  source $views_sdc
  read_spef $::env(RESULTS_DIR)/[dict get $extracted $stage]
  set_propagated_clock [all_clocks]
} elseif {[string match {[45]_*} $stage]} {
  # a built tree with estimated wires, for a top that starts early
  set ::clock_tree_built 1
  source $views_sdc
  estimate_parasitics -placement
  set_propagated_clock [all_clocks]
} else {
  source $views_sdc
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name gse_engine_$view $folder/gse_engine_$view.lib
# the clock-gate enables' arcs, which the model leaves out (gating_views.tcl);
# rules.mk merges them into the view. This changes the session's input
# delays and uncertainty, so it comes after the model.
source $::env(ENGINE_FLOW)/gating_views.tcl
write_gating_arcs $folder/gse_engine_${view}_gating.tsv
if {$view eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $folder/gse_engine.lef
}
