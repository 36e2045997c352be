# Olney-PWG metal ECO revision sources

METAL_DIR ?= $(OLNEY_BUILD)/metal
METAL_SRC = $(METAL_DIR)/src
METAL_RTL_PATCH = eco/olney_pwg_metal_rtl.patch
METAL_TB_PATCH = eco/olney_pwg_metal_tb.patch
METAL_DESIGN = $(METAL_DIR)/design.json
METAL_UNPATCHED_DESIGN = $(METAL_DIR)/design_unpatched_rtl.json

# The RTL, the testbench and the model packages that the bench compiles
METAL_COPIED = $(sort $(wildcard rtl/*)) $(sort $(wildcard tb/*)) $(sort $(wildcard model/*.sv))
METAL_INPUTS = $(METAL_COPIED) $(METAL_RTL_PATCH) $(METAL_TB_PATCH)

.PHONY: metal-sources

$(METAL_DIR)/stamps/sources.inputs: $(METAL_RTL_PATCH) $(METAL_TB_PATCH) FORCE
	$(call record_inputs,patch -p1 --fuzz=0,$(METAL_INPUTS))

# Copy the frozen sources and patch the copy
$(METAL_SRC)/patched: $(METAL_DIR)/stamps/sources.inputs
	@echo "metal: copying rtl/, tb/ and the model packages to $(METAL_SRC)"
	@rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC)/model
	@cp -r rtl tb $(METAL_SRC)/
	@cp $(filter model/%,$(METAL_COPIED)) $(METAL_SRC)/model/
	@for file in $(METAL_RTL_PATCH) $(METAL_TB_PATCH); do \
	  echo "metal: applying $$file"; \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(METAL_SRC) < $$file || exit 1; \
	done
	@echo "made by the rule $@ in flow/metal_sources.mk from $(METAL_RTL_PATCH) and $(METAL_TB_PATCH)" > $@

# Design files: the patched RTL, or the frozen RTL for the run that must fail, each with the patched bench
define metal_design
	@mkdir -p $(@D)
	@python3 -c 'import json, os, sys; \
	  source, copied, out = sys.argv[1], sys.argv[2].split(), sys.argv[3]; \
	  design = json.load(open("design.json")); \
	  moved = lambda path: os.path.relpath(os.path.join(source, path)) if path.split("/")[0] in copied else path; \
	  design["files"] = [moved(path) for path in design["files"]]; \
	  design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]; \
	  open(out + ".new", "w").write(json.dumps(design, indent=2) + "\n")' $(METAL_SRC) "$(1)" $@
	@mv -f $@.new $@
	@echo "metal: wrote $@"
endef

$(METAL_DESIGN): design.json $(METAL_SRC)/patched flow/metal_sources.mk
	$(call metal_design,rtl tb model)

$(METAL_UNPATCHED_DESIGN): design.json $(METAL_SRC)/patched flow/metal_sources.mk
	$(call metal_design,tb model)

metal-sources: $(METAL_DESIGN) $(METAL_UNPATCHED_DESIGN)
