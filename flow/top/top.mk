# ==============================================================================
# top.mk : dtf_top flow targets
# ==============================================================================

TOP_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW    := $(TOP_ROOT)/flow/top
TOP_WORK    ?= $(TOP_ROOT)/build/top
TOP_CPUS    ?= 1-14
TOP_THREADS ?= 14

TOP_STAMP    = $(TOP_WORK)/stamp
TOP_RESULTS  = $(TOP_WORK)/results/asap7/dtf_top/base
TOP_REPORTS  = $(TOP_WORK)/reports/asap7/dtf_top/base
TOP_LOGS     = $(TOP_WORK)/logs/asap7/dtf_top/base

# ==============================================================================
# Inputs
# ==============================================================================
TOP_RTL ?= $(addprefix $(TOP_ROOT)/rtl/, \
  dtf_pkg.sv \
  dtf_reset_sync.sv \
  dtf_clock_gate.sv \
  dtf_link_gearbox.sv \
  dtf_sector_router.sv \
  dtf_config_decoder.sv \
  dtf_spine_tap.sv \
  dtf_output_merger.sv \
  dtf_top.sv)

# The routed engine's views, written by make engine-views.
ENGINE_VIEWS    ?= $(TOP_ROOT)/build/engine/views
ENGINE_LEF      ?= $(ENGINE_VIEWS)/dtf_engine.lef
ENGINE_LIB_SLOW ?= $(ENGINE_VIEWS)/dtf_engine_slow.lib
ENGINE_LIB_FAST ?= $(ENGINE_VIEWS)/dtf_engine_fast.lib

TOP_FUNC_SDC  = $(TOP_ROOT)/constraints/dtf_top_func.sdc
TOP_SHIFT_SDC = $(TOP_ROOT)/constraints/dtf_top_shift.sdc

# The SDC sources signoff's port budget procedures.
TOP_SIGNOFF_SDC = /opt/signoff/sdc.tcl

# The top's GDS merges the routed engine's. Before the engine is routed, a run
# may set TOP_GDS_ALLOW_EMPTY = dtf_engine, and its GDS then holds no engine
# layout. That GDS is incomplete and serves layout checks of the top alone.
ENGINE_GDS          ?= $(TOP_ROOT)/build/engine/results/asap7/dtf_engine/base/6_final.gds
TOP_GDS_ALLOW_EMPTY ?=

ifeq ($(TOP_GDS_ALLOW_EMPTY),)
TOP_GDS_ARGS   = ADDITIONAL_GDS=$(ENGINE_GDS)
TOP_GDS_INPUTS = $(ENGINE_GDS)
else
TOP_GDS_ARGS   = GDS_ALLOW_EMPTY='$(TOP_GDS_ALLOW_EMPTY)'
TOP_GDS_INPUTS =
endif

# The platform sets DONT_USE_CELLS itself, so only the command line wins.
# DFFHQx4 and DFFHQNx4 have no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFHQNx4_ASAP7*

TOP_ORFS = taskset -c $(TOP_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_FLOW)/config.mk \
  WORK_HOME=$(TOP_WORK) \
  TOP_RTL="$(TOP_RTL)" \
  ENGINE_LEF=$(ENGINE_LEF) \
  ENGINE_LIB_SLOW=$(ENGINE_LIB_SLOW) \
  ENGINE_LIB_FAST=$(ENGINE_LIB_FAST) \
  DONT_USE_CELLS="$(TOP_DONT_USE)" \
  NUM_CORES=$(TOP_THREADS)

TOP_STAGE_KEY = $(PYTHON_EXE) $(TOP_ROOT)/flow/common/stage_key.py

# Each stage logs its wall time at the thread count in use.
TOP_TIMED = @start=$$(date +%s); $(1) && \
  echo "$(2): $$(( $$(date +%s) - start )) s at $(TOP_THREADS) threads" | tee -a $(TOP_WORK)/stage_times.txt

# ==============================================================================
# Engine views
# ==============================================================================
# The abstract is written from a copy of the engine's database, one corner in
# each session, because a session with both corners gives the fast view the
# slow clock-to-output. The typical view serves sign-off only.
ENGINE_BUILD       ?= $(TOP_ROOT)/build/engine/results/asap7/dtf_engine/base
TOP_ENGINE_WORK     = $(TOP_ROOT)/build/top_engine
TOP_ENGINE_RESULTS  = $(TOP_ENGINE_WORK)/results/asap7/dtf_engine/base

