# ==============================================================================
# eco_top.tcl : the top's hold ECO, with the scan inputs' allowance
# ==============================================================================

# The design is loaded here, and the ECO's own load_design then finds it
# loaded and leaves it as it is, with the allowance of port_hold.tcl on the
# clk_core scan inputs in every check and repair of its rounds. The ECO
# writes no SDC, so the SDC's values need no restoring.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TOP_FLOW)/../common/eco_vt.tcl
load_design [eco_hold_input $::env(ECO_ROUND)] 5_1_grt.sdc
source $::env(TOP_FLOW)/port_hold.tcl
top_port_hold_apply $::env(RESULTS_DIR)/5_1_grt.sdc
source $::env(TOP_FLOW)/../common/eco_hold.tcl
