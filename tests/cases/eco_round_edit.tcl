# ==============================================================================
# eco_round_edit.tcl : a hold ECO round's edit on the flow's small example block
# ==============================================================================

# Test input of `make eco-route-check`, run by the flow's `run` target on
# the routed example block (OpenROAD-flow-scripts' gcd on ASAP7). As
# flow/common/eco_hold.tcl does on a level: every placed cell is locked,
# repair_timing adds hold buffers (here against a hold margin of 90 ps, so
# that the round has cells to place), only the new cells are legalised, the
# nets of the new and resized cells lose their wires, and the database is
# written as 5_4_eco_edit.odb for flow/common/eco_route.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 90 -skip_pin_swap -skip_gate_cloning
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend touched $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
    lappend touched $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
set nets [dict create]
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
puts "eco_round_edit: cells=[llength $touched] nets=[dict size $nets]"
if {[llength $touched] == 0} {
  error "eco_round_edit: the round added no cell"
}
global_route -end_incremental
foreach net [dict values $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_edit.odb
