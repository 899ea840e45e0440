# ==============================================================================
# sram_gate_timing.tcl : SRAM gate enables and clock pins, routed
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# One mode a session, from its sign-off SDC
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(SRAM_GATE_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set tap [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
  set gate [[[[$tap findITerm A] getNet] getFirstOutput] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    error "sram_gate_timing: [$inst getName] is not clocked through a gate and a tap"
  }
  lappend gates [list [$inst getName] [$gate getName]]
}

proc pin_slack {pin delay corner} {
  set worst ""
  foreach path_end [find_timing_paths -to $pin -path_delay $delay -scenes $corner -group_path_count 1] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "sram_gate_timing: no $delay path to $pin at $corner"
  }
  return $worst
}

proc clock_pin {pin corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::get_pin_error pin $pin] vertices] 0]
  set arrival [dict get [::clock_arrival::at_vertex $vertex rise 1] clk_core $corner]
  set slew 0.0
  foreach transition {rise fall} {
    set slew [expr {max($slew, [$vertex slew_scenes_string $transition [sta::find_scenes $corner] max 0 3])}]
  }
  return [list [sta::time_sta_ui $arrival] $slew]
}

set report [open $::env(SRAM_GATE_REPORT) w]
puts $report "mode $::env(SRAM_GATE_MODE), routed, parasitics of 6_final.spef"
puts $report [format "%-46s %9s %9s %9s %9s %9s %9s" macro "setup SS" "hold FF" "clock SS" "clock FF" "slew SS" "slew FF"]
# Every clock pin is read before the first path search: find_timing_paths
# with -scenes leaves the other scene's clock arrivals out of later queries.
# In shift mode scan_en holds each gate's test enable at 1, and OpenSTA then
# passes no clock edge through the gate. The clock pins are read with that
# case analysis lifted, since the gate's clock-to-output arc is the same
# either way, and the enables are timed with it in place.
set held [expr {$::env(SRAM_GATE_MODE) eq "shift"}]
if {$held} {
  unset_case_analysis [get_ports scan_en]
  puts $report "clock pins read with the scan_en case analysis lifted; enables timed with scan_en at 1"
}
set mean_slow [mean_clock_arrival clk_core slow]
set mean_fast [mean_clock_arrival clk_core fast]
set clocks {}
foreach entry $gates {
  lassign $entry macro gate
  dict set clocks $macro [concat [clock_pin "$macro/clk" slow] [clock_pin "$macro/clk" fast]]
}
if {$held} {
  set_case_analysis 1 [get_ports scan_en]
}
foreach entry $gates {
  lassign $entry macro gate
  set enable "$gate/ENA"
  lassign [dict get $clocks $macro] arrival_slow slew_slow arrival_fast slew_fast
  puts $report [format "%-46s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $macro \
    [pin_slack $enable max slow] [pin_slack $enable min fast] $arrival_slow $arrival_fast $slew_slow $slew_fast]
}
puts $report [format "registers' mean arrival %.1f ps slow, %.1f ps fast" $mean_slow $mean_fast]
close $report
puts "sram_gate_timing: [llength $gates] gates, report $::env(SRAM_GATE_REPORT)"
