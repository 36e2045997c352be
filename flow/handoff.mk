# Olney-PWG hand-off views

HANDOFF_DIR = $(OLNEY_BUILD)/handoff
HANDOFF_WORK_DIR = $(OLNEY_BUILD)/views
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift

# Largest difference between a model and the flat block at any port, in ps
MODEL_TOLERANCE = 3

# Conditions of the model check: name, load on every output in fF, and the
# edges at the data and clock inputs (ideal, or the transition that the
# block's own driving cells give at each port's load). The larger load stands
# for about 110 um of top-level wire at the kit's 0.17 fF/um and a receiver
# pin. It lies above the largest load at which the ECO revision's outputs
# meet 150 ps at SS (about 18 fF) and below the base's for 200 ps (about
# 25 fF), so it covers every load that the top may put on an output.
MODEL_CHECK_LOAD = 20
MODEL_CHECK_CONDITIONS = hand-off 5 ideal driver driven 5 driver driver loaded $(MODEL_CHECK_LOAD) driver driver

HANDOFF_ENV = NUM_CORES=$(NUM_CORES) PLATFORM_DIR=$(PLATFORM_DIR) ASAP7_USE_VT="$(ASAP7_USE_VT)"
HANDOFF_FILES = olney_pwg.gds olney_pwg.def olney_pwg.v olney_pwg.spef olney_pwg.lef \
  $(foreach corner,$(HANDOFF_CORNERS),olney_pwg_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),olney_pwg_$(mode)_$(corner).sdc))

.PHONY: handoff handoff-base handoff-eco handoff-metal handoff-fast check-models-base check-models-eco check-models-metal \
  check-models-fast check-models-fault

# Views of one revision: name, folder of its final layout, folder of its
# constraints, and the stem of their names
define handoff_revision
$(1)_VIEWS = $(HANDOFF_DIR)/$(1)
$(1)_WORK = $(HANDOFF_WORK_DIR)/$(1)

# Keep the files that several targets read
.PRECIOUS: $$($(1)_WORK)/olney_pwg_%.sdc $$($(1)_WORK)/insertion_%.txt $$($(1)_WORK)/check/flat_%.txt \
  $$($(1)_WORK)/check/edges_%.txt

# Copy the layout
$$($(1)_VIEWS)/olney_pwg.gds: $(2)/olney_pwg.gds
	@mkdir -p $$(@D)
	cp $$< $$@
$$($(1)_VIEWS)/olney_pwg.def: $(2)/olney_pwg.def
	@mkdir -p $$(@D)
	cp $$< $$@

# Constraints without driving cells, which a timing model would count into
# every arc
$$($(1)_WORK)/olney_pwg_%.sdc: $(3)/$(4)_%.sdc
	@mkdir -p $$(@D)
	grep -v "^set_driving_cell" $$< > $$@

# Parasitics, netlist and abstract
$$($(1)_VIEWS)/olney_pwg.spef $$($(1)_VIEWS)/olney_pwg.v $$($(1)_VIEWS)/olney_pwg.lef &: $(2)/olney_pwg.def $(2)/olney_pwg.odb \
    flow/views.tcl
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
    $(foreach corner,$(HANDOFF_CORNERS),$$($(1)_WORK)/check/edges_$(corner).txt) scripts/handoff_sdc.tcl
	@$$(HANDOFF_ENV) HANDOFF_STEP=measure HANDOFF_MODE=$$(word 1,$$(subst _, ,$$*)) HANDOFF_CORNERS=$$(word 2,$$(subst _, ,$$*)) \
	  HANDOFF_WORK_DIR=$$($(1)_WORK) HANDOFF_DB=$(2)/olney_pwg.odb HANDOFF_SPEF=$$($(1)_VIEWS)/olney_pwg.spef \
	  HANDOFF_EDGES=$$($(1)_WORK)/check/edges_$$(word 2,$$(subst _, ,$$*)).txt \
	  HANDOFF_TIMING_SDC=$$($(1)_WORK)/olney_pwg_$$(word 1,$$(subst _, ,$$*)).sdc \
	  $$(ROUTER) scripts/handoff_sdc.tcl > $$($(1)_WORK)/insertion_$$*.log 2>&1 || { tail -20 $$($(1)_WORK)/insertion_$$*.log; exit 1; }
	@$$(LOG_CHECK) $$($(1)_WORK)/insertion_$$*.log
	@grep "^handoff sdc: " $$($(1)_WORK)/insertion_$$*.log

