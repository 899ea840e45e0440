# ==============================================================================
# dtf_top_func.sdc : functional mode of the top level
# ==============================================================================

set core_period 998
set link_period 1996

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
# Both clocks come from one PLL with rising edges aligned, so every crossing
# between them is timed as a synchronous path.
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_link -period $link_period [get_ports clk_link]

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 60 [get_clocks clk_link]
set_clock_uncertainty -hold  8  [get_clocks {clk_core clk_link}]

# Transfers between the domains carry the link clock's jitter.
set_clock_uncertainty -setup 60 -from [get_clocks clk_link] -to [get_clocks clk_core]
set_clock_uncertainty -setup 60 -from [get_clocks clk_core] -to [get_clocks clk_link]
set_clock_uncertainty -hold  8  -from [get_clocks clk_link] -to [get_clocks clk_core]
set_clock_uncertainty -hold  8  -from [get_clocks clk_core] -to [get_clocks clk_link]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# The flow sets TOP_SCAN_FREE to leave scan_en free, so that it buffers the
# enable and times and repairs the shift paths in this mode as well.
if {![info exists ::env(TOP_SCAN_FREE)] || !$::env(TOP_SCAN_FREE)} {
  # Scan shift is off in functional operation.
  set_case_analysis 0 [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Link interface
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set link_outside [at_mean_arrival clk_link]
set core_outside [at_mean_arrival clk_core]

set link_inputs [get_ports {lnk_valid* lnk_data*}]
set_input_delay {*}$link_outside -max 900 $link_inputs
set_input_delay {*}$link_outside -min 0   $link_inputs

# ------------------------------------------------------------------------------
# Track interface
# ------------------------------------------------------------------------------
set track_outputs [get_ports trk_*]
set_output_delay {*}$core_outside -max 550 $track_outputs
set_output_delay {*}$core_outside -min 0   $track_outputs

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------
# Chain 34 belongs to the link domain and every other chain to the core.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 34} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

set core_inputs [get_ports [concat scan_en $core_scan_in]]
set_input_delay {*}$core_outside -max 900 $core_inputs
set_input_delay {*}$core_outside -min 0   $core_inputs

set core_outputs [get_ports $core_scan_out]
set_output_delay {*}$core_outside -max 550 $core_outputs
set_output_delay {*}$core_outside -min 0   $core_outputs

set_input_delay  {*}$link_outside -max 900 [get_ports {scan_in[34]}]
set_input_delay  {*}$link_outside -min 0   [get_ports {scan_in[34]}]
set_output_delay {*}$link_outside -max 550 [get_ports {scan_out[34]}]
set_output_delay {*}$link_outside -min 0   [get_ports {scan_out[34]}]

# With scan_en low a chain input reaches only scan data pins, which the flops
# ignore. Its setup is timed in the shift mode and its hold check stays.
set_false_path -setup -from [get_ports scan_in*]
# A chain output is not sampled in functional operation. Its setup is timed in
# the shift mode and its hold check stays.
set_false_path -setup -to [get_ports scan_out*]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_link 0 [get_ports rst_link_n]

# rst_core_n is asynchronous and reaches only the first stage of its
# synchronizer, so the wire is bounded instead of timed against a clock edge.
set_max_delay 500 -ignore_clock_latency -from [get_ports rst_core_n]
# rst_core_n has no hold relation to clk_core, being asynchronous.
set_false_path -hold -from [get_ports rst_core_n]

# rst_link_n is asynchronous and reaches only the first stage of its
# synchronizer, so the wire is bounded instead of timed against a clock edge.
set_max_delay 500 -ignore_clock_latency -from [get_ports rst_link_n]
# rst_link_n has no hold relation to clk_link, being asynchronous.
set_false_path -hold -from [get_ports rst_link_n]
