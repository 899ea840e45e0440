# ==============================================================================
# gate_balance.tcl : configuration clock gates tapped higher up the tree
# ==============================================================================

# The tree builder hangs each configuration gate on a leaf net like a
# register, so the 46 registers behind it arrive a gate and a branch later
# than the free ones (98 to 117 ps at SS in top-route-4). The gates get a
# buffer of their own, which taps the tree as far up as that lateness needs.
source $::env(TOP_FLOW)/clock_balance.tcl

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set corner $::env(TOP_BALANCE_CORNER)
set reach  [expr {$::env(TOP_GATE_REACH) * $dbu}]
estimate_parasitics -placement

# Register clock pins below a net, through tree buffers, and the gates met
proc tree_sinks {net} {
  set sinks {}
  set gates {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        lappend gates $inst
      } elseif {[string match BUF* $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks "[$inst getName]/CLK"
      }
    }
  }
  return [list $sinks $gates]
}

lassign [tree_sinks [[$block findBTerm clk_core] getNet]] free gates
set free_mean [mean_arrival $free clk_core $corner]
utl::info FLW 970 [format "%d free registers at %.1f ps, %d clock gates (%s)." \
  [llength $free] $free_mean [llength $gates] $corner]

# ------------------------------------------------------------------------------
# Gate buffer
# ------------------------------------------------------------------------------
# One buffer at the gates' centre drives every gate, so that a net up the tree
# takes one load and one wire, not sixteen.
set moves {}
set gated {}
set sum_x 0
set sum_y 0
foreach gate $gates {
  set sinks [lindex [tree_sinks [[$gate findITerm GCLK] getNet]] 0]
  set late  [expr {[mean_arrival $sinks clk_core $corner] - $free_mean}]
  lappend moves [list [$gate getName] $gate $sinks $late]
  lappend gated {*}$sinks
  lassign [$gate getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set first_net [[[lindex $gates 0] findITerm CLK] getNet]

set master [[ord::get_db] findMaster $::env(TOP_CLOCK_CELL)]
set buffer [odb::dbInst_create $block $master clkbuf_config_gates]
$buffer setLocation [expr {$sum_x / [llength $gates]}] [expr {$sum_y / [llength $gates]}]
$buffer setPlacementStatus PLACED
set gate_net [odb::dbNet_create $block clknet_config_gates]
$gate_net setSigType CLOCK
[$buffer findITerm Y] connect $gate_net
foreach gate $gates {
  set clock [$gate findITerm CLK]
  $clock disconnect
  $clock connect $gate_net
}
lassign [$buffer getLocation] gate_x gate_y

# ------------------------------------------------------------------------------
# Tap point
# ------------------------------------------------------------------------------
# The gates' old leaf net and the output of every branch buffer of the
# register tree within TOP_GATE_REACH of the gate buffer are tried, and the
# net that gives the least skew over all registers, free and gated, at
# TOP_SKEW_CORNER is kept. The gate buffer's 16 loads slow every register
# below its tap. In the trials of this choice on the top-route-6 placement:
# the tap that left the gated registers nearest the free mean (1.4 ps) was a
# level-1 net of the west half, and the skew over all registers rose from
# 59.8 ps (free ones alone) to 81.2 ps at SS; the best tap on the path from
# the old leaf to the root gave 76.0 ps, since the west half's level-2 net
# also feeds its latest registers.
proc gate_skew {pins corner} {
  set values {}
  foreach pin $pins {
    lappend values [pin_arrival $pin clk_core $corner]
  }
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

set candidates [list $first_net]
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_\d+_\d+_\d+_clk_core$} [$inst getName]]} continue
  lassign [$inst getLocation] x y
  if {abs($x - $gate_x) + abs($y - $gate_y) > $reach} continue
  lappend candidates [[$inst findITerm Y] getNet]
}

set input [$buffer findITerm A]
set best ""
set best_skew 1e9
set everyone [concat $free $gated]
foreach net $candidates {
  $input connect $net
  estimate_parasitics -placement
  set late [expr {[mean_arrival $gated clk_core $corner] - [mean_arrival $free clk_core $corner]}]
  set skew [gate_skew $everyone $::env(TOP_SKEW_CORNER)]
  utl::info FLW 972 [format "Gate buffer on %s: gated registers %.1f ps from the free mean (%s), skew %.1f ps (%s)." \
    [$net getName] $late $corner $skew $::env(TOP_SKEW_CORNER)]
  if {$skew < $best_skew} {
    set best $net
    set best_skew $skew
  }
  $input disconnect
}
$input connect $best
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set free_mean [mean_arrival $free clk_core $corner]
set lines [list [format "%-44s %8s %8s  %s" gate before after net]]
foreach move $moves {
  lassign $move name gate sinks late
  set after [expr {[mean_arrival $sinks clk_core $corner] - $free_mean}]
  lappend lines [format "%-44s %8.1f %8.1f  %s" $name $late $after [$best getName]]
}
set report [open $::env(REPORTS_DIR)/4_gate_balance.txt w]
puts $report "Gated registers against the free mean ($corner, placement estimate, ps)"
puts $report [join $lines "\n"]
close $report
utl::info FLW 971 "Clock gates balanced: $::env(REPORTS_DIR)/4_gate_balance.txt"
