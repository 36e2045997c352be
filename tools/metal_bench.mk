# Olney-PWG metal ECO revision bench runs

METAL_BENCH_DIR = $(METAL_DIR)/bench
METAL_BENCH_TIMEOUT ?= 300
METAL_BENCH_TESTS = control regmap

.PHONY: metal-bench metal-bench-unpatched

# Poppy arguments of a design file, taken from it as window-phases takes them from design.json
define metal_arguments
	@mkdir -p $(METAL_BENCH_DIR)
	@echo "// made by the rule $(3) in tools/metal_bench.mk from $(1)" > $(2)
	@python3 -c 'import glob, json, sys, tomllib; \
	  design = json.load(open(sys.argv[1])); bench = design["bench"]; \
	  config = tomllib.load(open("$(SIGNOFF_CONFIG)", "rb")); \
	  defines = lambda group: [f"-D{k}={v}" for k, v in group.items()] if isinstance(group, dict) else [f"-D{d}" for d in group or []]; \
	  macros = [model for macro in config.get("macro", []) for model in macro.get("model", [])]; \
	  words = defines(design.get("defines")) + defines(bench.get("defines")) \
	    + ["--timescale " + (bench.get("timescale") or "1ns/1ps")] \
	    + design["files"] + sorted(glob.glob("model/cells/*.sv")) + macros + bench["files"] \
	    + ["--top " + bench["top"], "+period_ns=" + str(design["clocks"][0]["period_ns"])]; \
	  print("\n".join(words))' $(1) >> $(2)
endef

# Shell steps of one run: $$name, $$arguments and $$test in, $$dir, $$status, $$milliseconds, $$last and $$verdict out.
# The run's notes are shown as it goes.
METAL_RUN = dir=$(METAL_BENCH_DIR)/$$name; rm -rf $$dir && mkdir -p $$dir; \
  echo "metal bench: $$name, +test=$$test, log in $$dir/sim.log"; start=$$(date +%s%N); \
  { status=0; $(SIMULATE) -f $$arguments --seed 1 +test=$$test 2>&1 || status=$$?; echo $$status > $$dir/status; } \
    | tee $$dir/sim.log | grep --line-buffered -E '^\[[^]]*\] [a-z_]+: ' | sed -u 's/^/  /'; \
  status=$$(cat $$dir/status); milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
  last=$$(grep -v '^[[:space:]]*$$' $$dir/sim.log | tail -1)

# A pass needs exit 0, BENCH PASS as the last line and no BENCH ERROR or FAIL line
METAL_JUDGE_PASS = if [ $$status -eq 124 ]; then verdict="FAIL time-out after $(METAL_BENCH_TIMEOUT) s"; \
  elif [ $$status -ne 0 ]; then verdict="FAIL exit $$status, last line: $${last:-none}"; \
  elif grep -qE 'BENCH (ERROR|FAIL)' $$dir/sim.log; then verdict="FAIL $$(grep -m1 -E 'BENCH (ERROR|FAIL)' $$dir/sim.log)"; \
  elif [ "$$last" != "BENCH PASS" ]; then verdict="FAIL no pass line, last line: $${last:-none}"; \
  else verdict="PASS"; fi

# The patched RTL passes the new case and the register map case
metal-bench: CHECK_TIMEOUT = $(METAL_BENCH_TIMEOUT)
metal-bench: $(METAL_DESIGN)
	$(call metal_arguments,$(METAL_DESIGN),$(METAL_BENCH_DIR)/patched.f,metal-bench)
	@failed=0; arguments=$(METAL_BENCH_DIR)/patched.f; \
	  for test in $(METAL_BENCH_TESTS); do \
	    name=patched_$$test; $(METAL_RUN); $(METAL_JUDGE_PASS); \
	    echo "metal bench: $$name $$verdict (run time $$milliseconds ms)"; \
	    test "$$verdict" = PASS || failed=$$((failed + 1)); \
	  done; \
	  echo "metal bench: $$failed of $(words $(METAL_BENCH_TESTS)) runs failed"; \
	  test $$failed -eq 0

# The frozen RTL must fail the new case: the run ends with BENCH FAIL after BENCH ERROR lines.
# A time-out, a crash or a build error is no such failure.
metal-bench-unpatched: CHECK_TIMEOUT = $(METAL_BENCH_TIMEOUT)
metal-bench-unpatched: $(METAL_UNPATCHED_DESIGN)
	$(call metal_arguments,$(METAL_UNPATCHED_DESIGN),$(METAL_BENCH_DIR)/unpatched.f,metal-bench-unpatched)
	@arguments=$(METAL_BENCH_DIR)/unpatched.f; test=control; name=unpatched_control; $(METAL_RUN); \
	  errors=$$(grep -c 'BENCH ERROR' $$dir/sim.log); \
	  echo "metal bench: first failing lines on the frozen RTL"; \
	  grep -m 12 'BENCH ERROR' $$dir/sim.log | sed 's/^/  /'; \
	  if [ $$status -eq 124 ]; then verdict="FAIL time-out after $(METAL_BENCH_TIMEOUT) s"; \
	  elif [ $$status -ne 0 ]; then verdict="FAIL exit $$status, not a bench failure, last line: $${last:-none}"; \
	  elif [ "$$last" != "BENCH FAIL" ] || [ $$errors -eq 0 ]; then verdict="FAIL the bench did not fail, last line: $${last:-none}"; \
	  else verdict="PASS, the bench failed with $$errors errors as it must"; fi; \
	  echo "metal bench: $$name $$verdict (run time $$milliseconds ms)"; \
	  case "$$verdict" in PASS*) ;; *) exit 1;; esac
