# Olney-PWG back-end stages

include tools/backend.mk

FINAL_DIR = $(OLNEY_BUILD)/final

# Clock trees: skew bound and slew aims in ps, at SS
CTS_MAX_SKEW ?= 30
CTS_MAX_SLEW ?= 50
CTS_SINK_SLEW ?= 60

# Repair: the flow's own slew target under the constraints' 200 ps, and margins in ps
REPAIR_MAX_SLEW ?= 140
SETUP_MARGIN ?= 0
HOLD_MARGIN ?= 8

# Shift-mode hold margin in ps. The re-routes after the repair at global
# route and detailed routing took 9 ps from a scan input's path (run 06),
# and shift setup has 600 ps to spare. 129 ends had less than 15 ps of shift
# hold at FF there, so the wider margin costs few buffers.
SHIFT_HOLD_MARGIN ?= 15

# Routing: a fifth of M2 and M3, which carry the pin access, is held back in
# global route, and none of M4 to M7: with a reserve there, single tracks
# overflow at the snapshot channel mouths, which the detailed router closes.
# Below the slack limit detailed routing does not start.
ROUTE_LAYER_ADJUSTMENTS ?= M2-M3 0.2 M4-M7 0.0
ROUTE_SLACK_LIMIT ?= 10

BACKEND_ENV = $(FLOW_ENV) SHIFT_SDC_FILE=$(SHIFT_SDC) CTS_ARGS="$(CTS_ARGS)" SHIFT_HOLD_ARGS="$(SHIFT_HOLD_ARGS)" \
  REPAIR_MAX_SLEW=$(REPAIR_MAX_SLEW) SETUP_MARGIN=$(SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN) SHIFT_HOLD_MARGIN=$(SHIFT_HOLD_MARGIN) \
  ROUTE_LAYER_ADJUSTMENTS="$(ROUTE_LAYER_ADJUSTMENTS)" ROUTE_SLACK_LIMIT=$(ROUTE_SLACK_LIMIT)
BACKEND_COMMON = flow/backend_settings.tcl flow/save_stage.tcl flow/check_port_buffers.tcl $(FLOW_SDC) $(MARGIN_SDC) $(SHIFT_SDC)

.PHONY: cts cts_repair route finish gds final_picture backend

# Back-end stages: name, script, inputs besides the previous database
define backend_stage
$(STAMP_DIR)/$(1).inputs: $(2) FORCE
	$$(call record_inputs,$$(BACKEND_ENV),$(2) flow/$(3).tcl $(4) $$(BACKEND_COMMON))

$(LAYOUT_DIR)/$(1).odb: $(STAMP_DIR)/$(1).inputs
	@mkdir -p $(LAYOUT_DIR) $(REPORTS_DIR) $(LOG_DIR)
	@echo "flow: $(1)"
	@start=$$$$(date +%s); \
	  $$(BACKEND_ENV) $$(ROUTER) flow/$(3).tcl > $(LOG_DIR)/$(1).log 2>&1 \
	  || { grep -v "ODB-0227" $(LOG_DIR)/$(1).log | tail -20; exit 1; }; \
	  echo "flow: $(1) took $$$$(( $$$$(date +%s) - start )) s"
	@$$(LOG_CHECK) $(LOG_DIR)/$(1).log
	@grep -E "^(timing|clocks|repair|route|density|finish|port buffers): " $(LOG_DIR)/$(1).log || true
endef

$(eval $(call backend_stage,10_cts,$(LAYOUT_DIR)/8_repair.odb,cts,))
$(eval $(call backend_stage,11_cts_repair,$(LAYOUT_DIR)/10_cts.odb,cts_repair,))
$(eval $(call backend_stage,12_route,$(LAYOUT_DIR)/11_cts_repair.odb,route,scripts/report_density.tcl))
$(eval $(call backend_stage,13_finish,$(LAYOUT_DIR)/12_route.odb,finish,))

cts: $(LAYOUT_DIR)/10_cts.odb
cts_repair: $(LAYOUT_DIR)/11_cts_repair.odb
route: $(LAYOUT_DIR)/12_route.odb
finish: $(FINAL_DIR)/olney_pwg.def

# Final database, DEF and netlist under the names that sign-off reads
$(FINAL_DIR)/olney_pwg.def: $(LAYOUT_DIR)/13_finish.odb
	@mkdir -p $(FINAL_DIR)
	cp $(LAYOUT_DIR)/13_finish.odb $(FINAL_DIR)/olney_pwg.odb
	cp $(LAYOUT_DIR)/13_finish.v $(FINAL_DIR)/olney_pwg.v
	cp $(LAYOUT_DIR)/13_finish.def $@

# GDS: the DEF streamed with the platform's layer map, the cells' GDS merged in
GDS_VTS = $(foreach vt,$(ASAP7_USE_VT),$(subst VT,,$(vt)))
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(GDS_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_64x28,$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS = $(foreach vt,$(GDS_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FINAL_DIR)/olney_pwg.gds: $(FINAL_DIR)/olney_pwg.def flow/gds.py
	@echo "flow: GDS"
	@$(PYTHON_EXE) flow/gds.py --def $< --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(GDS_LEFS) --gds $(GDS_CELLS) \
	  --no-layout fakeram_256x64,fakeram_256x128,fakeram7_64x28 --top olney_pwg --out $@.new > $(LOG_DIR)/gds.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/gds.log; exit 1; }
	@mv -f $@.new $@
	@grep "^gds: " $(LOG_DIR)/gds.log

gds: $(FINAL_DIR)/olney_pwg.gds

# Picture of the routed layout
$(REPORTS_DIR)/olney_pwg_routed.png: $(FINAL_DIR)/olney_pwg.def flow/final_picture.tcl
	@echo "flow: routed picture"
	@$(FLOW_ENV) PICTURE_DEF=$< PICTURE_FILE=$@ $(FLOORPLAN_PICTURE) flow/final_picture.tcl > $(LOG_DIR)/final_picture.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/final_picture.log; exit 1; }
	@test -s $@

final_picture: $(REPORTS_DIR)/olney_pwg_routed.png

backend: handoff-base final_picture
