# A repair pass of a routed ECO round (flow/scripts/eco_route.tcl), in an
# OpenROAD session of its own: it reads the database that the pass before
# saved (6_0_eco_KIND_route.odb, with the marker 6_0_eco_KIND_route.open),
# clears the nets that that pass's violations name (ldpc_eco_clear_violations
# in flow/scripts/eco_procs.tcl) and routes them in detail again with the
# seed ECO_PASS + 1. With no violation left it places the fillers and writes
# 6_1_fill.odb, as the round itself does; otherwise it saves the database and
# the marker again for the next pass. The Makefile's eco_repairs runs up to
# ECO_ROUTE_REPAIRS passes and fails on a marker left after the last.
source $::env(SCRIPTS_DIR)/load.tcl
set kind $::env(ECO_KIND)
set pass $::env(ECO_PASS)
set marker $::env(RESULTS_DIR)/6_0_eco_${kind}_route.open
if {![file exists $marker]} {
  utl::error FLW 909 "repair pass $pass: no marker at $marker, so no routing pass left violations"
}
load_design 6_0_eco_${kind}_route.odb 6_1_fill.sdc
set block [ord::get_db_block]
source $::env(PROJECT_DIR)/flow/scripts/eco_procs.tcl

set attempts [expr {[info exists ::env(ECO_ROUTE_ATTEMPTS)] ? $::env(ECO_ROUTE_ATTEMPTS) : 6}]
set drc_report $::env(REPORTS_DIR)/6_0_eco_${kind}_drc.rpt
ldpc_eco_clear_violations $block $drc_report $pass
ldpc_eco_detailed_route $block $attempts $drc_report
if {[ldpc_eco_route_pass $pass]} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
