# ==============================================================================
# cts_post.tcl : engine branch, root delays, port budgets and repair
# ==============================================================================

source $::env(TOP_FLOW)/clock_balance.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

# Places one tree buffer driven by input and returns its output net.
proc clock_buffer {name x y input} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TOP_CLOCK_CELL)] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block clknet_[string range $name 7 end]]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# ------------------------------------------------------------------------------
# Leaf clusters
# ------------------------------------------------------------------------------
source $::env(TOP_FLOW)/leaf_rehome.tcl

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------
source $::env(TOP_FLOW)/gate_balance.tcl

# ------------------------------------------------------------------------------
# Leaf positions and early leaves
# ------------------------------------------------------------------------------
source $::env(TOP_FLOW)/leaf_balance.tcl

# ------------------------------------------------------------------------------
# Port register leaves
# ------------------------------------------------------------------------------
source $::env(TOP_FLOW)/port_leaves.tcl

# ------------------------------------------------------------------------------
# Engine branch
# ------------------------------------------------------------------------------
# Each column's buffer sits in the spine between its two engine pins, pairs of
# columns and the root at the midpoints, so every engine sees the same path.
# The trunk from the west port is repeated at TOP_ENGINE_REPEATER um.
set port     [$block findBTerm clk_core]
set port_net [$port getNet]
lassign [$port getFirstPinLocation] found port_x port_y
set port_x [expr {double($port_x) / $dbu}]

set columns [dict create]
foreach name $::engine_clock_pins {
  regexp {u_engine_(\d+)$} $name -> sector
  set iterm [[$block findInst $name] findITerm clk_core]
  lassign [$iterm getAvgXY] found x y
  dict lappend columns [expr {$sector % 4}] [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

set column_x {}
set spine_y  {}
foreach column {0 1 2 3} {
  set xs {}
  foreach pin [dict get $columns $column] {
    lappend xs [lindex $pin 1]
    lappend spine_y [lindex $pin 2]
  }
  dict set column_x $column [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
}
set spine_y [expr {[tcl::mathop::+ {*}$spine_y] / [llength $spine_y]}]
set pair_x [dict create \
  0 [expr {([dict get $column_x 0] + [dict get $column_x 1]) / 2.0}] \
  1 [expr {([dict get $column_x 2] + [dict get $column_x 3]) / 2.0}]]
set root_x [expr {([dict get $pair_x 0] + [dict get $pair_x 1]) / 2.0}]

set trunk_start [expr {$port_x + 2.0}]
set segments [expr {int(ceil(($root_x - $trunk_start) / $::env(TOP_ENGINE_REPEATER)))}]
set net $port_net
set engine_head [expr {$segments > 0 ? "clkbuf_engine_trunk_0" : "clkbuf_engine_root"}]
for {set segment 0} {$segment < $segments} {incr segment} {
  set x [expr {$trunk_start + $segment * ($root_x - $trunk_start) / $segments}]
  set net [clock_buffer clkbuf_engine_trunk_$segment $x $spine_y $net]
}
set root_net [clock_buffer clkbuf_engine_root $root_x $spine_y $net]

foreach pair {0 1} {
  set pair_net [clock_buffer clkbuf_engine_pair_$pair [dict get $pair_x $pair] $spine_y $root_net]
  foreach column [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    set column_net [clock_buffer clkbuf_engine_column_$column [dict get $column_x $column] $spine_y $pair_net]
    foreach pin [dict get $columns $column] {
      [lindex $pin 0] connect $column_net
    }
  }
}
estimate_parasitics -placement
utl::info FLW 952 [format "Engine branch: %d trunk buffers, pins at %.1f ps (slow), %.1f ps (fast)." \
  $segments [mean_arrival [engine_clock_pins] clk_core slow] [mean_arrival [engine_clock_pins] clk_core fast]]

# ------------------------------------------------------------------------------
# Root delays
# ------------------------------------------------------------------------------
# Delay cells go between a clock port and its register tree, one at a time,
# until the measured arrival at TOP_BALANCE_CORNER reaches the target. Both
# are measured afresh each time because the port's load changes. The cells
# are the tree's own buffer, so the delay follows the tree's from one corner
# to the other.
proc root_delay {clock skip measure target} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set port  [$block findBTerm $clock]
  lassign [$port getFirstPinLocation] found x y
  set step 10.0
  set arrival [{*}$measure]
  set count 0
  while {$arrival + $step / 2.0 < [{*}$target]} {
    set input [$port getNet]
    set output [odb::dbNet_create $block clknet_delay_${count}_$clock]
    $output setSigType CLOCK
    foreach iterm [$input getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $skip} {
        $iterm disconnect
        $iterm connect $output
      }
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TOP_CLOCK_CELL)] \
      clkbuf_delay_${count}_$clock]
    $inst setLocation [expr {$x + round((2.0 + $count) * $dbu)}] $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    estimate_parasitics -placement
    set previous $arrival
    set arrival [{*}$measure]
    set step [expr {max($arrival - $previous, 1.0)}]
    incr count
  }
  utl::info FLW 953 [format "%s: %d delay cells, registers at %.1f ps for a target of %.1f ps (%s)." \
    $clock $count $arrival [{*}$target] $::env(TOP_BALANCE_CORNER)]
}

proc engine_target {} {
  return [expr {[engine_flop_arrival $::env(TOP_BALANCE_CORNER)] + $::env(TOP_ENGINE_LEAD)}]
}

proc link_target {pins} {
  return [expr {[mean_arrival $pins clk_core $::env(TOP_BALANCE_CORNER)] + $::env(TOP_LINK_LEAD)}]
}

# The top registers that meet the engines are set TOP_ENGINE_LEAD after the
# engines' flops, and the link registers TOP_LINK_LEAD after the gearbox's core
# flops.
set corner $::env(TOP_BALANCE_CORNER)
set facing [engine_facing_pins]
root_delay clk_core $engine_head [list mean_arrival $facing clk_core $corner] engine_target
root_delay clk_link {} [list mean_clock_arrival clk_link $corner] [list link_target [crossing_capture_pins]]

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
estimate_parasitics -placement
set ::env(TOP_CLOCK_REPORT) 4_clock_tree.txt
source $::env(TOP_FLOW)/clock_report.tcl

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------
source $::env(TOP_FLOW)/scan_reorder.tcl
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Port budgets and repair
# ------------------------------------------------------------------------------
# The port delays count from the registers' mean arrival, which exists only
# now, so the SDC is read again before repair.
read_sdc $::env(TOP_SDC)

# With scan_en free the enable's setup would be timed at the functional
# clock; shift runs at 10 ns, so only its hold is repaired here.
set_false_path -setup -from [get_ports scan_en]

estimate_parasitics -placement
set ::env(SETUP_SLACK_MARGIN) $::env(TOP_SETUP_REPAIR_MARGIN)
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
set ::env(TOP_TIMING_REPORT) 4_cts_timing.txt
source $::env(TOP_FLOW)/timing_report.tcl
