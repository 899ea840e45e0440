# ==============================================================================
# port_hold.tcl : hold allowance on the top's clk_core input ports
# ==============================================================================

# The SDC counts each port budget from the register nearest the mean clock
# arrival (signoff's at_mean_arrival). In the top's own sessions the engines
# are blocks, so that mean is taken over the top's 2,352 clk_core registers.
# Flat timing reads the same SDC with the engines' 79,728 registers in it, and
# their mean came 13.8 ps earlier at FF in the recording run of release 1.1
# (scan_in[32]: hold +6.5 ps in the top's sign-off, -7.33 ps flat). A port
# hold path that the top's repair leaves just above its margin then fails
# flat timing. While the top repairs hold, the clk_core input ports' minimum
# input delay is lowered by TOP_PORT_HOLD_ALLOWANCE (ps) against the same
# reference register; top_port_hold_restore puts the SDC's value back before
# any report or SDC is written.

# Each clk_core input with a reference register and a minimum input delay,
# as write_sdc gives it: {port reference value}
proc top_port_hold_rows {sdc} {
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  set pattern {^set_input_delay (\S+) -clock \[get_clocks \{clk_core\}\] -min -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$}
  set rows {}
  foreach {line value reference port} [regexp -all -line -inline $pattern $text] {
    # scan_en reaches only scan enable pins, which every sign-off mode and
    # flat timing hold by case analysis.
    if {$port eq "scan_en"} continue
    lappend rows [list $port $reference $value]
  }
  # scan_in[0] to scan_in[33] in the func SDC
  if {[llength $rows] != 34} {
    error "port_hold: expected 34 clk_core scan inputs with a reference register in $sdc, found [llength $rows]"
  }
  return $rows
}

proc top_port_hold_set {rows offset} {
  foreach row $rows {
    lassign $row port reference value
    set_input_delay [expr {$value - $offset}] -clock [get_clocks clk_core] -min \
      -reference_pin [get_pins $reference] [get_ports $port]
  }
}

proc top_port_hold_apply {sdc} {
  set ::top_port_hold_rows [top_port_hold_rows $sdc]
  top_port_hold_set $::top_port_hold_rows $::env(TOP_PORT_HOLD_ALLOWANCE)
  puts "port_hold: ports=[llength $::top_port_hold_rows] allowance_ps=$::env(TOP_PORT_HOLD_ALLOWANCE)"
}

proc top_port_hold_restore {} {
  top_port_hold_set $::top_port_hold_rows 0
  puts "port_hold: restored ports=[llength $::top_port_hold_rows]"
}
