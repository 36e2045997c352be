# Olney-PWG

# MAC lanes, chosen at the first synthesis (see the run records)
LANES = 4

include flow/flow.mk
include flow/backend.mk
include flow/handoff.mk
include tools/checks.mk
include flow/eco.mk
include flow/grade.mk
# The metal ECO's sources first: the metal stage's targets name their files
# as prerequisites, which make reads as it reads the rule
include flow/metal_sources.mk
include flow/metal.mk
include tools/metal_bench.mk

SIGNOFF_CONFIG = signoff/olney_pwg.toml
SIGNOFF_OUT = build/signoff

.PHONY: all test ci ci-metal ci-function ci-bench ci-mutants ci-early model signoff signoff-parts signoff-parts-metal signoff-run bench doc-picture

all: backend

# Function groups on the sources: testbench and coverage, and beside them the
# mutants, which take longest
ci-function: ci-bench ci-mutants

ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage -j 2 --out $(SIGNOFF_OUT)/function

ci-mutants:
	signoff run $(SIGNOFF_CONFIG) --only design,mutants -j 8 --out $(SIGNOFF_OUT)/mutants

bench:
	signoff run $(SIGNOFF_CONFIG) --only design,bench --out $(SIGNOFF_OUT)/bench

# Constraints and taps on the placed design
ci-early: $(LAYOUT_DIR)/8_repair.odb
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/8_repair.def --out $(SIGNOFF_OUT)/early

# Everything that a landing must pass
ci: ci-function repair equivalence ci-early layout-checks window-phases window-search ci-fast ci-metal bench-lanes

# The metal ECO revision's patches and its bench case on the patched and the
# frozen RTL
ci-metal: metal-bench metal-bench-unpatched

# Run the function groups beside the flow, each at its pinned thread count:
# eight sign-off jobs for the mutants, two for the bench and coverage, four
# layout threads and two for the window-phase case
CI_JOBS = 4

test:
	$(MAKE) -j $(CI_JOBS) ci

# Protocol models, outside CI
model:
	$(MAKE) -C model/murphi model

# Whole sign-off of the base, its timing ECO, its metal ECO and the 1,056 MHz
# grade: rebuild to GDS, run the command and the project's own checks. Every
# part runs even after one fails, and the exit status says whether any did. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
# The job count is pinned, because the gate-level runs' time depends on the
# machine's load (run 16).
SIGNOFF_JOBS = 6
SIGNOFF_FLAGS ?=

signoff-run: gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/olney_pwg

# Two chains side by side, each one sign-off at a time (a whole sign-off
# needs up to about 20 GB): the base and then its timing ECO, and the grade
# and then the metal ECO, which needs the timing ECO's layout but not its
# sign-off. Each chain takes about two sign-offs' time. Run 26 found the
# earlier chains (the base, its timing ECO and the metal ECO one after
# another, the grade beside them) would take about six hours.
signoff-parts: signoff-run scan-shift four-state check-targets signoff-eco eco-checks
signoff-parts-metal: fast-signoff-parts signoff-metal metal-checks

signoff:
	$(MAKE) -k -j 2 signoff-parts signoff-parts-metal

# Small floorplan picture of the routed layout for the README (committed; made here)
doc/layout.png: $(FINAL_DIR)/olney_pwg.def flow/final_picture.tcl
	$(FLOW_ENV) PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIDTH=720 $(FLOORPLAN_PICTURE) flow/final_picture.tcl > $(LOG_DIR)/doc_picture.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/doc_picture.log; exit 1; }

doc-picture: doc/layout.png
