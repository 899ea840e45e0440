# ==============================================================================
# final_post.tcl : timing at each corner on the extracted parasitics
# ==============================================================================

# The stock report reads the SPEF once, for the first corner only, so it is
# read again for each corner before these reports.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set ::env(TOP_TIMING_REPORT) 6_final_timing.txt
source $::env(TOP_FLOW)/timing_report.tcl

set ::env(TOP_CLOCK_REPORT) 6_clock_tree.txt
source $::env(TOP_FLOW)/clock_report.tcl
