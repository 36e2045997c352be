# Olney-PWG metal ECO on the routed timing ECO

METAL_DIR ?= $(OLNEY_BUILD)/metal
METAL_LAYOUT_DIR = $(METAL_DIR)/layout
METAL_REPORTS_DIR = $(METAL_DIR)/reports
METAL_LOG_DIR = $(METAL_DIR)/logs
METAL_STAMP_DIR = $(METAL_DIR)/stamps
METAL_FINAL_DIR = $(METAL_DIR)/final
METAL_PATCH_DIR = $(METAL_DIR)/patch
METAL_RTL = $(addprefix $(METAL_DIR)/src/,$(RTL_FILES))
METAL_SYNTH_NETLIST = $(METAL_DIR)/synth/olney_pwg.v
METAL_SIGNOFF_CONFIG = signoff/olney_pwg_metal_eco.toml

# Cell views whose functions the patch script evaluates
METAL_LIBERTY = $(foreach vt,$(ASAP7_USE_VT),$(foreach group,AO INVBUF OA SIMPLE,\
  $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz))))

METAL_ENV = $(BACKEND_ENV) SDC_FILE=$(ECO_FUNC_SDC) SHIFT_SDC_FILE=$(ECO_SHIFT_SDC) RESULTS_DIR=$(METAL_LAYOUT_DIR) \
  REPORTS_DIR=$(METAL_REPORTS_DIR) METAL_LAYOUT_DIR=$(METAL_LAYOUT_DIR) METAL_REPORTS_DIR=$(METAL_REPORTS_DIR) \
  METAL_FINAL_DIR=$(METAL_FINAL_DIR) METAL_START_DB=$(ECO_FINAL_DIR)/olney_pwg.odb \
  METAL_PATCH_TCL=$(METAL_PATCH_DIR)/patch.tcl METAL_LEFS="$(GDS_LEFS)" MARGIN_SDC_FILE=

.PHONY: metal metal-synth metal-patch

# Synthesis of the patched RTL: the metal revision's reference netlist
$(METAL_RTL): $(METAL_DIR)/src/patched ;

$(METAL_SYNTH_NETLIST): $(METAL_RTL) $(FLOW_SDC) tools/synth.tcl
	$(MAKE) synth OLNEY_BUILD=$(METAL_DIR) RTL_FILES="$(METAL_RTL)"

metal-synth: $(METAL_SYNTH_NETLIST)

# Patch, routing of the touched nets, splice, final database
METAL_STAGE_INPUTS = $(ECO_FINAL_DIR)/olney_pwg.odb $(ECO_FINAL_DIR)/olney_pwg.def $(ECO_FINAL_DIR)/olney_pwg.v \
  $(ECO_FUNC_SDC) $(ECO_SHIFT_SDC) scripts/metal_patch.py scripts/metal_splice.py flow/metal_patch.tcl \
  flow/metal_route.tcl flow/metal_read.tcl flow/metal_finish.tcl flow/backend_settings.tcl flow/check_port_buffers.tcl
$(METAL_STAMP_DIR)/metal.inputs: $(METAL_STAGE_INPUTS) FORCE
	$(call record_inputs,$(METAL_ENV),$(METAL_STAGE_INPUTS))

# Run one step of the router, stopping on its error
define metal_step
	@echo "flow: metal $(1)"
	@start=$$(date +%s); \
	  $(METAL_ENV) $(ROUTER) flow/metal_$(1).tcl > $(METAL_LOG_DIR)/$(1).log 2>&1 \
	  || { grep -v "ODB-0227" $(METAL_LOG_DIR)/$(1).log | tail -20; exit 1; }; \
	  echo "flow: metal $(1) took $$(( $$(date +%s) - start )) s"
	@$(LOG_CHECK) $(METAL_LOG_DIR)/$(1).log
	@grep -E "^metal[ a-z]*: " $(METAL_LOG_DIR)/$(1).log || true
endef

# A spare whose pin the held wires shut in can't be used: the router names
# it (DRT-0073), and the patch is built again without it
METAL_ATTEMPTS = 8

# Scale of the patch's wire reaches: 1 but in the fault run below
METAL_REACH_SCALE ?= 1

