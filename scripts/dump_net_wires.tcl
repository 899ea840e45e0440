# dump_net_wires.tcl : the wiring of every routed signal net of a database,
# one net a line, for scripts/check_eco_route.py.
# Environment: DUMP_DB (database to read), DUMP_OUT (text file to write).
source [file join [file dirname [file normalize [info script]]] .. flow common eco_held_wires.tcl]
read_db $::env(DUMP_DB)
set sink [open $::env(DUMP_OUT) w]
set count 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[$net getITermCount] + [$net getBTermCount] > 1} {
      puts $sink "[$net getName]\tunrouted"
    }
    continue
  }
  set shapes {}
  foreach shape [eco_held_shapes $wire] {
    lassign $shape kind object
    lappend shapes [join [concat $kind [$object getName] [lrange $shape 2 end]] ","]
  }
  puts $sink "[$net getName]\t[join $shapes { }]"
  incr count
}
close $sink
puts "dump_net_wires: $count routed nets written to $::env(DUMP_OUT)"
