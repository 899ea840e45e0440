# ==============================================================================
# eco_hold.tcl : one check, and if needed one round of repair, on the routed database
# ==============================================================================

# Each round runs in processes of its own, driven by the level's make recipe:
# this script checks the database, and either writes it as 5_route.odb and
# the status "done", or repairs it, writes 5_4_eco_edit.odb with the wires of
# the changed nets removed and the status "route". flow/common/eco_route.tcl
# then routes that database in a session that holds nothing else, and the
# next check starts from its 5_4_eco_routed.odb. In one session, a round's
# router reached 46.7 GB of the machine's 48.3 within a third of its first
# pass on the engine of run hit-index-4, about 17 GB of it the check's timing
# data. ECO_ROUND counts the checks from 1.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] eco_vt.tcl]
set round $::env(ECO_ROUND)
load_design [eco_hold_input $round] 5_1_grt.sdc
set_propagated_clock [all_clocks]

# The flow's stages bar these cells themselves, and without the list the
# ECO's repair_design used HB1xp67 as long-wire repeaters (0.89 ns of slew
# in top-route-5). The delay cells stay open to hold repair only.
set_dont_use $::env(DONT_USE_CELLS)
set delay_cells [get_lib_cells */HB*xp67_ASAP7*]

# Names as the final stage writes them, so that the SPEF matches every net
if {[env_var_exists_and_non_empty ECO_NAMES_TCL]} {
  source $::env(ECO_NAMES_TCL)
}

set block        [ord::get_db_block]
set hold_target  [expr {$::env(ECO_HOLD_ACCEPT) * 1e-12}]
set setup_keep   $::env(ECO_SETUP_MARGIN)
set rounds       $::env(ECO_ROUNDS)
set spef         $::env(RESULTS_DIR)/5_4_eco.spef
set log_prefix   "eco_hold:"

# The ECO repairs slew and load on extracted parasitics, so it may keep a
# narrower margin than the repair at global route, which works on estimates.
# A level sets ECO_SLEW_MARGIN and ECO_CAP_MARGIN for that; without them the
# margins of global route hold.
set eco_slew_margin [expr {[env_var_exists_and_non_empty ECO_SLEW_MARGIN] ? $::env(ECO_SLEW_MARGIN) : $::env(SLEW_MARGIN)}]
set eco_cap_margin  [expr {[env_var_exists_and_non_empty ECO_CAP_MARGIN] ? $::env(ECO_CAP_MARGIN) : $::env(CAP_MARGIN)}]

proc corner_slack {corner delay} {
  set worst 1e30
  foreach path_end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
    set worst [expr {min($worst, [$path_end slack])}]
  }
  return $worst
}

# The database in memory is written and extracted by flow/common/eco_extract.tcl
# in a process of its own, and the SPEF read back for every corner.
set ::eco_extract_script [file join [file dirname [file normalize [info script]]] eco_extract.tcl]

proc extract_and_read {spef} {
  set db $::env(RESULTS_DIR)/5_4_eco_extract.odb
  write_db $db
  set ::env(ECO_EXTRACT_DB) $db
  set ::env(ECO_EXTRACT_SPEF) $spef
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::eco_extract_script >@ stdout 2>@ stderr
  file delete $db
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc nets_of {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$net getSigType] in {POWER GROUND}} continue
    lappend nets $net
  }
  return $nets
}

# ------------------------------------------------------------------------------
# Check, and a round of repair when it is needed
# ------------------------------------------------------------------------------
proc eco_hold_status {status} {
  set sink [open $::env(RESULTS_DIR)/5_4_eco.status w]
  puts $sink $status
  close $sink
}

extract_and_read $spef
set hold  [expr {min([corner_slack fast min], [corner_slack slow min])}]
set setup [corner_slack slow max]
set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]
puts [format "%s round=%d hold_ps=%.2f setup_ps=%.2f accept_ps=%.1f slew_misses=%d cap_misses=%d" \
  $log_prefix $round [expr {$hold * 1e12}] [expr {$setup * 1e12}] $::env(ECO_HOLD_ACCEPT) $slews $loads]
set swapped 0
if {$hold >= $hold_target && ($slews > 0 || $loads > 0)} {
  set swapped [swap_miss_drivers]
  if {$swapped > 0} {
    set hold  [expr {min([corner_slack fast min], [corner_slack slow min])}]
    set setup [corner_slack slow max]
    set slews [sta::max_slew_violation_count]
    set loads [sta::max_capacitance_violation_count]
    puts [format "%s round=%d swaps=%d hold_ps=%.2f setup_ps=%.2f slew_misses=%d cap_misses=%d" \
      $log_prefix $round $swapped [expr {$hold * 1e12}] [expr {$setup * 1e12}] $slews $loads]
  }
}

set met [expr {$hold >= $hold_target && $slews == 0 && $loads == 0}]
if {$met || $round > $rounds} {
  if {!$met} {
    puts "$log_prefix hold, slew or load not met after $rounds rounds"
  }
  # The database as checked; unchanged since routing when nothing moved
  if {$round == 1 && $swapped == 0} {
    file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_route.odb
  } else {
    orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  }
  eco_hold_status done
  puts "$log_prefix round=$round done"
  # The check is the session's script (the engine) or the last line of the
  # level's wrapper (the top's eco_top.tcl), so the session ends here: a
  # return outside a procedure is an error in the first case.
  exit
}

# Unchanged cells stay where they are; only new and resized cells move.
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental
if {$slews > 0 || $loads > 0} {
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
}
unset_dont_use $delay_cells
repair_timing -hold -setup_margin $setup_keep -hold_margin $::env(ECO_HOLD_MARGIN) \
  -skip_pin_swap -skip_gate_cloning -verbose
set_dont_use $delay_cells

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
  foreach net [nets_of $inst] {
    dict set nets [$net getName] $net
  }
}
puts "$log_prefix round=$round cells=[llength $touched] nets=[dict size $nets]"
# The round's cells, by name (read by flow/common/eco_access.tcl, which the
# build no longer runs)
set sink [open $::env(RESULTS_DIR)/5_4_eco_cells.txt w]
foreach inst $touched {
  puts $sink [$inst getName]
}
close $sink
global_route -end_incremental

# Only the nets of new, resized or moved cells lose their wires.
foreach net [dict values $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_edit.odb
eco_hold_status route
