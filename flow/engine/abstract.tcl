# ==============================================================================
# abstract.tcl : engine LEF and one corner's Liberty view
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "abstract: one corner per session, got '$corner'"
}

read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# write_timing_model folds a port's driving cell into every arc, which made
# the top read hold 23 ps better than flat timing. The view's SDC is the
# functional one without set_driving_cell.
set source [open $::env(ENGINE_SDC)]
set text [read $source]
close $source
set count [regsub -all -line {^set_driving_cell .*$} $text {} text]
if {$count != 1} {
  error "abstract: expected one set_driving_cell line in $::env(ENGINE_SDC), found $count"
}
file mkdir $::env(ENGINE_VIEW_DIR)
set view_sdc $::env(ENGINE_VIEW_DIR)/dtf_engine_view.sdc
set sink [open $view_sdc w]
puts $sink $text
close $sink

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# The top's tree supplies the source latency.
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $corner $::env(ENGINE_VIEW_DIR)/dtf_engine_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ENGINE_VIEW_DIR)/dtf_engine.lef
}
