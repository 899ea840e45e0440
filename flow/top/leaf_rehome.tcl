# ==============================================================================
# leaf_rehome.tcl : registers left far from their leaf buffer go to a nearer one
# ==============================================================================
# The tree builder clusters sinks within CTS_ARGS' diameter, but leaves the
# odd register of a long row in a cluster far away: in a trial top, one leaf
# net of 12 registers spanned 127 um along the spine, was routed on M2, and
# its two far registers saw 107 ps of clock slew at TT against signoff's 60.
# Each register more than TOP_LEAF_REACH um from its leaf buffer moves to the
# nearest leaf buffer under the same gate or port (same clock, same gating),
# when that buffer is less than half as far. Leaf buffers all stand at the
# tree's last level, so the move changes the register's arrival by the
# difference of two leaf wires, not by a level.

set leaf_block [ord::get_db_block]
set ::leaf_dbu [$leaf_block getDbUnitsPerMicron]
set leaf_reach [expr {$::env(TOP_LEAF_REACH) * $::leaf_dbu}]

# The first driver up the tree that is not a buffer: a clock gate or a port
proc leaf_root {inst} {
  set guard 0
  while {[incr guard] < 64} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return "port:[[lindex $bterms 0] getName]" }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return "inst:[$driver getName]"
    }
    set inst $driver
  }
  return ""
}

proc leaf_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------------------
# Leaf buffers hung far from their branch
# ------------------------------------------------------------------------------
# In top-route-6 the builder hung one leaf buffer (10 gearbox and router
# registers at the west edge, x = 17 um) on a level-4 branch buffer at
# x = 387 um, through three repeaters that its net repair added: those
# registers arrived 134 ps after their neighbours at SS, and the clock skew
# over all registers read 213.6 ps at the tree stage against 100. Every other
# leaf stood at most 141 um from its branch buffer. A leaf buffer further than
# TOP_LEAF_PARENT_REACH um from its branch buffer is hung on the nearest
# branch buffer of the same level under the same root, when that is less than
# half as far, and the repeaters left without a load are removed.

# The tree's branch buffer above a leaf, and the repeaters between them
proc leaf_branch {leaf} {
  set repeaters {}
  set inst $leaf
  set guard 0
  while {[incr guard] < 64} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} { return [list "" $repeaters] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return [list "" $repeaters] }
    if {[string match clkbuf_* [$driver getName]]} { return [list $driver $repeaters] }
    if {![string match BUF* [[$driver getMaster] getName]]} { return [list "" $repeaters] }
    lappend repeaters $driver
    set inst $driver
  }
  return [list "" $repeaters]
}

