# ==============================================================================
# eco_route.tcl : detailed route of a hold ECO round, in a session of its own
# ==============================================================================

# Routes the nets whose wires eco_hold.tcl removed (the nets of the round's
# new, resized and moved cells), on the database that it wrote, and writes
# 5_4_eco_routed.odb for the next check. The session holds no timing data.
#
# Every other routed signal net is held for the route
# (flow/common/eco_held_wires.tcl): the router sees its wiring as fixed
# shapes, so that it routes only the round's nets, and the held nets keep
# their wiring exactly. A plain detailed_route on the routed database would
# instead start every net with wiring again in its first iterations, across
# the whole block, and stops on DRT-1231 at pins that the round never
# touched. The route arguments are the flow's.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] eco_held_wires.tcl]
load_design 5_4_eco_edit.odb 5_1_grt.sdc

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

proc eco_route_held {route_args} {
  set held [eco_held_wires_hold]
  detailed_route {*}$route_args
  eco_held_wires_release $held
  puts "eco_route: [detailed_route_num_drvs] violations after the route"
}

eco_route_held $route_args

# Antenna repair, where the level asks for it: the nets that get a diode
# lose their wiring and are routed again, with every other net held.
if {[env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
  set block [ord::get_db_block]
  set antenna_rounds 0
  while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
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
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set nets [$net getName] $net
        }
      }
    }
    foreach net [dict values $nets] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco_route: antenna round [expr {$antenna_rounds + 1}], [dict size $nets] nets with new diodes"
    eco_route_held $route_args
    incr antenna_rounds
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

if {![design_is_routed]} {
  error "eco_route: design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_routed.odb
