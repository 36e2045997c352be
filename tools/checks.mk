# Olney-PWG project checks

ifndef OLNEY_CHECKS_MK
OLNEY_CHECKS_MK := 1

CHECKS_DIR = build/checks
CHECK_THREADS ?= 2
CHECK_TIMEOUT ?= 1800

# Simulation: Poppy, four-state
SIMULATE = timeout $(CHECK_TIMEOUT) poppy sim --threads $(CHECK_THREADS)

.PHONY: unit scan-shift four-state check-targets FORCE
FORCE:

# Unit testbenches: tests/unit/NAME_tb.sv runs from the list tests/unit/NAME.f
UNIT_BENCHES = $(sort $(patsubst tests/unit/%_tb.sv,%,$(wildcard tests/unit/*_tb.sv)))
UNIT_DIR = $(CHECKS_DIR)/unit

# Give a bench with a LANES parameter the design's value
unit_parameters = $(if $(shell grep -l 'parameter int LANES' tests/unit/$(1)_tb.sv),-G LANES=$(LANES))

# Judge a run by its exit, its own pass line and the absence of a failure line.
# The benches differ: some print BENCH PASS, some NAME: PASS, some N passed, 0 failed.
$(UNIT_DIR)/%.result: FORCE
	@mkdir -p $(@D)
	@echo "unit: $*_tb"
	@log=$(@D)/$*.log; status=0; \
	  if [ ! -f tests/unit/$*.f ]; then \
	    echo "no source list tests/unit/$*.f" > $$log; status=2; \
	  else \
	    $(SIMULATE) -f tests/unit/$*.f --top $*_tb --seed 1 $(call unit_parameters,$*) > $$log 2>&1 || status=$$?; \
	  fi; \
	  last=$$(grep -v '^[[:space:]]*$$' $$log | tail -1); \
	  if [ $$status -eq 124 ]; then verdict="FAIL time-out after $(CHECK_TIMEOUT) s"; \
	  elif [ $$status -ne 0 ]; then verdict="FAIL exit $$status, $$last"; \
	  elif grep -qE 'FAIL|[1-9][0-9]* failed' $$log; then verdict="FAIL $$(grep -m1 -E 'FAIL|[1-9][0-9]* failed' $$log)"; \
	  elif ! grep -qE '(^|[ :])PASS([ (]|$$)|, 0 failed$$' $$log; then verdict="FAIL no pass line, $$last"; \
	  else verdict="PASS $$last"; fi; \
	  echo "$$verdict" > $@

# Numeric check of the nominal model, Verilator-built by its own script
$(UNIT_DIR)/model_check.result: FORCE
	@mkdir -p $(@D)
	@echo "unit: nominal model check"
	@log=$(@D)/model_check.log; status=0; \
	  timeout $(CHECK_TIMEOUT) sh tests/model/run.sh 1 > $$log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^MODEL CHECK PASS$$' $$log; then verdict="PASS MODEL CHECK PASS"; \
	  else verdict="FAIL exit $$status, $$(tail -1 $$log)"; fi; \
	  echo "$$verdict" > $@

unit: $(patsubst %,$(UNIT_DIR)/%.result,$(UNIT_BENCHES)) $(UNIT_DIR)/model_check.result
	@failed=0; \
	  for result in $^; do \
	    name=$$(basename $$result .result); verdict=$$(cat $$result); \
	    case "$$verdict" in \
	      PASS*) echo "unit: $$name $$verdict";; \
	      *) echo "olney_pwg_unit_$$name $$verdict ($(UNIT_DIR)/$$name.log)"; failed=$$((failed + 1));; \
	    esac; \
	  done; \
	  echo "unit: $$failed of $(words $^) failed"; \
	  test $$failed -eq 0

endif
