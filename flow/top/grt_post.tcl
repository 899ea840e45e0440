# ==============================================================================
# grt_post.tcl : timing and trees on global-route parasitics
# ==============================================================================

# Repair on global-route parasitics, each repair followed by a full global
# route. While a repair runs, the router routes again each net whose cells it
# or detailed placement changed, one net at a time and with no overflow
# iterations. In top-route-16 such a pass routed a repeater pair's net
# (net3353, 125 um) straight over engine 4, where no horizontal track is
# free, and stopped the stage with GRT-0232. Those single-net routes are
# allowed to overflow here, since the full route after each repair routes
# every net again with its overflow iterations and fails on any overflow
# that is left. The config sets SKIP_INCREMENTAL_REPAIR to leave out the
# stock repair.
if {$::env(SKIP_INCREMENTAL_REPAIR)} {
  proc top_full_route {report} {
    log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/$report {*}$::env(GLOBAL_ROUTE_ARGS)
    log_cmd estimate_parasitics -global_routing
  }
  grt::set_allow_congestion 1
  repair_design_helper
  log_cmd detailed_placement
  top_full_route congestion_post_repair_design.rpt
  # The clk_core scan inputs get the flat-timing allowance while hold is
  # repaired (port_hold.tcl); the SDC's values are back before any report.
  source $::env(TOP_FLOW)/port_hold.tcl
  top_port_hold_apply $::env(RESULTS_DIR)/4_cts.sdc
  grt::set_allow_congestion 1
  repair_timing_helper
  log_cmd detailed_placement
  top_full_route congestion_post_repair_timing.rpt
  top_port_hold_restore
  check_placement -verbose
  write_guides $::env(RESULTS_DIR)/route.guide
}

set ::env(TOP_TIMING_REPORT) 5_grt_timing.txt
source $::env(TOP_FLOW)/timing_report.tcl

set ::env(TOP_CLOCK_REPORT) 5_clock_tree.txt
source $::env(TOP_FLOW)/clock_report.tcl
