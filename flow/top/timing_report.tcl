# ==============================================================================
# timing_report.tcl : slack by corner, engine, crossing and reset paths
# ==============================================================================

set_propagated_clock [all_clocks]
set report [open $::env(REPORTS_DIR)/$::env(TOP_TIMING_REPORT) w]

# ------------------------------------------------------------------------------
# Slack at each corner
# ------------------------------------------------------------------------------
set summary {}
foreach corner $::env(CORNERS) {
  lappend summary [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" \
    $corner \
    [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
    [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
}
puts $report [join $summary "\n"]

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------
set engine_inputs  [get_pins -of_objects [get_cells u_engine_*] -filter "direction == input"]
set engine_outputs [get_pins -of_objects [get_cells u_engine_*] -filter "direction == output"]
set reset_flop     [get_cells u_core_reset_sync.sync_n*]

utl::redirectStringBegin
puts "\n==== Worst setup, slow\n"
report_checks -scenes slow -path_delay max -group_path_count 2 -fields {slew capacitance fanout} -digits 1
puts "\n==== Worst hold, fast\n"
report_checks -scenes fast -path_delay min -group_path_count 2 -fields {slew capacitance fanout} -digits 1
foreach corner $::env(CORNERS) {
  puts "\n==== Into the engines, $corner\n"
  report_checks -scenes $corner -path_delay min_max -to $engine_inputs -format end -group_path_count 5 -digits 1
  puts "\n==== Out of the engines, $corner\n"
  report_checks -scenes $corner -path_delay min_max -from $engine_outputs -format end -group_path_count 5 -digits 1
  puts "\n==== Link to core, $corner\n"
  report_checks -scenes $corner -path_delay min_max -from [get_clocks clk_link] -to [get_clocks clk_core] \
    -format end -group_path_count 5 -digits 1
  puts "\n==== Core reset, $corner\n"
  report_checks -scenes $corner -path_delay min_max -from $reset_flop -format end -group_path_count 5 \
    -endpoint_path_count 1 -digits 1
}
puts "\n==== Core reset, worst setup path at slow\n"
report_checks -scenes slow -path_delay max -from $reset_flop -fields {slew capacitance fanout} -digits 1
puts "\n==== Skew\n"
report_clock_skew -setup
report_clock_skew -hold
report_design_area
set details [utl::redirectStringEnd]
puts $report $details
close $report

puts [join $summary "\n"]
