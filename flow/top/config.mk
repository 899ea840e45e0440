# ==============================================================================
# config.mk : ORFS settings of the dtf_top level
# ==============================================================================

export TOP_FLOW     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT := $(abspath $(TOP_FLOW)/../..)
export COMMON_FLOW  := $(PROJECT_ROOT)/flow/common

# ==============================================================================
# Design
# ==============================================================================
export PLATFORM         = asap7
export DESIGN_NAME      = dtf_top
export DESIGN_NICKNAME  = dtf_top

export VERILOG_FILES    = $(TOP_RTL)
export SDC_FILE         = $(PROJECT_ROOT)/constraints/dtf_top_func.sdc

# SDC_FILE is unset after the floorplan, so the hooks read this name.
export TOP_SDC          = $(SDC_FILE)

# The SDC then leaves scan_en free, so that the flow buffers it and repairs
# the hold of the shift paths too (sign-off's modes hold it by case analysis).
export TOP_SCAN_FREE    = 1

# The engine is a hardened block, so its RTL is never synthesized here. Its
# Liberty is written for each corner, so no typical-only derate applies.
export ADDITIONAL_LEFS  = $(ENGINE_LEF)
export ADDITIONAL_LIBS  = $(ENGINE_LIB_SLOW)

# ==============================================================================
# Corners
# ==============================================================================
export CORNER           = WC
export ASAP7_USE_VT     = LVT RVT
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ENGINE_LIB_SLOW)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ENGINE_LIB_FAST)

# M8 and M9 need a resistance besides the clock wire setting.
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/layer_rc.tcl

# ==============================================================================
# Synthesis
# ==============================================================================
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export ABC_CLOCK_PERIOD_IN_PS = 998

# The stock adder map gives HAxp5 chains, which the resizer may not size
# (xp cells are barred) and so buffers stage by stage. ABC maps the adders.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 1

# ==============================================================================
# Floorplan
# ==============================================================================
# Strip, channel and margin widths in um. The die follows from them and the
# engine LEF.
export TOP_WEST_STRIP   = 50
export TOP_EAST_STRIP   = 34
export TOP_CHANNEL      = 12
export TOP_EDGE_MARGIN  = 9
export TOP_CORE_INSET   = 1.08

TOP_OUTLINE = $(shell $(PYTHON_EXE) $(TOP_FLOW)/die_area.py $(ENGINE_LEF) \
  $(TOP_WEST_STRIP) $(TOP_EAST_STRIP) $(TOP_CHANNEL) $(TOP_EDGE_MARGIN) $(TOP_CORE_INSET))
export DIE_AREA         = $(wordlist 1,4,$(TOP_OUTLINE))
export CORE_AREA        = $(wordlist 5,8,$(TOP_OUTLINE))

