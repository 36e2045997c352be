# Olney-PWG timing ECO on the routed base

ECO_DIR = $(OLNEY_BUILD)/eco
ECO_FINAL_DIR = $(ECO_DIR)/final
ECO_LOG_DIR = $(ECO_DIR)/logs
ECO_REPORTS_DIR = $(ECO_DIR)/reports
ECO_STAMP_DIR = $(ECO_DIR)/stamps
ECO_PATCH = eco/olney_pwg_eco_constraints.patch
ECO_FUNC_SDC = $(ECO_DIR)/constraints/olney_pwg_func.sdc
ECO_SHIFT_SDC = $(ECO_DIR)/constraints/olney_pwg_shift.sdc
ECO_SIGNOFF_CONFIG = signoff/olney_pwg_eco.toml

# Repair: the patched constraints' slew limit in ps, the share of it kept in
# hand in percent, and the hold margin in ps above the 10 ps uncertainty
ECO_SLEW_LIMIT = 150
ECO_SLEW_MARGIN ?= 7
ECO_HOLD_MARGIN ?= 3

# Cells: the base's bars, no SLVT, and no clock-tree buffer as a repair cell
ECO_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* SDFL* ICG* *_SL BUFx12f_* BUFx16f_*

# Placement: how far a new or resized cell may go, in um
ECO_MAX_DISPLACEMENT ?= 10

# Budgets of the changes, in percent of the base's instances
ECO_ADDED_PERCENT = 3
ECO_MOVED_PERCENT = 2

ECO_ENV = $(BACKEND_ENV) SDC_FILE=$(ECO_FUNC_SDC) SHIFT_SDC_FILE=$(ECO_SHIFT_SDC) REPORTS_DIR=$(ECO_REPORTS_DIR) \
  ECO_DIR=$(ECO_DIR) ECO_FINAL_DIR=$(ECO_FINAL_DIR) ECO_BASE_SPEF=$(LAYOUT_DIR)/13_finish.spef \
  ECO_SLEW_LIMIT=$(ECO_SLEW_LIMIT) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
  ECO_DONT_USE="$(ECO_DONT_USE)" ECO_HOLD_ARGS="$(ECO_HOLD_ARGS)" ECO_MAX_DISPLACEMENT=$(ECO_MAX_DISPLACEMENT)

.PHONY: eco eco-constraints eco-checks eco-check-changes eco-check-setup eco-check-wns eco-check-frozen \
  eco-faults signoff-eco

# Files written beside the targets of the base and the ECO
$(LAYOUT_DIR)/13_finish.spef: $(LAYOUT_DIR)/13_finish.odb ;
$(FINAL_DIR)/olney_pwg.odb: $(FINAL_DIR)/olney_pwg.def ;
$(ECO_FINAL_DIR)/olney_pwg.odb $(ECO_FINAL_DIR)/olney_pwg.spef $(ECO_FINAL_DIR)/olney_pwg.v: $(ECO_FINAL_DIR)/olney_pwg.def ;

# Constraints: the base's, patched into the ECO's folder
$(ECO_FUNC_SDC) $(ECO_SHIFT_SDC) &: $(FLOW_SDC) $(SHIFT_SDC) $(ECO_PATCH)
	@rm -rf $(ECO_DIR)/constraints && mkdir -p $(ECO_DIR)/constraints
	@cp $(FLOW_SDC) $(SHIFT_SDC) $(ECO_DIR)/constraints/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_DIR) < $(ECO_PATCH)

eco-constraints: $(ECO_FUNC_SDC) $(ECO_SHIFT_SDC)

# ECO stage: repair, place, route, fill and extract
ECO_INPUTS = $(LAYOUT_DIR)/13_finish.odb $(LAYOUT_DIR)/13_finish.spef $(ECO_FUNC_SDC) $(ECO_SHIFT_SDC) \
  flow/eco.tcl flow/backend_settings.tcl flow/check_port_buffers.tcl
$(ECO_STAMP_DIR)/eco.inputs: $(ECO_INPUTS) FORCE
	$(call record_inputs,$(ECO_ENV),$(ECO_INPUTS))

