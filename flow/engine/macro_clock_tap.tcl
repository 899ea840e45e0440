# ==============================================================================
# macro_clock_tap.tcl : gated early clock for each SRAM
# ==============================================================================

# Each SRAM is clocked from its own gate through a tap buffer. The gate's clock
# pin is fed from the ungated tree net whose arrival puts the SRAM clock pin
# ENGINE_MACRO_LEAD ps ahead of the registers' mean arrival at the slow corner.
# The lead covers the SRAMs' input hold.
source /opt/signoff/sdc.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set lead  $::env(ENGINE_MACRO_LEAD)
set tap_master [[ord::get_db] findMaster $::env(ENGINE_MACRO_TAP_CELL)]
if {$tap_master eq "NULL"} {
  error "macro_clock_tap: no master $::env(ENGINE_MACRO_TAP_CELL)"
}

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Arrival of the rising clock edge at a pin, in ps, at one corner.
proc clock_arrival_at {pin_name corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::get_pin_error pin $pin_name] vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $arrivals clk_core $corner]} {
    error "macro_clock_tap: no clk_core arrival at $pin_name ($corner)"
  }
  return [sta::time_sta_ui [dict get $arrivals clk_core $corner]]
}

set target [expr {[mean_clock_arrival clk_core slow] - $lead}]
puts [format "macro_clock_tap: registers' mean arrival %.1f ps, SRAM target %.1f ps" \
  [mean_clock_arrival clk_core slow] $target]

# ------------------------------------------------------------------------------
# Ungated tree nets
# ------------------------------------------------------------------------------
# A buffer output counts when the path back to the clock port passes through
# buffers only, never a clock gate.
proc ungated_driver {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [expr {[$net getBTerms] ne ""}]
    }
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
      return 0
    }
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
}

set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  if {![ungated_driver $net]} continue
  set pin_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  lassign [$driver getAvgXY] ok x y
  lappend candidates [list $net $pin_name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [clock_arrival_at $pin_name slow]]
}
puts "macro_clock_tap: [llength $candidates] ungated tree nets"

# ------------------------------------------------------------------------------
# Gate and tap for each SRAM
# ------------------------------------------------------------------------------
# A single buffer for a column of five SRAMs spread their clock over 74 ps and
# took 110 to 180 ps on the wire, so each SRAM gets its own buffer beside its
# clock pin. The macro's clock gate cannot drive the pin itself (ICGx1 against
# 25 fF and the wire), so it stands beside the tap and feeds it. The gate's
# clock pin takes the tree net that best meets the target through both cells.

# Picks the tree net whose arrival plus the gate's and tap's delay is nearest
# the target, preferring nets close to the gate.
proc pick_source {candidates target delay x y} {
  set best {}
  foreach candidate $candidates {
    lassign $candidate net pin_name cx cy arrival
    set cost [expr {abs($arrival + $delay - $target) + 0.1 * (abs($cx - $x) + abs($cy - $y))}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $pin_name $arrival]
    }
  }
  return [lrange $best 1 end]
}

set core_middle [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2.0 / $dbu}]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
set tap_width [expr {double([$tap_master getWidth]) / $dbu}]
set taps {}
foreach entry $::macro_clock_pins {
  lassign $entry macro_name gate_name
  set macro [$block findInst $macro_name]
  set gate [$block findInst $gate_name]
  set gate_width [expr {double([[$gate getMaster] getWidth]) / $dbu}]
  lassign [[$macro findITerm clk] getAvgXY] ok pin_x pin_y
  set y [expr {double($pin_y) / $dbu}]
  if {[expr {double($pin_x) / $dbu}] < $core_middle} {
    set x [expr {double($pin_x) / $dbu + 4 * $site_width}]
    set gate_x [expr {$x + $tap_width + 2 * $site_width}]
  } else {
    set x [expr {double($pin_x) / $dbu - 4 * $site_width - $tap_width}]
    set gate_x [expr {$x - 2 * $site_width - $gate_width}]
  }

  set name [string map {/ _ \\ {} [ _ ] _ . _} [$macro getName]]
  set net [odb::dbNet_create $block "clk_core_sram_$name"]
  $net setSigType CLOCK
  set tap [odb::dbInst_create $block $tap_master "clkbuf_sram_$name"]
  $tap setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $tap setPlacementStatus PLACED
  [$tap findITerm Y] connect $net
  [$macro findITerm clk] connect $net

  set gated_net [[$gate findITerm GCLK] getNet]
  $gated_net setSigType CLOCK
  [$tap findITerm A] connect $gated_net
  $gate setLocation [expr {round($gate_x * $dbu)}] [expr {round($y * $dbu)}]
  $gate setPlacementStatus PLACED
  lappend taps [list $macro $gate $tap $gate_x $y]
}

# Two passes: the first measures each gate and tap's own delay.
set delays {}
foreach entry $taps {
  dict set delays [[lindex $entry 1] getName] 45.0
}
for {set pass 0} {$pass < 2} {incr pass} {
  set sources {}
  foreach entry $taps {
    lassign $entry macro gate tap x y
    set picked [pick_source $candidates $target [dict get $delays [$gate getName]] $x $y]
    dict set sources [$gate getName] $picked
    set input [$gate findITerm CLK]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect [lindex $picked 0]
  }
  estimate_parasitics -placement
  foreach entry $taps {
    lassign $entry macro gate tap x y
    set arrival [clock_arrival_at "[$macro getName]/clk" slow]
    dict set delays [$gate getName] [expr {$arrival - [lindex [dict get $sources [$gate getName]] 2]}]
  }
}

# Slew at a pin, in ps, worst of rise and fall at one corner.
proc clock_slew_at {pin_name corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::get_pin_error pin $pin_name] vertices] 0]
  set worst 0.0
  foreach transition {rise fall} {
    set slew [$vertex slew_scenes_string $transition [sta::find_scenes $corner] max 0 3]
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

set report [open $::env(REPORTS_DIR)/4_macro_clocks.txt w]
puts $report [format "%-46s %-44s %8s %8s %8s %8s" macro "gate clock from" "slow ps" "fast ps" "slew SS" "slew FF"]
foreach entry $taps {
  lassign $entry macro gate tap x y
  lassign [dict get $sources [$gate getName]] net source_pin source_arrival
  set pin_name "[$macro getName]/clk"
  set line [format "%-46s %-44s %8.1f %8.1f %8.1f %8.1f" [$macro getName] $source_pin \
    [clock_arrival_at $pin_name slow] [clock_arrival_at $pin_name fast] \
    [clock_slew_at $pin_name slow] [clock_slew_at $pin_name fast]]
  puts "macro_clock_tap: $line"
  puts $report $line
}
set line [format "registers' mean arrival %.1f ps slow, %.1f ps fast" \
  [mean_clock_arrival clk_core slow] [mean_clock_arrival clk_core fast]]
puts "macro_clock_tap: $line"
puts $report $line
close $report
