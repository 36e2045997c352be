# Protocol models of the replay and ownership rules

ROOT := $(abspath $(CURDIR)/../..)
BUILD := $(ROOT)/build/murphi
MODELS := replay_messages filter_pipeline
THREADS ?= 2
TIME_LIMIT ?= 300

RUMUR ?= rumur
CC := gcc
CFLAGS := -O2 -mcx16

.PHONY: model findings clean
.SECONDARY:

model: $(addprefix $(BUILD)/,$(addsuffix .log,$(MODELS)))

# Translate, compile and run one model; a missing tool, a time-out or
# any error leaves no log, so the target fails.
$(BUILD)/%.log: %.m
	@mkdir -p $(BUILD)
	@echo "model: translating $<"
	$(RUMUR) --threads $(THREADS) --colour off --output $(BUILD)/$*.c $<
	@echo "model: compiling $*"
	$(CC) $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	@echo "model: checking $* (limit $(TIME_LIMIT) s)"
	timeout $(TIME_LIMIT) $(BUILD)/$* > $(BUILD)/$*.out 2>&1 || { tail -40 $(BUILD)/$*.out; exit 1; }
	grep -q "No error found" $(BUILD)/$*.out || { tail -40 $(BUILD)/$*.out; exit 1; }
	grep -A2 "State Space Explored" $(BUILD)/$*.out | tail -1 | sed "s/^[[:space:]]*/$*: /" | tee $@

# Each finding flips one rule back to the form that the model
# rejected; the run must end in an error trace.
FINDINGS := \
  replay_messages:START_NEWEST:SNAP_AFTER_APPLY \
  replay_messages:ORDER_ON_CHECKPOINT \
  replay_messages:CHECKPOINT_ADVANCE \
  replay_messages:READY_ON_LIVE_DONE \
  replay_messages:RELOAD_CHECKS_SEQ \
  replay_messages:MEAS_AFTER_CATCH_UP \
  replay_messages:SNAP_CLEAR_ON_EVICT \
  replay_messages:CHECKPOINT_STAMPED \
  replay_messages:CHECKPOINT_STAMP_CHECK \
  replay_messages:STAMP_ON_UPDATE \
  replay_messages:CHECKPOINT_TARGET_NO_SNAPSHOT
PIPELINE_FINDINGS := \
  filter_pipeline:IMU_READY_PULSE \
  filter_pipeline:POSE_READY_EARLY \
  filter_pipeline:ADVANCE_ON_OFFER \
  filter_pipeline:LEFT_TARGET_SERVED

findings:
	@mkdir -p $(BUILD)/findings
	@set -e; for finding in $(FINDINGS) $(PIPELINE_FINDINGS); do \
	  model=$${finding%%:*}; rules=$${finding#*:}; name=$$(echo $$rules | tr ':' '_'); \
	  edit="s/^  AGE_MAX: RING;/  AGE_MAX: 12;/"; \
	  for rule in $$(echo $$rules | tr ':' ' '); do edit="$$edit;s/^  $$rule: true;/  $$rule: false;/"; done; \
	  sed "$$edit" $$model.m > $(BUILD)/findings/$$model.$$name.m; \
	  echo "findings: $$model with $$rules reverted"; \
	  $(RUMUR) --threads $(THREADS) --colour off --output $(BUILD)/findings/$$model.$$name.c $(BUILD)/findings/$$model.$$name.m; \
	  $(CC) $(CFLAGS) -o $(BUILD)/findings/$$model.$$name $(BUILD)/findings/$$model.$$name.c -lpthread; \
	  timeout $(TIME_LIMIT) $(BUILD)/findings/$$model.$$name --colour off > $(BUILD)/findings/$$model.$$name.out 2>&1 || true; \
	  if ! grep -q "error trace for the error" $(BUILD)/findings/$$model.$$name.out; then echo "findings: $$name gave no error trace"; exit 1; fi; \
	  grep -m1 -A2 "error trace for the error" $(BUILD)/findings/$$model.$$name.out | tail -1 | sed "s/^[[:space:]]*/  /"; \
	done

clean:
	rm -rf $(BUILD)