$(ECO_FINAL_DIR)/olney_pwg.def: $(ECO_STAMP_DIR)/eco.inputs
	@mkdir -p $(ECO_FINAL_DIR) $(ECO_LOG_DIR) $(ECO_REPORTS_DIR)
	@echo "flow: eco"
	@start=$$(date +%s); \
	  $(ECO_ENV) $(ROUTER) flow/eco.tcl > $(ECO_LOG_DIR)/eco.log 2>&1 \
	  || { grep -v "ODB-0227" $(ECO_LOG_DIR)/eco.log | tail -20; exit 1; }; \
	  echo "flow: eco took $$(( $$(date +%s) - start )) s"
	@$(LOG_CHECK) $(ECO_LOG_DIR)/eco.log
	@grep -E "^eco: " $(ECO_LOG_DIR)/eco.log

# GDS of the ECO, streamed as the base's
$(ECO_FINAL_DIR)/olney_pwg.gds: $(ECO_FINAL_DIR)/olney_pwg.def flow/gds.py
	@echo "flow: eco GDS"
	@$(PYTHON_EXE) flow/gds.py --def $< --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(GDS_LEFS) --gds $(GDS_CELLS) \
	  --no-layout fakeram_256x64,fakeram_256x128,fakeram7_64x28 --top olney_pwg --out $@.new > $(ECO_LOG_DIR)/gds.log 2>&1 \
	  || { tail -20 $(ECO_LOG_DIR)/gds.log; exit 1; }
	@mv -f $@.new $@
	@grep "^gds: " $(ECO_LOG_DIR)/gds.log

eco: $(ECO_FINAL_DIR)/olney_pwg.gds

# Checks of the ECO against the base. A check's inputs can be named on make's
# command line, which eco-faults uses to feed each check a damaged copy.
ECO_CHECK_DIR = $(ECO_DIR)/checks
ECO_CHECK_DB ?= $(ECO_FINAL_DIR)/olney_pwg.odb
ECO_CHECK_SPEF ?= $(ECO_FINAL_DIR)/olney_pwg.spef
ECO_CHECK_OUT ?= $(ECO_CHECK_DIR)
ECO_CHECK_ENV = NUM_CORES=$(NUM_CORES) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow ASAP7_USE_VT="$(ASAP7_USE_VT)"

# Cells, macros and supply wires of a database, one line each
define layout_dump
	@mkdir -p $(@D)
	@$(ECO_CHECK_ENV) DUMP_DB=$(1) DUMP_FILE=$@.new $(ROUTER) scripts/eco_dump_layout.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; echo "eco check: no layout dump of $(1)"; exit 1; }
	@mv -f $@.new $@
endef

# Setup slack of every endpoint in each mode and corner
define endpoint_dump
	@mkdir -p $(@D)
	@$(ECO_CHECK_ENV) ENDPOINT_DB=$(1) ENDPOINT_SPEF=$(2) ENDPOINT_MODES="func=$(3) shift=$(4)" ENDPOINT_FILE=$@.new \
	  $(ROUTER) scripts/eco_endpoints.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; echo "eco check: no endpoint slacks of $(1)"; exit 1; }
	@mv -f $@.new $@
endef

$(ECO_DIR)/checks/base_layout.txt: $(FINAL_DIR)/olney_pwg.odb scripts/eco_dump_layout.tcl
	$(call layout_dump,$<)

$(ECO_CHECK_OUT)/eco_layout.txt: $(ECO_CHECK_DB) scripts/eco_dump_layout.tcl
	$(call layout_dump,$<)

$(ECO_DIR)/checks/base_endpoints.tsv: $(FINAL_DIR)/olney_pwg.odb $(LAYOUT_DIR)/13_finish.spef scripts/eco_endpoints.tcl
	$(call endpoint_dump,$<,$(LAYOUT_DIR)/13_finish.spef,$(FLOW_SDC),$(SHIFT_SDC))

$(ECO_CHECK_OUT)/eco_endpoints.tsv: $(ECO_CHECK_DB) $(ECO_CHECK_SPEF) $(ECO_FUNC_SDC) $(ECO_SHIFT_SDC) scripts/eco_endpoints.tcl
	$(call endpoint_dump,$<,$(ECO_CHECK_SPEF),$(ECO_FUNC_SDC),$(ECO_SHIFT_SDC))