$(METAL_FINAL_DIR)/olney_pwg.def: $(METAL_STAMP_DIR)/metal.inputs
	@rm -rf $(METAL_LAYOUT_DIR) $(METAL_PATCH_DIR) $(METAL_FINAL_DIR)
	@mkdir -p $(METAL_LAYOUT_DIR) $(METAL_PATCH_DIR) $(METAL_REPORTS_DIR) $(METAL_LOG_DIR) $(METAL_FINAL_DIR)
	@touch $(METAL_PATCH_DIR)/shut_in.txt
	@attempt=1; while :; do \
	  echo "flow: metal patch from spares, attempt $$attempt"; \
	  python3 scripts/metal_patch.py --netlist $(ECO_FINAL_DIR)/olney_pwg.v --def $(ECO_FINAL_DIR)/olney_pwg.def \
	    --liberty $(METAL_LIBERTY) --tcl $(METAL_PATCH_DIR)/patch.tcl --report $(METAL_PATCH_DIR)/patch.json \
	    --exclude $(METAL_PATCH_DIR)/shut_in.txt --reach-scale $(METAL_REACH_SCALE) > $(METAL_LOG_DIR)/patch_script.log 2>&1 \
	    || { tail -20 $(METAL_LOG_DIR)/patch_script.log; exit 1; }; \
	  tail -1 $(METAL_LOG_DIR)/patch_script.log; \
	  $(METAL_ENV) $(ROUTER) flow/metal_patch.tcl > $(METAL_LOG_DIR)/patch.log 2>&1 \
	    || { grep -v "ODB-0227" $(METAL_LOG_DIR)/patch.log | tail -20; exit 1; }; \
	  grep "^metal patch: " $(METAL_LOG_DIR)/patch.log; \
	  if $(METAL_ENV) $(ROUTER) flow/metal_route.tcl > $(METAL_LOG_DIR)/route.log 2>&1; then break; fi; \
	  shut=$$(sed -n 's|.*DRT-0073\] No access point for \([^/]*\)/.*|\1|p' $(METAL_LOG_DIR)/route.log); \
	  if [ -z "$$shut" ] || [ $$attempt -ge $(METAL_ATTEMPTS) ]; then tail -20 $(METAL_LOG_DIR)/route.log; exit 1; fi; \
	  echo "flow: metal route found no pin access on $$shut"; \
	  echo "$$shut" >> $(METAL_PATCH_DIR)/shut_in.txt; \
	  cp $(METAL_LOG_DIR)/route.log $(METAL_LOG_DIR)/route_attempt$$attempt.log; \
	  attempt=$$((attempt + 1)); \
	done
	@$(LOG_CHECK) $(METAL_LOG_DIR)/patch.log
	@$(LOG_CHECK) $(METAL_LOG_DIR)/route.log
	@grep "^metal route: " $(METAL_LOG_DIR)/route.log
	@python3 scripts/metal_splice.py --patched $(METAL_LAYOUT_DIR)/1_patch.def --routed $(METAL_LAYOUT_DIR)/2_route.def \
	  --touched $(METAL_LAYOUT_DIR)/touched_nets.txt --out $(METAL_LAYOUT_DIR)/3_final.def
	$(call metal_step,read)
	$(call metal_step,finish)

$(METAL_FINAL_DIR)/olney_pwg.odb $(METAL_FINAL_DIR)/olney_pwg.v $(METAL_FINAL_DIR)/olney_pwg.spef: $(METAL_FINAL_DIR)/olney_pwg.def ;

# GDS of the metal revision, streamed as the others
$(METAL_FINAL_DIR)/olney_pwg.gds: $(METAL_FINAL_DIR)/olney_pwg.def flow/gds.py
	@echo "flow: metal GDS"
	@$(PYTHON_EXE) flow/gds.py --def $< --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(GDS_LEFS) --gds $(GDS_CELLS) \
	  --no-layout fakeram_256x64,fakeram_256x128,fakeram7_64x28 --top olney_pwg --out $@.new > $(METAL_LOG_DIR)/gds.log 2>&1 \
	  || { tail -20 $(METAL_LOG_DIR)/gds.log; exit 1; }
	@mv -f $@.new $@
	@grep "^gds: " $(METAL_LOG_DIR)/gds.log

metal: $(METAL_FINAL_DIR)/olney_pwg.gds

# Checks of the metal ECO against the timing ECO
METAL_CHECK_DIR = $(METAL_DIR)/checks
METAL_CHECK_DB ?= $(METAL_FINAL_DIR)/olney_pwg.odb
METAL_CHECK_GDS ?= $(METAL_FINAL_DIR)/olney_pwg.gds
METAL_CHECK_OUT ?= $(METAL_CHECK_DIR)

