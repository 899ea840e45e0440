# ==============================================================================
# hold_loss.tcl : hold slack of each endpoint at global route and after routing
# ==============================================================================
# TOP_LOSS_STAGE = grt reads the global-routed top with estimated parasitics,
# route the routed top (5_route.odb) with the ECO's last extraction. Both use
# the flow's constraints (scan enable free). Every endpoint under +40 ps at
# either corner is written as: corner pin slack_ps.

source $::env(SCRIPTS_DIR)/load.tcl
if {$::env(TOP_LOSS_STAGE) eq "grt"} {
  load_design 5_1_grt.odb 5_1_grt.sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
} else {
  load_design 5_route.odb 5_1_grt.sdc
  set_propagated_clock [all_clocks]
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
  }
}
set out [open $::env(TOP_LOSS_REPORT) w]
foreach corner {fast slow} {
  foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 20000 \
                      -endpoint_path_count 1 -slack_max 40] {
    puts $out "$corner [get_full_name [$path_end pin]] [format %.2f [expr {[$path_end slack] * 1e12}]]"
  }
}
close $out
