# ==============================================================================
# eco_route.tcl : detailed route of a hold ECO round, in a session of its own
# ==============================================================================

# Routes the nets whose wires eco_hold.tcl removed, with the detailed route
# arguments of the flow, on the database that it wrote, and writes
# 5_4_eco_routed.odb for the next check. The session holds no timing data.
#
# The incremental router keeps every other wire, and stopped on DRT-1231 (a
# pin without an access point inside the router's window) at a pin beside the
# round's new cells in run hit-index-4, and at a data pin in release 1.1. A
# stop ends this session; the level's make recipe (ECO_ROUNDS_RUN) reads the
# pin from the log, adds it to 5_4_eco_route.pins and runs this script again.
# Each attempt first applies every pin of that file (flow/common/eco_access.tcl):
# the wires of the signal nets on the pin's cell and on the cells around it
# are removed, so that the router connects them afresh to the access points
# of this placement, and a pin seen before gets a wider reach and its nearby
# ECO cells a site of room on each side.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] eco_access.tcl]
load_design 5_4_eco_edit.odb 5_1_grt.sdc

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 -drc_report_iter_step 5]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
foreach {variable flag} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
  if {[env_var_exists_and_non_empty $variable]} {
    lappend route_args $flag $::env($variable)
  }
}

eco_access_apply $::env(RESULTS_DIR)/5_4_eco_route.pins $::env(RESULTS_DIR)/5_4_eco_cells.txt

# Access points of every pin again, against the edited placement
set access_args {}
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
pin_access {*}$access_args
eco_access_report $::env(RESULTS_DIR)/5_4_eco_cells.txt

detailed_route {*}$route_args
if {[env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
  set antenna_rounds 0
  while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr antenna_rounds
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

if {![design_is_routed]} {
  error "eco_route: design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_routed.odb
