# ==============================================================================
# Makefile : build entry points of the track finder
# ==============================================================================

FLOW_HOME   ?= /opt/orfs/flow
PYTHON_EXE  ?= /opt/eda/bin/python3
NUM_CORES   := 14
ENGINE_CPUS ?= 0-13

export FLOW_HOME PYTHON_EXE

.PHONY: FORCE
FORCE:

# ==============================================================================
# dtf_engine partition
# ==============================================================================
ENGINE_RTL ?= $(addprefix rtl/, \
  dtf_pkg.sv \
  dtf_engine.sv \
  dtf_write_path.sv \
  dtf_seed_queue.sv \
  dtf_hypothesis_table.sv \
  dtf_layer_unit.sv \
  dtf_select_copy.sv \
  dtf_layer_ram.sv \
  dtf_chi2_select.sv \
  dtf_result_buffer.sv \
  dtf_sram_256x64.sv \
  dtf_sram_128x64.sv \
  dtf_clock_gate.sv)

ENGINE_WORK    ?= build/engine
ENGINE_CONFIG  := flow/engine/config.mk
ENGINE_STAMP    = $(ENGINE_WORK)/stamp
ENGINE_RESULTS  = $(ENGINE_WORK)/results/asap7/dtf_engine/base
ENGINE_LOGS     = $(ENGINE_WORK)/logs/asap7/dtf_engine/base
ENGINE_REPORTS  = $(ENGINE_WORK)/reports/asap7/dtf_engine/base

# The platform sets DONT_USE_CELLS itself, so only the command line wins.
# DFFHQx4 has no scan twin. SDF and ICG cells stay usable by the resizer.
ENGINE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFHQNx4_ASAP7*