proc leaf_distance {a b} {
  lassign [leaf_center $a] ax ay
  lassign [leaf_center $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set leaf_parent_reach [expr {$::env(TOP_LEAF_PARENT_REACH) * $::leaf_dbu}]
set leaf_rehung 0
set leaf_removed 0
foreach leaf [$leaf_block getInsts] {
  if {![string match clkbuf_leaf_* [$leaf getName]]} continue
  lassign [leaf_branch $leaf] branch repeaters
  if {$branch eq ""} continue
  set distance [leaf_distance $leaf $branch]
  if {$distance <= $leaf_parent_reach} continue
  # Branch buffers are named clkbuf_<level>_<index>_<n>_<clock>.
  if {![regexp {^clkbuf_(\d+)_\d+_\d+_(.+)$} [$branch getName] -> level clock]} {
    error "leaf_rehome: branch [$branch getName] of [$leaf getName] is not a level buffer"
  }
  set root [leaf_root $branch]
  set best ""
  set best_distance $distance
  foreach other [$leaf_block getInsts] {
    if {$other eq $branch} continue
    if {![regexp "^clkbuf_${level}_\\d+_\\d+_${clock}\$" [$other getName]]} continue
    if {[leaf_root $other] ne $root} continue
    set d [leaf_distance $leaf $other]
    if {$d < $best_distance} {
      set best $other
      set best_distance $d
    }
  }
  if {$best eq "" || $best_distance * 2 > $distance} {
    puts [format "leaf_rehome: %s stays %.1f um from %s" [$leaf getName] \
      [expr {double($distance) / $::leaf_dbu}] [$branch getName]]
    continue
  }
  set input [$leaf findITerm A]
  $input disconnect
  $input connect [[$best findITerm Y] getNet]
  incr leaf_rehung
  puts [format "leaf_rehome: %s (%.1f, %.1f) from %s (%.1f um, %d repeaters) to %s (%.1f um)" \
    [$leaf getName] {*}[lmap v [leaf_center $leaf] {expr {double($v) / $::leaf_dbu}}] \
    [$branch getName] [expr {double($distance) / $::leaf_dbu}] [llength $repeaters] \
    [$best getName] [expr {double($best_distance) / $::leaf_dbu}]]
  # Repeaters whose output net has no load left, nearest the leaf first
  foreach repeater $repeaters {
    set output [[$repeater findITerm Y] getNet]
    set loads 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads} break
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $output
    incr leaf_removed
  }
}
puts "leaf_rehome: $leaf_rehung leaf buffers hung nearer, $leaf_removed repeaters removed"

# ------------------------------------------------------------------------------
# Repeaters on leaf nets
# ------------------------------------------------------------------------------
# The tree builder's net repair (-repair_clock_nets) may hang a repeater on a
# leaf net. In top-route-13 it put wire3467 on clkbuf_leaf_135's net, 108.6 um
# from the leaf buffer, to drive one register of the output merger. The
# register pass below then took the repeater for a register and moved it to a
# leaf buffer 1.9 um from it, while the register stayed 98.4 um from the
# repeater: signoff read 88.9 ps of clock slew at TT on its clock pin, against
# 60. Each repeater on a leaf net is therefore taken out first, and its loads
# join the leaf net, so that every register is judged by its own distance.
# The tree builder's net repair runs again after the moves, for any leaf net
# that is still long.
set leaf_collapsed 0
foreach leaf [$leaf_block getInsts] {
  if {![string match clkbuf_leaf_* [$leaf getName]]} continue
  set net [[$leaf findITerm Y] getNet]
  set guard 0
  while {[incr guard] < 64} {
    set repeater ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set sink [$iterm getInst]
      if {[string match BUF* [[$sink getMaster] getName]] && ![string match clkbuf_* [$sink getName]]} {
        set repeater $sink
        break
      }
    }
    if {$repeater eq ""} break
    set output [[$repeater findITerm Y] getNet]
    foreach load [$output getITerms] {
      if {![$load isInputSignal]} continue
      $load disconnect
      $load connect $net
    }
    puts "leaf_rehome: repeater [$repeater getName] on [$net getName] taken out"
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $output
    incr leaf_collapsed
  }
}
puts "leaf_rehome: $leaf_collapsed repeaters on leaf nets taken out"

# ------------------------------------------------------------------------------
# Registers far from their leaf buffer
# ------------------------------------------------------------------------------
# Leaf buffers by root
set leaf_buffers [dict create]
foreach inst [$leaf_block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  set root [leaf_root $inst]
  if {$root eq ""} {
    error "leaf_rehome: no root above [$inst getName]"
  }
  dict lappend leaf_buffers $root $inst
}

