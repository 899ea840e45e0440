# ==============================================================================
# grt_post.tcl : timing and trees on global-route parasitics
# ==============================================================================

set ::env(TOP_TIMING_REPORT) 5_grt_timing.txt
source $::env(TOP_FLOW)/timing_report.tcl

set ::env(TOP_CLOCK_REPORT) 5_clock_tree.txt
source $::env(TOP_FLOW)/clock_report.tcl
