# ==============================================================================
# eco_setup.tcl : setup by threshold swap on the routed database
# ==============================================================================

# Hold repair keeps ECO_SETUP_MARGIN of setup, but routing itself can leave a
# few paths short of it. The cells on those paths move to the SLVT flavour of
# the same size, whose layout and pins are those of the RVT and LVT cells, so
# the routing stands as it is. The launching flop moves too; clock tree cells
# and the capturing flop keep their flavour.
# The database is read as the hold ECO wrote it and timed on that stage's
# SPEF. An extraction in this session would drop the router's patches from
# the database that is written back (29,907 V1 enclosure errors at sign-off).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty ECO_NAMES_TCL]} {
  source $::env(ECO_NAMES_TCL)
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}

set log_prefix   "eco_setup:"
set setup_target [expr {$::env(ECO_SETUP_MARGIN) * 1e-12}]
set hold_target  [expr {$::env(ECO_HOLD_ACCEPT) * 1e-12}]

proc corner_slack {corner delay} {
  set worst 1e30
  foreach path_end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
    set worst [expr {min($worst, [$path_end slack])}]
  }
  return $worst
}

source [file join [file dirname [file normalize [info script]]] eco_vt.tcl]

set swapped 0
set setup [corner_slack slow max]
puts [format "%s setup_ps=%.2f target_ps=%.1f" $log_prefix [expr {$setup * 1e12}] $::env(ECO_SETUP_MARGIN)]
for {set pass 1} {$pass <= 4 && $setup < $setup_target} {incr pass} {
  set cells [dict create]
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $setup_target] {
    # Pins run from the endpoint back to the launching flop's clock pin
    foreach pin [lrange [[$path_end path] pins] 1 end] {
      if {[string match */CLK [get_full_name $pin]]} break
      set cell [get_cells -of_objects $pin]
      dict set cells [get_full_name $cell] $cell
    }
  }
  set count 0
  foreach {name cell} $cells {
    set faster [faster_flavour [get_property $cell ref_name]]
    if {$faster eq ""} continue
    replace_cell $cell $faster
    incr count
  }
  incr swapped $count
  set setup [corner_slack slow max]
  puts [format "%s pass=%d swapped=%d setup_ps=%.2f" $log_prefix $pass $count [expr {$setup * 1e12}]]
  if {$count == 0} break
}

if {$swapped > 0} {
  set hold [expr {min([corner_slack fast min], [corner_slack slow min])}]
  puts [format "%s swaps=%d hold_ps=%.2f setup_ps=%.2f" $log_prefix $swapped \
    [expr {$hold * 1e12}] [expr {$setup * 1e12}]]
  if {$hold < $hold_target} {
    error "$log_prefix the threshold swaps took hold below $::env(ECO_HOLD_ACCEPT) ps"
  }
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
}
