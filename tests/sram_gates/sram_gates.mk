# ==============================================================================
# sram_gates.mk : SRAM clock gates held to the macro accesses
# ==============================================================================

SRAM_GATES_WORK ?= build/sram_gates
SRAM_GATES_CPUS ?= 14
SRAM_GATES       = taskset -c $(SRAM_GATES_CPUS) $(PYTHON_EXE) tests/sram_gates/sram_gates.py

.PHONY: sram-gates sram-gates-fails

sram-gates:
	$(SRAM_GATES) --work $(SRAM_GATES_WORK)/current

# Bad input run
# $(1) run name, $(2) runner options, $(3) failure line that the run must print
define sram_gates_bad
	@if $(SRAM_GATES) --work $(SRAM_GATES_WORK)/$(1) $(2) > $(SRAM_GATES_WORK)/$(1).log 2>&1; then \
	  echo "sram_gates.py passed the bad input $(1)"; exit 1; fi
	@grep -q "^$(3) (" $(SRAM_GATES_WORK)/$(1).log || \
	  { echo "sram_gates.py failed $(1) without the line '$(3)' ($(SRAM_GATES_WORK)/$(1).log)"; exit 1; }
	@echo "$(1): $$(grep "^$(3) (" $(SRAM_GATES_WORK)/$(1).log)"
endef

# The ungated patch takes the RTL back to release 1.0, which clocks every
# macro on every core edge, and its log holds the access counts without gates.
sram-gates-fails:
	@mkdir -p $(SRAM_GATES_WORK)
	$(call sram_gates_bad,layer_gate_open,--patch tests/sram_gates/layer_gate_open.patch,sram_gates: FAIL 32 of 80 macros have idle gated edges)
	$(call sram_gates_bad,seed_gate_test_enable,--patch tests/sram_gates/seed_gate_test_enable.patch,sram_gates: FAIL 8 of 80 macros have idle gated edges)
	$(call sram_gates_bad,layer_gate_closed,--patch tests/sram_gates/layer_gate_closed.patch,sram_gates: FAIL 32 of 80 macros lost accesses)
	$(call sram_gates_bad,seed_gate_late,--patch tests/sram_gates/seed_gate_late.patch,sram_gates: FAIL 8 of 80 macros lost accesses)
	$(call sram_gates_bad,ungated,--patch tests/sram_gates/ungated.patch,sram_gates: FAIL 80 of 80 macros have idle gated edges)
	@echo "sram_gates.py fails on every bad input as it must"
