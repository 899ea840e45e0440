# ==============================================================================
# eco_route_check.tcl : the router's checker on the wiring of a round's nets
# ==============================================================================

# Run by eco_route.tcl in a process of its own, so that the router reads the
# database afresh. Environment: ECO_CHECK_DB (database), ECO_CHECK_NETS (file
# of the nets routed in the round), ECO_CHECK_REPORT (report prefix),
# ECO_CHECK_AGAIN (file to write). Each routed net's box, 1 um larger on each
# side, is checked (boxes that overlap as one; flow/common/route_drc.tcl
# counts the markers that three tilings all report), and the
# routed nets that a
# violation names are written to ECO_CHECK_AGAIN, one a line; a held net that
# it names keeps its wiring. Violations between other nets are left to the
# level's sign-off.
source [file join [file dirname [file normalize [info script]]] eco_held_wires.tcl]
source [file join [file dirname [file normalize [info script]]] route_drc.tcl]
read_db $::env(ECO_CHECK_DB)
set block [ord::get_db_block]

proc eco_check_lines {path} {
  set source [open $path r]
  set lines [lsearch -all -inline -not [split [read $source] "\n"] ""]
  close $source
  return $lines
}

set names [eco_check_lines $::env(ECO_CHECK_NETS)]
set margin [$block getDbUnitsPerMicron]
set boxes {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  set xs {}
  set ys {}
  foreach shape [eco_held_shapes [$net getWire]] {
    if {[lindex $shape 0] eq "via"} {
      lappend xs [lindex $shape 2]
      lappend ys [lindex $shape 3]
    } else {
      lappend xs [lindex $shape 2] [lindex $shape 4]
      lappend ys [lindex $shape 3] [lindex $shape 5]
    }
  }
  set box [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
  # Merge with every box it overlaps, until none does
  set merged 1
  while {$merged} {
    set merged 0
    set kept {}
    foreach other $boxes {
      lassign $box x1 y1 x2 y2
      lassign $other u1 v1 u2 v2
      if {$x1 <= $u2 && $u1 <= $x2 && $y1 <= $v2 && $v1 <= $y2} {
        set box [list [expr {min($x1, $u1)}] [expr {min($y1, $v1)}] [expr {max($x2, $u2)}] [expr {max($y2, $v2)}]]
        set merged 1
      } else {
        lappend kept $other
      }
    }
    set boxes $kept
  }
  lappend boxes $box
}
if {[llength $boxes] == 0} {
  error "eco_route_check: no wiring of the round's nets to check"
}

set routed [dict create]
foreach name $names {
  dict set routed $name 1
}
set violations 0
set not_again 0
set again [dict create]
set index 0
foreach box $boxes {
  incr index
  foreach marker [route_drc_area $box $::env(ECO_CHECK_REPORT)_$index dropped] {
    set nets {}
    foreach item [split [lindex $marker 1] " "] {
      if {[string match "net:*" $item]} {
        lappend nets [string range $item 4 end]
      }
    }
    set touches 0
    foreach name $nets {
      if {[dict exists $routed $name]} {
        set touches 1
      }
    }
    if {!$touches} continue
    incr violations
    foreach name $nets {
      if {[dict exists $routed $name]} {
        dict set again $name 1
      }
    }
  }
  incr not_again [llength $dropped]
}
set sink [open $::env(ECO_CHECK_AGAIN) w]
puts $sink [join [dict keys $again] "\n"]
close $sink
puts "eco_route_check: [llength $boxes] areas, $violations violations on the round's nets, [dict size $again] nets to route again ($not_again markers not in every tiling)"
