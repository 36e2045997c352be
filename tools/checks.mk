# Olney-PWG project checks

ifndef OLNEY_CHECKS_MK
OLNEY_CHECKS_MK := 1

# Results of the base's build go to build/checks, those of any other build
# (OLNEY_BUILD, such as a speed grade's) into that build's folder
CHECKS_DIR = $(if $(filter build/olney_pwg,$(OLNEY_BUILD)),build/checks,$(OLNEY_BUILD)/checks)
CHECK_THREADS ?= 2
CHECK_TIMEOUT ?= 1800
CHECK_PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Netlists, databases and constraints under test, from the build in use
CHECK_SYNTH_NETLIST ?= $(OLNEY_BUILD)/synth/olney_pwg.v
CHECK_FINAL_NETLIST ?= $(OLNEY_BUILD)/final/olney_pwg.v
CHECK_FINAL_DB ?= $(OLNEY_BUILD)/final/olney_pwg.odb
CHECK_FINAL_DEF ?= $(OLNEY_BUILD)/final/olney_pwg.def
CHECK_START_DB ?= $(OLNEY_BUILD)/layout/5_scan_swap.odb
CHECK_MODES = func=$(FLOW_SDC) shift=$(SHIFT_SDC)

# Starting utilization: 52% for the base, whose outline it sizes; a grade
# takes the base's outline instead
CHECK_START_TARGET ?= 52
# Open items: a listed target miss stands with its figure
CHECK_PENDING ?= tb/pending

# Base layout whose pins, macros and power grid every other build keeps
BASE_FINAL_DEF ?= build/olney_pwg/final/olney_pwg.def

# Simulation: Poppy, four-state
SIMULATE = timeout $(CHECK_TIMEOUT) poppy sim --threads $(CHECK_THREADS)

# Target script: laypnr's Tcl shell
CHECK_ROUTER = timeout $(CHECK_TIMEOUT) laypnr -threads $(CHECK_THREADS) -no_init -exit

# Cell models: Yosys writes them from the kit's typical Liberty of every flavour
CELL_LIBERTY = $(foreach flavour,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
  $(firstword $(sort $(wildcard $(CHECK_PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_TT_nldm_2*.lib*)))))
CELL_MODELS = $(CHECKS_DIR)/cells/cells.v

.PHONY: unit scan-shift four-state check-targets same-floorplan check-faults survivor-proofs FORCE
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

# Netlist simulation models. Liberty gives the clock gate no function, so the
# project's own model of it stands beside the kit's cells
NETLIST_MODELS = $(CELL_MODELS) model/cells/ICGx1_ASAP7_75t_R.sv model/sram/fakeram_256x64.sv \
  model/sram/fakeram_256x128.sv model/sram/fakeram7_64x28.sv

$(CELL_MODELS):
	@mkdir -p $(@D)
	@test $(words $(CELL_LIBERTY)) -eq 15 || { echo "olney_pwg_cell_models found $(words $(CELL_LIBERTY)) of 15 Liberty files"; exit 1; }
	@echo "checks: cell models from $(words $(CELL_LIBERTY)) Liberty files"
	@yosys -q -p "$(foreach file,$(CELL_LIBERTY),read_liberty -ignore_miss_func $(file);) write_verilog -noattr $@.new" > $(@D)/yosys.log 2>&1 \
	  || { tail -5 $(@D)/yosys.log; exit 1; }
	@mv $@.new $@

# Scan shift through every chain of the final netlist
SCAN_DIR = $(CHECKS_DIR)/scan_shift
scan-shift: $(CELL_MODELS)
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	@test -f $(CHECK_FINAL_NETLIST) || { echo "olney_pwg_scan_shift no final netlist at $(CHECK_FINAL_NETLIST)"; exit 1; }
	@python3 scripts/scan_shift.py prepare --netlist $(CHECK_FINAL_NETLIST) --models $(NETLIST_MODELS) \
	  --bench tests/scan/scan_shift_tb.sv --out $(SCAN_DIR) --name scan_shift
	@echo "scan shift: simulating, log in $(SCAN_DIR)/sim.log"
	@status=0; $(SIMULATE) --timescale 1ns/1ps -f $(SCAN_DIR)/sources.f --top scan_shift_tb --seed 1 \
	  $$(cat $(SCAN_DIR)/plusargs) > $(SCAN_DIR)/sim.log 2>&1 || status=$$?; \
	  test $$status -eq 0 || echo "scan shift: the simulator ended with $$status"; \
	  python3 scripts/scan_shift.py judge --chains $(SCAN_DIR)/chains.tsv --log $(SCAN_DIR)/sim.log --name scan_shift \
	  && test $$status -eq 0

