# Bad-input run of the engine's last repair (flow/gse_engine/eco_fix.tcl):
# the database is loaded as the repair loads it, then report_check_types is
# replaced by one that prints a single bad violator line, and the repair is
# sourced. BAD_KIND=unparsed prints a line in another format (the repair
# must stop on FLW-0242); any other value prints a violator that names no
# pin or port (FLW-0241). Run from the repository's root, after
# make engine-eco-route:
#
#   BAD_KIND=unparsed make --eval 'bad: ; $(ENGINE_LATE_ORFS) \
#     RUN_SCRIPT=$(CURDIR)/scripts/bad_inputs/eco_fix_slew_report.tcl \
#     RUN_LOG_NAME_STEM=bad_fix_$(BAD_KIND) run' bad ENGINE_CORES=2
#
# The session writes the repair's before-report (5_4_eco_fix_before.rpt)
# again, with the bad line in it, and no database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco_route.odb 5_route.sdc
rename load_design _load_design
proc load_design {args} {}
rename report_check_types _report_check_types
proc report_check_types {args} {
  if {$::env(BAD_KIND) eq "unparsed"} {
    puts "_078798_/A1  limit 150.00 slew 214.44 (VIOLATED)"
  } else {
    puts "no_such_cell/A1                           150.00  214.44  -64.44 (VIOLATED)"
  }
}
source $::env(ENGINE_FLOW)/eco_fix.tcl
