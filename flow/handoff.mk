# Olney-PWG hand-off views

HANDOFF_DIR = $(OLNEY_BUILD)/handoff
HANDOFF_WORK_DIR = $(OLNEY_BUILD)/views
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift

# Largest difference between a model and the flat block at any port, in ps
MODEL_TOLERANCE = 3

HANDOFF_ENV = NUM_CORES=$(NUM_CORES) PLATFORM_DIR=$(PLATFORM_DIR) ASAP7_USE_VT="$(ASAP7_USE_VT)"
HANDOFF_FILES = olney_pwg.gds olney_pwg.def olney_pwg.v olney_pwg.spef olney_pwg.lef \
  $(foreach corner,$(HANDOFF_CORNERS),olney_pwg_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),olney_pwg_$(mode)_$(corner).sdc))

.PHONY: handoff handoff-base handoff-eco check-models-base check-models-eco check-models-fault

# Views of one revision: name, folder of its final layout, folder of its constraints
define handoff_revision
$(1)_VIEWS = $(HANDOFF_DIR)/$(1)
$(1)_WORK = $(HANDOFF_WORK_DIR)/$(1)

# Keep the files that several targets read
.PRECIOUS: $$($(1)_WORK)/olney_pwg_%.sdc $$($(1)_WORK)/insertion_%.txt $$($(1)_WORK)/check/flat_%.txt

# Copy the layout
$$($(1)_VIEWS)/olney_pwg.gds: $(2)/olney_pwg.gds
	@mkdir -p $$(@D)
	cp $$< $$@
$$($(1)_VIEWS)/olney_pwg.def: $(2)/olney_pwg.def
	@mkdir -p $$(@D)
	cp $$< $$@

# Constraints without driving cells, which a timing model would count into
# every arc
$$($(1)_WORK)/olney_pwg_%.sdc: $(3)/olney_pwg_%.sdc
	@mkdir -p $$(@D)
	grep -v "^set_driving_cell" $$< > $$@

# Parasitics, netlist and abstract
$$($(1)_VIEWS)/olney_pwg.spef $$($(1)_VIEWS)/olney_pwg.v $$($(1)_VIEWS)/olney_pwg.lef &: $(2)/olney_pwg.def flow/views.tcl
	@mkdir -p $$($(1)_VIEWS) $$($(1)_WORK)
	@echo "handoff: $(1) parasitics, netlist and abstract"
	@$$(HANDOFF_ENV) VIEW_STEP=extract VIEW_DB=$(2)/olney_pwg.odb VIEW_DIR=$$($(1)_VIEWS) \
	  $$(ROUTER) flow/views.tcl > $$($(1)_WORK)/extract.log 2>&1 || { tail -20 $$($(1)_WORK)/extract.log; exit 1; }
	@$$(LOG_CHECK) $$($(1)_WORK)/extract.log

# Timing model of one corner, in a session of its own
$$($(1)_VIEWS)/olney_pwg_%.lib: $$($(1)_VIEWS)/olney_pwg.spef $$($(1)_WORK)/olney_pwg_func.sdc flow/views.tcl
	@echo "handoff: $(1) timing model at the $$* corner"
	@$$(HANDOFF_ENV) VIEW_STEP=model VIEW_CORNER=$$* VIEW_DB=$(2)/olney_pwg.odb VIEW_DIR=$$($(1)_VIEWS) \
	  VIEW_SDC=$$($(1)_WORK)/olney_pwg_func.sdc $$(ROUTER) flow/views.tcl > $$($(1)_WORK)/model_$$*.log 2>&1 \
	  || { tail -20 $$($(1)_WORK)/model_$$*.log; exit 1; }
	@$$(LOG_CHECK) $$($(1)_WORK)/model_$$*.log

# Insertion delay of one mode at one corner (stem MODE_CORNER)
$$($(1)_WORK)/insertion_%.txt: $$($(1)_VIEWS)/olney_pwg.spef $$($(1)_WORK)/olney_pwg_func.sdc $$($(1)_WORK)/olney_pwg_shift.sdc \
    scripts/handoff_sdc.tcl
	@$$(HANDOFF_ENV) HANDOFF_STEP=measure HANDOFF_MODE=$$(word 1,$$(subst _, ,$$*)) HANDOFF_CORNERS=$$(word 2,$$(subst _, ,$$*)) \
	  HANDOFF_WORK_DIR=$$($(1)_WORK) HANDOFF_DB=$(2)/olney_pwg.odb HANDOFF_SPEF=$$($(1)_VIEWS)/olney_pwg.spef \
	  HANDOFF_TIMING_SDC=$$($(1)_WORK)/olney_pwg_$$(word 1,$$(subst _, ,$$*)).sdc \
	  $$(ROUTER) scripts/handoff_sdc.tcl > $$($(1)_WORK)/insertion_$$*.log 2>&1 || { tail -20 $$($(1)_WORK)/insertion_$$*.log; exit 1; }
	@$$(LOG_CHECK) $$($(1)_WORK)/insertion_$$*.log
	@grep "^handoff sdc: " $$($(1)_WORK)/insertion_$$*.log