ENGINE_ORFS = taskset -c $(ENGINE_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(ENGINE_CONFIG) \
  WORK_HOME=$(abspath $(ENGINE_WORK)) \
  ENGINE_RTL="$(abspath $(ENGINE_RTL))" \
  DONT_USE_CELLS="$(ENGINE_DONT_USE)" \
  NUM_CORES=$(NUM_CORES)

STAGE_KEY = $(PYTHON_EXE) flow/common/stage_key.py

# ------------------------------------------------------------------------------
# Stage keys
# ------------------------------------------------------------------------------
ENGINE_SYNTH_INPUTS = $(ENGINE_RTL) constraints/dtf_engine_func.sdc

ENGINE_FLOORPLAN_INPUTS = \
  constraints/dtf_engine_func.sdc \
  flow/engine/floorplan.tcl \
  flow/engine/pins.tcl \
  flow/engine/macros.tcl \
  flow/engine/pdn.tcl \
  flow/common/scan_replace.tcl \
  flow/common/pin_row.tcl \
  flow/common/check_supply.tcl \
  flow/common/parasitics.tcl

ENGINE_PLACE_INPUTS = \
  constraints/dtf_engine_func.sdc \
  flow/common/scan_stitch.tcl \
  flow/common/parasitics.tcl

$(ENGINE_STAMP)/synth.key: FORCE
	@$(STAGE_KEY) $@ --config $(ENGINE_CONFIG) --sections Design Corners Synthesis \
	  --files $(ENGINE_SYNTH_INPUTS) --text '$(ENGINE_DONT_USE)'

$(ENGINE_STAMP)/floorplan.key: FORCE
	@$(STAGE_KEY) $@ --config $(ENGINE_CONFIG) --sections Design Corners Floorplan \
	  --files $(ENGINE_FLOORPLAN_INPUTS)

$(ENGINE_STAMP)/place.key: FORCE
	@$(STAGE_KEY) $@ --config $(ENGINE_CONFIG) --sections Design Corners Placement \
	  --files $(ENGINE_PLACE_INPUTS)

ENGINE_CTS_INPUTS = \
  constraints/dtf_engine_func.sdc \
  flow/engine/cts_pre.tcl \
  flow/engine/cts_post.tcl \
  flow/engine/macro_clock_tap.tcl \
  flow/common/clock_leaf_split.tcl \
  flow/common/scan_reorder.tcl \
  flow/common/parasitics.tcl

$(ENGINE_STAMP)/cts.key: FORCE
	@$(STAGE_KEY) $@ --config $(ENGINE_CONFIG) --sections Design Corners "Clock tree" \
	  --files $(ENGINE_CTS_INPUTS)

$(ENGINE_STAMP)/route.key: FORCE
	@$(STAGE_KEY) $@ --config $(ENGINE_CONFIG) --sections Design Corners Routing

$(ENGINE_STAMP)/eco.key: FORCE
	@$(STAGE_KEY) $@ --config $(ENGINE_CONFIG) --sections Design Corners "Hold ECO" \
	  --files flow/common/eco_hold.tcl flow/common/eco_extract.tcl flow/common/eco_route.tcl flow/common/eco_route_step.tcl flow/common/eco_route_check.tcl flow/common/route_drc.tcl flow/common/eco_held_wires.tcl \
	  flow/common/eco_vt.tcl flow/common/eco_setup.tcl flow/engine/final_names.tcl

$(ENGINE_STAMP)/final.key: FORCE
	@$(STAGE_KEY) $@ --config $(ENGINE_CONFIG) --sections Design Corners Finishing \
	  --files flow/engine/final_names.tcl

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
$(ENGINE_STAMP)/synth.done: $(ENGINE_STAMP)/synth.key
	$(ENGINE_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(ENGINE_ORFS) do-synth-report
	touch $@

$(ENGINE_STAMP)/floorplan.done: $(ENGINE_STAMP)/floorplan.key $(ENGINE_STAMP)/synth.done
	$(ENGINE_ORFS) do-floorplan
	touch $@

$(ENGINE_STAMP)/place.done: $(ENGINE_STAMP)/place.key $(ENGINE_STAMP)/floorplan.done
	$(ENGINE_ORFS) do-place
	touch $@

$(ENGINE_STAMP)/cts.done: $(ENGINE_STAMP)/cts.key $(ENGINE_STAMP)/place.done
	$(ENGINE_ORFS) do-cts
	touch $@

$(ENGINE_STAMP)/grt.done: $(ENGINE_STAMP)/route.key $(ENGINE_STAMP)/cts.done
	$(ENGINE_ORFS) do-5_1_grt
	touch $@

$(ENGINE_STAMP)/route.done: $(ENGINE_STAMP)/grt.done
	$(ENGINE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# Hold ECO rounds on the routed database, which becomes 5_route.odb. Each
# check (eco_hold.tcl or a level's wrapper of it) and each round's routing
# (eco_route.tcl, which routes the round's nets with every other net's wiring
# held) runs in a process of its own; the check writes the status "done" or
# "route", and stops the rounds itself after ECO_ROUNDS. Arguments: the
# level's ORFS command, its results folder, the check script.
ECO_ROUNDS_RUN = rm -f $(2)/5_4_eco.status; \
  for round in 1 2 3 4 5 6 7 8; do \
    $(1) run RUN_SCRIPT=$(3) RUN_LOG_NAME_STEM=5_4_eco_$$round ECO_ROUND=$$round || exit 1; \
    status=$$(cat $(2)/5_4_eco.status) || exit 1; \
    if [ "$$status" = done ]; then break; fi; \
    if [ "$$status" != route ]; then echo "hold ECO: status '$$status' after check $$round"; exit 1; fi; \
    $(1) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route_$$round || \
      { echo "hold ECO: routing of round $$round failed"; exit 1; }; \
  done; \
  if [ "$$(cat $(2)/5_4_eco.status)" != done ]; then echo "hold ECO: no check ended the rounds"; exit 1; fi

$(ENGINE_STAMP)/eco.done: $(ENGINE_STAMP)/eco.key $(ENGINE_STAMP)/route.done
	$(call ECO_ROUNDS_RUN,$(ENGINE_ORFS),$(ENGINE_RESULTS),$(CURDIR)/flow/common/eco_hold.tcl)
	$(ENGINE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_setup.tcl RUN_LOG_NAME_STEM=5_5_eco_setup
	touch $@

# A round's routing on the flow's small example block (OpenROAD-flow-scripts'
# gcd on ASAP7, built at 40% utilisation in build/eco_route): the round of
# tests/cases/eco_round_edit.tcl adds hold buffers, flow/common/eco_route.tcl
# routes it, and scripts/check_eco_route.py finds every net that had wiring
# before with the same wiring after, and every net of the round routed. Then
# the router's checker runs afresh on the whole routed block
# (scripts/check_route_drc.tcl) and must find no marker; on a copy with a
# wire that crosses a routed net (tests/cases/eco_drc_bad.tcl) it must fail.
# The fails target gives the wiring check a changed and an unrouted net,
# which it must fail.
ECO_ROUTE_WORK    = build/eco_route
ECO_ROUTE_RESULTS = $(ECO_ROUTE_WORK)/results/asap7/gcd/base
ECO_ROUTE_ORFS    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_HOME)/designs/asap7/gcd/config.mk WORK_HOME=$(abspath $(ECO_ROUTE_WORK)) \
  CORE_UTILIZATION=40 NUM_CORES=4
ECO_ROUTE_DUMP    = openroad -exit -no_init scripts/dump_net_wires.tcl
ECO_ROUTE_DRC     = openroad -exit -no_init -threads 4 scripts/check_route_drc.tcl

.PHONY: eco-route-check eco-route-check-fails
eco-route-check:
	@mkdir -p $(ECO_ROUTE_WORK)
	$(ECO_ROUTE_ORFS) route > $(ECO_ROUTE_WORK)/flow.log 2>&1 || { tail -20 $(ECO_ROUTE_WORK)/flow.log; exit 1; }
	$(ECO_ROUTE_ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/eco_round_edit.tcl RUN_LOG_NAME_STEM=eco_round_edit \
	  > $(ECO_ROUTE_WORK)/edit.log 2>&1 || { tail -20 $(ECO_ROUTE_WORK)/edit.log; exit 1; }
	grep "eco_round_edit:" $(ECO_ROUTE_WORK)/edit.log
	$(ECO_ROUTE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_route.tcl RUN_LOG_NAME_STEM=eco_route \
	  > $(ECO_ROUTE_WORK)/route.log 2>&1 || { tail -20 $(ECO_ROUTE_WORK)/route.log; exit 1; }
	-grep "eco_held_wires:\|eco_route:" $(ECO_ROUTE_WORK)/route.log
	DUMP_DB=$(ECO_ROUTE_RESULTS)/5_4_eco_edit.odb DUMP_OUT=$(ECO_ROUTE_WORK)/edit_wires.txt $(ECO_ROUTE_DUMP)
	DUMP_DB=$(ECO_ROUTE_RESULTS)/5_4_eco_routed.odb DUMP_OUT=$(ECO_ROUTE_WORK)/routed_wires.txt $(ECO_ROUTE_DUMP)
	$(PYTHON_EXE) scripts/check_eco_route.py $(ECO_ROUTE_WORK)/edit_wires.txt $(ECO_ROUTE_WORK)/routed_wires.txt
	DRC_DB=$(ECO_ROUTE_RESULTS)/5_4_eco_routed.odb DRC_OUT=$(ECO_ROUTE_WORK)/drc $(ECO_ROUTE_DRC) \
	  > $(ECO_ROUTE_WORK)/drc.log 2>&1; status=$$?; grep "ROUTE DRC" $(ECO_ROUTE_WORK)/drc.log; \
	  [ $$status = 0 ] && grep -q "^ROUTE DRC: 0 markers" $(ECO_ROUTE_WORK)/drc.log
	BAD_IN=$(ECO_ROUTE_RESULTS)/5_4_eco_routed.odb BAD_OUT=$(ECO_ROUTE_WORK)/drc_bad.odb \
	  openroad -exit -no_init tests/cases/eco_drc_bad.tcl > $(ECO_ROUTE_WORK)/drc_bad_edit.log 2>&1 || \
	  { tail -5 $(ECO_ROUTE_WORK)/drc_bad_edit.log; exit 1; }
	@if DRC_DB=$(ECO_ROUTE_WORK)/drc_bad.odb DRC_OUT=$(ECO_ROUTE_WORK)/drc_bad $(ECO_ROUTE_DRC) \
	  > $(ECO_ROUTE_WORK)/drc_bad.log 2>&1; then \
	  echo "eco-route-check: the router's checker passed a crossed wire"; exit 1; \
	elif grep "^ROUTE DRC: [1-9][0-9]* markers" $(ECO_ROUTE_WORK)/drc_bad.log; then \
	  echo "eco-route-check: the router's checker failed on its bad input, as it must"; \
	else tail -5 $(ECO_ROUTE_WORK)/drc_bad.log; echo "eco-route-check: the checker did not count the bad input's marker"; exit 1; fi

eco-route-check-fails:
	@if $(PYTHON_EXE) scripts/check_eco_route.py tests/cases/eco_route_edit.txt tests/cases/eco_route_bad.txt; then \
	  echo "eco-route-check-fails: the check passed a changed and an unrouted net"; exit 1; \
	else echo "eco-route-check-fails: the check failed on its bad input, as it must"; fi

# Not in the build or CI: the routing retries that the rounds used before
# eco_route.tcl held the other nets' wiring (flow/common/eco_access.tcl, run
# by eco_route.tcl at commit 8fbd850), and the check of their pin names
# (scripts/check_eco_access.tcl).
# The check takes a pin from a router's DRT-1231 line by ECO_ROUTE_PIN; that
# pin and the same pin written without backslashes must both be found in a
# two-level netlist and count as one pin, and a pin of a missing cell fails.
ECO_ROUTE_PIN = sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p'
ECO_ACCESS_WORK = build/eco_access
ECO_ACCESS_RUN  = openroad -exit -no_init scripts/check_eco_access.tcl

.PHONY: eco-access-check eco-access-check-fails
eco-access-check:
	@mkdir -p $(ECO_ACCESS_WORK)
	$(ECO_ROUTE_PIN) tests/cases/eco_access_route.log | head -n 1 > $(ECO_ACCESS_WORK)/route.pins
	@test -s $(ECO_ACCESS_WORK)/route.pins || { echo "eco-access-check: no pin taken from tests/cases/eco_access_route.log"; exit 1; }
	cat tests/cases/eco_access.pins >> $(ECO_ACCESS_WORK)/route.pins
	ECO_ACCESS_PINS=$(ECO_ACCESS_WORK)/route.pins $(ECO_ACCESS_RUN) > $(ECO_ACCESS_WORK)/check.log 2>&1; \
	  status=$$?; grep "ECO ACCESS CHECK\|eco_access" $(ECO_ACCESS_WORK)/check.log; \
	  [ $$status = 0 ] && grep -q "^ECO ACCESS CHECK PASS" $(ECO_ACCESS_WORK)/check.log

eco-access-check-fails:
	@mkdir -p $(ECO_ACCESS_WORK)
	ECO_ACCESS_PINS=tests/cases/eco_access_bad.pins $(ECO_ACCESS_RUN) > $(ECO_ACCESS_WORK)/bad.log 2>&1; \
	  status=$$?; grep "ECO ACCESS CHECK" $(ECO_ACCESS_WORK)/bad.log; \
	  if [ $$status != 0 ] && grep -q "^ECO ACCESS CHECK FAIL: eco_access: no cell for pin" $(ECO_ACCESS_WORK)/bad.log; then \
	    echo "eco-access-check-fails: the check failed on its bad input, as it must"; \
	  else echo "eco-access-check-fails: the check did not fail on a pin of a missing cell"; exit 1; fi

$(ENGINE_STAMP)/final.done: $(ENGINE_STAMP)/final.key $(ENGINE_STAMP)/eco.done
	$(ENGINE_ORFS) do-finish
	$(ENGINE_ORFS) do-gds
	touch $@

# Timing views for the top, one corner in each session, because a session
# with several corners gives the fast view the slow clock-to-output.
ENGINE_VIEW_DIR = $(abspath $(ENGINE_WORK))/views

$(ENGINE_STAMP)/views.key: FORCE
	@$(STAGE_KEY) $@ --files flow/engine/abstract.tcl constraints/dtf_engine_func.sdc

$(ENGINE_STAMP)/views.done: $(ENGINE_STAMP)/views.key $(ENGINE_STAMP)/final.done
	for corner in slow fast typ; do \
	  $(ENGINE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/engine/abstract.tcl RUN_LOG_NAME_STEM=7_abstract_$$corner \
	    CORNERS=$$corner ENGINE_VIEW_DIR=$(ENGINE_VIEW_DIR) \
	    'TYP_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' || exit 1; \
	done
	touch $@

.PHONY: engine-synth engine-floorplan engine-place engine-cts engine-grt engine-route engine-final engine-views
engine-synth: $(ENGINE_STAMP)/synth.done
engine-floorplan: $(ENGINE_STAMP)/floorplan.done
engine-place: $(ENGINE_STAMP)/place.done
engine-cts: $(ENGINE_STAMP)/cts.done
engine-grt: $(ENGINE_STAMP)/grt.done
engine-route: $(ENGINE_STAMP)/route.done
engine-eco: $(ENGINE_STAMP)/eco.done
engine-final: $(ENGINE_STAMP)/final.done
engine-views: $(ENGINE_STAMP)/views.done

# ------------------------------------------------------------------------------
# Reports and checks
# ------------------------------------------------------------------------------
.PHONY: engine-report engine-constraints engine-floorplan-check engine-ci engine-sram-gate-timing

engine-report: $(ENGINE_STAMP)/place.done
	$(ENGINE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/engine/report_place.tcl RUN_LOG_NAME_STEM=3_report_place \
	  ENGINE_SCAN_FREE=0

ENGINE_MODES = func shift

# Each mode is read on the placed database as sign-off reads it. The check
# fails on a constraint that matches nothing and on an endpoint without a check.
engine-constraints: $(ENGINE_STAMP)/place.done
	for mode in $(ENGINE_MODES); do \
	  $(ENGINE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/check_constraints.tcl \
	    RUN_LOG_NAME_STEM=3_check_$$mode \
	    CHECK_ODB=$(abspath $(ENGINE_RESULTS))/3_place.odb \
	    CHECK_SDC=$(CURDIR)/constraints/dtf_engine_$$mode.sdc ENGINE_SCAN_FREE=0 || exit 1; \
	done
	$(PYTHON_EXE) flow/common/check_sta_log.py $(foreach mode,$(ENGINE_MODES),$(ENGINE_LOGS)/3_check_$(mode).log)

# Engine power by kind of cell, from the engine's sign-off folder, and its
# bad input: a report whose total disagrees with the instances
POWER_SIGNOFF ?= build/signoff/dtf_engine

.PHONY: power-breakdown power-breakdown-fails
power-breakdown:
	$(PYTHON_EXE) scripts/power_breakdown.py --signoff $(POWER_SIGNOFF) --limits signoff/dtf_engine.limits.toml

power-breakdown-fails:
	@rm -rf build/power_bad && mkdir -p build/power_bad/power
	@cp $(POWER_SIGNOFF)/power/instances.tsv $(POWER_SIGNOFF)/power/clocks.log build/power_bad/power/
	@$(PYTHON_EXE) -c "import json, sys; r = json.load(open(sys.argv[1])); \
	  r['checks']['power']['figures']['power_mw']['value'] *= 1.05; json.dump(r, open(sys.argv[2], 'w'))" \
	  $(POWER_SIGNOFF)/report.json build/power_bad/report.json
	@if $(PYTHON_EXE) scripts/power_breakdown.py --signoff build/power_bad --limits signoff/dtf_engine.limits.toml \
	  > build/power_bad/breakdown.log; then echo "power_breakdown.py passed a total 5% off"; exit 1; fi
	@grep -q "^power_breakdown: FAIL rows add up to" build/power_bad/breakdown.log
	@echo "power_breakdown.py fails on a total 5% off as it must"

# SRAM gate enables (setup at SS, hold at FF) and SRAM clock pins on the
# routed engine, one mode a session
engine-sram-gate-timing: $(ENGINE_STAMP)/final.done
	for mode in func shift; do \
	  $(ENGINE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/engine/sram_gate_timing.tcl RUN_LOG_NAME_STEM=6_sram_gates_$$mode \
	    SRAM_GATE_MODE=$$mode SRAM_GATE_SDC=$(CURDIR)/constraints/dtf_engine_$$mode.sdc \
	    SRAM_GATE_REPORT=$(abspath $(ENGINE_REPORTS))/6_sram_gates_$$mode.txt || exit 1; \
	  cat $(ENGINE_REPORTS)/6_sram_gates_$$mode.txt; \
	done

engine-floorplan-check: $(ENGINE_STAMP)/place.done
	$(ENGINE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/export_floorplan.tcl \
	  RUN_LOG_NAME_STEM=3_export_floorplan \
	  EXPORT_ODB=$(abspath $(ENGINE_RESULTS))/3_place.odb \
	  EXPORT_JSON=$(abspath $(ENGINE_REPORTS))/floorplan.json
	$(PYTHON_EXE) scripts/check_floorplan.py $(ENGINE_CONFIG) $(ENGINE_REPORTS)/floorplan.json

# The check must fail on a routing layer above M6 and a pin off the south edge.
.PHONY: engine-floorplan-check-fails
engine-floorplan-check-fails:
	@mkdir -p $(ENGINE_WORK)
	@if $(PYTHON_EXE) scripts/check_floorplan.py tests/cases/engine_bad_layers.mk \
	    tests/cases/engine_bad_floorplan.json > $(ENGINE_WORK)/bad_floorplan.log; then \
	  echo "check_floorplan.py passed a bad floorplan"; exit 1; fi
	grep -q "MAX_ROUTING_LAYER = M7 lies above M6" $(ENGINE_WORK)/bad_floorplan.log
	grep -q "pin res_rd_valid is not on the south edge" $(ENGINE_WORK)/bad_floorplan.log
	@echo "check_floorplan.py fails on the bad floorplan as it must"

engine-ci: engine-place engine-constraints engine-floorplan-check engine-floorplan-check-fails

.PHONY: engine-early engine-times
engine-early: $(ENGINE_STAMP)/place.done
	signoff run signoff/dtf_engine.toml --early $(ENGINE_RESULTS)/3_place.odb

engine-times:
	$(PYTHON_EXE) $(FLOW_HOME)/util/genElapsedTime.py -d $(ENGINE_LOGS)

.PHONY: engine-clean
engine-clean:
	rm -rf $(ENGINE_WORK)

# ==============================================================================
# dtf_top
# ==============================================================================
-include flow/top/top.mk

# ==============================================================================
# Scan shift and four-state reset simulations
# ==============================================================================
SIM_CPUS   ?= 8-10
SCAN_WORK  ?= build/scan
XPROP_WORK ?= build/xprop
SCAN_FLUSH  = taskset -c $(SIM_CPUS) $(PYTHON_EXE) scripts/scan_flush.py
XPROP_SIM   = taskset -c $(SIM_CPUS) $(PYTHON_EXE) scripts/xprop_sim.py

.PHONY: scan-flush-engine scan-flush-top scan-flush-top-full scan-flush-fails xprop xprop-fails

scan-flush-engine: $(ENGINE_STAMP)/final.done
	$(SCAN_FLUSH) engine --work $(SCAN_WORK)/engine

# A shell with short chains stands in for each engine, because the top with
# eight engine netlists takes about 40 minutes in Icarus. The engine run
# covers the chains inside the engine.
scan-flush-top: $(TOP_STAMP)/final.done
	$(SCAN_FLUSH) top --engine-shell --work $(SCAN_WORK)/top

scan-flush-top-full: $(TOP_STAMP)/final.done $(ENGINE_STAMP)/final.done
	$(SCAN_FLUSH) top --work $(SCAN_WORK)/top_full

# The check must fail on chain 2 of the engine cut in its middle.
scan-flush-fails: $(ENGINE_STAMP)/final.done
	$(SCAN_FLUSH) engine --trace-only --work $(SCAN_WORK)/cut
	$(PYTHON_EXE) scripts/scan_break.py $(SCAN_WORK)/cut/dtf_engine.v $(SCAN_WORK)/cut/dtf_engine_cut.v \
	  --damage cut --chain 2
	@if $(SCAN_FLUSH) engine --engine-netlist $(SCAN_WORK)/cut/dtf_engine_cut.v --work $(SCAN_WORK)/cut \
	    > $(SCAN_WORK)/cut/scan_flush.log; then \
	  echo "scan_flush.py passed a cut chain"; exit 1; fi
	grep -q "FAIL trace chain 2: chain from scan_in\[2\] stops after" $(SCAN_WORK)/cut/scan_flush.log
	grep -q "FAIL shift chain 2: .* output stays at" $(SCAN_WORK)/cut/scan_flush.log
	@echo "scan_flush.py fails on the cut chain as it must"

xprop:
	$(XPROP_SIM) --work $(XPROP_WORK)/rtl

# The check must fail when the output valid register or the merger's event
# schedule loses its reset.
XPROP_PATCHES = xprop_no_valid_reset xprop_no_schedule_reset

xprop-fails:
	@mkdir -p $(XPROP_WORK)
	@for patch in $(XPROP_PATCHES); do \
	  if $(XPROP_SIM) --patch tests/cases/$$patch.patch --work $(XPROP_WORK)/$$patch \
	      > $(XPROP_WORK)/$$patch.log; then \
	    echo "xprop_sim.py passed tests/cases/$$patch.patch"; exit 1; fi; \
	  grep -q "XPROP cycle .*: trk_valid = x" $(XPROP_WORK)/$$patch.log || exit 1; \
	done
	@echo "xprop_sim.py fails on every patched copy as it must"

# ==============================================================================
# Flat timing and targets of both levels
# ==============================================================================
FLAT_CPUS     ?= 8-10
FLAT_WORK      = build/flat_timing
TARGETS_WORK   = build/targets
TARGETS_BAD    = build/targets_bad

ENGINE_FINAL   = $(addprefix $(ENGINE_RESULTS)/6_final.,odb v spef gds)
TOP_FINAL      = $(addprefix $(TOP_RESULTS)/6_final.,odb v spef gds)

.PHONY: flat-timing flat-timing-placed flat-timing-fails flat-timing-fails-sdc targets-check targets-check-fails

# Every mode at both corners, one sta session each
flat-timing: $(ENGINE_FINAL) $(TOP_FINAL)
	taskset -c $(FLAT_CPUS) $(PYTHON_EXE) scripts/flat_timing.py --out $(FLAT_WORK)

# An estimate from the placed databases, with ideal clocks
flat-timing-placed: $(ENGINE_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.odb
	taskset -c $(FLAT_CPUS) $(PYTHON_EXE) scripts/flat_timing.py --from-odb 3_place --out build/flat_timing_placed

# The run must fail when one engine copy has no parasitics.
flat-timing-fails: $(ENGINE_FINAL) $(TOP_FINAL)
	@mkdir -p build/flat_timing_omit
	@if taskset -c $(FLAT_CPUS) $(PYTHON_EXE) scripts/flat_timing.py --modes func --corners slow \
	    --omit-spef u_engine_5 --out build/flat_timing_omit > build/flat_timing_omit/run.log; then \
	  echo "flat_timing.py passed without the parasitics of u_engine_5"; exit 1; fi
	grep -q "unannotated nets" build/flat_timing_omit/run.log
	@echo "flat_timing.py fails without the parasitics of one engine copy as it must"

# A constraint that matches nothing gives a warning, which must fail the run.
flat-timing-fails-sdc: $(ENGINE_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.odb
	@mkdir -p build/flat_timing_sdc
	@if taskset -c $(FLAT_CPUS) $(PYTHON_EXE) scripts/flat_timing.py --from-odb 3_place --no-spef \
	    --modes func --corners slow --sdc-dir tests/cases/flat_bad_sdc --out build/flat_timing_sdc \
	    > build/flat_timing_sdc/run.log; then \
	  echo "flat_timing.py passed a constraint that matches nothing"; exit 1; fi
	grep -q "unparsed lines" build/flat_timing_sdc/run.log
	@echo "flat_timing.py fails on an unread constraint as it must"

# The clock figures come from the last flat-timing run.
targets-check: $(ENGINE_FINAL) $(TOP_FINAL)
	taskset -c $(FLAT_CPUS) $(PYTHON_EXE) scripts/check_targets.py --timing $(FLAT_WORK) --work $(TARGETS_WORK)

TARGETS_BAD_CHECKS = "slvt engine" "slvt top" "aspect engine" "aspect top" \
  "utilization engine floorplan" "config engine" "channels top" "layers engine" "layers top" \
  "withdrawn engine odb" "withdrawn engine gds" "withdrawn top gds" \
  "clock insertion engine" "clock skew engine slow" "clock skew top slow"

# Every check family must fail on its bad input.
targets-check-fails:
	@mkdir -p $(TARGETS_BAD)
	openroad -no_init -no_splash -python -exit tests/cases/targets_bad.py $(TARGETS_BAD) > $(TARGETS_BAD)/make.log
	@if $(PYTHON_EXE) scripts/check_targets.py --engine-odb $(TARGETS_BAD)/engine.odb \
	    --engine-floorplan $(TARGETS_BAD)/engine.odb --engine-gds $(TARGETS_BAD)/engine.gds \
	    --engine-config tests/cases/targets_bad_config.mk --top-odb $(TARGETS_BAD)/top.odb \
	    --top-gds $(TARGETS_BAD)/top.gds --timing tests/cases/targets_bad_timing \
	    --work $(TARGETS_BAD) > $(TARGETS_BAD)/check.log; then \
	  echo "check_targets.py passed the bad inputs"; exit 1; fi
	@for check in $(TARGETS_BAD_CHECKS); do \
	  grep -q "^$$check: .*: FAIL$$" $(TARGETS_BAD)/check.log || { echo "no failure of $$check"; exit 1; }; \
	done
	@echo "check_targets.py fails on every bad input as it must"

# ==============================================================================
# Cases, bench and continuous integration
# ==============================================================================
SIGNOFF_OUT = build/signoff

.PHONY: cases cases-check bench bench-engine bench-top mutants mutants-engine mutants-top top-early
cases:
	python3 model/gen_cases.py

cases-check:
	python3 model/gen_cases.py --check

bench: bench-engine bench-top bench-probes bench-probes-fails

bench-engine:
	signoff run signoff/dtf_engine.toml --only lock,design,bench,faults,coverage --out $(SIGNOFF_OUT)/ci_engine

bench-top:
	signoff run signoff/dtf_top.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/ci_top

# signoff's bench sees only the ports of dtf_top. This RTL build of the same
# bench binds a probe into every engine, which counts the hypotheses issued,
# holds every scan to the frame schedule and compares every best-register step
# with the model's NAME.best.
PROBE_WORK    ?= build/bench_probes
PROBE_BENCH    = taskset -c $(SIM_CPUS) $(PROBE_WORK)/obj/bench
PROBE_RUNS     = workload reset_core reset_link reset_both,+verilator+rand+reset+2 reset_phase frames sparse \
  config seed_burst random index_words index_gap
PROBE_SOURCES  = tb/models/fakeram_256x64.v tb/models/fakeram7_128x64.v tb/dtf_icg_model.sv \
  $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/dtf_top.json"))["files"]))') \
  tb/dtf_tb.sv tb/dtf_engine_probe.sv

.PHONY: bench-probes bench-probes-fails bench-probes-all

# Both in one make, which builds the bench once
bench-probes-all: bench-probes bench-probes-fails

$(PROBE_WORK)/obj/bench: $(PROBE_SOURCES)
	@mkdir -p $(PROBE_WORK)
	taskset -c $(SIM_CPUS) verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint \
	  -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY --top-module dtf_tb --Mdir $(PROBE_WORK)/obj -o bench -j 3 -Irtl \
	  $(PROBE_SOURCES) > $(PROBE_WORK)/build.log 2>&1

bench-probes: $(PROBE_WORK)/obj/bench
	@for run in $(PROBE_RUNS); do \
	  case=$${run%%,*}; \
	  $(PROBE_BENCH) +case=$$(echo $$run | tr , ' ') > $(PROBE_WORK)/$$case.log 2>&1; \
	  if grep -q "^BENCH PASS$$" $(PROBE_WORK)/$$case.log && ! grep -q "BENCH FAIL\|%Error" $(PROBE_WORK)/$$case.log; \
	  then echo "probe run $$case: pass"; else echo "probe run $$case: FAIL ($(PROBE_WORK)/$$case.log)"; exit 1; fi; \
	done
	awk '/^FIGURE hypotheses_per_engine_event/ { found = 1; print; if ($$3 < 512) exit 1 } END { exit !found }' \
	  $(PROBE_WORK)/workload.log

# The probe run must fail on a scan stretched past the schedule, whose words
# and best-register steps still match, and on a best-register step one edge late.
# A failing bench still exits with 0, so its log decides.
bench-probes-fails: $(PROBE_WORK)/obj/bench
	@$(PROBE_BENCH) +case=overload > $(PROBE_WORK)/overload.log 2>&1; \
	if ! grep -q "^BENCH FAIL: 1 scans outside the schedule$$" $(PROBE_WORK)/overload.log; then \
	  echo "the probe bench did not fail on the overload case"; exit 1; fi
	grep -q "^ERROR: engine 3 scan of the event from link edge 16 is outside the schedule" $(PROBE_WORK)/overload.log
	grep -q "mismatches 0$$" $(PROBE_WORK)/overload.log
	grep -q " 0 differ, 0 expected steps did not happen$$" $(PROBE_WORK)/overload.log
	@awk '$$1 == "U" && $$3 == 2 { last = NR; edge = $$2 } END { if (!last) exit 1; print last, edge }' \
	  tests/cases/frames.best > $(PROBE_WORK)/frames_late_step.at
	@read line edge < $(PROBE_WORK)/frames_late_step.at; \
	awk -v line=$$line 'NR == 1 { print "# Written by make bench-probes-fails from tests/cases/frames.best: the last"; \
	  print "# best-register step of engine 2 one edge late. The bench must fail on it."; next } \
	  NR == line { $$2 = $$2 + 1 } { print }' tests/cases/frames.best > $(PROBE_WORK)/frames_late_step.best; \
	$(PROBE_BENCH) +case=frames +best_file=$(PROBE_WORK)/frames_late_step.best > $(PROBE_WORK)/frames_late_step.log 2>&1; \
	if ! grep -q "^BENCH FAIL: 1 best-register steps differ" $(PROBE_WORK)/frames_late_step.log; then \
	  echo "the probe bench did not fail on $(PROBE_WORK)/frames_late_step.best"; exit 1; fi; \
	grep -q "^BEST MISMATCH engine 2 edge $$edge$$" $(PROBE_WORK)/frames_late_step.log
	@echo "the probe bench fails on both bad inputs as it must"

# The top's surviving mutant inverts slot bit 1 on the spine tap of column 1,
# so three engine columns use slot s XOR 2. The proof shows that an engine's
# ports cannot tell the two namings apart, and must fail when the second
# engine's slot is left unrenamed.
SLOT_WORK ?= build/slot_symmetry

.PHONY: slot-symmetry slot-symmetry-fails

slot-symmetry:
	taskset -c $(SIM_CPUS) $(PYTHON_EXE) tb/slot_symmetry.py --work $(SLOT_WORK)/renamed

slot-symmetry-fails:
	@mkdir -p $(SLOT_WORK)
	@if taskset -c $(SIM_CPUS) $(PYTHON_EXE) tb/slot_symmetry.py --unrenamed --work $(SLOT_WORK)/unrenamed \
	    > $(SLOT_WORK)/unrenamed.log; then \
	  echo "slot_symmetry.py passed engines with unrenamed slots"; exit 1; fi
	grep -q "^slot_symmetry: FAIL the relation does not hold after one step: " $(SLOT_WORK)/unrenamed.log
	@echo "slot_symmetry.py fails on unrenamed slots as it must"

mutants: mutants-engine mutants-top

mutants-engine:
	signoff run signoff/dtf_engine.toml --only mutants --out $(SIGNOFF_OUT)/ci_engine_mutants

mutants-top:
	signoff run signoff/dtf_top.toml --only mutants --out $(SIGNOFF_OUT)/ci_mutants

# CI synthesizes the top against views of the placed engine, written from a
# copy with a clock tree, because routing the engine takes most of an hour.
# The early run reads only the views' pins and arcs, so the copy gets a plain
# tree, without the SRAM taps, chain order and hold repair of the engine's
# clock tree hooks, which take most of its time.
EARLY_ENGINE_VIEWS = $(CURDIR)/build/top_engine/results/asap7/dtf_engine/base

top-early:
	$(MAKE) top-early-run ENGINE_VIEWS=$(EARLY_ENGINE_VIEWS) TOP_WORK=$(CURDIR)/build/top_early \
	  PRE_CTS_TCL= POST_CTS_TCL=

.PHONY: top-early-run
top-early-run: $(TOP_STAMP)/synth.done
	signoff run signoff/dtf_top.toml --early $(TOP_RESULTS)/1_2_yosys.v \
	  -D engine_views=$(EARLY_ENGINE_VIEWS) --out $(SIGNOFF_OUT)/ci_top_early

# ------------------------------------------------------------------------------
# Parts of CI
# ------------------------------------------------------------------------------
# CI has the 15 cores to itself. The engine's flow to placement and the top's
# early run on views of it form the longest chain, so they keep cores of their
# own and the simulations share the rest.
CI_FLOW_CPUS    = 0-4
CI_FLOW_THREADS = 5
CI_SIM_CPUS     = 5-14
CI_TIMES        = build/ci_times.txt

CI_FLOW_PARTS = engine-place engine-ci engine-early top-early
CI_SIM_PARTS  = cases-check targets-check-fails xprop xprop-fails bench-engine bench-top mutants-engine mutants-top \
  bench-probes-all sram-gates sram-gates-fails eco-route-check eco-route-check-fails

CI_SETTINGS = ENGINE_CPUS=$(CI_FLOW_CPUS) NUM_CORES=$(CI_FLOW_THREADS) \
  TOP_CPUS=$(CI_FLOW_CPUS) TOP_THREADS=$(CI_FLOW_THREADS) SIM_CPUS=$(CI_SIM_CPUS)

.PHONY: ci $(addprefix ci-,$(CI_FLOW_PARTS) $(CI_SIM_PARTS))
ci:
	@mkdir -p build
	@rm -f $(CI_TIMES)
	@$(MAKE) --no-print-directory --jobs --keep-going --output-sync=target \
	  $(addprefix ci-,$(CI_FLOW_PARTS) $(CI_SIM_PARTS)) $(CI_SETTINGS); \
	  status=$$?; sort -k2 -n -r $(CI_TIMES); exit $$status

# The flow runs the steps of a stage as goals of one make, which a parallel
# make would start together, so each part runs in a serial make of its own.
CI_PART = start=$$(date +%s); taskset -c $(1) $(MAKE) --no-print-directory --jobs=1 --stop $(2); status=$$?; \
  echo "$(2) $$(( $$(date +%s) - start )) s $$([ $$status = 0 ] && echo pass || echo FAIL)" >> $(CI_TIMES); \
  exit $$status

$(addprefix ci-,$(CI_FLOW_PARTS)): ci-%:
	@$(call CI_PART,$(CI_FLOW_CPUS),$*)

$(addprefix ci-,$(CI_SIM_PARTS)): ci-%:
	@$(call CI_PART,$(CI_SIM_CPUS),$*)

# Parts that read the placed engine
ci-engine-ci ci-engine-early ci-top-early: ci-engine-place

include flow/handoff.mk

SRAM_GATES_CPUS = $(SIM_CPUS)
include tests/sram_gates/sram_gates.mk

# ==============================================================================
# Release sign-off
# ==============================================================================
# Both levels to GDS, sign-off of each and the own checks, one line an item at
# the end (scripts/signoff_all.py). The engine builds at 14 threads on cores
# 0-13 and the top at 14 on cores 1-14, the thread counts of the recorded
# runs.
SIGNOFF_PINS = NUM_CORES=14 ENGINE_CPUS=0-13 TOP_CPUS=1-14 TOP_THREADS=14

.PHONY: signoff
signoff:
	$(PYTHON_EXE) scripts/signoff_all.py --make "$(MAKE) --no-print-directory $(SIGNOFF_PINS)"