TOP_ENGINE_ORFS = taskset -c $(TOP_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_ROOT)/flow/engine/config.mk \
  WORK_HOME=$(TOP_ENGINE_WORK) \
  NUM_CORES=$(TOP_THREADS)

# Until the engine is routed, its views come from the placed engine with a
# clock tree built on a copy. Timing repair is skipped there because its hold
# repair on the scan inputs did not converge; the views are estimates.
# Views named by ENGINE_VIEWS elsewhere are taken as they stand, so a top run
# on them never rebuilds the engine.
ENGINE_PLACED = $(ENGINE_STAMP)/place.done

ifeq ($(ENGINE_VIEWS),$(TOP_ENGINE_RESULTS))
$(ENGINE_LIB_SLOW): $(ENGINE_PLACED)
	rm -rf $(TOP_ENGINE_WORK)
	mkdir -p $(TOP_ENGINE_RESULTS)
	cp $(ENGINE_BUILD)/3_place.odb $(ENGINE_BUILD)/3_place.sdc $(TOP_ENGINE_RESULTS)/
	mkdir -p $(TOP_ENGINE_WORK)/reports/asap7/dtf_engine/base
	cp $(TOP_ROOT)/$(ENGINE_REPORTS)/scan_chains.txt $(TOP_ENGINE_WORK)/reports/asap7/dtf_engine/base/
	$(TOP_ENGINE_ORFS) ENGINE_RTL="$(abspath $(ENGINE_RTL))" SKIP_CTS_REPAIR_TIMING=1 do-cts
	$(TOP_ENGINE_ORFS) ABSTRACT_SOURCE=4_cts CORNERS=slow do-generate_abstract
	$(TOP_ENGINE_ORFS) ABSTRACT_SOURCE=4_cts CORNERS=fast do-generate_abstract
	$(TOP_ENGINE_ORFS) ABSTRACT_SOURCE=4_cts CORNERS=typ 'TYP_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' do-generate_abstract

.PHONY: engine-abstract
engine-abstract: $(ENGINE_LIB_SLOW)

$(ENGINE_LEF) $(ENGINE_LIB_FAST): $(ENGINE_LIB_SLOW)
else ifeq ($(ENGINE_VIEWS),$(TOP_ROOT)/build/engine/views)
$(ENGINE_LIB_SLOW) $(ENGINE_LIB_FAST) $(ENGINE_LEF): | $(ENGINE_STAMP)/views.done
endif

# ==============================================================================
# Stage keys
# ==============================================================================
TOP_SYNTH_INPUTS = $(TOP_RTL) $(TOP_FUNC_SDC) $(ENGINE_LIB_SLOW)

TOP_FLOORPLAN_INPUTS = \
  $(TOP_FUNC_SDC) \
  $(ENGINE_LEF) \
  $(ENGINE_LIB_SLOW) \
  $(ENGINE_LIB_FAST) \
  $(TOP_FLOW)/die_area.py \
  $(TOP_FLOW)/pins.tcl \
  $(TOP_FLOW)/scan_replace.tcl \
  $(TOP_FLOW)/engines.tcl \
  $(TOP_FLOW)/check_constraints.tcl \
  $(TOP_FLOW)/pdn.tcl \
  $(TOP_FLOW)/power_sources.tcl \
  $(TOP_FLOW)/layer_rc.tcl \
  $(TOP_ROOT)/flow/common/check_supply.tcl \
  $(TOP_ROOT)/flow/common/parasitics.tcl

TOP_PLACE_INPUTS = \
  $(TOP_FUNC_SDC) \
  $(TOP_FLOW)/scan_stitch.tcl \
  $(TOP_FLOW)/check_constraints.tcl

TOP_REPORT_INPUTS = \
  $(TOP_SHIFT_SDC) \
  $(TOP_FLOW)/place_report.tcl \
  $(TOP_FLOW)/spine_taps.tcl \
  $(TOP_FLOW)/place_image.tcl \
  $(TOP_FLOW)/shrink_png.py \
  $(TOP_ROOT)/flow/common/check_constraints.tcl

.PHONY: top-force
top-force:

$(TOP_STAMP)/synth.key: top-force $(ENGINE_LIB_SLOW)
	@$(TOP_STAGE_KEY) $@ --config $(TOP_FLOW)/config.mk --sections Design Corners Synthesis \
	  --files $(TOP_SYNTH_INPUTS) --text '$(TOP_DONT_USE)'