# Constraints of one mode for each corner, with plain port delays
$(foreach corner,$(HANDOFF_CORNERS),$$($(1)_VIEWS)/olney_pwg_%_$(corner).sdc): \
    $(foreach corner,$(HANDOFF_CORNERS),$$($(1)_WORK)/insertion_%_$(corner).txt) $(3)/olney_pwg_%.sdc scripts/handoff_sdc.tcl
	@HANDOFF_STEP=write HANDOFF_MODE=$$* HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_WORK_DIR=$$($(1)_WORK) \
	  HANDOFF_SOURCE_SDC=$(3)/olney_pwg_$$*.sdc HANDOFF_SDC_PREFIX=$$($(1)_VIEWS)/olney_pwg_$$* tclsh scripts/handoff_sdc.tcl

# Model check: the flat block's port slacks, then each model against them
$$($(1)_WORK)/check/flat_%.txt: $$($(1)_VIEWS)/olney_pwg.spef $$($(1)_WORK)/olney_pwg_func.sdc scripts/check_timing_models.tcl
	@mkdir -p $$(@D)
	@$$(HANDOFF_ENV) CHECK_ROLE=flat CHECK_CORNER=$$* CHECK_DIR=$$(@D) CHECK_DB=$(2)/olney_pwg.odb \
	  CHECK_SPEF=$$($(1)_VIEWS)/olney_pwg.spef CHECK_SDC=$$($(1)_WORK)/olney_pwg_func.sdc \
	  $$(ROUTER) scripts/check_timing_models.tcl > $$(@D)/flat_$$*.log 2>&1 || { tail -20 $$(@D)/flat_$$*.log; exit 1; }
	@$$(LOG_CHECK) $$(@D)/flat_$$*.log

$$($(1)_WORK)/check/model_%.pass: $$($(1)_WORK)/check/flat_%.txt $$($(1)_VIEWS)/olney_pwg_%.lib \
    $$($(1)_VIEWS)/olney_pwg_func_%.sdc $$($(1)_VIEWS)/olney_pwg.v scripts/check_timing_models.tcl
	@rm -f $$@
	@$$(HANDOFF_ENV) CHECK_ROLE=model CHECK_CORNER=$$* CHECK_DIR=$$(@D) CHECK_TOLERANCE=$(MODEL_TOLERANCE) \
	  CHECK_MODEL=$$($(1)_VIEWS)/olney_pwg_$$*.lib CHECK_SDC=$$($(1)_VIEWS)/olney_pwg_func_$$*.sdc \
	  CHECK_NETLIST=$$($(1)_VIEWS)/olney_pwg.v $$(ROUTER) scripts/check_timing_models.tcl > $$(@D)/model_$$*.log 2>&1; \
	  status=$$$$?; grep "^model check: " $$(@D)/model_$$*.log || tail -20 $$(@D)/model_$$*.log; \
	  test $$$$status -eq 0 && grep -q "^model check: $$* PASS" $$(@D)/model_$$*.log
	@touch $$@

check-models-$(1): $(foreach corner,$(HANDOFF_CORNERS),$$($(1)_WORK)/check/model_$(corner).pass)

handoff-$(1): $(addprefix $$($(1)_VIEWS)/,$(HANDOFF_FILES)) check-models-$(1)
	@ls -l $(addprefix $$($(1)_VIEWS)/,$(HANDOFF_FILES))
endef

$(eval $(call handoff_revision,base,$(FINAL_DIR),constraints))
$(eval $(call handoff_revision,eco,$(OLNEY_BUILD)/eco/final,$(OLNEY_BUILD)/eco/constraints))

handoff: handoff-base handoff-eco

# The model check must fail on a model with one setup arc moved by 20 ps
MODEL_FAULT_PIN = imu_valid
check-models-fault: $(base_WORK)/check/flat_slow.txt $(base_VIEWS)/olney_pwg_slow.lib $(base_VIEWS)/olney_pwg_func_slow.sdc
	@mkdir -p $(base_WORK)/fault
	@CHECK_ROLE=shift CHECK_CORNER=slow CHECK_MODEL=$(base_VIEWS)/olney_pwg_slow.lib SHIFT_PIN=$(MODEL_FAULT_PIN) SHIFT_PS=20 \
	  SHIFT_MODEL=$(base_WORK)/fault/olney_pwg_slow.lib CHECK_DIR=$(base_WORK)/fault tclsh scripts/check_timing_models.tcl
	@cp $(base_WORK)/check/flat_slow.txt $(base_WORK)/fault/
	@if $(HANDOFF_ENV) CHECK_ROLE=model CHECK_CORNER=slow CHECK_DIR=$(base_WORK)/fault CHECK_TOLERANCE=$(MODEL_TOLERANCE) \
	    CHECK_MODEL=$(base_WORK)/fault/olney_pwg_slow.lib CHECK_SDC=$(base_VIEWS)/olney_pwg_func_slow.sdc \
	    CHECK_NETLIST=$(base_VIEWS)/olney_pwg.v $(ROUTER) scripts/check_timing_models.tcl > $(base_WORK)/fault/model_slow.log 2>&1; \
	  then grep "^model check: " $(base_WORK)/fault/model_slow.log; echo "model check: passed a shifted model"; exit 1; \
	  else grep "FAIL" $(base_WORK)/fault/model_slow.log; echo "model check: failed on the shifted model, as it must"; fi
