# ==============================================================================
# leaf_balance.tcl : leaf buffers at their registers' centre, early leaves set back
# ==============================================================================
# Run hit-index-1's top failed two clock figures once routed:
# - clock pin slew 84.3 ps at TT against sign-off's 60, on 112 pins. Every one
#   was on a leaf net of a configuration entry's gate. The builder had put
#   the leaf buffers of all sixteen entries at the gates, about 30 um from
#   their registers (17 registers within 18 um), and the leaf nets ran 60 to
#   94 um on M2 and M3.
# - skew among the top's own registers at SS: 123.7 ps against 100 (FF
#   99.5). The same leaves stood earliest and latest at the tree stage, on
#   placement estimates, as once routed: the spine taps of column 1 first, the
#   leaves behind the long branch along the spine last.
# So each leaf buffer first moves to the centre of its registers, and then
# every leaf whose registers arrive early gets clock buffers ahead of it.

source $::env(TOP_FLOW)/clock_balance.tcl

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set corner $::env(TOP_SKEW_CORNER)
set master [[ord::get_db] findMaster $::env(TOP_CLOCK_CELL)]

# The clock port above a tree cell, through buffers and clock gates
proc balance_port {inst} {
  set guard 0
  while {[incr guard] < 64} {
    set master [[$inst getMaster] getName]
    set input [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set inst $driver
  }
  return ""
}

# The tree builder's dummy loads (clkload*) drive nothing.
proc balance_dummy {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} { return 0 }
      }
    }
  }
  return 1
}

# A leaf is a buffer of the clk_core tree whose loads are all register clock
# pins of the top (not the engines, which are off the tree, and not clock
# gates).
proc balance_leaves {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL"} continue
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set pins {}
    set only 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set load_master [[$load getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $load_master] \
          && ![[$load getMaster] isBlock]} {
        lappend pins $iterm
      } elseif {![balance_dummy $load]} {
        set only 0
      }
    }
    if {$only && [llength $pins] && [balance_port $inst] eq "clk_core"} {
      lappend leaves [list $inst $pins]
    }
  }
  return $leaves
}

proc balance_pin_names {iterms} {
  return [lmap iterm $iterms {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}

# ------------------------------------------------------------------------------
# Leaf buffers to their registers' centre
# ------------------------------------------------------------------------------
# A leaf buffer more than TOP_LEAF_CENTRE um (Manhattan) from the centre of
# its registers' clock pins moves there; detailed placement legalizes it
# with the tree's other cells at the end of the tree stage.
set reach [expr {$::env(TOP_LEAF_CENTRE) * $dbu}]
set moved 0
set longest 0
foreach leaf [balance_leaves] {
  lassign $leaf inst pins
  set sum_x 0
  set sum_y 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {$sum_x / [llength $pins]}]
  set centre_y [expr {$sum_y / [llength $pins]}]
  set box [$inst getBBox]
  set here_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set here_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distance [expr {abs($centre_x - $here_x) + abs($centre_y - $here_y)}]
  if {$distance <= $reach} continue
  $inst setLocation [expr {$centre_x - [$box getDX] / 2}] [expr {$centre_y - [$box getDY] / 2}]
  incr moved
  set longest [expr {max($longest, $distance)}]
}
estimate_parasitics -placement
utl::info FLW 990 [format "Leaf buffers: %d moved to their registers' centre, at most %.1f um." \
  $moved [expr {double($longest) / $dbu}]]

# ------------------------------------------------------------------------------
# Early leaves set back
# ------------------------------------------------------------------------------
# Each leaf whose registers' mean arrival at TOP_SKEW_CORNER lies more than
# TOP_LEAF_WINDOW ps before the latest leaf's mean gets one clock buffer ahead
# of it in each round, until it lies within that window, at most
# TOP_LEAF_BUFFERS. The latest leaves hang behind the tree's long branches
# along the spine, where routing made them later still in run hit-index-1,
# so the window is filled from below. The buffer stands at the leaf buffer, so
# it adds a cell's delay and no wire. The port register leaves are set again
# afterwards by port_leaves.tcl, which only adds buffers.
set leaves {}
foreach leaf [balance_leaves] {
  lassign $leaf inst pins
  lappend leaves [list $inst [balance_pin_names $pins]]
}

proc leaf_means {leaves corner} {
  set means {}
  foreach leaf $leaves {
    lappend means [mean_arrival [lindex $leaf 1] clk_core $corner]
  }
  return $means
}

set means  [leaf_means $leaves $corner]
set before $means
set latest [tcl::mathfunc::max {*}$means]
set floor  [expr {$latest - $::env(TOP_LEAF_WINDOW)}]
set counts [lrepeat [llength $leaves] 0]
set added  0
for {set round 0} {$round < $::env(TOP_LEAF_BUFFERS)} {incr round} {
  set changed {}
  for {set index 0} {$index < [llength $leaves]} {incr index} {
    set mean  [lindex $means $index]
    set count [lindex $counts $index]
    if {$mean >= $floor} continue
    set inst  [lindex $leaves $index 0]
    set input [$inst findITerm A]
    set upstream [$input getNet]
    set name [$inst getName]
    set buffer [odb::dbInst_create $block $master clkbuf_early_${count}_$name]
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_early_${count}_$name]
    $net setSigType CLOCK
    $input disconnect
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $net
    $input connect $net
    lset counts $index [expr {$count + 1}]
    lappend changed $index
    incr added
  }
  if {![llength $changed]} break
  estimate_parasitics -placement
  set means [leaf_means $leaves $corner]
}

set lines [list [format "%-56s %6s %8s %8s %7s" leaf sinks before after buffers]]
foreach leaf $leaves old $before new $means count $counts {
  if {!$count} continue
  lappend lines [format "%-56s %6d %8.1f %8.1f %7d" [[lindex $leaf 0] getName] \
    [llength [lindex $leaf 1]] $old $new $count]
}
set report [open $::env(REPORTS_DIR)/4_leaf_balance.txt w]
puts $report [format "Leaf means at %s (placement estimate, ps): latest %.1f, floor %.1f" $corner $latest $floor]
puts $report [join $lines "\n"]
close $report
utl::info FLW 991 [format "Early leaves: %d buffers ahead of %d of %d leaves, latest leaf %.1f ps, earliest now %.1f ps (%s)." \
  $added [llength [lsearch -all -not $counts 0]] [llength $leaves] $latest [tcl::mathfunc::min {*}$means] $corner]