.PHONY: metal-checks metal-check-cells metal-check-setup metal-check-masks metal-equivalence signoff-metal

$(METAL_CHECK_OUT)/metal_layout.txt: $(METAL_CHECK_DB) scripts/eco_dump_layout.tcl
	$(call layout_dump,$<)

$(METAL_CHECK_DIR)/eco_layout.txt: $(ECO_FINAL_DIR)/olney_pwg.odb scripts/eco_dump_layout.tcl
	$(call layout_dump,$<)

$(METAL_CHECK_DIR)/eco_endpoints.tsv: $(ECO_FINAL_DIR)/olney_pwg.odb $(ECO_FINAL_DIR)/olney_pwg.spef $(ECO_FUNC_SDC) $(ECO_SHIFT_SDC) scripts/eco_endpoints.tcl
	$(call endpoint_dump,$<,$(ECO_FINAL_DIR)/olney_pwg.spef,$(ECO_FUNC_SDC),$(ECO_SHIFT_SDC))

$(METAL_CHECK_OUT)/metal_endpoints.tsv: $(METAL_CHECK_DB) $(METAL_FINAL_DIR)/olney_pwg.spef $(ECO_FUNC_SDC) $(ECO_SHIFT_SDC) scripts/eco_endpoints.tcl
	$(call endpoint_dump,$<,$(METAL_FINAL_DIR)/olney_pwg.spef,$(ECO_FUNC_SDC),$(ECO_SHIFT_SDC))

# No cell added, removed, resized or moved, and every master kept
metal-check-cells: $(METAL_CHECK_DIR)/eco_layout.txt $(METAL_CHECK_OUT)/metal_layout.txt
	@python3 scripts/eco_changes.py --base $< --eco $(METAL_CHECK_OUT)/metal_layout.txt \
	  --added-percent 0 --moved-percent 0 --none --report $(METAL_CHECK_OUT)/changes.rpt

# No endpoint that met setup in the timing ECO fails
metal-check-setup: $(METAL_CHECK_DIR)/eco_endpoints.tsv $(METAL_CHECK_OUT)/metal_endpoints.tsv
	@python3 scripts/eco_setup.py endpoints --base $< --eco $(METAL_CHECK_OUT)/metal_endpoints.tsv \
	  --report $(METAL_CHECK_OUT)/setup.rpt

# Masks that differ from the timing ECO's GDS: metal and via layers only
metal-check-masks: $(ECO_FINAL_DIR)/olney_pwg.gds $(METAL_CHECK_GDS) scripts/gds_layer_diff.py
	@mkdir -p $(METAL_CHECK_OUT)
	@$(PYTHON_EXE) scripts/gds_layer_diff.py --before $< --after $(METAL_CHECK_GDS) \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --report $(METAL_CHECK_OUT)/masks.rpt --tiles $(METAL_CHECK_OUT)/changed_windows.txt

metal-checks: metal-check-cells metal-check-setup metal-check-masks metal-equivalence metal-bench

# Equivalence of the metal ECO's netlist with the patched RTL, scan held off,
# in two steps: the patched synthesis against the patched RTL with that
# synthesis's stage hints, then the metal ECO's netlist against the patched
# synthesis. The metal netlist keeps the base synthesis's register names but
# not its net names, so the hints of the patched synthesis don't fit it and
# the one-step job found no relation between the registers (runs 22, 23)
METAL_EQ_DIR = $(METAL_DIR)/equivalence
$(METAL_EQ_DIR)/synth_pass: $(METAL_SYNTH_NETLIST)
	@rm -f $@
	@$(FLOW_ENV) CYCLES_PER_US=$(CYCLES_PER_US) $(EQ_RUN) $(METAL_SYNTH_NETLIST) $(METAL_DIR)/synth/stages $(METAL_EQ_DIR)/synth $(LANES) $(METAL_RTL)
	@touch $@

$(METAL_EQ_DIR)/pass: $(METAL_FINAL_DIR)/olney_pwg.v $(METAL_SYNTH_NETLIST) $(METAL_EQ_DIR)/synth_pass
	@rm -f $@
	@$(FLOW_ENV) $(EQ_RUN_NETLISTS) $(METAL_SYNTH_NETLIST) $(METAL_FINAL_DIR)/olney_pwg.v $(METAL_EQ_DIR)/netlists
	@touch $@

metal-equivalence: $(METAL_EQ_DIR)/pass

