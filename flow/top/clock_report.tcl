# ==============================================================================
# clock_report.tcl : tree insertion, skew and engine balance
# ==============================================================================

source $::env(TOP_FLOW)/clock_balance.tcl

set_propagated_clock [all_clocks]
set registers [::clock_arrival::latencies [::clock_arrival::macros]]

proc spread {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
  return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

# ------------------------------------------------------------------------------
# Registers of each clock
# ------------------------------------------------------------------------------
set lines {}
lappend lines [format "%-9s %-5s %6s %8s %8s %8s %8s" clock corner sinks min mean max skew]
foreach clock {clk_core clk_link} {
  foreach corner $::env(CORNERS) {
    set values {}
    dict for {pin corners} [dict get $registers $clock] {
      lappend values [sta::time_sta_ui [dict get $corners $corner]]
    }
    lassign [spread $values] low mean high
    dict set register_mean $clock $corner $mean
    lappend lines [format "%-9s %-5s %6d %8.1f %8.1f %8.1f %8.1f" $clock $corner [llength $values] \
      $low $mean $high [expr {$high - $low}]]
  }
}

# ------------------------------------------------------------------------------
# Engines
# ------------------------------------------------------------------------------
# The engines' flops see the pin arrival plus the insertion their view gives.
lappend lines ""
lappend lines [format "%-9s %-5s %8s %8s %10s %10s %10s" engines corner "pin min" "pin max" \
  "insertion" "flops" "top lead"]
foreach corner $::env(CORNERS) {
  set arrivals {}
  foreach pin [engine_clock_pins] {
    lappend arrivals [pin_arrival $pin clk_core $corner]
  }
  lassign [spread $arrivals] low mean high
  set insertion [engine_insertion $corner]
  set flops [engine_flop_arrival $corner]
  lappend lines [format "%-9s %-5s %8.1f %8.1f %4.0f..%-4.0f %10.1f %10.1f" clk_core $corner $low $high \
    [dict get $insertion min] [dict get $insertion max] $flops \
    [expr {[dict get $register_mean clk_core $corner] - $flops}]]
}

# ------------------------------------------------------------------------------
# Gearbox
# ------------------------------------------------------------------------------
set capture [crossing_capture_pins]
lappend lines ""
lappend lines [format "%-9s %-5s %6s %10s %10s %10s" gearbox corner flops "core mean" "link mean" "link lead"]
foreach corner $::env(CORNERS) {
  set mean [mean_arrival $capture clk_core $corner]
  set link [dict get $register_mean clk_link $corner]
  lappend lines [format "%-9s %-5s %6d %10.1f %10.1f %10.1f" "" $corner [llength $capture] \
    $mean $link [expr {$link - $mean}]]
}

set report [open $::env(REPORTS_DIR)/$::env(TOP_CLOCK_REPORT) w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
