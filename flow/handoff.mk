# ==============================================================================
# handoff.mk : rebank note, integration notes and hand-off views
# ==============================================================================

HANDOFF_DIR    ?= build/handoff
HANDOFF_WORK   ?= build/handoff_work
HANDOFF_CPUS   ?= 13-14
HANDOFF_FLOW    = $(CURDIR)/flow/handoff
HANDOFF_RUN     = taskset -c $(HANDOFF_CPUS)
HANDOFF_ROAD    = $(HANDOFF_RUN) openroad -no_init -no_splash -threads 2 -exit
HANDOFF_RULES   = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
HANDOFF_CORNERS = slow fast typ
HANDOFF_MODES   = func shift

# The run that built each level's database and the commit of its flow. Both
# change with every rebuild of the databases.
HANDOFF_ENGINE_RUN    ?= hit-index-1
HANDOFF_ENGINE_COMMIT ?= b91effa
HANDOFF_TOP_RUN       ?= hit-index-2
HANDOFF_TOP_COMMIT    ?= 892f17a

# The routed databases and the engine's views. Set elsewhere, they are taken
# as they stand and no stage of either level is run.
HANDOFF_ENGINE_RESULTS ?= $(ENGINE_RESULTS)
HANDOFF_TOP_RESULTS    ?= $(TOP_RESULTS)
HANDOFF_ENGINE_VIEWS   ?= $(ENGINE_VIEW_DIR)

ifeq ($(HANDOFF_ENGINE_RESULTS)$(HANDOFF_TOP_RESULTS)$(HANDOFF_ENGINE_VIEWS),$(ENGINE_RESULTS)$(TOP_RESULTS)$(ENGINE_VIEW_DIR))
HANDOFF_STAGES = $(ENGINE_STAMP)/views.done $(TOP_STAMP)/gds.done
else
HANDOFF_STAGES =
endif

# The top's last sign-off report, which names the engine views it read
HANDOFF_TOP_REPORT ?= build/signoff/dtf_top/report.json

# ------------------------------------------------------------------------------
# Liberty files of the kit
# ------------------------------------------------------------------------------
# The lists come from the flow. The top uses no SLVT cells, and its libraries
# are read without them.
HANDOFF_LIBRARY = $(shell $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/engine/config.mk $(2) print-$(1) | sed -n 's/^$(1): //p')

HANDOFF_SRAMS  = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
                 $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib
HANDOFF_TOP_VT = ASAP7_USE_VT='LVT RVT'

HANDOFF_ENGINE_LIBERTY = $(call HANDOFF_LIBRARY,WC_NLDM_LIB_FILES) $(HANDOFF_SRAMS)

# The top's sessions take the cells and the engine view of their corner.
HANDOFF_TOP_LIBERTY_slow = $(call HANDOFF_LIBRARY,WC_NLDM_LIB_FILES,$(HANDOFF_TOP_VT)) $(HANDOFF_ENGINE_VIEWS)/dtf_engine_slow.lib
HANDOFF_TOP_LIBERTY_fast = $(call HANDOFF_LIBRARY,BC_NLDM_LIB_FILES,$(HANDOFF_TOP_VT)) $(HANDOFF_ENGINE_VIEWS)/dtf_engine_fast.lib
HANDOFF_TOP_LIBERTY_typ  = $(call HANDOFF_LIBRARY,TC_NLDM_LIB_FILES,$(HANDOFF_TOP_VT)) $(HANDOFF_ENGINE_VIEWS)/dtf_engine_typ.lib

# ==============================================================================
# Rebank note
# ==============================================================================
.PHONY: rebank-note
rebank-note: $(HANDOFF_STAGES)
	$(HANDOFF_RUN) $(PYTHON_EXE) scripts/rebank_note.py \
	  --engine-results $(abspath $(HANDOFF_ENGINE_RESULTS)) --top-results $(abspath $(HANDOFF_TOP_RESULTS)) \
	  --engine-run $(HANDOFF_ENGINE_RUN) --top-run $(HANDOFF_TOP_RUN) \
	  --work $(HANDOFF_WORK)/rebank --out doc/rebank.rst

# ==============================================================================
# Integration notes
# ==============================================================================
# Every figure comes from the build of one make signoff run and from the
# hand-off made on it. INTEGRATION_BUILD names that build.
INTEGRATION_BUILD   ?= build
INTEGRATION_HANDOFF ?= $(INTEGRATION_BUILD)/handoff
INTEGRATION_OUT     ?= doc/integration.rst
INTEGRATION_BAD     ?= $(INTEGRATION_BUILD)/integration_bad
INTEGRATION_NOTE     = $(HANDOFF_RUN) $(PYTHON_EXE) scripts/integration_note.py \
  --build $(INTEGRATION_BUILD) --handoff $(INTEGRATION_HANDOFF)

.PHONY: integration-note integration-note-fails
integration-note:
	$(INTEGRATION_NOTE) --out $(INTEGRATION_OUT)

