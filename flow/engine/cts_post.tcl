# ==============================================================================
# cts_post.tcl : leaf splits, SRAM clock taps, chain order and repair after the tree
# ==============================================================================

source $::env(COMMON_FLOW)/clock_leaf_split.tcl
clock_leaf_split $::env(CLOCK_LEAF_REACH)

source $::env(ENGINE_FLOW)/macro_clock_tap.tcl
source $::env(COMMON_FLOW)/scan_reorder.tcl

# Port budgets count from the registers' mean arrival, which exists only now.
read_sdc $::env(ENGINE_SDC)

# The flow leaves scan_en free so that shift paths get hold repair. Shift runs
# at 10 ns, so the enable's setup at the functional clock is left out here.
set_false_path -setup -from [get_ports scan_en]

estimate_parasitics -placement
report_clock_latency -clock clk_core -scene slow
report_clock_latency -clock clk_core -scene fast

repair_timing_helper

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts [format "cts_post: setup WNS slow %.1f ps, hold WNS fast %.1f ps" \
  [sta::worst_slack -scene slow -max] [sta::worst_slack -scene fast -min]]
