# Olney-PWG flow stages

include tools/tools.mk

OLNEY_BUILD ?= build/olney_pwg
LANES ?= 6
CYCLES_PER_US ?= 960
ASAP7_USE_VT ?= LVT RVT
CORE_UTILIZATION ?= 52

# Core outline in um, frozen at RTL freeze (commit eb8e5ba): 52% utilization
# of that netlist at an aspect of 1.5, on whole rows and sites
CORE_WIDTH ?= 262.332
CORE_HEIGHT ?= 174.69
PLACE_DENSITY ?= 0.60
RTL_FILES ?= $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))

SYNTH_DIR = $(OLNEY_BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/olney_pwg.v
LAYOUT_DIR = $(OLNEY_BUILD)/layout
REPORTS_DIR = $(OLNEY_BUILD)/reports
LOG_DIR = $(OLNEY_BUILD)/logs
STAMP_DIR = $(OLNEY_BUILD)/stamps
FLOW_SDC = constraints/olney_pwg_func.sdc
SHIFT_SDC = constraints/olney_pwg_shift.sdc
MARGIN_SDC ?= constraints/olney_pwg_func_margin.sdc

# Settings of the layout stages, passed to every stage
FLOW_ENV = NUM_CORES=$(NUM_CORES) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow SCRIPTS_DIR=scripts \
  RESULTS_DIR=$(LAYOUT_DIR) REPORTS_DIR=$(REPORTS_DIR) SYNTH_NETLIST=$(SYNTH_NETLIST) SDC_FILE=$(FLOW_SDC) MARGIN_SDC_FILE=$(MARGIN_SDC) \
  ASAP7_USE_VT="$(ASAP7_USE_VT)" CORE_UTILIZATION=$(CORE_UTILIZATION) CORE_WIDTH=$(CORE_WIDTH) CORE_HEIGHT=$(CORE_HEIGHT) \
  CORE_ASPECT=1.5 PLACE_DENSITY=$(PLACE_DENSITY) \
  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7$(if $(PINS_FROM_DEF), PINS_FROM_DEF=$(PINS_FROM_DEF))

.PHONY: equivalence synth-equivalence synth floorplan macros pins grid scan_swap place stitch spares repair groute picture layout-checks FORCE
FORCE:

# Record the sum of a step's inputs; the file changes only when they do
define record_inputs
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# Synthesis
SYNTH_INPUTS = $(RTL_FILES) $(FLOW_SDC) $(MARGIN_SDC) tools/synth.tcl
$(STAMP_DIR)/synth.inputs: FORCE
	$(call record_inputs,LANES=$(LANES) CYCLES_PER_US=$(CYCLES_PER_US) VT=$(SYNTH_VT)$(if $(SYNTH_PORT_LATENCY), PORT_LATENCY=$(SYNTH_PORT_LATENCY)),$(SYNTH_INPUTS))

$(SYNTH_NETLIST): $(STAMP_DIR)/synth.inputs
	@mkdir -p $(SYNTH_DIR) $(LOG_DIR)
	@echo "flow: synthesis, LANES=$(LANES), $(CYCLES_PER_US) cycles per microsecond"
	@start=$$(date +%s); \
	  PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_OUT=$(SYNTH_DIR) LANES=$(LANES) CYCLES_PER_US=$(CYCLES_PER_US) SYNTH_THREADS=$(NUM_CORES) SYNTH_VT="$(SYNTH_VT)" \
	  SYNTH_PORT_LATENCY=$(SYNTH_PORT_LATENCY) SYNTH_SDC=$(FLOW_SDC) SYNTH_MARGIN_SDC=$(MARGIN_SDC) SYNTH_RTL="$(RTL_FILES)" $(SYNTH) > $(LOG_DIR)/synth.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/synth.log; exit 1; }; \
	  echo "flow: synthesis took $$(( $$(date +%s) - start )) s"
	@grep -E "FLOW-040|Warning" $(LOG_DIR)/synth.log || true

synth: $(SYNTH_NETLIST)

# Layout stages: name, script, inputs besides the previous database
STAGE_COMMON = flow/read_libs.tcl flow/open_stage.tcl flow/save_stage.tcl $(FLOW_SDC) $(MARGIN_SDC)
define layout_stage
$(STAMP_DIR)/$(1).inputs: $(2) FORCE
	$$(call record_inputs,$$(FLOW_ENV),$(2) flow/$(3).tcl $(4) $$(STAGE_COMMON))

$(LAYOUT_DIR)/$(1).odb: $(STAMP_DIR)/$(1).inputs
	@mkdir -p $(LAYOUT_DIR) $(REPORTS_DIR) $(LOG_DIR)
	@echo "flow: $(1)"
	@start=$$$$(date +%s); \
	  $$(FLOW_ENV) $$(ROUTER) flow/$(3).tcl > $(LOG_DIR)/$(1).log 2>&1 \
	  || { grep -v "ODB-0227" $(LOG_DIR)/$(1).log | tail -20; exit 1; }; \
	  echo "flow: $(1) took $$$$(( $$$$(date +%s) - start )) s"
	@$$(LOG_CHECK) $(LOG_DIR)/$(1).log
