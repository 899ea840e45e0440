# ==============================================================================
# port_leaves.tcl : leaves of the output port registers set back to the mean
# ==============================================================================

# signoff holds the registers on port paths within 5% of the period of the
# mean clock arrival at every corner (port skew, 49.9 ps). The output merger's
# port registers sit at the east edge, on the early side of the tree, and from
# an empty build they arrived 34 ps (six leaves of port registers alone) and
# 52.4 ps (trk_eoe, on a leaf of return registers) ahead of the mean at SS on
# placement estimates, and 54.8 ps ahead once routed and extracted. Each leaf
# buffer that clocks port registers gets clock buffers ahead of it, one at a
# time, until its port registers lie within half a buffer's delay of the mean
# plus TOP_PORT_LEAF_LEAD at TOP_SKEW_CORNER, at most TOP_PORT_LEAF_BUFFERS.
# On that build the port registers then lay 5 to 13 ps after the mean at SS
# and 2 to 9 ps at FF (placement estimate).
source $::env(TOP_FLOW)/clock_balance.tcl

set block  [ord::get_db_block]
set corner $::env(TOP_SKEW_CORNER)
set master [[ord::get_db] findMaster $::env(TOP_CLOCK_CELL)]
estimate_parasitics -placement

# Clock pins of the top's registers that launch into the listed ports, by the
# tree buffer that drives them.
set leaves [dict create]
foreach path [find_timing_paths -to [get_ports $::env(TOP_PORT_LEAF_PORTS)] -path_delay max \
    -group_path_count 5000 -endpoint_path_count 1] {
  set start [get_property $path startpoint]
  if {[get_ports -quiet [get_full_name $start]] ne ""} continue
  set cell [get_full_name [get_cells -of_objects $start]]
  if {[string match u_engine_* $cell]} continue
  set clock_pin [get_pins -quiet $cell/CLK]
  if {$clock_pin eq ""} continue
  set inst [sta::sta_to_db_inst [get_cells -of_objects $start]]
  set net  [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict lappend leaves [[$iterm getInst] getName] $cell/CLK
    }
  }
}

set lines [list [format "%-32s %6s %8s %8s %8s %7s" leaf ports before after target buffers]]
dict for {leaf pins} $leaves {
  set pins   [lsort -unique $pins]
  set inst   [$block findInst $leaf]
  set input  [$inst findITerm A]
  lassign [$inst getLocation] x y
  set arrival [mean_arrival $pins clk_core $corner]
  set before  $arrival
  set target  [expr {[mean_clock_arrival clk_core $corner] + $::env(TOP_PORT_LEAF_LEAD)}]
  set step    10.0
  set count   0
  while {$arrival + $step / 2.0 < $target && $count < $::env(TOP_PORT_LEAF_BUFFERS)} {
    set upstream [$input getNet]
    set buffer [odb::dbInst_create $block $master clkbuf_port_${count}_$leaf]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_port_${count}_$leaf]
    $net setSigType CLOCK
    $input disconnect
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $net
    $input connect $net
    estimate_parasitics -placement
    set previous $arrival
    set arrival [mean_arrival $pins clk_core $corner]
    set target  [expr {[mean_clock_arrival clk_core $corner] + $::env(TOP_PORT_LEAF_LEAD)}]
    set step    [expr {max($arrival - $previous, 1.0)}]
    incr count
  }
  lappend lines [format "%-32s %6d %8.1f %8.1f %8.1f %7d" $leaf [llength $pins] $before $arrival $target $count]
}
utl::info FLW 980 "Port register leaves: [dict size $leaves] ($corner, placement estimate)."
set report [open $::env(REPORTS_DIR)/4_port_leaves.txt w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
