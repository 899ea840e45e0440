# ==============================================================================
# config.mk : ORFS settings of the dtf_engine partition
# ==============================================================================

export ENGINE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT := $(abspath $(ENGINE_FLOW)/../..)
export COMMON_FLOW := $(PROJECT_ROOT)/flow/common

# ==============================================================================
# Design
# ==============================================================================
export PLATFORM         = asap7
export DESIGN_NAME      = dtf_engine
export DESIGN_NICKNAME  = dtf_engine

export VERILOG_FILES    = $(ENGINE_RTL)
export SDC_FILE         = $(PROJECT_ROOT)/constraints/dtf_engine_func.sdc
export ENGINE_SDC       = $(SDC_FILE)

# The functional SDC holds scan_en low for sign-off. The flow leaves it free,
# so that hold is repaired on the shift paths too.
export ENGINE_SCAN_FREE = 1

export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                          $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# ==============================================================================
# Corners
# ==============================================================================
export CORNER           = WC
export ASAP7_USE_VT     = LVT RVT SLVT
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Clock wires are estimated on M5, where the tree is routed, in place of the
# platform's average of 51 ohm/um.
export LAYER_PARASITICS_FILE = $(COMMON_FLOW)/parasitics.tcl

# ==============================================================================
# Synthesis
# ==============================================================================
# The area script maps for delay. With no adder map and no ABC pass inside
# synth it gave the fastest logic on ASAP7 at this size.
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS  = 998
export ABC_AREA                = 1
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc

# ==============================================================================
# Floorplan
# ==============================================================================
export ENGINE_UTILIZATION  = 52
export ENGINE_ASPECT       = 2
export ENGINE_MACRO_HALO   = 2
export MACRO_ROWS_HALO_X   = $(ENGINE_MACRO_HALO)
export MACRO_ROWS_HALO_Y   = $(ENGINE_MACRO_HALO)

export PRE_FLOORPLAN_TCL   = $(ENGINE_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(ENGINE_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(ENGINE_FLOW)/macros.tcl
export PDN_TCL             = $(ENGINE_FLOW)/pdn.tcl
export POST_PDN_TCL        = $(COMMON_FLOW)/check_supply.tcl

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6
export IO_PLACER_H         = M4
export IO_PLACER_V         = M5
export ENGINE_PIN_LAYER    = M5

# ==============================================================================
# Placement
# ==============================================================================
# The placer's own congestion estimate never met its target and took four
# minutes trying, while global routing of the same placement had no overflow.
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 0
export SCAN_CHAINS            = 4
export POST_GLOBAL_PLACE_TCL  = $(COMMON_FLOW)/scan_stitch.tcl

# Repair after placement and after global routing keeps a margin on slew and
# load, because a few buffer trees read over the 320 ps slew limit once
# extracted. Both stages' repair_design read these, so they sit in this
# section, whose stage key every later stage follows.
export SLEW_MARGIN           = 15
export CAP_MARGIN            = 15

# ==============================================================================
# Clock tree
# ==============================================================================
# The tree is repaired in POST_CTS_TCL, after the SRAM taps exist and the port
# budgets are read again against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(ENGINE_FLOW)/cts_pre.tcl
export POST_CTS_TCL           = $(ENGINE_FLOW)/cts_post.tcl
# SLVT tree buffers: with the LVT buffer the closest-hit engine's tree read
# 392 ps mean and 453 ps latest insertion at SS (run hit-index-3), over the
# 350 ps that the top's tree is planned around.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_SL
# Leaf nets whose farthest sink lies beyond this many um of the leaf buffer are
# split by flow/common/clock_leaf_split.tcl before the SRAM taps.
export CLOCK_LEAF_REACH       = 60
# Hold repair after the tree and at global route aims this far (ps) above
# zero. Flat timing across the hierarchy reads hold inside a block about 5 ps
# worse than the block alone. With 5 here, detailed routing took hold from
# global route's +5 ps to -4.10 ps at the hold ECO's first check in
# engine-route-6, and the ECO's round routed the engine again (81 minutes).
# With 15 the routed engine is meant to meet hold at that first check; at
# global route this placed 8,606 hold buffers in place of 3,638 and cost 1 ps
# of setup (engine-route-7, whose detailed route did not end).
export HOLD_SLACK_MARGIN      = 15

# SRAM clock pins lead the registers' mean arrival by this much (ps).
export ENGINE_MACRO_LEAD      = 60
export ENGINE_MACRO_TAP_CELL  = BUFx6f_ASAP7_75t_L

# Chains are put in order of falling clock arrival in steps of this size (ps).
export SCAN_ARRIVAL_STEP      = 2

# ==============================================================================
# Routing
# ==============================================================================
# Clock nets are routed on M4 to M6, and estimated on M5 until extraction.
export MIN_CLK_ROUTING_LAYER = M4


# ==============================================================================
# Hold ECO
# ==============================================================================
# Rounds of hold repair on the routed database with extracted parasitics, at
# both corners, until hold is met by ECO_HOLD_ACCEPT (ps). Each round routes
# the block again, which moved hold by up to 4 ps in the first round on the
# engine, so repair aims at a wider margin than it accepts.
export ECO_HOLD_MARGIN  = 10
export ECO_HOLD_ACCEPT  = 1
export ECO_SETUP_MARGIN = 5
export ECO_ROUNDS       = 2
export ECO_NAMES_TCL    = $(ENGINE_FLOW)/final_names.tcl

# ==============================================================================
# Finishing
# ==============================================================================
export PRE_FINAL_REPORT_TCL  = $(ENGINE_FLOW)/final_names.tcl
