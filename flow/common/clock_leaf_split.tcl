# ==============================================================================
# clock_leaf_split.tcl : split clock leaf nets that reach too far
# ==============================================================================

# The tree builder can cluster the few registers behind one clock gate into a
# leaf whose sinks lie far apart: in run hit-index-3 one leaf of a layer unit's
# stage clock reached 94 um from its buffer, and its far registers read 79 ps of
# clock slew at TT against the limit of 60. A leaf net, whose sinks are all
# clock pins of registers or clock gates (and the tree's dummy loads), is cut at the widest gap between its
# sinks along the axis of their larger spread whenever a sink lies more than
# CLOCK_LEAF_REACH um from the driver. The half away from the driver gets a copy
# of the leaf buffer, fed from the buffer's own input net and placed at the
# centre of its sinks, so both halves keep the same number of levels. The cut
# repeats on both halves until every leaf is within reach. Detailed placement
# after the tree legalises the new buffers.

proc clock_leaf_split {reach_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$reach_um * $dbu}]

  set work {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    if {[clock_leaf_driver $net] ne ""} {
      lappend work $net
    }
  }

  set made 0
  set cut_nets 0
  while {[llength $work]} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    set driver [clock_leaf_driver $net]
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] ok dx dy

    set sinks {}
    set far 0
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      lassign [$iterm getAvgXY] ok x y
      lappend sinks [list $iterm $x $y]
      set far [expr {max($far, abs($x - $dx) + abs($y - $dy))}]
    }
    if {$far <= $reach || [llength $sinks] < 2} continue

    # Axis of the larger spread, and the widest gap along it
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$spread_x >= $spread_y ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set gap -1
    set at 0
    for {set i 1} {$i < [llength $sorted]} {incr i} {
      set step [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
      if {$step > $gap} {
        set gap $step
        set at $i
      }
    }
    set low [lrange $sorted 0 [expr {$at - 1}]]
    set high [lrange $sorted $at end]

    # The half nearer the driver stays on it.
    set driver_at [expr {$axis == 1 ? $dx : $dy}]
    set middle [expr {([lindex $low end $axis] + [lindex $high 0 $axis]) / 2.0}]
    set moved [expr {$driver_at <= $middle ? $high : $low}]

    set inst [$driver getInst]
    set input [clock_leaf_input $inst]
    set name [clock_leaf_unique $block "clksplit_[incr made]_[$inst getName]"]
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    set new_net [odb::dbNet_create $block [clock_leaf_unique $block "clknet_split_$made"]]
    $new_net setSigType CLOCK
    [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
    [$copy findITerm [[$driver getMTerm] getName]] connect $new_net
    set cx 0
    set cy 0
    foreach sink $moved {
      lassign $sink iterm x y
      $iterm disconnect
      $iterm connect $new_net
      set cx [expr {$cx + $x}]
      set cy [expr {$cy + $y}]
    }
    set cx [expr {round(double($cx) / [llength $moved] - [[$inst getMaster] getWidth] / 2.0)}]
    set cy [expr {round(double($cy) / [llength $moved] - [[$inst getMaster] getHeight] / 2.0)}]
    $copy setLocation $cx $cy
    $copy setPlacementStatus PLACED
    incr cut_nets
    puts [format "clock_leaf_split: %s reached %.1f um; %d of %d sinks to %s at (%.1f, %.1f)" \
      [$net getName] [expr {double($far) / $dbu}] [llength $moved] [llength $sinks] $name \
      [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
    lappend work $net $new_net
  }
  puts "clock_leaf_split: $made leaf buffers added, reach $reach_um um"
  return $made
}

# The driving output of a leaf net, or "" when the net is no leaf: a leaf is
# driven by a buffer or inverter and every sink is a register's or a clock
# gate's clock pin, or a dummy load of the tree builder.
proc clock_leaf_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getBTerms]]} {
    return ""
  }
  set master [[$driver getInst] getMaster]
  if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    set sink_master [[$iterm getInst] getMaster]
    if {[$sink_master isBlock]} {
      return ""
    }
    if {[$sink_master isSequential] || [string match ICG* [$sink_master getName]]} continue
    if {![clock_leaf_dummy [$iterm getInst]]} {
      return ""
    }
  }
  return $driver
}

# The tree builder's dummy loads (clkload*) are buffers or inverters whose
# output drives nothing.
proc clock_leaf_dummy {inst} {
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc clock_leaf_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  error "clock_leaf_split: [$inst getName] has no connected input"
}

proc clock_leaf_unique {block name} {
  set candidate $name
  set n 0
  while {[$block findInst $candidate] ne "NULL" || [$block findNet $candidate] ne "NULL"} {
    set candidate "${name}_[incr n]"
  }
  return $candidate
}
