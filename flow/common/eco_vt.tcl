# ==============================================================================
# eco_vt.tcl : threshold swaps on a routed database
# ==============================================================================

# The SLVT cell of the same size has the layout and pins of the RVT and LVT
# cells, so a swap leaves placement and routing as they are. Returns the
# library cell, or "" when the cell is SLVT already or has no twin.
proc faster_flavour {master} {
  if {![regexp {^(.+)_ASAP7_75t_(R|L)$} $master -> base]} {
    return ""
  }
  set cell [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
  if {$cell eq ""} {
    return ""
  }
  return [lindex $cell 0]
}

# Slew and load misses on the routed database: the drivers of the nets that
# miss move to their SLVT twin, which leaves placement and routing as they are.
# In run hit-index-4 the engine's check read 11 scan-enable pins of one layer
# unit 0.0 to 7.1 ps over the 320 ps slew limit at SS, and a routing round for
# them ran out of memory. Returns the number of cells swapped.
proc swap_miss_drivers {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  set drivers [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "eco_hold: no pin $name in the slew and load report"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      dict set drivers [get_full_name $cell] $cell
    }
  }
  set count 0
  foreach {name cell} $drivers {
    set faster [faster_flavour [get_property $cell ref_name]]
    if {$faster eq ""} continue
    replace_cell $cell $faster
    puts "eco_hold: $name to [get_name $faster] for slew or load"
    incr count
  }
  return $count
}

# The database that check ECO_ROUND of the hold ECO starts from: the routed
# block, then the database that the previous round's routing wrote.
proc eco_hold_input {round} {
  return [expr {$round == 1 ? "5_3_fillcell.odb" : "5_4_eco_routed.odb"}]
}