# The note must refuse a top report without its IR-drop figure and a build
# without the engine's report.
integration-note-fails:
	rm -rf $(INTEGRATION_BAD)
	mkdir -p $(INTEGRATION_BAD)
	$(PYTHON_EXE) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  report["figures"].pop("ir_drop_pct"); report["checks"]["ir"]["figures"].pop("ir_drop_pct"); \
	  json.dump(report, open(sys.argv[2], "w"), indent=1)' \
	  $(INTEGRATION_BUILD)/signoff/dtf_top/report.json $(INTEGRATION_BAD)/report.json
	@if $(INTEGRATION_NOTE) --top-report $(INTEGRATION_BAD)/report.json --out $(INTEGRATION_BAD)/figure.rst \
	    > $(INTEGRATION_BAD)/figure.log 2>&1; then \
	  echo "integration_note.py passed a top report without ir_drop_pct"; exit 1; fi
	grep -q "^integration note: FAIL, .*report.json has no figure ir_drop_pct$$" $(INTEGRATION_BAD)/figure.log
	@if $(INTEGRATION_NOTE) --engine-report $(INTEGRATION_BAD)/none.json --out $(INTEGRATION_BAD)/report.rst \
	    > $(INTEGRATION_BAD)/report.log 2>&1; then \
	  echo "integration_note.py passed a build without the engine's report"; exit 1; fi
	grep -q "^integration note: FAIL, missing .*none.json$$" $(INTEGRATION_BAD)/report.log
	@test ! -e $(INTEGRATION_BAD)/figure.rst -a ! -e $(INTEGRATION_BAD)/report.rst
	@echo "integration_note.py fails on both bad inputs as it must"

# ==============================================================================
# Hand-off views
# ==============================================================================
HANDOFF_VIEW_FILES = $(HANDOFF_ENGINE_VIEWS)/dtf_engine.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ENGINE_VIEWS)/dtf_engine_$(corner).lib)