export FOOTPRINT_TCL       = $(TOP_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL  = $(TOP_FLOW)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/engines.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PRE_PDN_TCL         = $(TOP_FLOW)/check_constraints.tcl
export PDN_TCL             = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL        = $(COMMON_FLOW)/check_supply.tcl

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
export IO_PLACER_H         = M4
export IO_PLACER_V         = M5

# ==============================================================================
# Placement
# ==============================================================================
# The top's cells take under 3% of the area outside the engines, but at a
# density of 0.55 the placer packed the configuration table's read muxes in
# the spine beside column 0 to nearly full rows, and detailed routing stalled
# there in runs top-route-1 and -2. A low density spreads them into the west
# strip and along the spine. The detailed placer keeps a site free on each
# side of every cell, the hold buffers included, for pin access.
export PLACE_DENSITY          = 0.30
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(TOP_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(TOP_FLOW)/check_constraints.tcl

# Repair after placement and after global routing keeps a margin on slew and
# load (both stages' repair_design read these, so they sit in this section,
# whose stage key every later stage follows). 11 pins read up to 0.352 ns
# against 0.32 once extracted in top-route-4. With 15% the routed slews of
# top-route-6 came out up to 24% over the limit on long nets that detour round
# the engines, and the hold ECO took three rounds to clear 12 of them. With
# 30% one pin was still over at the hold ECO's first check in release 1.0,
# top-route-8 and top-route-13, and each took a round; with 40% top-route-14
# had none.
export SLEW_MARGIN            = 40
export CAP_MARGIN             = 15

# ==============================================================================
# Clock tree
# ==============================================================================
# The engines are taken off the tree and get a branch of their own after it.
# The tree then holds only registers and clock gates, which the builder
# balances as one tree when it ignores insertion delay. Leaf clusters of 12
# registers within 25 um keep the leaf loads even along the thin spine.
export TOP_CLOCK_CELL         = BUFx12_ASAP7_75t_L
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -buf_list $(TOP_CLOCK_CELL) -no_insertion_delay \
                                -sink_clustering_size 12 -sink_clustering_max_diameter 25
# A register further than this (um) from its leaf buffer moves to a leaf
# buffer under the same gate that is at most half as far (leaf_rehome.tcl).
export TOP_LEAF_REACH         = 30
# A leaf buffer further than this (um) from its branch buffer is hung on the
# nearest branch buffer of the same level (leaf_rehome.tcl). The H-tree along
# the spine puts leaves up to 141 um from their branch.
export TOP_LEAF_PARENT_REACH  = 200
export PRE_CTS_TCL            = $(TOP_FLOW)/cts_pre.tcl
export POST_CTS_TCL           = $(TOP_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Hold repair after the tree and at global route aims this far (ps) above
# zero. Extraction after detailed routing took 15.6 to 21.4 ps of hold from
# global route's estimate with 10 here (then -6.19 ps at the hold ECO's first
# check in top-route-13, -7.76 in release 1.0, -11.42 in top-route-8), and
# each ECO round routes the whole top again (53 minutes in top-route-13).
# With 20, top-route-14's first check found one endpoint under +10 ps
# (-3.50 ps, a gearbox scan input), from a worst of +15.2 ps at global
# route: repair falls about 5 ps short of its margin. Endpoint by endpoint at
# FF, routing took up to 20.3 ps from global route's estimate on that top
# (99% of endpoints under 7.2 ps; make top-hold-loss). With 30, the tree
# stage's hold repair stopped at its buffer limit (RSZ-0060 after 5,982
# buffers, with u_link_gearbox.capture_data[265] held at +3.5 ps), so the
# margin stays at 20.
export HOLD_SLACK_MARGIN      = 20
# Setup repair after the tree and at global route aims this far (ps) above
# zero. It is set in those stages' hooks (cts_post.tcl, fastroute.tcl), so
# that floorplan and placement repair stay at the flow's zero. With no
# margin, global route left the die-wide path from the core reset
# synchroniser to the output merger's synchronous resets at +2.1 ps, and it
# read -11.0 ps once routed and extracted (13 ps lost).
export TOP_SETUP_REPAIR_MARGIN = 25

# The top's chains are put in order of falling clock arrival in steps of
# this size (ps) after the tree (scan_reorder.tcl).
export SCAN_ARRIVAL_STEP      = 4

# The configuration table's clock gates tap the tree where the skew over all
# registers at TOP_SKEW_CORNER is least, within this distance (um) of the
# gates (gate_balance.tcl).
export TOP_GATE_REACH         = 400
export TOP_SKEW_CORNER        = slow
# The leaves of the registers that launch into these ports get clock buffers
# ahead of them until those registers lie within half a buffer of the mean
# arrival plus this lead (ps) at TOP_SKEW_CORNER on placement estimates, at
# most TOP_PORT_LEAF_BUFFERS (port_leaves.tcl). The lead keeps them off the
# early side, where routing had moved them a further 2.4 ps.
export TOP_PORT_LEAF_PORTS    = trk_data* trk_valid trk_eoe
export TOP_PORT_LEAF_LEAD     = 15
export TOP_PORT_LEAF_BUFFERS  = 4

# Each leaf buffer further than TOP_LEAF_CENTRE um from the centre of its
# registers moves there, and each leaf whose registers' mean arrival lies more
# than TOP_LEAF_WINDOW ps before the latest leaf's at TOP_SKEW_CORNER gets
# clock buffers ahead of it, at most TOP_LEAF_BUFFERS (leaf_balance.tcl). In
# run hit-index-1 the skew among the top's registers grew from 101.7 ps at
# the tree stage (SS, placement estimate) to 123.7 ps once routed, so the
# window is kept well under the limit of 100 ps.
export TOP_LEAF_CENTRE        = 8
export TOP_LEAF_WINDOW        = 50
export TOP_LEAF_BUFFERS       = 4

# Repeater pitch (um) of the engine branch's trunk along the spine
export TOP_ENGINE_REPEATER    = 100

# Root delays are set at the corner where hold binds, on placement estimates.
# The leads (ps) are the arrival of the top registers that meet the engines
# after the engines' flops, and of the link registers after the gearbox's core
# flops. With the gates balanced, a lead of 100 ps at the tree came out as
# 86 ps at global route, and the crossing lost its setup slack to it (+2.3 ps
# at SS). The link lead is set 20 ps above the 30 ps wanted there.
export TOP_BALANCE_CORNER     = fast
export TOP_ENGINE_LEAD        = 40
export TOP_LINK_LEAD          = 50

# ==============================================================================
# Global route
# ==============================================================================
# Signals route on M2 to M7 (Floorplan) and clocks on M5 to M7. M8 and M9
# carry only the power mesh.
# With M4 allowed, global route put about half of the engine branch's root
# and pair nets on M4, and the engines' clock pins came out about 48 ps later
# than the tree stage's estimate on M5, which took the hold margin across the
# engines' edges from +17.5 to +5.2 ps at FF.
# The floorplan stores the platform's layer settings, so the global route's
# own capacity settings are made again before it runs.
export MIN_CLK_ROUTING_LAYER  = M5
export PRE_GLOBAL_ROUTE_TCL   = $(TOP_FLOW)/fastroute.tcl
export POST_GLOBAL_ROUTE_TCL  = $(TOP_FLOW)/grt_post.tcl
# Repair at global route runs in grt_post.tcl, with a full route after each
# repair in place of the stock incremental one.
export SKIP_INCREMENTAL_REPAIR = 1
# Hold allowance (ps) on the clk_core scan inputs, added to HOLD_SLACK_MARGIN
# while global route's repair runs and to the whole hold ECO (port_hold.tcl).
# Flat timing counts their budgets from the mean arrival over every register,
# the engines' included, which came 13.8 ps earlier than the top's own mean
# at FF in the recording run of release 1.1, and the ECO read scan_in[32]
# 4.7 ps better than sign-off did (ECO at least +11.21 ps, sign-off +6.5 ps,
# flat -7.33 ps). 25 covers both, with 6.5 ps for another tree.
export TOP_PORT_HOLD_ALLOWANCE = 25


# ==============================================================================
# Detailed route
# ==============================================================================
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ==============================================================================
# Hold ECO
# ==============================================================================
# Rounds of hold repair on the routed database with extracted parasitics, at
# both corners, until hold is met by ECO_HOLD_ACCEPT (ps). Each round routes
# the block again, which moved hold by up to 4 ps in the first round on the
# engine, so repair aims at a wider margin than it accepts. A trial top took
# three rounds to clear the slew of long wires whose route detours round the
# engines, which repair_design cannot see on the new nets' estimates
# (4, 2 and 1 pins over at the checks before rounds 1, 2 and after 2).
export ECO_HOLD_MARGIN  = 10
export ECO_HOLD_ACCEPT  = 1
export ECO_SETUP_MARGIN = 5
# On extracted parasitics the ECO's slew repair keeps the margin of
# top-route-6 (15%). With global route's 30% the first round of top-route-8
# buffered 103 nets for one pin over the limit, the next check found 6 new
# misses, and the ECO took three rounds (102 minutes).
export ECO_SLEW_MARGIN  = 15
export ECO_CAP_MARGIN   = 15
export ECO_ROUNDS       = 3

# ==============================================================================
# Finishing
# ==============================================================================
export POST_FINAL_REPORT_TCL  = $(TOP_FLOW)/final_post.tcl