$(TOP_STAMP)/floorplan.key: top-force $(ENGINE_LIB_SLOW)
	@$(TOP_STAGE_KEY) $@ --config $(TOP_FLOW)/config.mk --sections Design Corners Floorplan \
	  --files $(TOP_FLOORPLAN_INPUTS)

$(TOP_STAMP)/place.key: top-force $(ENGINE_LIB_SLOW)
	@$(TOP_STAGE_KEY) $@ --config $(TOP_FLOW)/config.mk --sections Design Corners Placement \
	  --files $(TOP_PLACE_INPUTS)

$(TOP_STAMP)/report.key: top-force
	@$(TOP_STAGE_KEY) $@ --files $(TOP_REPORT_INPUTS)

TOP_CTS_INPUTS = \
  $(TOP_FUNC_SDC) \
  $(TOP_FLOW)/cts_pre.tcl \
  $(TOP_FLOW)/cts_post.tcl \
  $(TOP_FLOW)/leaf_rehome.tcl \
  $(TOP_FLOW)/gate_balance.tcl \
  $(TOP_FLOW)/leaf_balance.tcl \
  $(TOP_FLOW)/port_leaves.tcl \
  $(TOP_FLOW)/scan_reorder.tcl \
  $(TOP_ROOT)/flow/common/scan_reorder.tcl \
  $(TOP_FLOW)/clock_balance.tcl \
  $(TOP_FLOW)/clock_report.tcl \
  $(TOP_FLOW)/timing_report.tcl \
  $(TOP_SIGNOFF_SDC)

TOP_GRT_INPUTS = \
  $(TOP_FLOW)/fastroute.tcl \
  $(TOP_FLOW)/grt_post.tcl \
  $(TOP_FLOW)/port_hold.tcl \
  $(TOP_FLOW)/clock_balance.tcl \
  $(TOP_FLOW)/clock_report.tcl \
  $(TOP_FLOW)/timing_report.tcl

TOP_FINAL_INPUTS = \
  $(TOP_FLOW)/final_post.tcl \
  $(TOP_FLOW)/layer_rc.tcl \
  $(TOP_FLOW)/clock_balance.tcl \
  $(TOP_FLOW)/clock_report.tcl \
  $(TOP_FLOW)/timing_report.tcl

$(TOP_STAMP)/cts.key: top-force $(ENGINE_LIB_SLOW)
	@$(TOP_STAGE_KEY) $@ --config $(TOP_FLOW)/config.mk --sections Design Corners "Clock tree" \
	  --files $(TOP_CTS_INPUTS)

$(TOP_STAMP)/grt.key: top-force
	@$(TOP_STAGE_KEY) $@ --config $(TOP_FLOW)/config.mk --sections Design Corners "Global route" \
	  --files $(TOP_GRT_INPUTS)

$(TOP_STAMP)/route.key: top-force
	@$(TOP_STAGE_KEY) $@ --config $(TOP_FLOW)/config.mk --sections Design Corners "Detailed route"

$(TOP_STAMP)/eco.key: top-force
	@$(TOP_STAGE_KEY) $@ --config $(TOP_FLOW)/config.mk --sections Design Corners "Hold ECO" \
	  --files $(TOP_ROOT)/flow/common/eco_hold.tcl $(TOP_ROOT)/flow/common/eco_extract.tcl \
	  $(TOP_ROOT)/flow/common/eco_route.tcl $(TOP_ROOT)/flow/common/eco_route_step.tcl $(TOP_ROOT)/flow/common/eco_route_check.tcl $(TOP_ROOT)/flow/common/route_drc.tcl $(TOP_ROOT)/flow/common/eco_held_wires.tcl $(TOP_ROOT)/flow/common/eco_vt.tcl $(TOP_FLOW)/layer_rc.tcl \
	  $(TOP_FLOW)/eco_top.tcl $(TOP_FLOW)/port_hold.tcl

$(TOP_STAMP)/final.key: top-force
	@$(TOP_STAGE_KEY) $@ --config $(TOP_FLOW)/config.mk --sections Design Corners Finishing \
	  --files $(TOP_FINAL_INPUTS)

