# eco_drc_bad.tcl : a bad input for scripts/check_route_drc.tcl
# Environment: BAD_IN (a routed database), BAD_OUT (database to write).
# Adds a net whose M2 wire crosses the first M2 segment of the first routed
# signal net, a short that the router's checker must report.
source [file join [file dirname [file normalize [info script]]] .. .. flow common eco_held_wires.tcl]
read_db $::env(BAD_IN)
set block [ord::get_db_block]
set m2 [[$block getTech] findLayer M2]
set target ""
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  foreach shape [eco_held_shapes [$net getWire]] {
    if {[lindex $shape 0] eq "segment" && [lindex $shape 1] eq $m2} {
      set target $shape
      break
    }
  }
  if {$target ne ""} break
}
if {$target eq ""} {
  error "eco_drc_bad: no M2 segment found"
}
lassign $target kind layer x1 y1 x2 y2
set bad [odb::dbNet_create $block eco_drc_bad]
$bad setSpecial
set swire [odb::dbSWire_create $bad ROUTED]
set cx [expr {($x1 + $x2) / 2}]
set cy [expr {($y1 + $y2) / 2}]
odb::dbSBox_create $swire $m2 [expr {$cx - 9}] [expr {$cy - 200}] [expr {$cx + 9}] [expr {$cy + 200}] COREWIRE
puts "eco_drc_bad: net [$net getName] crossed at ($cx, $cy)"
write_db $::env(BAD_OUT)
