# ==============================================================================
# eco_route_step.tcl : one step of a hold ECO round's route, in a process of its own
# ==============================================================================

# Run by eco_route.tcl. Environment: ECO_ROUTE_STEP, ECO_ROUTE_IN (database
# in the results folder), ECO_ROUTE_OUT (database to write).
#
# route: the nets named in the file ECO_ROUTE_UNROUTE (if any) lose their
#   wiring; every signal net with two pins or more and no wiring is then
#   routed with every other routed net held (eco_held_wires.tcl), and its
#   name is added to the file ECO_ROUTE_ROUTED.
# finish: where the level sets MAX_REPAIR_ANTENNAS_ITER_DRT and more antenna
#   rounds are allowed (ECO_ROUTE_ANTENNA_ROUND counts them), an antenna
#   violation gets repair_antennas, the nets with new diodes lose their
#   wiring and the status is "antenna"; otherwise fill, supply connection
#   and the checks of placement and routing, and the status "done". The
#   status goes to the file ECO_ROUTE_STATUS.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] eco_held_wires.tcl]
load_design $::env(ECO_ROUTE_IN) 5_1_grt.sdc
set block [ord::get_db_block]

proc eco_step_lines {path} {
  if {$path eq "" || ![file exists $path]} {
    return {}
  }
  set source [open $path r]
  set lines [lsearch -all -inline -not [split [read $source] "\n"] ""]
  close $source
  return $lines
}

proc eco_step_signal {net} {
  expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}
}

if {$::env(ECO_ROUTE_STEP) eq "route"} {
  set unrouted 0
  foreach name [eco_step_lines $::env(ECO_ROUTE_UNROUTE)] {
    set net [$block findNet $name]
    if {![eco_step_signal $net]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  set open {}
  foreach net [$block getNets] {
    if {[eco_step_signal $net] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      lappend open [$net getName]
    }
  }
  if {[llength $open] == 0} {
    error "eco_route_step: no net to route"
  }
  puts "eco_route_step: $unrouted nets lost their wiring, [llength $open] nets to route"

  set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

  set held [eco_held_wires_hold]
  detailed_route {*}$route_args
  eco_held_wires_release $held
  puts "eco_route_step: the router reports [detailed_route_num_drvs] violations"

  set routed [lsort -unique [concat [eco_step_lines $::env(ECO_ROUTE_ROUTED)] $open]]
  set sink [open $::env(ECO_ROUTE_ROUTED) w]
  puts $sink [join $routed "\n"]
  close $sink
  orfs_write_db $::env(ECO_ROUTE_OUT)
} elseif {$::env(ECO_ROUTE_STEP) eq "finish"} {
  set status done
  if {[env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]
      && $::env(ECO_ROUTE_ANTENNA_ROUND) < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)
      && [check_antennas]} {
    set before [dict create]
    foreach inst [$block getInsts] {
      dict set before [$inst getName] 1
    }
    repair_antennas
    set nets [dict create]
    foreach inst [$block getInsts] {
      if {[dict exists $before [$inst getName]]} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[eco_step_signal $net]} {
          dict set nets [$net getName] $net
        }
      }
    }
    foreach net [dict values $nets] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco_route_step: antenna repair, [dict size $nets] nets with new diodes lose their wiring"
    set status antenna
  } else {
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    if {![design_is_routed]} {
      error "eco_route_step: design has unrouted nets"
    }
  }
  orfs_write_db $::env(ECO_ROUTE_OUT)
  set sink [open $::env(ECO_ROUTE_STATUS) w]
  puts $sink $status
  close $sink
} else {
  error "eco_route_step: unknown step '$::env(ECO_ROUTE_STEP)'"
}