$(TOP_STAMP)/gds.key: top-force
	@$(TOP_STAGE_KEY) $@ --text '$(TOP_GDS_ARGS)' --files $(TOP_GDS_INPUTS)

# ==============================================================================
# Stages
# ==============================================================================
$(TOP_STAMP)/synth.done: $(TOP_STAMP)/synth.key $(ENGINE_LIB_SLOW)
	$(call TOP_TIMED,$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth,synth)
	$(PYTHON_EXE) $(TOP_FLOW)/cell_count.py $(TOP_REPORTS)/synth_stat.txt | tee $(TOP_REPORTS)/top_cells.txt
	touch $@

# signoff reads the bump feed points from signoff/dtf_top_power.toml, a copy
# of what power_sources.tcl writes. The stage fails when the two differ;
# make top-power-sources then writes the copy again.
TOP_POWER_TOML = $(TOP_ROOT)/signoff/dtf_top_power.toml

$(TOP_STAMP)/floorplan.done: $(TOP_STAMP)/floorplan.key $(TOP_STAMP)/synth.done
	$(call TOP_TIMED,$(TOP_ORFS) do-floorplan,floorplan)
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/power_sources.tcl RUN_LOG_NAME_STEM=2_power_sources
	@grep -v '^#' $(TOP_POWER_TOML) | cmp -s - $(TOP_RESULTS)/power_sources.toml || \
	  { echo "$(TOP_POWER_TOML) differs from the floorplan's feed points: make top-power-sources"; exit 1; }
	touch $@

.PHONY: top-power-sources
top-power-sources:
	{ echo "# Generated by 'make top-power-sources' from the feed points that"; \
	  echo "# flow/top/power_sources.tcl writes after the floorplan. Do not edit."; \
	  cat $(TOP_RESULTS)/power_sources.toml; } > $(TOP_POWER_TOML)

$(TOP_STAMP)/place.done: $(TOP_STAMP)/place.key $(TOP_STAMP)/floorplan.done
	$(call TOP_TIMED,$(TOP_ORFS) do-place,place)
	touch $@

# The shift mode is checked apart from the flow, which runs the functional SDC.
# The picture needs the GUI, which draws offscreen without a display.
$(TOP_STAMP)/report.done: $(TOP_STAMP)/report.key $(TOP_STAMP)/place.done
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/place_report.tcl RUN_LOG_NAME_STEM=3_report_place
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/common/check_constraints.tcl \
	  RUN_LOG_NAME_STEM=3_check_shift \
	  CHECK_ODB=$(TOP_RESULTS)/3_place.odb CHECK_SDC=$(TOP_SHIFT_SDC)
	$(PYTHON_EXE) $(TOP_ROOT)/flow/common/check_sta_log.py $(TOP_LOGS)/3_check_shift.log
	TOP_PLACED_DB=$(TOP_RESULTS)/3_place.odb TOP_IMAGE=$(TOP_REPORTS)/dtf_top_place.png \
	  QT_QPA_PLATFORM=offscreen taskset -c $(TOP_CPUS) openroad -gui -no_init $(TOP_FLOW)/place_image.tcl
	$(PYTHON_EXE) $(TOP_FLOW)/shrink_png.py $(TOP_REPORTS)/dtf_top_place.png 3
	touch $@

$(TOP_STAMP)/cts.done: $(TOP_STAMP)/cts.key $(TOP_STAMP)/place.done
	$(call TOP_TIMED,$(TOP_ORFS) do-cts,cts)
	touch $@

$(TOP_STAMP)/grt.done: $(TOP_STAMP)/grt.key $(TOP_STAMP)/cts.done
	$(call TOP_TIMED,$(TOP_ORFS) do-5_1_grt,grt)
	touch $@

# Detailed route, antenna repair and filler cells
$(TOP_STAMP)/route.done: $(TOP_STAMP)/route.key $(TOP_STAMP)/grt.done
	$(call TOP_TIMED,$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,route)
	touch $@

# Hold repair rounds on the routed database, which becomes 5_route.odb
$(TOP_STAMP)/eco.done: $(TOP_STAMP)/eco.key $(TOP_STAMP)/route.done
	$(call TOP_TIMED,$(call ECO_ROUNDS_RUN,$(TOP_ORFS),$(TOP_RESULTS),$(TOP_FLOW)/eco_top.tcl),eco)
	touch $@

