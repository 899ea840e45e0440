# ==============================================================================
# scan_reorder.tcl : the top's chains in clock-arrival order after the tree
# ==============================================================================

# The top's register tree is built without insertion delay, and the gated
# branches of the configuration table arrive up to 120 ps after the free
# branches at the fast corner. Chains stitched by location cross between them
# at every turn: in run top-route-1, about 2,500 of the 3,950 hold buffers
# stood on shift paths, 1,270 of them in the spine beside column 0, where
# detailed routing did not converge. Each chain keeps its flops, which are put
# in order of falling clock arrival at the fast corner in steps of
# SCAN_ARRIVAL_STEP ps, nearest first inside a step, as in the engine. Unlike
# the engine's, a chain here ends in a string of wire repeaters to its port,
# and a chain may run on clk_link.
set block [ord::get_db_block]
set step  $::env(SCAN_ARRIVAL_STEP)
sta::worst_slack_cmd max

# Clock and fast-corner arrival (ps) at a flop's clock pin
proc scan_flop_arrival {inst} {
  set vertex [lindex [[sta::get_pin_error pin "[$inst getName]/CLK"] vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex rise 1]
  foreach clock {clk_core clk_link} {
    if {[dict exists $arrivals $clock fast]} {
      return [list $clock [sta::time_sta_ui [dict get $arrivals $clock fast]]]
    }
  }
  error "scan_reorder: no fast arrival at [$inst getName]/CLK"
}

proc scan_flop_place {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Loads on a net that reach a scan_out port through buffers alone. Placement's
# repair may put a repeater that the tail flop's functional loads share ahead
# of the port's buffers (chain 32 on the views of engine-route-6); the search
# then goes through it, and the load returned is the first one from which
# the path to the port is a string of single-load buffers. The shared repeater
# keeps the functional loads when the chain's new tail takes the port path.
proc scan_port_path {iterm} {
  set next $iterm
  while {1} {
    set inst [$next getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getBTerms]]} {
      return [string match scan_out* [[lindex [$output getBTerms] 0] getName]]
    }
    set loads {}
    foreach load [$output getITerms] {
      if {[$load isInputSignal]} { lappend loads $load }
    }
    if {[llength $loads] != 1} {
      return 0
    }
    set next [lindex $loads 0]
  }
}

proc scan_port_loads {net {depth 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[scan_port_path $iterm]} {
      lappend found $iterm
      continue
    }
    set inst [$iterm getInst]
    if {$depth < 8 && [string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {![llength [$output getBTerms]]} {
        lappend found {*}[scan_port_loads $output [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

# A buffer whose output net lost its last load goes, and so on backwards.
proc scan_drop_unloaded {net} {
  set removed 0
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    set driver [$net getFirstOutput]
    if {$loads || $driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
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
set removed 0
dict for {chain flops} $chains {
  set head_net [[[lindex $flops 0] findITerm SI] getNet]
  set tail_net [[[lindex $flops end] findITerm QN] getNet]
  set tail_loads [scan_port_loads $tail_net]
  if {[llength $tail_loads] != 1 || [llength [$tail_net getBTerms]]} {
    error "scan_reorder: chain $chain does not end in one buffered scan_out on [$tail_net getName]"
  }

  set steps {}
  set clocks {}
  foreach inst $flops {
    lassign [scan_flop_arrival $inst] clock arrival
    lappend clocks $clock
    dict lappend steps [expr {int(floor($arrival / $step))}] $inst
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] != 1} {
    error "scan_reorder: chain $chain runs on $clocks"
  }

  # The chain starts and ends near the mean arrival, where its port paths are
  # timed, so the one late-to-early jump lies inside the chain.
  set middle [expr {int(floor([mean_clock_arrival $clocks fast] / $step))}]
  set early {}
  set late {}
  foreach key [lsort -integer -decreasing [dict keys $steps]] {
    if {$key <= $middle} { lappend early $key } else { lappend late $key }
  }
  lassign [scan_flop_place [lindex $flops 0]] x y
  set order {}
  foreach key [concat $early $late] {
    set left {}
    foreach inst [dict get $steps $key] {
      lappend left [list $inst {*}[scan_flop_place $inst]]
    }
    while {[llength $left]} {
      set best 0
      set best_distance -1
      for {set index 0} {$index < [llength $left]} {incr index} {
        lassign [lindex $left $index] inst fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      lassign [lindex $left $best] inst x y
      lappend order $inst
      set left [lreplace $left $best $best]
    }
  }

  set net $head_net
  set index 0
  set old_nets {}
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    set old [$scan_input getNet]
    if {$old ne $net} {
      $scan_input disconnect
      $scan_input connect $net
      lappend old_nets [$old getName]
    }
    set net [[$inst findITerm QN] getNet]
    puts $listing "$chain $index [$inst getName]"
    incr index
  }
  foreach load $tail_loads {
    if {[$load getNet] ne $net} {
      $load disconnect
      $load connect $net
    }
  }
  # By name, since one drop can take a net that is listed later.
  foreach name [lsort -unique $old_nets] {
    set old [$block findNet $name]
    if {$old ne "NULL"} {
      incr removed [scan_drop_unloaded $old]
    }
  }
  utl::info FLW 924 "Scan reorder: chain $chain of [llength $order] flops on $clocks in [dict size $steps] arrival steps."
}
close $listing
utl::info FLW 925 "Scan reorder: $removed buffers left without a load removed."
