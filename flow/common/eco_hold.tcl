# ==============================================================================
# eco_hold.tcl : hold repair rounds on the routed database
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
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

source [file join [file dirname [file normalize [info script]]] eco_vt.tcl]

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
# Detailed route arguments as in the flow
# ------------------------------------------------------------------------------
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 -drc_report_iter_step 5]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
foreach {variable flag} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
  if {[env_var_exists_and_non_empty $variable]} {
    lappend route_args $flag $::env($variable)
  }
}

# ------------------------------------------------------------------------------
# Rounds
# ------------------------------------------------------------------------------
set changed_total 0
set swapped_total 0
set written 0
for {set round 1} {$round <= $rounds + 1} {incr round} {
  extract_and_read $spef
  set hold  [expr {min([corner_slack fast min], [corner_slack slow min])}]
  set setup [corner_slack slow max]
  set slews [sta::max_slew_violation_count]
  set loads [sta::max_capacitance_violation_count]
  puts [format "%s round=%d hold_ps=%.2f setup_ps=%.2f accept_ps=%.1f slew_misses=%d cap_misses=%d" \
    $log_prefix $round [expr {$hold * 1e12}] [expr {$setup * 1e12}] $::env(ECO_HOLD_ACCEPT) $slews $loads]
  if {$hold >= $hold_target && ($slews > 0 || $loads > 0)} {
    set count [swap_miss_drivers]
    incr swapped_total $count
    if {$count > 0} {
      set hold  [expr {min([corner_slack fast min], [corner_slack slow min])}]
      set setup [corner_slack slow max]
      set slews [sta::max_slew_violation_count]
      set loads [sta::max_capacitance_violation_count]
      puts [format "%s round=%d swaps=%d hold_ps=%.2f setup_ps=%.2f slew_misses=%d cap_misses=%d" \
        $log_prefix $round $count [expr {$hold * 1e12}] [expr {$setup * 1e12}] $slews $loads]
    }
  }
  if {$hold >= $hold_target && $slews == 0 && $loads == 0} break
  if {$round > $rounds} {
    puts "$log_prefix hold, slew or load not met after $rounds rounds"
    break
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
  incr changed_total [llength $touched]
  global_route -end_incremental

  # Extraction runs in a process of its own, so the wires in memory keep the
  # router's patches, and only the nets of new, resized or moved cells lose
  # their wires and are routed again.
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  # The router works over the whole die even for a few nets, and its memory
  # grows with its threads: a level may route the round on fewer threads.
  if {[env_var_exists_and_non_empty ECO_ROUTE_THREADS]} {
    set_thread_count $::env(ECO_ROUTE_THREADS)
  }
  detailed_route {*}$route_args
  if {[env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
    set antenna_rounds 0
    while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
      repair_antennas
      detailed_route {*}$route_args
      incr antenna_rounds
    }
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  # The round's routed database; the next round's check extracts it.
  if {![design_is_routed]} {
    error "$log_prefix design has unrouted nets"
  }
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  set written 1
}

puts "$log_prefix cells changed=$changed_total swapped=$swapped_total"
if {!$written && $swapped_total > 0} {
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
} elseif {!$written} {
  file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_route.odb
}