# The final report writes 6_final.v, 6_final.def and 6_final.spef.
$(TOP_STAMP)/final.done: $(TOP_STAMP)/final.key $(TOP_STAMP)/eco.done
	$(call TOP_TIMED,$(TOP_ORFS) do-finish,final)
	touch $@

$(TOP_STAMP)/gds.done: $(TOP_STAMP)/gds.key $(TOP_STAMP)/final.done $(TOP_GDS_INPUTS)
	$(call TOP_TIMED,$(TOP_ORFS) $(TOP_GDS_ARGS) do-gds,gds)
	touch $@

.PHONY: top-synth top-floorplan top-place top-report top-cts top-grt top-route top-eco top-final top-gds
.PHONY: top-times top-clean
top-synth: $(TOP_STAMP)/synth.done
top-floorplan: $(TOP_STAMP)/floorplan.done
top-place: $(TOP_STAMP)/place.done
top-report: $(TOP_STAMP)/report.done
top-cts: $(TOP_STAMP)/cts.done
top-grt: $(TOP_STAMP)/grt.done
top-route: $(TOP_STAMP)/route.done
top-eco: $(TOP_STAMP)/eco.done
top-final: $(TOP_STAMP)/final.done
top-gds: $(TOP_STAMP)/gds.done

top-times:
	$(PYTHON_EXE) $(FLOW_HOME)/util/genElapsedTime.py -d $(TOP_LOGS)

top-clean:
	rm -rf $(TOP_WORK)

# ==============================================================================
# Hold buffers by endpoint group
# ==============================================================================
# Reads the routed top at each corner in a session of its own, on one core
# beside other runs. TOP_HOLD_RUN names the run whose database is read.
TOP_HOLD_WORK ?= $(TOP_ROOT)/build/h_hold
TOP_HOLD_RUN  ?= top-route-4

TOP_HOLD_CPUS ?= 10
TOP_HOLD_ORFS = taskset -c $(TOP_HOLD_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_FLOW)/config.mk \
  WORK_HOME=$(TOP_HOLD_WORK) \
  ENGINE_LEF=$(ENGINE_LEF) \
  ENGINE_LIB_SLOW=$(ENGINE_LIB_SLOW) \
  ENGINE_LIB_FAST=$(ENGINE_LIB_FAST) \
  NUM_CORES=1

.PHONY: top-hold-groups
top-hold-groups: $(addprefix $(TOP_RESULTS)/6_final.,odb sdc spef)
	for corner in fast slow; do \
	  $(TOP_HOLD_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/hold_groups.tcl RUN_LOG_NAME_STEM=hold_groups_$$corner \
	    CORNERS=$$corner TOP_HOLD_RESULTS=$(TOP_RESULTS) \
	    TOP_HOLD_REPORT=$(TOP_HOLD_WORK)/hold_groups_$$corner.txt || exit 1; \
	done
	{ echo "# Generated by 'make top-hold-groups' (flow/top/hold_groups.tcl) from the"; \
	  echo "# routed top of run $(TOP_HOLD_RUN). Do not edit."; \
	  echo; cat $(TOP_HOLD_WORK)/hold_groups_fast.txt; \
	  echo; cat $(TOP_HOLD_WORK)/hold_groups_slow.txt; } > $(TOP_HOLD_WORK)/hold_groups.txt
	cp $(TOP_HOLD_WORK)/hold_groups.txt $(TOP_ROOT)/runs/top-hold-groups.txt

# ==============================================================================
# Hold slack that routing takes from global route's estimate
# ==============================================================================
# Both stages of one top, read on one core beside other runs; the summary
# goes to build/h_hold/hold_loss.txt.
.PHONY: top-hold-loss
top-hold-loss: $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_4_eco.spef
	mkdir -p $(TOP_HOLD_WORK)
	for stage in grt route; do \
	  $(TOP_HOLD_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/hold_loss.tcl RUN_LOG_NAME_STEM=hold_loss_$$stage \
	    WORK_HOME=$(TOP_WORK) TOP_LOSS_STAGE=$$stage TOP_LOSS_REPORT=$(TOP_HOLD_WORK)/hold_loss_$$stage.txt || exit 1; \
	done
	$(PYTHON_EXE) $(TOP_FLOW)/hold_loss.py $(TOP_HOLD_WORK)/hold_loss_grt.txt $(TOP_HOLD_WORK)/hold_loss_route.txt \
	  | tee $(TOP_HOLD_WORK)/hold_loss.txt