HANDOFF_INPUTS = $(HANDOFF_STAGES) \
  $(foreach mode,$(HANDOFF_MODES),constraints/dtf_engine_$(mode).sdc constraints/dtf_top_$(mode).sdc) \
  $(wildcard $(HANDOFF_FLOW)/*) flow/handoff.mk

.PHONY: handoff handoff-check handoff-check-fails
handoff: $(HANDOFF_DIR)/manifest.txt handoff-check

# Top LEF and Liberty of one corner ($(1)), read on that corner's parasitics
define HANDOFF_TOP_VIEW
HANDOFF_CORNER=$(1) HANDOFF_ODB=$(HANDOFF_TOP_RESULTS)/6_final.odb \
  HANDOFF_SPEF=$(abspath $(HANDOFF_DIR))/dtf_top_$(1).spef \
  HANDOFF_SDC=$(CURDIR)/constraints/dtf_top_func.sdc HANDOFF_LIBERTY="$(HANDOFF_TOP_LIBERTY_$(1))" \
  HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) HANDOFF_WORK=$(abspath $(HANDOFF_WORK))/views \
  $(HANDOFF_ROAD) $(HANDOFF_FLOW)/top_view.tcl > $(HANDOFF_WORK)/views/top_view_$(1).log 2>&1
endef

$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_INPUTS)
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)/views
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)/views

	# Layout, netlists and the engine's views, as built
	cp $(HANDOFF_ENGINE_RESULTS)/6_final.gds $(HANDOFF_DIR)/dtf_engine.gds
	cp $(HANDOFF_ENGINE_RESULTS)/6_final.v   $(HANDOFF_DIR)/dtf_engine.v
	cp $(HANDOFF_TOP_RESULTS)/6_final.gds    $(HANDOFF_DIR)/dtf_top.gds
	cp $(HANDOFF_TOP_RESULTS)/6_final.v      $(HANDOFF_DIR)/dtf_top.v
	cp $(HANDOFF_VIEW_FILES) $(HANDOFF_DIR)/

	# Parasitics, one corner a session
	for level in engine top; do \
	  if [ $$level = engine ]; then results=$(HANDOFF_ENGINE_RESULTS); else results=$(HANDOFF_TOP_RESULTS); fi; \
	  for corner in $(HANDOFF_CORNERS); do \
	    HANDOFF_ODB=$$results/6_final.odb HANDOFF_CORNER=$$corner HANDOFF_RULES=$(HANDOFF_RULES) \
	    HANDOFF_SPEF=$(abspath $(HANDOFF_DIR))/dtf_$${level}_$$corner.spef \
	      $(HANDOFF_ROAD) $(HANDOFF_FLOW)/extract.tcl \
	      > $(HANDOFF_WORK)/views/extract_$${level}_$$corner.log 2>&1 || exit 1; \
	  done; \
	done

	# Top LEF and Liberty, one corner a session
	$(call HANDOFF_TOP_VIEW,slow)
	$(call HANDOFF_TOP_VIEW,fast)
	$(call HANDOFF_TOP_VIEW,typ)

	# Constraints of each mode, written out in full
	for mode in $(HANDOFF_MODES); do \
	  HANDOFF_ODB=$(HANDOFF_ENGINE_RESULTS)/6_final.odb HANDOFF_SPEF=$(abspath $(HANDOFF_DIR))/dtf_engine_slow.spef \
	  HANDOFF_SDC=$(CURDIR)/constraints/dtf_engine_$$mode.sdc HANDOFF_OUT=$(abspath $(HANDOFF_DIR))/dtf_engine_$$mode.sdc \
	  HANDOFF_LIBERTY="$(HANDOFF_ENGINE_LIBERTY)" \
	    $(HANDOFF_ROAD) $(HANDOFF_FLOW)/resolve_sdc.tcl \
	    > $(HANDOFF_WORK)/views/sdc_engine_$$mode.log 2>&1 || exit 1; \
	  HANDOFF_ODB=$(HANDOFF_TOP_RESULTS)/6_final.odb HANDOFF_SPEF=$(abspath $(HANDOFF_DIR))/dtf_top_slow.spef \
	  HANDOFF_SDC=$(CURDIR)/constraints/dtf_top_$$mode.sdc HANDOFF_OUT=$(abspath $(HANDOFF_DIR))/dtf_top_$$mode.sdc \
	  HANDOFF_LIBERTY="$(HANDOFF_TOP_LIBERTY_slow)" \
	    $(HANDOFF_ROAD) $(HANDOFF_FLOW)/resolve_sdc.tcl \
	    > $(HANDOFF_WORK)/views/sdc_top_$$mode.log 2>&1 || exit 1; \
	done

	# A warning in any session, such as a constraint that matches nothing, stops the hand-off.
	@if grep -H "\[WARNING\|\[ERROR\|^Error" $(HANDOFF_WORK)/views/*.log; then exit 1; fi

	# Manifest
	$(PYTHON_EXE) $(HANDOFF_FLOW)/manifest.py $(HANDOFF_DIR) \
	  --engine-results $(HANDOFF_ENGINE_RESULTS) --top-results $(HANDOFF_TOP_RESULTS) --engine-views $(HANDOFF_ENGINE_VIEWS) \
	  --engine-run $(HANDOFF_ENGINE_RUN) --engine-commit $(HANDOFF_ENGINE_COMMIT) \
	  --top-run $(HANDOFF_TOP_RUN) --top-commit $(HANDOFF_TOP_COMMIT)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
HANDOFF_CHECK = $(HANDOFF_RUN) $(PYTHON_EXE) scripts/check_handoff.py

handoff-check: $(HANDOFF_DIR)/manifest.txt
	$(HANDOFF_CHECK) $(HANDOFF_DIR) --work $(HANDOFF_WORK)/check \
	  --engine-odb $(HANDOFF_ENGINE_RESULTS)/6_final.odb --top-odb $(HANDOFF_TOP_RESULTS)/6_final.odb \
	  --top-report $(HANDOFF_TOP_REPORT)

# A copy of the hand-off with a damaged engine LEF, a GDS that holds the
# withdrawn macro and a top database that places it. The check must fail on
# each fault.
HANDOFF_BAD = $(HANDOFF_WORK)/bad
HANDOFF_BAD_LINES = "FAIL abstract size engine" "FAIL abstract pin engine frm_open moved" \
  "FAIL abstract pin engine res_rd_valid missing" "FAIL abstract pin engine res_rd_ready extra" \
  "FAIL abstract pin engine clk_core layer" "FAIL withdrawn gds dtf_engine.gds" \
  "FAIL withdrawn view dtf_engine.lef" "FAIL withdrawn database top" \
  "FAIL manifest dtf_engine.lef" "FAIL signed-off view dtf_engine.lef"

handoff-check-fails: $(HANDOFF_DIR)/manifest.txt
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	$(HANDOFF_RUN) openroad -no_init -no_splash -python -exit tests/cases/handoff_bad.py \
	  $(HANDOFF_DIR) $(HANDOFF_BAD) > $(HANDOFF_BAD)/make.log 2>&1
	@if $(HANDOFF_CHECK) $(HANDOFF_BAD)/handoff --work $(HANDOFF_BAD)/check \
	    --engine-odb $(HANDOFF_ENGINE_RESULTS)/6_final.odb --top-odb $(HANDOFF_BAD)/top.odb \
	    --top-report $(HANDOFF_TOP_REPORT) > $(HANDOFF_BAD)/check.log 2>&1; then \
	  echo "check_handoff.py passed the damaged hand-off"; exit 1; fi
	@for line in $(HANDOFF_BAD_LINES); do \
	  grep -q "^$$line" $(HANDOFF_BAD)/check.log || { echo "no '$$line' in $(HANDOFF_BAD)/check.log"; exit 1; }; \
	done
	@echo "check_handoff.py fails on every fault of the damaged hand-off as it must"
