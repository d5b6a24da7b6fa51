# Bad-input runs of the top's skew repair (flow/gse_cluster/eco_skew.tcl):
# read_db is replaced by one that reads the last repair's database and then
# spoils it in memory, and the repair is sourced with RESULTS_DIR in a
# scratch folder, so that nothing of the build is overwritten.
# BAD_KIND=gate renames the divider's clock gate (the repair must stop on
# FLW-0251); BAD_KIND=shape adds a pin shape to the LVT twin of the leaf
# buffers (FLW-0255). Run from the repository's root, after
# make cluster-eco-fix:
#
#   BAD_KIND=gate make --eval 'bad: ; $(CLUSTER_CLOSE_ORFS) \
#     RUN_SCRIPT=$(CURDIR)/scripts/bad_inputs/eco_skew.tcl \
#     RUN_LOG_NAME_STEM=bad_skew_$(BAD_KIND) run' bad CLUSTER_CORES=2
set bad_source $::env(RESULTS_DIR)/5_6_fix_route.odb
set ::env(RESULTS_DIR) [file join $::env(WORK_HOME) bad_inputs]
file mkdir $::env(RESULTS_DIR)
rename read_db _read_db
proc read_db {args} {
  _read_db $::bad_source
  set block [ord::get_db_block]
  if {$::env(BAD_KIND) eq "gate"} {
    foreach inst [$block getInsts] {
      if {[string match *u_csr_clock_gate* [$inst getName]]} {
        $inst rename divider_gate_renamed
      }
    }
  } else {
    set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
    set mpin [lindex [[$master findMTerm Y] getMPins] 0]
    set box [lindex [$mpin getGeometry] 0]
    odb::dbBox_create $mpin [$box getTechLayer] [$box xMin] [$box yMin] [expr {[$box xMax] + 18}] [$box yMax]
  }
}
source $::env(CLUSTER_FLOW)/eco_skew.tcl
