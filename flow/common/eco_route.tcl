# ==============================================================================
# eco_route.tcl : detailed route of a hold ECO round
# ==============================================================================

# Routes the nets whose wires eco_hold.tcl removed (the nets of the round's
# new, resized and moved cells), on the database that it wrote, and writes
# 5_4_eco_routed.odb for the next check. Every step runs in a process of its
# own (flow/common/eco_route_step.tcl and eco_route_check.tcl), on the
# database that the step before wrote: the router keeps what it read of a
# database between two routes of one session, and a second route in the
# session stopped on guides that it no longer matched (DRT-0218).
#
# Each route holds every other routed net (flow/common/eco_held_wires.tcl):
# the router sees its wiring as fixed shapes, so it routes only the nets
# without wiring, and the held nets keep their wiring exactly. A plain
# detailed_route on the routed database would instead start every net with
# wiring again in its first iterations, across the whole block, and stopped
# on DRT-1231 at pins that the round never touched.
#
# After each route the router's checker reads the areas of the round's nets
# in a fresh process (eco_route_check.tcl); the round's nets that a violation
# names lose their wiring and are routed again, up to ECO_ROUTE_PASSES times
# (3), with every other net still held. Violations left after the last pass
# are printed and left to the level's sign-off. Antenna repair, where the
# level asks for it, routes the nets with new diodes the same way.

proc eco_route_run {script args} {
  foreach {name value} $args {
    set ::env($name) $value
  }
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    [file join $::eco_route_dir $script] >@ stdout 2>@ stderr
}

proc eco_route_lines {path} {
  if {![file exists $path]} {
    return {}
  }
  set source [open $path r]
  set lines [lsearch -all -inline -not [split [read $source] "\n"] ""]
  close $source
  return $lines
}

set ::eco_route_dir [file dirname [file normalize [info script]]]
set results $::env(RESULTS_DIR)
set pass_name 5_4_eco_pass.odb
set pass_db $results/$pass_name
set routed_nets $results/5_4_eco_route_nets.txt
set again_nets $results/5_4_eco_route_again.txt
set status_file $results/5_4_eco_route.status
set passes [expr {[info exists ::env(ECO_ROUTE_PASSES)] && $::env(ECO_ROUTE_PASSES) ne "" ? $::env(ECO_ROUTE_PASSES) : 3}]
file delete -force $routed_nets $again_nets $status_file $pass_db

eco_route_run eco_route_step.tcl ECO_ROUTE_STEP route ECO_ROUTE_IN 5_4_eco_edit.odb \
  ECO_ROUTE_UNROUTE "" ECO_ROUTE_OUT $pass_db ECO_ROUTE_ROUTED $routed_nets
set pass 0
set antenna_rounds 0
while {1} {
  incr pass
  eco_route_run eco_route_check.tcl ECO_CHECK_DB $pass_db ECO_CHECK_NETS $routed_nets \
    ECO_CHECK_AGAIN $again_nets ECO_CHECK_REPORT $::env(REPORTS_DIR)/5_4_eco_check_$pass
  set again [eco_route_lines $again_nets]
  if {[llength $again] > 0 && $pass <= $passes} {
    puts "eco_route: pass $pass routes [llength $again] nets again"
    eco_route_run eco_route_step.tcl ECO_ROUTE_STEP route ECO_ROUTE_IN $pass_name \
      ECO_ROUTE_UNROUTE $again_nets ECO_ROUTE_OUT $pass_db ECO_ROUTE_ROUTED $routed_nets
    continue
  }
  if {[llength $again] > 0} {
    puts "eco_route: violations on [llength $again] of the round's nets left after $passes passes: [join $again { }]"
  }
  eco_route_run eco_route_step.tcl ECO_ROUTE_STEP finish ECO_ROUTE_IN $pass_name \
    ECO_ROUTE_OUT $pass_db ECO_ROUTE_ANTENNA_ROUND $antenna_rounds ECO_ROUTE_STATUS $status_file
  set status [lindex [eco_route_lines $status_file] 0]
  if {$status eq "antenna"} {
    incr antenna_rounds
    puts "eco_route: antenna round $antenna_rounds"
    eco_route_run eco_route_step.tcl ECO_ROUTE_STEP route ECO_ROUTE_IN $pass_name \
      ECO_ROUTE_UNROUTE "" ECO_ROUTE_OUT $pass_db ECO_ROUTE_ROUTED $routed_nets
    set pass 0
    continue
  }
  if {$status ne "done"} {
    error "eco_route: the finishing step ended with status '$status'"
  }
  break
}
file rename -force $pass_db $results/5_4_eco_routed.odb
puts "eco_route: round routed in [expr {$pass}] checks, [llength [eco_route_lines $routed_nets]] nets routed"