eco-check-changes: $(ECO_DIR)/checks/base_layout.txt $(ECO_CHECK_OUT)/eco_layout.txt
	@python3 scripts/eco_changes.py --base $< --eco $(ECO_CHECK_OUT)/eco_layout.txt \
	  --added-percent $(ECO_ADDED_PERCENT) --moved-percent $(ECO_MOVED_PERCENT) --report $(ECO_CHECK_OUT)/changes.rpt

eco-check-frozen: $(ECO_DIR)/checks/base_layout.txt $(ECO_CHECK_OUT)/eco_layout.txt
	@python3 scripts/eco_frozen.py --base $< --eco $(ECO_CHECK_OUT)/eco_layout.txt --report $(ECO_CHECK_OUT)/frozen.rpt

eco-check-setup: $(ECO_DIR)/checks/base_endpoints.tsv $(ECO_CHECK_OUT)/eco_endpoints.tsv
	@python3 scripts/eco_setup.py endpoints --base $< --eco $(ECO_CHECK_OUT)/eco_endpoints.tsv \
	  --report $(ECO_CHECK_OUT)/setup.rpt

eco-check-wns: $(ECO_CHECK_OUT)/eco_endpoints.tsv
	@python3 scripts/eco_setup.py wns --eco $<

eco-checks: eco-check-changes eco-check-setup eco-check-wns eco-check-frozen

# Each check on a damaged copy of the ECO must fail. The base and the ECO are
# brought up to date first, so the inner make calls may take them as they are.
ECO_FAULT_DIR = $(ECO_DIR)/faults
ECO_FAULT_MAKE = $(MAKE) --no-print-directory -o $(LAYOUT_DIR)/13_finish.odb -o $(FINAL_DIR)/olney_pwg.def \
  -o $(ECO_FINAL_DIR)/olney_pwg.def
eco-faults: $(ECO_FINAL_DIR)/olney_pwg.odb $(ECO_DIR)/checks/base_layout.txt $(ECO_DIR)/checks/base_endpoints.tsv
	@mkdir -p $(ECO_FAULT_DIR)
	@echo "eco faults: writing damaged copies to $(ECO_FAULT_DIR)"
	@$(ECO_CHECK_ENV) FAULT_DB=$< FAULT_SPEF=$(ECO_FINAL_DIR)/olney_pwg.spef FAULT_SDC=$(ECO_FUNC_SDC) \
	  FAULT_DIR=$(ECO_FAULT_DIR) $(ROUTER) scripts/eco_faults.tcl > $(ECO_FAULT_DIR)/faults.log 2>&1 \
	  || { tail -20 $(ECO_FAULT_DIR)/faults.log; exit 1; }
	@grep "^eco faults: " $(ECO_FAULT_DIR)/faults.log
	@failed=0; \
	  for case in moved_cells:eco-check-changes moved_macro:eco-check-frozen cut_strap:eco-check-frozen \
	      slow_path:eco-check-setup slow_path:eco-check-wns; do \
	    fault=$${case%%:*}; check=$${case#*:}; \
	    echo "eco faults: $$check on $$fault"; \
	    if $(ECO_FAULT_MAKE) $$check ECO_CHECK_DB=$(ECO_FAULT_DIR)/$$fault.odb \
	        ECO_CHECK_OUT=$(ECO_FAULT_DIR)/$$fault; then \
	      echo "eco faults: $$check passed on $$fault"; failed=$$((failed + 1)); \
	    else echo "eco faults: $$check failed on $$fault, as it must"; fi; \
	  done; \
	  test $$failed -eq 0

# Sign-off of the ECO revision
signoff-eco: eco
	signoff run $(ECO_SIGNOFF_CONFIG) -D build=$(OLNEY_BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/olney_pwg_eco

# Each chain of make signoff judges one level at a time: each whole sign-off
# needs up to about 20 GB
.NOTPARALLEL: signoff signoff-parts signoff-parts-metal fast-signoff-parts