# Four-state reset test of the synthesized and the final netlist
FOUR_STATE_DIR = $(CHECKS_DIR)/four_state
four_state_netlist_synth = $(CHECK_SYNTH_NETLIST)
four_state_netlist_final = $(CHECK_FINAL_NETLIST)

$(FOUR_STATE_DIR)/%.result: $(CELL_MODELS) FORCE
	@rm -rf $(FOUR_STATE_DIR)/$* && mkdir -p $(FOUR_STATE_DIR)/$*
	@echo "four state: $* netlist $(four_state_netlist_$*)"
	@out=$(FOUR_STATE_DIR)/$*; status=0; \
	  if [ ! -f $(four_state_netlist_$*) ]; then \
	    echo "olney_pwg_four_state_$* no netlist at $(four_state_netlist_$*)"; status=1; \
	  elif python3 scripts/four_state.py prepare --netlist $(four_state_netlist_$*) --models $(NETLIST_MODELS) \
	      --bench tests/four_state/four_state_tb.sv --out $$out --name four_state_$*; then \
	    $(SIMULATE) --timescale 1ns/1ps -f $$out/sources.f --top four_state_tb --seed 1 > $$out/sim.log 2>&1 || status=$$?; \
	    test $$status -eq 0 || echo "four state: the simulator ended with $$status"; \
	    python3 scripts/four_state.py judge --log $$out/sim.log --name four_state_$* || status=1; \
	  else status=1; fi; \
	  if [ $$status -eq 0 ]; then echo PASS > $@; else echo FAIL > $@; fi

four-state: $(FOUR_STATE_DIR)/synth.result $(FOUR_STATE_DIR)/final.result
	@failed=0; \
	  for result in $^; do \
	    echo "four state: $$(basename $$result .result) $$(cat $$result)"; \
	    test "$$(cat $$result)" = PASS || failed=$$((failed + 1)); \
	  done; \
	  test $$failed -eq 0

# Targets that sign-off does not measure, on the final database
TARGETS_DIR = $(CHECKS_DIR)/targets
check-targets:
	@mkdir -p $(TARGETS_DIR)
	@echo "check targets: $(CHECK_FINAL_DB), log in $(TARGETS_DIR)/check_targets.log"
	@status=0; \
	  PLATFORM_DIR=$(CHECK_PLATFORM_DIR) CHECK_DB=$(CHECK_FINAL_DB) CHECK_START_DB=$(CHECK_START_DB) \
	  CHECK_MODES="$(CHECK_MODES)" CHECK_PENDING="$(CHECK_PENDING)" \
	  CHECK_HOLD_PATTERN='hold*' CHECK_SKEW_BOUND="$(CTS_MAX_SKEW)" CHECK_START_TARGET="$(CHECK_START_TARGET)" \
	  $(CHECK_ROUTER) scripts/check_targets.tcl > $(TARGETS_DIR)/check_targets.log 2>&1 || status=$$?; \
	  grep -E '^(olney_pwg_|check targets: )' $(TARGETS_DIR)/check_targets.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^check targets: PASS$$' $(TARGETS_DIR)/check_targets.log; then \
	    grep -q '^check targets: ' $(TARGETS_DIR)/check_targets.log || tail -5 $(TARGETS_DIR)/check_targets.log; \
	    echo "check targets: failed, exit $$status"; exit 1; \
	  fi

# Pins, macros and power grid of the final layout against the base's
SAME_FLOORPLAN_DIR = $(CHECKS_DIR)/same_floorplan
MACRO_LEFS = $(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_64x28,$(CHECK_PLATFORM_DIR)/lef/$(macro).lef)
same-floorplan:
	@mkdir -p $(SAME_FLOORPLAN_DIR)
	@python3 scripts/check_same_floorplan.py --base $(BASE_FINAL_DEF) --def $(CHECK_FINAL_DEF) --lef $(MACRO_LEFS) \
	  --report $(SAME_FLOORPLAN_DIR)/differences.txt