# Constraints of one mode for each corner, with plain port delays
$(foreach corner,$(HANDOFF_CORNERS),$$($(1)_VIEWS)/olney_pwg_%_$(corner).sdc): \
    $(foreach corner,$(HANDOFF_CORNERS),$$($(1)_WORK)/insertion_%_$(corner).txt) $(3)/$(4)_%.sdc scripts/handoff_sdc.tcl
	@HANDOFF_STEP=write HANDOFF_MODE=$$* HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_WORK_DIR=$$($(1)_WORK) \
	  HANDOFF_SOURCE_SDC=$(3)/$(4)_$$*.sdc HANDOFF_SDC_PREFIX=$$($(1)_VIEWS)/olney_pwg_$$* tclsh scripts/handoff_sdc.tcl

# Model check: the edges that the block's own drivers give at its ports, the
# flat block's port slacks in each condition, then each model against them
$$($(1)_WORK)/check/edges_%.txt: $$($(1)_VIEWS)/olney_pwg.spef $(3)/$(4)_func.sdc scripts/check_timing_models.tcl
	@mkdir -p $$(@D)
	@$$(HANDOFF_ENV) CHECK_ROLE=edges CHECK_CORNER=$$* CHECK_DIR=$$(@D) CHECK_DB=$(2)/olney_pwg.odb \
	  CHECK_SPEF=$$($(1)_VIEWS)/olney_pwg.spef CHECK_SDC=$(3)/$(4)_func.sdc \
	  $$(ROUTER) scripts/check_timing_models.tcl > $$(@D)/edges_$$*.log 2>&1 || { tail -20 $$(@D)/edges_$$*.log; exit 1; }
	@$$(LOG_CHECK) $$(@D)/edges_$$*.log
	@grep "driver edges" $$(@D)/edges_$$*.log

$$($(1)_WORK)/check/flat_%.txt: $$($(1)_WORK)/check/edges_%.txt $$($(1)_VIEWS)/olney_pwg.spef $$($(1)_WORK)/olney_pwg_func.sdc \
    scripts/check_timing_models.tcl
	@mkdir -p $$(@D)
	@$$(HANDOFF_ENV) CHECK_ROLE=flat CHECK_CORNER=$$* CHECK_DIR=$$(@D) CHECK_DB=$(2)/olney_pwg.odb \
	  CHECK_SPEF=$$($(1)_VIEWS)/olney_pwg.spef CHECK_SDC=$$($(1)_WORK)/olney_pwg_func.sdc CHECK_CONDITIONS="$(MODEL_CHECK_CONDITIONS)" \
	  $$(ROUTER) scripts/check_timing_models.tcl > $$(@D)/flat_$$*.log 2>&1 || { tail -20 $$(@D)/flat_$$*.log; exit 1; }
	@$$(LOG_CHECK) $$(@D)/flat_$$*.log

$$($(1)_WORK)/check/model_%.pass: $$($(1)_WORK)/check/flat_%.txt $$($(1)_VIEWS)/olney_pwg_%.lib \
    $$($(1)_VIEWS)/olney_pwg_func_%.sdc $$($(1)_VIEWS)/olney_pwg.v scripts/check_timing_models.tcl
	@rm -f $$@
	@$$(HANDOFF_ENV) CHECK_ROLE=model CHECK_CORNER=$$* CHECK_DIR=$$(@D) CHECK_TOLERANCE=$(MODEL_TOLERANCE) \
	  CHECK_CONDITIONS="$(MODEL_CHECK_CONDITIONS)" \
	  CHECK_MODEL=$$($(1)_VIEWS)/olney_pwg_$$*.lib CHECK_SDC=$$($(1)_VIEWS)/olney_pwg_func_$$*.sdc \
	  CHECK_NETLIST=$$($(1)_VIEWS)/olney_pwg.v $$(ROUTER) scripts/check_timing_models.tcl > $$(@D)/model_$$*.log 2>&1; \
	  status=$$$$?; grep "^model check: " $$(@D)/model_$$*.log || tail -20 $$(@D)/model_$$*.log; \
	  test $$$$status -eq 0 && grep -q "^model check: $$* PASS" $$(@D)/model_$$*.log
	@touch $$@

check-models-$(1): $(foreach corner,$(HANDOFF_CORNERS),$$($(1)_WORK)/check/model_$(corner).pass)

handoff-$(1): $(addprefix $$($(1)_VIEWS)/,$(HANDOFF_FILES)) check-models-$(1)
	@ls -l $(addprefix $$($(1)_VIEWS)/,$(HANDOFF_FILES))
