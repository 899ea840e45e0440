# ==============================================================================
# eco_held_wires.tcl : hold the wires of the nets that an ECO round did not change
# ==============================================================================

# Used by eco_route.tcl. Before the detailed route of a round, every routed
# signal net is made a special net whose wiring is copied, shape for shape,
# into special wires; its own wiring stays in the database. Each copied
# rectangle has the shape type COREWIRE: the router reads a special wire of
# shape type NONE as a path extended by half its width at both ends, so a
# held wire would reach 9 nm (M2) further in its view than in the layout, and
# corner spacing to the wire's real end would go unchecked. The router then
# reads those nets as fixed shapes: it routes only the nets without wiring
# (the round's nets), never rips or reconnects another net, and computes no
# connection to the pins of the held nets. After the route the copies are
# removed and the nets are made regular again, so that each held net has the
# wiring it had before, unchanged. The held nets' pins are taken off them
# for the route and joined again after it: with a special net on a cell's
# pin, the router's pin access crashed as it wrote the access points back
# (signal 11 in dbITerm::setAccessPoint). The router reads the guides of every net
# and stops on those of a special net (DRT-0218), so the held nets' guides
# are taken off for the route and put back after it, in their order.

# Segments and vias of a net's wiring, as the database draws them:
# {segment layer x1 y1 x2 y2} and {via via_object x y}
proc eco_held_shapes {wire} {
  set shapes {}
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $pshape]} {
      set shape [$pshape cget -shape]
      if {[$shape isVia]} {
        set point [$pshape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via $via [$point getX] [$point getY]]
      } else {
        lappend shapes [list segment [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# Makes every routed regular signal net special, with its wiring copied into
# special wires and its guides kept aside. Returns the held nets with their
# guides; the nets without wiring are counted.
proc eco_held_wires_hold {} {
  set block [ord::get_db_block]
  set held {}
  set open 0
  set shapes 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      if {[$net getITermCount] + [$net getBTermCount] > 1} {
        incr open
      }
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [eco_held_shapes $wire] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind via x y
        odb::dbSBox_create $swire $via $x $y COREWIRE
      } else {
        lassign $shape kind layer x1 y1 x2 y2
        if {($x2 - $x1) % 2 && ($y2 - $y1) % 2} {
          # The router takes a special wire's width from an even side and
          # stops on a box with two odd sides (DRT-0102): two boxes one unit
          # narrower, overlapping, cover it exactly
          odb::dbSBox_create $swire $layer $x1 $y1 [expr {$x2 - 1}] $y2 COREWIRE
          odb::dbSBox_create $swire $layer [expr {$x1 + 1}] $y1 $x2 $y2 COREWIRE
        } else {
          odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 COREWIRE
        }
      }
      incr shapes
    }
    set guides {}
    foreach guide [$net getGuides] {
      # The box by its coordinates: the object that getBox returns does not
      # outlive the guide
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    set iterms [$net getITerms]
    foreach iterm $iterms {
      $iterm disconnect
    }
    $wire detach
    $net clearGuides
    $net setSpecial
    lappend held [list $net $wire $guides $iterms]
  }
  puts "eco_held_wires: [llength $held] nets held ($shapes shapes), $open nets to route"
  return $held
}

# Removes the copies and makes the held nets regular again. Fails if a held
# net lost its wiring.
proc eco_held_wires_release {held} {
  set lost 0
  foreach entry $held {
    lassign $entry net wire guides iterms
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    foreach iterm $iterms {
      $iterm connect $net
    }
    $wire attach $net

    # A new guide goes to the head of the net's list
    foreach saved [lreverse $guides] {
      lassign $saved layer via_layer box congested jumper to_term
      set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect {*}$box] $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $to_term
    }
    if {[$net getWire] eq "NULL"} {
      incr lost
    }
  }
  if {$lost > 0} {
    error "eco_held_wires: $lost held nets lost their wiring"
  }
  puts "eco_held_wires: [llength $held] nets released"
}
