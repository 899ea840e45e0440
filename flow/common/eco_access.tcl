# ==============================================================================
# eco_access.tcl : pins that stopped an ECO round's router, and their repair
# ==============================================================================

# The build no longer runs this file: eco_route.tcl sourced it up to commit
# 8fbd850, before a round's route held the other nets' wiring. The file of
# pins holds one pin a line, as the router's DRT-1231 message names it, once
# for each attempt that stopped on it; lines that begin with '#' are comments. The file of ECO cells, written
# by eco_hold.tcl, names the round's new and resized cells.

# Reach (um) around a pin's cell whose nets lose their wires, by the number
# of attempts that have stopped on the pin
set ::eco_access_reach {0.3 1.0 3.0}

proc eco_access_read {path} {
  if {![file exists $path]} {
    return {}
  }
  set source [open $path r]
  set lines {}
  foreach line [split [read $source] "\n"] {
    set line [string trim $line]
    if {$line ne "" && [string index $line 0] ne "#"} {
      lappend lines $line
    }
  }
  close $source
  return $lines
}

# The router prints a pin as the database names it: the cell's flat name, a
# slash and the pin's name, with a backslash before each bracket of the cell
# name ('g_layer\[2\].u_layer_unit/...'). A name written without those
# backslashes is looked up with them added.
proc eco_access_iterm {name} {
  set cut [string last "/" $name]
  if {$cut < 1} {
    error "eco_access: '$name' is not a cell pin"
  }
  set cell [string range $name 0 [expr {$cut - 1}]]
  set plain [string map {"\\\[" "\[" "\\\]" "\]"} $cell]
  set escaped [string map {"\[" "\\\[" "\]" "\\\]"} $plain]
  set block [ord::get_db_block]
  set inst "NULL"
  foreach form [lsort -unique [list $cell $escaped]] {
    set inst [$block findInst $form]
    if {$inst ne "NULL"} break
  }
  if {$inst eq "NULL"} {
    error "eco_access: no cell for pin '$name' (looked up as '[join [lsort -unique [list $cell $escaped]] {' and '}]')"
  }
  set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
  if {$iterm eq "NULL"} {
    error "eco_access: no pin '$name'"
  }
  return $iterm
}

# Placed cells whose outline lies within reach (um) of the cell's outline
proc eco_access_near {inst reach} {
  set block [ord::get_db_block]
  set grow [expr {round($reach * [$block getDbUnitsPerMicron])}]
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $grow}]
  set y0 [expr {[$box yMin] - $grow}]
  set x1 [expr {[$box xMax] + $grow}]
  set y1 [expr {[$box yMax] + $grow}]
  set near {}
  foreach other [$block getInsts] {
    lassign [$other getLocation] x y
    if {$x > $x1 || $y > $y1} continue
    set other_box [$other getBBox]
    if {[$other_box xMax] < $x0 || [$other_box yMax] < $y0} continue
    lappend near $other
  }
  return $near
}

proc eco_access_signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    lappend nets $net
  }
  return $nets
}

proc eco_access_describe {iterm eco_cells} {
  set inst [$iterm getInst]
  set net [$iterm getNet]
  set net_text [expr {$net eq "NULL" ? "no net" : "net [$net getName] ([expr {[$net getWire] eq "NULL" ? "no wire" : "wired"}], [llength [$net getITerms]] pins)"}]
  puts "eco_access: pin [$inst getName]/[[$iterm getMTerm] getName] of [[$inst getMaster] getName] at [$inst getLocation] [$inst getOrient], $net_text"
  foreach ap [$iterm getPrefAccessPoints] {
    puts "eco_access:   preferred access point [$ap getPoint] on [[$ap getLayer] getName] (cell coordinates)"
  }
  if {[llength [$iterm getPrefAccessPoints]] == 0} {
    puts "eco_access:   no preferred access point"
  }
  foreach other [eco_access_near $inst 0.2] {
    if {$other eq $inst} continue
    set mark [expr {[dict exists $eco_cells [$other getName]] ? "ECO cell" : "cell"}]
    puts "eco_access:   $mark [$other getName] [[$other getMaster] getName] at [$other getLocation] [$other getOrient]"
  }
}

proc eco_access_cells {cells_file} {
  set cells [dict create]
  foreach name [eco_access_read $cells_file] {
    dict set cells $name 1
  }
  return $cells
}

# Applies the file of pins to the database in memory, before pin access
proc eco_access_apply {pins_file cells_file} {
  set pins [eco_access_read $pins_file]
  if {[llength $pins] == 0} {
    return
  }
  set eco_cells [eco_access_cells $cells_file]
  set block [ord::get_db_block]
  # Attempts that stopped on each pin, by its name in the database
  set counts [dict create]
  set iterms [dict create]
  foreach line $pins {
    set iterm [eco_access_iterm $line]
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    dict incr counts $name
    dict set iterms $name $iterm
  }
  set ripped [dict create]
  set moved {}
  dict for {name count} $counts {
    set iterm [dict get $iterms $name]
    set inst [$iterm getInst]
    set steps [llength $::eco_access_reach]
    set reach [lindex $::eco_access_reach [expr {min($count, $steps) - 1}]]
    puts "eco_access: attempt [expr {$count + 1}] at pin $name, reach $reach um"
    eco_access_describe $iterm $eco_cells
    foreach other [eco_access_near $inst $reach] {
      foreach net [eco_access_signal_nets $other] {
        dict set ripped [$net getName] $net
      }
      if {$count >= 2 && [dict exists $eco_cells [$other getName]] && $other ni $moved} {
        lappend moved $other
      }
    }
  }
  # ECO cells near a pin that stopped the router twice get a site of room
  # on each side; every other cell stays where it is.
  if {[llength $moved] > 0} {
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    foreach inst $moved {
      dpl::set_padding_inst $inst 1 1
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    foreach inst $moved {
      puts "eco_access: ECO cell [$inst getName] now at [$inst getLocation]"
      foreach net [eco_access_signal_nets $inst] {
        dict set ripped [$net getName] $net
      }
    }
  }
  set wired 0
  foreach net [dict values $ripped] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr wired
    }
  }
  puts "eco_access: [dict size $ripped] nets around [dict size $counts] pins to route again, $wired of them had wires; [llength $moved] ECO cells moved"
}

# After pin access: the pins of the nets to route that have no preferred
# access point, and the pins of the file, described
proc eco_access_report {cells_file} {
  set eco_cells [eco_access_cells $cells_file]
  set block [ord::get_db_block]
  set open_nets 0
  set bare 0
  set shown 20
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} continue
    incr open_nets
    foreach iterm [$net getITerms] {
      if {[llength [$iterm getPrefAccessPoints]] == 0} {
        incr bare
        if {$bare <= $shown} {
          eco_access_describe $iterm $eco_cells
        }
      }
    }
  }
  puts "eco_access: $open_nets nets to route, $bare of their pins without a preferred access point"
}