endef

$(eval $(call layout_stage,1_floorplan,$(SYNTH_NETLIST),floorplan,))
$(eval $(call layout_stage,2_macros,$(LAYOUT_DIR)/1_floorplan.odb,macros,))
$(eval $(call layout_stage,3_pins,$(LAYOUT_DIR)/2_macros.odb,pins,$(PINS_FROM_DEF)))
$(eval $(call layout_stage,4_grid,$(LAYOUT_DIR)/3_pins.odb,grid,flow/check_supply.tcl))
$(eval $(call layout_stage,5_scan_swap,$(LAYOUT_DIR)/4_grid.odb,scan_swap,))
$(eval $(call layout_stage,6_place,$(LAYOUT_DIR)/5_scan_swap.odb,place,flow/check_constraints.tcl))
$(eval $(call layout_stage,7_stitch,$(LAYOUT_DIR)/6_place.odb,scan_stitch,flow/check_constraints.tcl))
$(eval $(call layout_stage,7_spares,$(LAYOUT_DIR)/7_stitch.odb,spares,flow/check_constraints.tcl))
$(eval $(call layout_stage,8_repair,$(LAYOUT_DIR)/7_spares.odb,repair,flow/check_constraints.tcl flow/check_port_buffers.tcl flow/report_timing.tcl))
$(eval $(call layout_stage,9_groute,$(LAYOUT_DIR)/8_repair.odb,groute,flow/check_port_buffers.tcl flow/report_timing.tcl scripts/report_density.tcl))

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
macros: $(LAYOUT_DIR)/2_macros.odb
pins: $(LAYOUT_DIR)/3_pins.odb
grid: $(LAYOUT_DIR)/4_grid.odb
scan_swap: $(LAYOUT_DIR)/5_scan_swap.odb
place: $(LAYOUT_DIR)/6_place.odb
stitch: $(LAYOUT_DIR)/7_stitch.odb
spares: $(LAYOUT_DIR)/7_spares.odb
repair: $(LAYOUT_DIR)/8_repair.odb
groute: $(LAYOUT_DIR)/9_groute.odb

# Picture of the placed and globally routed layout
$(REPORTS_DIR)/olney_pwg.png: $(LAYOUT_DIR)/9_groute.odb flow/picture.tcl
	@echo "flow: picture"
	@$(FLOW_ENV) PICTURE_DEF=$(LAYOUT_DIR)/9_groute.def PICTURE_FILE=$@ $(PICTURE) flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/picture.log; exit 1; }
	@test -s $@

picture: $(REPORTS_DIR)/olney_pwg.png

# Equivalence of the repaired placement with the RTL, scan held off
EQ_DIR = $(OLNEY_BUILD)/equivalence
$(EQ_DIR)/pass: $(LAYOUT_DIR)/8_repair.odb $(SYNTH_NETLIST)
	@rm -f $@
	@$(FLOW_ENV) CYCLES_PER_US=$(CYCLES_PER_US) $(EQ_RUN) $(LAYOUT_DIR)/8_repair.v $(SYNTH_DIR)/stages $(EQ_DIR) $(LANES) $(RTL_FILES)
	@touch $@

equivalence: $(EQ_DIR)/pass

# Equivalence of the synthesized netlist with the RTL, scan held off. With
# the sign-off's equiv check of the final netlist against the synthesized
# one, it stands in for the sign-off's rtl check where that check fails as
# in fault F24
SYNTH_EQ_DIR = $(OLNEY_BUILD)/equivalence_synth
$(SYNTH_EQ_DIR)/pass: $(SYNTH_NETLIST)
	@rm -f $@
	@$(FLOW_ENV) CYCLES_PER_US=$(CYCLES_PER_US) $(EQ_RUN) $(SYNTH_NETLIST) $(SYNTH_DIR)/stages $(SYNTH_EQ_DIR) $(LANES) $(RTL_FILES)
	@touch $@

synth-equivalence: $(SYNTH_EQ_DIR)/pass

# Floorplan and scan targets on the repaired placement
layout-checks: $(LAYOUT_DIR)/8_repair.odb scripts/check_floorplan.tcl
	@mkdir -p $(LOG_DIR)
	@$(FLOW_ENV) CHECK_STAGE=8_repair $(ROUTER) scripts/check_floorplan.tcl > $(LOG_DIR)/check_floorplan.log 2>&1; \
	  status=$$?; grep "floorplan check" $(LOG_DIR)/check_floorplan.log || tail -20 $(LOG_DIR)/check_floorplan.log; exit $$status