# Sign-off of the metal ECO revision
signoff-metal: metal $(METAL_SYNTH_NETLIST) $(METAL_DESIGN)
	signoff run $(METAL_SIGNOFF_CONFIG) -D build=$(OLNEY_BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/olney_pwg_metal_eco

# The mask check must fail on a copy of the metal ECO's GDS with a shape added
# on a base layer (poly gate, 7/0) in the top cell
METAL_FAULT_DIR = $(METAL_DIR)/faults
.PHONY: metal-faults
metal-faults: $(METAL_FINAL_DIR)/olney_pwg.gds $(ECO_FINAL_DIR)/olney_pwg.gds $(METAL_SYNTH_NETLIST)
	@mkdir -p $(METAL_FAULT_DIR)
	@echo "metal faults: writing a copy with a gate shape added"
	@$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  layer = layout.layer(7, 0); layout.top_cell().shapes(layer).insert(db.DBox(100.0, 100.0, 100.2, 100.2)); \
	  layout.write(sys.argv[2])' $< $(METAL_FAULT_DIR)/base_layer.gds
	@if $(MAKE) --no-print-directory metal-check-masks METAL_CHECK_GDS=$(METAL_FAULT_DIR)/base_layer.gds \
	    METAL_CHECK_OUT=$(METAL_FAULT_DIR)/base_layer; then \
	  echo "metal faults: the mask check passed on a changed base layer"; exit 1; \
	else echo "metal faults: the mask check failed on a changed base layer, as it must"; fi
	@echo "metal faults: a copy of the metal netlist whose read-data bit 1 gate is an AND2 for its OR2"
	@python3 -c 'import json, re, sys; gate = [g for g in json.load(open(sys.argv[1]))["gates"] if g["label"] == "read_data1"][0]; \
	  text = open(sys.argv[2]).read(); pattern = r"\b%s_ASAP7_75t_R(\s+%s\b)" % (gate["cell"], re.escape(gate["spare"])); \
	  text, count = re.subn(pattern, r"AND2x2_ASAP7_75t_R\1", text); assert count == 1 and gate["cell"] == "OR2x2", count; \
	  open(sys.argv[3], "w").write(text)' $(METAL_PATCH_DIR)/patch.json $(METAL_FINAL_DIR)/olney_pwg.v $(METAL_FAULT_DIR)/and_for_or.v
	@if $(FLOW_ENV) $(EQ_RUN_NETLISTS) $(METAL_SYNTH_NETLIST) $(METAL_FAULT_DIR)/and_for_or.v $(METAL_FAULT_DIR)/equivalence \
	    > $(METAL_FAULT_DIR)/equivalence.log 2>&1; then \
	  echo "metal faults: the netlist equivalence passed on a changed gate"; exit 1; \
	else tail -n 1 $(METAL_FAULT_DIR)/equivalence.log; echo "metal faults: the netlist equivalence failed on a changed gate, as it must"; fi
	@echo "metal faults: building the patch with five times the wire reaches (no repeaters)"
	@if $(MAKE) --no-print-directory metal METAL_DIR=$(METAL_FAULT_DIR)/reach METAL_REACH_SCALE=5 \
	    > $(METAL_FAULT_DIR)/reach.log 2>&1; then \
	  echo "metal faults: the stage passed with wires beyond their drivers' reach"; exit 1; \
	else grep "pins over the slew limit" $(METAL_FAULT_DIR)/reach.log; \
	  echo "metal faults: the stage failed on the slew limit, as it must"; fi

# The synthesized netlist's equivalence with the RTL (synth-equivalence) must
# fail against the metal ECO's patched RTL, which adds CONTROL
.PHONY: synth-equivalence-fault
synth-equivalence-fault: $(SYNTH_NETLIST) $(METAL_RTL)
	@mkdir -p $(METAL_FAULT_DIR)
	@if $(FLOW_ENV) CYCLES_PER_US=$(CYCLES_PER_US) $(EQ_RUN) $(SYNTH_NETLIST) $(SYNTH_DIR)/stages $(METAL_FAULT_DIR)/synth_equivalence \
	    $(LANES) $(METAL_RTL) > $(METAL_FAULT_DIR)/synth_equivalence.log 2>&1; then \
	  echo "synth equivalence: passed against the patched RTL"; exit 1; \
	else tail -n 1 $(METAL_FAULT_DIR)/synth_equivalence.log; \
	  echo "synth equivalence: failed against the patched RTL, as it must"; fi