# Each of these checks on a damaged copy of the build's own layout, or
# without an input, must fail on the named target. Each fault runs in an
# inner make call with the check's inputs named on its command line.
CHECK_FAULT_DIR = $(CHECKS_DIR)/faults
CHECK_FAULT_MAKE = $(MAKE) --no-print-directory
check-faults:
	@rm -rf $(CHECK_FAULT_DIR) && mkdir -p $(CHECK_FAULT_DIR)
	@echo "check faults: writing damaged copies to $(CHECK_FAULT_DIR)"
	@python3 scripts/same_floorplan_faults.py --def $(CHECK_FINAL_DEF) --lef $(MACRO_LEFS) --out $(CHECK_FAULT_DIR)
	@PLATFORM_DIR=$(CHECK_PLATFORM_DIR) FAULT_DB=$(CHECK_FINAL_DB) FAULT_FILE=$(CHECK_FAULT_DIR)/slvt_heavy.odb \
	  $(CHECK_ROUTER) scripts/slvt_fault.tcl > $(CHECK_FAULT_DIR)/slvt_fault.log 2>&1 \
	  || { tail -20 $(CHECK_FAULT_DIR)/slvt_fault.log; exit 1; }
	@grep "^check faults: " $(CHECK_FAULT_DIR)/slvt_fault.log
	@failed=0; \
	  expect() { \
	    fault=$$1; key=$$2; target=$$3; shift 3; log=$(CHECK_FAULT_DIR)/$$fault.log; \
	    echo "check faults: $$target on $$fault"; \
	    if $(CHECK_FAULT_MAKE) $$target "$$@" > $$log 2>&1; then \
	      echo "check faults: $$target passed on $$fault"; failed=$$((failed + 1)); \
	    elif ! grep -q "^$$key FAIL" $$log; then \
	      echo "check faults: $$target failed on $$fault without $$key FAIL, log in $$log"; failed=$$((failed + 1)); \
	    else \
	      grep -A 1 "^$$key FAIL" $$log | grep -E "^($$key FAIL|  )"; \
	      echo "check faults: $$target failed on $$fault, as it must"; \
	    fi; \
	  }; \
	  for fault in moved_pin:pins moved_macro:macros cut_strap:power_grid; do \
	    expect $${fault%%:*} olney_pwg_same_$${fault#*:} same-floorplan BASE_FINAL_DEF=$(CHECK_FINAL_DEF) \
	      CHECK_FINAL_DEF=$(CHECK_FAULT_DIR)/$${fault%%:*}.def SAME_FLOORPLAN_DIR=$(CHECK_FAULT_DIR)/$${fault%%:*}; \
	  done; \
	  expect missing_def olney_pwg_same_floorplan same-floorplan \
	    CHECK_FINAL_DEF=$(CHECK_FAULT_DIR)/missing.def SAME_FLOORPLAN_DIR=$(CHECK_FAULT_DIR)/missing_def; \
	  expect missing_base olney_pwg_same_floorplan same-floorplan BASE_FINAL_DEF=$(CHECK_FAULT_DIR)/missing.def \
	    SAME_FLOORPLAN_DIR=$(CHECK_FAULT_DIR)/missing_base; \
	  expect slvt_heavy olney_pwg_slvt_share check-targets \
	    CHECK_FINAL_DB=$(CHECK_FAULT_DIR)/slvt_heavy.odb TARGETS_DIR=$(CHECK_FAULT_DIR)/slvt_heavy; \
	  expect missing_db olney_pwg_check_targets check-targets \
	    CHECK_FINAL_DB=$(CHECK_FAULT_DIR)/missing.odb TARGETS_DIR=$(CHECK_FAULT_DIR)/missing_db; \
	  printf 'olney_pwg_slvt_share  a listed target that does not miss\n' > $(CHECK_FAULT_DIR)/listed_pending; \
	  expect listed_pass olney_pwg_open_items check-targets CHECK_PENDING=$(CHECK_FAULT_DIR)/listed_pending \
	    TARGETS_DIR=$(CHECK_FAULT_DIR)/listed_pass; \
	  echo "check faults: $$failed of 8 faults passed their check"; \
	  test $$failed -eq 0

# Simulator arguments of the sign-off's bench, written to $(1): the files,
# defines and top of design.json, the macro models of the configuration and
# the first clock's period
define bench_arguments
	@python3 -c 'import glob, json, tomllib; \
	  design = json.load(open("design.json")); bench = design["bench"]; \
	  config = tomllib.load(open("$(SIGNOFF_CONFIG)", "rb")); \
	  defines = lambda group: [f"-D{k}={v}" for k, v in group.items()] if isinstance(group, dict) else [f"-D{d}" for d in group or []]; \
	  macros = [model for macro in config.get("macro", []) for model in macro.get("model", [])]; \
	  words = defines(design.get("defines")) + defines(bench.get("defines")) \
	    + ["--timescale " + (bench.get("timescale") or "1ns/1ps")] \
	    + design["files"] + sorted(glob.glob("model/cells/*.sv")) + macros + bench["files"] \
	    + ["--top " + bench["top"], "+period_ns=" + str(design["clocks"][0]["period_ns"])]; \
	  print("\n".join(words))' > $(1)
endef

# Measurement window at all 32 snapshot phases, a bench case too long for the
# sign-off's bench list. Like the sign-off's bench run, it takes the files,
# defines and top of design.json, the macro models of the configuration and the
# first clock's period. The kit cells come from the project's own models.
WINDOW_PHASES_DIR = $(CHECKS_DIR)/window_phases
WINDOW_PHASES_TIMEOUT ?= 900
.PHONY: window-phases
window-phases: CHECK_TIMEOUT = $(WINDOW_PHASES_TIMEOUT)
window-phases:
	@rm -rf $(WINDOW_PHASES_DIR) && mkdir -p $(WINDOW_PHASES_DIR)
	$(call bench_arguments,$(WINDOW_PHASES_DIR)/arguments.f)
	@echo "window phases: simulating, log in $(WINDOW_PHASES_DIR)/sim.log"
	@log=$(WINDOW_PHASES_DIR)/sim.log; start=$$(date +%s); \
	  { status=0; $(SIMULATE) -f $(WINDOW_PHASES_DIR)/arguments.f --seed 1 +test=window_phases 2>&1 || status=$$?; \
	    echo $$status > $(WINDOW_PHASES_DIR)/status; } | tee $$log | grep --line-buffered -E 'R1 phase [0-9]+:'; \
	  status=$$(cat $(WINDOW_PHASES_DIR)/status); seconds=$$(( $$(date +%s) - start )); \
	  last=$$(grep -v '^[[:space:]]*$$' $$log | tail -1); \
	  if [ $$status -eq 124 ]; then verdict="FAIL time-out after $(CHECK_TIMEOUT) s"; \
	  elif [ $$status -ne 0 ]; then verdict="FAIL exit $$status, last line: $${last:-none}"; \
	  elif grep -qE 'BENCH (ERROR|FAIL)' $$log; then verdict="FAIL $$(grep -m1 -E 'BENCH (ERROR|FAIL)' $$log)"; \
	  elif [ "$$last" != "BENCH PASS" ]; then verdict="FAIL no pass line, last line: $${last:-none}"; \
	  else verdict="PASS"; fi; \
	  echo "window phases: $$verdict (run time $$seconds s)"; \
	  test "$$verdict" = PASS

# Bench runs at another lane count. The sign-off's bench never sets a
# parameter, so tests/lanes/olney_pwg_lanes.sv, a second top, sets the
# design's LANES by defparam and prints it.
BENCH_LANES ?= 8
BENCH_LANES_TESTS ?= commit
BENCH_LANES_DIR = $(CHECKS_DIR)/bench_lanes_$(BENCH_LANES)
BENCH_LANES_TIMEOUT ?= 300
.PHONY: bench-lanes
bench-lanes: CHECK_TIMEOUT = $(BENCH_LANES_TIMEOUT)
bench-lanes:
	@rm -rf $(BENCH_LANES_DIR) && mkdir -p $(BENCH_LANES_DIR)
	$(call bench_arguments,$(BENCH_LANES_DIR)/arguments.f)
	@failed=0; \
	  for test in $(BENCH_LANES_TESTS); do \
	    log=$(BENCH_LANES_DIR)/$$test.log; start=$$(date +%s); \
	    echo "bench lanes: +test=$$test at LANES $(BENCH_LANES), log in $$log"; \
	    status=0; $(SIMULATE) -f $(BENCH_LANES_DIR)/arguments.f tests/lanes/olney_pwg_lanes.sv --top olney_pwg_lanes \
	      -G LANES=$(BENCH_LANES) --seed 1 +test=$$test > $$log 2>&1 || status=$$?; \
	    seconds=$$(( $$(date +%s) - start )); last=$$(grep -v '^[[:space:]]*$$' $$log | tail -1); \
	    if [ $$status -eq 124 ]; then verdict="FAIL time-out after $(BENCH_LANES_TIMEOUT) s"; \
	    elif [ $$status -ne 0 ]; then verdict="FAIL exit $$status, last line: $${last:-none}"; \
	    elif ! grep -qx "bench lanes: $(BENCH_LANES)" $$log; then verdict="FAIL the design did not take LANES $(BENCH_LANES)"; \
	    elif grep -qE 'BENCH (ERROR|FAIL)' $$log; then verdict="FAIL $$(grep -m1 -E 'BENCH (ERROR|FAIL)' $$log)"; \
	    elif [ "$$last" != "BENCH PASS" ]; then verdict="FAIL no pass line, last line: $${last:-none}"; \
	    else verdict="PASS"; fi; \
	    echo "bench lanes: +test=$$test $$verdict (run time $$seconds s)"; \
	    test "$$verdict" = PASS || failed=$$((failed + 1)); \
	  done; \
	  echo "bench lanes: $$failed of $(words $(BENCH_LANES_TESTS)) runs failed at LANES $(BENCH_LANES)"; \
	  test $$failed -eq 0

# A sample offered at eight offsets around the search of a target on the
# checkpoint, another bench case outside the sign-off's list. It runs at the
# design's lane count and at eight lanes, whose shorter propagation moves the
# search against the sample; tests/lanes/olney_pwg_lanes.sv sets the lane count
# under the unchanged bench.
WINDOW_SEARCH_DIR = $(CHECKS_DIR)/window_search
WINDOW_SEARCH_TIMEOUT ?= 600
WINDOW_SEARCH_LANES ?= $(LANES) 8
.PHONY: window-search
window-search: CHECK_TIMEOUT = $(WINDOW_SEARCH_TIMEOUT)
window-search:
	@rm -rf $(WINDOW_SEARCH_DIR) && mkdir -p $(WINDOW_SEARCH_DIR)
	$(call bench_arguments,$(WINDOW_SEARCH_DIR)/arguments.f)
	@failed=0; \
	  for lanes in $(WINDOW_SEARCH_LANES); do \
	    log=$(WINDOW_SEARCH_DIR)/lanes_$$lanes.log; start=$$(date +%s); \
	    echo "window search: LANES $$lanes, log in $$log"; \
	    { status=0; $(SIMULATE) -f $(WINDOW_SEARCH_DIR)/arguments.f tests/lanes/olney_pwg_lanes.sv --top olney_pwg_lanes \
	        -G LANES=$$lanes --seed 1 +test=window_search 2>&1 || status=$$?; \
	      echo $$status > $(WINDOW_SEARCH_DIR)/status; } | tee $$log | grep --line-buffered -E 'window_search: R1 '; \
	    status=$$(cat $(WINDOW_SEARCH_DIR)/status); seconds=$$(( $$(date +%s) - start )); \
	    last=$$(grep -v '^[[:space:]]*$$' $$log | tail -1); \
	    if [ $$status -eq 124 ]; then verdict="FAIL time-out after $(CHECK_TIMEOUT) s"; \
	    elif [ $$status -ne 0 ]; then verdict="FAIL exit $$status, last line: $${last:-none}"; \
	    elif ! grep -q "^FIGURE lanes $$lanes$$" $$log; then verdict="FAIL the design did not report LANES $$lanes"; \
	    elif grep -qE 'BENCH (ERROR|FAIL)' $$log; then verdict="FAIL $$(grep -m1 -E 'BENCH (ERROR|FAIL)' $$log)"; \
	    elif [ "$$last" != "BENCH PASS" ]; then verdict="FAIL no pass line, last line: $${last:-none}"; \
	    else verdict="PASS"; fi; \
	    echo "window search: LANES $$lanes $$verdict (run time $$seconds s)"; \
	    test "$$verdict" = PASS || failed=$$((failed + 1)); \
	  done; \
	  test $$failed -eq 0

# Proofs that the surviving mutants change no output the design reads
SURVIVOR_DIR = build/mutant_proofs
SURVIVOR_TIMEOUT ?= 600
survivor-proofs:
	@PLATFORM_DIR=$(CHECK_PLATFORM_DIR) NUM_CORES=$(CHECK_THREADS) \
	  sh tools/eqcheck/survivors/run_all.sh $(SURVIVOR_DIR) $(SURVIVOR_TIMEOUT)

endif
