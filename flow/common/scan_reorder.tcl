# ==============================================================================
# scan_reorder.tcl : chain order by clock arrival after the tree
# ==============================================================================

# Stitching by location joins flops on different branches of the tree, and a
# shift path from an early to a late branch misses hold at the fast corner by
# up to the skew between them. Each chain keeps its flops, but they are put in
# order of falling clock arrival at the fast corner, in steps of
# SCAN_ARRIVAL_STEP ps, and by location inside a step. Every shift path but
# one then runs from a later clock to an earlier one or within one step.
set block [ord::get_db_block]
set step  $::env(SCAN_ARRIVAL_STEP)
sta::worst_slack_cmd max
set mean  [mean_clock_arrival clk_core fast]
set port_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]

proc flop_arrival {inst} {
  set vertex [lindex [[sta::get_pin_error pin "[$inst getName]/CLK"] vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $arrivals clk_core fast]} {
    error "scan_reorder: no fast clk_core arrival at [$inst getName]/CLK"
  }
  return [sta::time_sta_ui [dict get $arrivals clk_core fast]]
}

proc flop_place {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------------------
# Chains as stitched
# ------------------------------------------------------------------------------
set chains {}
set source [open $::env(REPORTS_DIR)/scan_chains.txt]
while {[gets $source line] >= 0} {
  lassign [regexp -inline -all {\S+} $line] chain index name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "scan_reorder: no instance $name"
  }
  dict lappend chains $chain $inst
}
close $source

# ------------------------------------------------------------------------------
# New order
# ------------------------------------------------------------------------------
set listing [open $::env(REPORTS_DIR)/scan_chains_cts.txt w]
dict for {chain flops} $chains {
  set head_net [[[lindex $flops 0] findITerm SI] getNet]
  set tail_net [[[lindex $flops end] findITerm QN] getNet]
  set tail_loads {}
  set tail_ports [$tail_net getBTerms]
  foreach iterm [$tail_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set next [[$inst findITerm Y] getNet]
      if {![llength [$next getBTerms]]} continue

      # A port buffer that also drives logic stays with the old tail and its
      # logic, and the port gets a buffer of its own from the new tail.
      if {[llength [$next getITerms]] == 1} {
        lappend tail_loads $iterm
      } else {
        lappend tail_ports {*}[$next getBTerms]
      }
    }
  }
  if {![llength $tail_loads] && ![llength $tail_ports]} {
    error "scan_reorder: chain $chain has no scan_out load on [$tail_net getName]"
  }

  set steps {}
  foreach inst $flops {
    dict lappend steps [expr {int(floor([flop_arrival $inst] / $step))}] $inst
  }

  # Nearest neighbour inside each step, starting where the last step ended.
  lassign [flop_place [lindex $flops 0]] x y
  set order {}
  # The chain starts and ends near the mean arrival, where its port paths
  # are timed, so the one late-to-early jump lies inside the chain.
  set middle [expr {int(floor($mean / $step))}]
  set keys [lsort -integer -decreasing [dict keys $steps]]
  set early {}
  set late {}
  foreach key $keys {
    if {$key <= $middle} {
      lappend early $key
    } else {
      lappend late $key
    }
  }
  foreach key [concat $early $late] {
    set left {}
    foreach inst [dict get $steps $key] {
      lappend left [list $inst {*}[flop_place $inst]]
    }
    while {[llength $left]} {
      set best 0
      set best_distance -1
      set index 0
      foreach entry $left {
        set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lassign [lindex $left $best] inst x y
      lappend order $inst
      set left [lreplace $left $best $best]
    }
  }

  set net $head_net
  set index 0
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
    puts $listing "$chain $index [$inst getName]"
    incr index
  }
  foreach load $tail_loads {
    $load disconnect
    $load connect $net
  }

  # A port on the flop's own net would meet logic unbuffered.
  foreach port $tail_ports {
    set logic_net [$port getNet]
    $port disconnect
    if {[$logic_net getName] eq [$port getName]} {
      $logic_net rename "[string map {[ _ ] {}} [$port getName]]_logic"
    }
    set port_net [odb::dbNet_create $block "[$port getName]_port"]
    set buffer [odb::dbInst_create $block $port_buffer "[$port getName]_buffer"]
    set box [$port getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $port connect $port_net
  }
  puts "scan_reorder: chain $chain of [llength $order] flops in [dict size $steps] arrival steps"
}
close $listing

# ------------------------------------------------------------------------------
# Buffers left without a load
# ------------------------------------------------------------------------------
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} continue
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    set found 1
  }
}
puts "scan_reorder: $removed buffers without a load removed"