endef

$(eval $(call handoff_revision,base,$(FINAL_DIR),constraints,olney_pwg))
$(eval $(call handoff_revision,eco,$(OLNEY_BUILD)/eco/final,$(OLNEY_BUILD)/eco/constraints,olney_pwg))

# The metal ECO revision: the timing ECO's constraints on its own layout
$(eval $(call handoff_revision,metal,$(OLNEY_BUILD)/metal/final,$(OLNEY_BUILD)/eco/constraints,olney_pwg))

# The 1,056 MHz grade, laid out by the same flow in a build folder of its own
# with the grade's constraints
FAST_BUILD ?= build/olney_pwg_fast
FAST_FINAL_DIR = $(FAST_BUILD)/final
$(eval $(call handoff_revision,fast,$(FAST_FINAL_DIR),constraints,olney_pwg_fast))

# Stop at a missing layout of the grade: make handoff lays it out first
# (fast-handoff), make handoff-fast alone does not
ifneq ($(abspath $(FAST_FINAL_DIR)),$(abspath $(FINAL_DIR)))
$(FAST_FINAL_DIR)/olney_pwg.def $(FAST_FINAL_DIR)/olney_pwg.odb $(FAST_FINAL_DIR)/olney_pwg.gds:
	@echo "handoff: no layout of the 1,056 MHz grade, $@ is missing; lay the grade out in $(FAST_BUILD) first"
	@exit 1
endif

handoff: handoff-base handoff-eco handoff-metal fast-handoff

# The model check must fail on three damaged copies of the slow model, each
# with 20 ps added to one arc: every setup entry of an input, the setup
# entries at data edges of 5 ps and more, which only the drivers' edges reach,
# and an output's delay at loads of 40 fF and more, which only the larger
# load reaches. Each fault is named with its pin, arc, first index and the
# condition that must fail.
MODEL_FAULTS = arc:imu_valid:setup_rising:0:hand-off edge:imu_valid:setup_rising:5:driven load:imu_ready:rising_edge:40:loaded
MODEL_FAULT_DIR = $(base_WORK)/fault
check-models-fault: $(base_WORK)/check/flat_slow.txt $(base_WORK)/check/edges_slow.txt $(base_VIEWS)/olney_pwg_slow.lib \
    $(base_VIEWS)/olney_pwg_func_slow.sdc
	@mkdir -p $(MODEL_FAULT_DIR)
	@cp $(base_WORK)/check/flat_slow.txt $(base_WORK)/check/edges_slow.txt $(MODEL_FAULT_DIR)/
	@for fault in $(MODEL_FAULTS); do \
	  set -- $$(echo $$fault | tr : ' '); \
	  CHECK_ROLE=shift CHECK_CORNER=slow CHECK_MODEL=$(base_VIEWS)/olney_pwg_slow.lib SHIFT_PIN=$$2 SHIFT_ARC=$$3 SHIFT_FROM=$$4 \
	    SHIFT_PS=20 SHIFT_MODEL=$(MODEL_FAULT_DIR)/olney_pwg_slow_$$1.lib CHECK_DIR=$(MODEL_FAULT_DIR) \
	    tclsh scripts/check_timing_models.tcl || exit 1; \
	  log=$(MODEL_FAULT_DIR)/model_slow_$$1.log; \
	  if $(HANDOFF_ENV) CHECK_ROLE=model CHECK_CORNER=slow CHECK_DIR=$(MODEL_FAULT_DIR) CHECK_TOLERANCE=$(MODEL_TOLERANCE) \
	      CHECK_CONDITIONS="$(MODEL_CHECK_CONDITIONS)" CHECK_MODEL=$(MODEL_FAULT_DIR)/olney_pwg_slow_$$1.lib \
	      CHECK_SDC=$(base_VIEWS)/olney_pwg_func_slow.sdc CHECK_NETLIST=$(base_VIEWS)/olney_pwg.v \
	      $(ROUTER) scripts/check_timing_models.tcl > $$log 2>&1; then \
	    grep "^model check: slow PASS" $$log; echo "model check: passed the $$1 fault"; exit 1; \
	  fi; \
	  grep "FAIL" $$log; \
	  if ! grep -qE "^model check: slow +$$5 +.*\($$2\) FAIL" $$log; then \
	    tail -5 $$log; echo "model check: the $$1 fault did not fail at $$2 in the $$5 condition"; exit 1; \
	  fi; \
	  echo "model check: failed on the $$1 fault in the $$5 condition, as it must"; \
	done
