# Olney-PWG 1,056 MHz grade

# The grade runs the base's flow and floorplan scripts on the same RTL, with
# its own time base, constraints, build folder and repair settings
FAST_BUILD ?= build/olney_pwg_fast
FAST_CYCLES_PER_US = 1056
BASE_PINS = $(LAYOUT_DIR)/3_pins.def
FAST_SETTINGS = OLNEY_BUILD=$(FAST_BUILD) PINS_FROM_DEF=$(BASE_PINS) CYCLES_PER_US=$(FAST_CYCLES_PER_US) \
  FLOW_SDC=constraints/olney_pwg_fast_func.sdc SHIFT_SDC=constraints/olney_pwg_fast_shift.sdc \
  MARGIN_SDC=constraints/olney_pwg_fast_func_margin.sdc \
  SYNTH_PORT_LATENCY=0 REPAIR_MAX_SLEW=140 CTS_MAX_SKEW=25 CHECK_START_TARGET="base outline"

# Stages of the base's flow, run for the grade as fast-synth, fast-gds, ...
FAST_STAGES = synth floorplan place repair groute cts cts_repair route gds picture final_picture synth-equivalence
FAST_TARGETS = $(addprefix fast-,$(FAST_STAGES))
.PHONY: $(FAST_TARGETS)

# The grade copies the base's pins, so the base's pin stage comes first
$(FAST_TARGETS): fast-%: $(LAYOUT_DIR)/3_pins.odb
	$(MAKE) $* $(FAST_SETTINGS)

# Design description of the grade: the base's, with core_clk at 947 ps, whose
# first clock gives the testbench its period, and the RTL's time base at the
# grade's clock
$(FAST_BUILD)/design.json: design.json flow/grade.mk
	@mkdir -p $(@D)
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	  design["clocks"][0].update(period_ns=0.947, target_ns=0.947); \
	  design["defines"] = {"OLNEY_CYCLES_PER_US": $(FAST_CYCLES_PER_US)}; \
	  json.dump(design, sys.stdout, indent=2)' > $@

# Sign-off of the grade, and the project's own checks on its layout
FAST_SIGNOFF_CONFIG = signoff/olney_pwg_fast.toml

.PHONY: fast-signoff-run fast-checks fast-signoff-parts fast-early fast-layout-checks fast-bench ci-fast fast-handoff
fast-signoff-run: $(FAST_BUILD)/design.json $(LAYOUT_DIR)/3_pins.odb
	$(MAKE) gds $(FAST_SETTINGS)
	signoff run $(FAST_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/olney_pwg_fast

# Scan shift, four-state, targets, and the base's pins, macros and grid
fast-checks: $(FAST_BUILD)/design.json
	$(MAKE) -k scan-shift four-state check-targets same-floorplan $(FAST_SETTINGS)

fast-signoff-parts: fast-signoff-run fast-checks

# Constraints and taps on the grade's placement, and its floorplan check
fast-early: $(FAST_BUILD)/design.json $(LAYOUT_DIR)/3_pins.odb
	$(MAKE) repair $(FAST_SETTINGS)
	signoff run $(FAST_SIGNOFF_CONFIG) --early $(FAST_BUILD)/layout/8_repair.def --out $(SIGNOFF_OUT)/fast_early

fast-layout-checks: fast-early
	$(MAKE) layout-checks $(FAST_SETTINGS)

# Testbench runs at the grade's clock and time base
fast-bench: $(FAST_BUILD)/design.json
	signoff run $(FAST_SIGNOFF_CONFIG) --only design,bench -j 2 --out $(SIGNOFF_OUT)/fast_bench

ci-fast: fast-layout-checks fast-bench

# Hand-off views of the grade, after its layout
fast-handoff: $(LAYOUT_DIR)/3_pins.odb
	$(MAKE) gds $(FAST_SETTINGS)
	$(MAKE) handoff-fast