set leaf_moved 0
set leaf_far 0
dict for {root buffers} $leaf_buffers {
  foreach buffer $buffers {
    set net [[$buffer findITerm Y] getNet]
    lassign [leaf_center $buffer] bx by
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set sink [$iterm getInst]
      lassign [leaf_center $sink] sx sy
      set distance [expr {abs($sx - $bx) + abs($sy - $by)}]
      if {$distance <= $leaf_reach} continue
      incr leaf_far
      set best ""
      set best_distance $distance
      foreach other $buffers {
        if {$other eq $buffer} continue
        lassign [leaf_center $other] ox oy
        set d [expr {abs($sx - $ox) + abs($sy - $oy)}]
        if {$d < $best_distance} {
          set best $other
          set best_distance $d
        }
      }
      if {$best eq "" || $best_distance * 2 > $distance} {
        puts [format "leaf_rehome: %s stays %.1f um from %s (nearest other leaf %.1f um)" \
          [$sink getName] [expr {double($distance) / $::leaf_dbu}] [$buffer getName] [expr {double($best_distance) / $::leaf_dbu}]]
        continue
      }
      $iterm disconnect
      $iterm connect [[$best findITerm Y] getNet]
      incr leaf_moved
      puts [format "leaf_rehome: %s from %s (%.1f um) to %s (%.1f um)" [$sink getName] \
        [$buffer getName] [expr {double($distance) / $::leaf_dbu}] [$best getName] [expr {double($best_distance) / $::leaf_dbu}]]
    }
  }
}
puts "leaf_rehome: [dict size $leaf_buffers] roots, $leaf_far registers beyond $::env(TOP_LEAF_REACH) um, $leaf_moved moved"
if {$leaf_collapsed} {
  estimate_parasitics -placement
  repair_clock_nets
}

# ------------------------------------------------------------------------------
# Branch buffers off their leaves' centre
# ------------------------------------------------------------------------------
# The builder sets each branch buffer by the tree's geometry, not by where its
# leaves stand. At the west end of top-route-6 one branch buffer stood at
# x = 72 um while its 16 leaf buffers stood at x = 11 to 45 um, and its
# registers arrived last (752 ps on average at SS against 683 to 731 under
# the other branches, placement estimates). Each branch buffer that drives
# leaf buffers is tried at the centre of its leaves, and stays there when the
# skew over the free registers at TOP_SKEW_CORNER falls.
proc leaf_free_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
        lappend sinks "[$inst getName]/CLK"
      }
    }
  }
  return $sinks
}

proc leaf_skew {pins} {
  estimate_parasitics -placement
  set values {}
  foreach pin $pins {
    lappend values [pin_arrival $pin clk_core $::env(TOP_SKEW_CORNER)]
  }
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

set leaf_free [leaf_free_sinks [[$leaf_block findBTerm clk_core] getNet]]
set leaf_branches [dict create]
foreach leaf [$leaf_block getInsts] {
  if {![string match clkbuf_leaf_*_clk_core [$leaf getName]]} continue
  lassign [leaf_branch $leaf] branch repeaters
  if {$branch eq "" || [llength $repeaters]} continue
  dict lappend leaf_branches $branch $leaf
}
set leaf_skew_now [leaf_skew $leaf_free]
puts [format "leaf_rehome: %d free registers, skew %.1f ps (%s)" [llength $leaf_free] $leaf_skew_now $::env(TOP_SKEW_CORNER)]
set leaf_centred 0
dict for {branch leaves} $leaf_branches {
  set sum_x 0
  set sum_y 0
  foreach leaf $leaves {
    lassign [leaf_center $leaf] x y
    incr sum_x $x
    incr sum_y $y
  }
  set box [$branch getBBox]
  lassign [$branch getLocation] old_x old_y
  set new_x [expr {$sum_x / [llength $leaves] - [$box getDX] / 2}]
  set new_y [expr {$sum_y / [llength $leaves] - [$box getDY] / 2}]
  $branch setLocation $new_x $new_y
  set skew [leaf_skew $leaf_free]
  if {$skew < $leaf_skew_now} {
    puts [format "leaf_rehome: %s to its %d leaves' centre (%.1f, %.1f), skew %.1f -> %.1f ps" \
      [$branch getName] [llength $leaves] [expr {double($new_x) / $::leaf_dbu}] \
      [expr {double($new_y) / $::leaf_dbu}] $leaf_skew_now $skew]
    set leaf_skew_now $skew
    incr leaf_centred
  } else {
    $branch setLocation $old_x $old_y
  }
}
estimate_parasitics -placement
puts "leaf_rehome: $leaf_centred branch buffers moved to their leaves' centre"
