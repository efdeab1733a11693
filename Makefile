# Criccieth-PSFP implementation flow

include tools/tools.mk

DESIGN := psfp
# Leave NUM_GATES empty to build the RTL's own default
NUM_GATES ?=
SOURCE_ROOT ?= .
BUILD ?= build/$(DESIGN)
SIGNOFF_CONFIG := signoff/psfp.toml
EARLY_OUT := build/signoff/early
FUNC_SDC := constraints/func.sdc
SETTINGS := flow/settings.tcl

RTL_FILES := $(addprefix $(SOURCE_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SOURCE_ROOT)/design.json))

export FLOW_DIR := $(CURDIR)/flow
export DESIGN THREADS

.PHONY: all synth floorplan scan pdn place report groute picture early check-tools check-front check-floorplan test-check-floorplan ci clean FORCE
.DELETE_ON_ERROR:

all: place

synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/floorplan/$(DESIGN).odb
scan: $(BUILD)/scan/$(DESIGN).odb
pdn: $(BUILD)/pdn/$(DESIGN).odb
place: $(BUILD)/place/$(DESIGN).odb $(BUILD)/place/$(DESIGN).def
report: $(BUILD)/report/timing.rpt
groute: $(BUILD)/groute/$(DESIGN).odb
picture: $(BUILD)/place/$(DESIGN).png

# Stage stamps hold the hashes of a stage's inputs and settings. They are rewritten only when that content changes,
# so a stage reruns when its inputs change, not when a file is merely touched or rebuilt alike.
define hash_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "== inputs of $(@D) changed"; fi
endef

define run_stage
	@echo "== $(1) started"
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	if $(3) > $(2) 2>&1; then \
		echo "== $(1) finished in $$(( $$(date +%s) - start )) s"; \
	else \
		tail -n 30 $(2); echo "== $(1) failed, see $(2)"; exit 1; \
	fi
endef

# Synthesis
$(BUILD)/synth/inputs.sha256: FORCE
	$(call hash_inputs,$(RTL_FILES) $(SOURCE_ROOT)/design.json $(FUNC_SDC) $(SYNTH_SCRIPT) $(SETTINGS) tools/tools.mk,NUM_GATES=$(NUM_GATES) $(SYNTH_VERSION))

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha256
	$(call run_stage,synthesis,$(@D)/log.txt,SYNTH_DIR=$(@D) NUM_GATES=$(NUM_GATES) SDC_FILE=$(FUNC_SDC) RTL_FILES="$(RTL_FILES)" $(SYNTH_RUN))

# Floorplan
$(BUILD)/floorplan/inputs.sha256: $(BUILD)/synth/$(DESIGN).v FORCE
	$(call hash_inputs,$< flow/floorplan.tcl $(SETTINGS) $(FUNC_SDC) tools/tools.mk,$(PNR_VERSION))

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/floorplan/inputs.sha256
	$(call run_stage,floorplan,$(@D)/log.txt,NETLIST=$(BUILD)/synth/$(DESIGN).v SDC_FILE=$(FUNC_SDC) OUT_DIR=$(@D) $(PNR_RUN) flow/floorplan.tcl)

# Scan flop swap
$(BUILD)/scan/inputs.sha256: $(BUILD)/floorplan/$(DESIGN).odb FORCE
	$(call hash_inputs,$< flow/scan_swap.tcl $(SETTINGS) tools/tools.mk,$(PNR_VERSION))

$(BUILD)/scan/$(DESIGN).odb: $(BUILD)/scan/inputs.sha256
	$(call run_stage,scan swap,$(@D)/log.txt,IN_DB=$(BUILD)/floorplan/$(DESIGN).odb OUT_DIR=$(@D) $(PNR_RUN) flow/scan_swap.tcl)

# Power grid
$(BUILD)/pdn/inputs.sha256: $(BUILD)/scan/$(DESIGN).odb FORCE
	$(call hash_inputs,$< flow/pdn.tcl $(SETTINGS) tools/tools.mk,$(PNR_VERSION))

$(BUILD)/pdn/$(DESIGN).odb: $(BUILD)/pdn/inputs.sha256
	$(call run_stage,power grid,$(@D)/log.txt,IN_DB=$(BUILD)/scan/$(DESIGN).odb OUT_DIR=$(@D) $(PNR_RUN) flow/pdn.tcl)

# Placement
$(BUILD)/place/inputs.sha256: $(BUILD)/pdn/$(DESIGN).odb FORCE
	$(call hash_inputs,$< flow/place.tcl $(SETTINGS) $(FUNC_SDC) tools/tools.mk,$(PNR_VERSION))

$(BUILD)/place/$(DESIGN).odb: $(BUILD)/place/inputs.sha256
	$(call run_stage,placement,$(@D)/log.txt,IN_DB=$(BUILD)/pdn/$(DESIGN).odb SDC_FILE=$(FUNC_SDC) OUT_DIR=$(@D) $(PNR_RUN) flow/place.tcl)

$(BUILD)/place/$(DESIGN).def: $(BUILD)/place/$(DESIGN).odb

# Timing report
$(BUILD)/report/inputs.sha256: $(BUILD)/place/$(DESIGN).odb FORCE
	$(call hash_inputs,$< flow/report_timing.tcl $(SETTINGS) $(FUNC_SDC) tools/tools.mk,$(PNR_VERSION))

$(BUILD)/report/timing.rpt: $(BUILD)/report/inputs.sha256
	$(call run_stage,timing report,$(@D)/log.txt,IN_DB=$(BUILD)/place/$(DESIGN).odb SDC_FILE=$(FUNC_SDC) $(PNR_RUN) flow/report_timing.tcl)
	@cp $(@D)/log.txt $@
	@sed -n '/^worst slack/p;/^tns/p;/^failing endpoints/p' $@

# Global route trial on the placed database, outside CI until the clock tree is built
$(BUILD)/groute/inputs.sha256: $(BUILD)/place/$(DESIGN).odb FORCE
	$(call hash_inputs,$< flow/global_route.tcl $(SETTINGS) $(FUNC_SDC) tools/tools.mk,$(PNR_VERSION))

$(BUILD)/groute/$(DESIGN).odb: $(BUILD)/groute/inputs.sha256
	$(call run_stage,global route,$(@D)/log.txt,IN_DB=$(BUILD)/place/$(DESIGN).odb SDC_FILE=$(FUNC_SDC) OUT_DIR=$(@D) $(PNR_RUN) flow/global_route.tcl)
	@sed -n '/Final congestion report/,/^Total/p' $(@D)/log.txt

# Picture
$(BUILD)/place/$(DESIGN).png: $(BUILD)/place/$(DESIGN).def flow/picture.tcl $(SETTINGS)
	$(call run_stage,picture,$(@D)/picture.log,IN_DEF=$< OUT_PNG=$@ $(VIEWER_RUN) flow/picture.tcl)

# Early sign-off of the placed layout
early: $(BUILD)/place/$(DESIGN).def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $< --out $(EARLY_OUT)

# Floorplan check
check-floorplan: $(BUILD)/floorplan/$(DESIGN).odb $(BUILD)/place/$(DESIGN).def
	python3 scripts/check_floorplan.py --settings $(SETTINGS) --limits signoff/psfp.limits.toml \
		--floorplan $(BUILD)/floorplan/$(DESIGN).def --placed $(BUILD)/place/$(DESIGN).def

# The check must reject a floorplan that breaks its rules.
test-check-floorplan:
	@echo "== floorplan check on tests/cases/bad_floorplan.def, which must fail"
	@if python3 scripts/check_floorplan.py --settings $(SETTINGS) --limits signoff/psfp.limits.toml \
		--floorplan tests/cases/bad_floorplan.def --placed tests/cases/bad_floorplan.def; then \
		echo "== the floorplan check passed a bad floorplan"; exit 1; \
	else \
		echo "== the floorplan check rejected the bad floorplan, as it must"; \
	fi

# Sign-off of the lock, the design files and the testbench
check-front:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench

# Tool check
check-tools:
	@for tool in $(TOOL_COMMANDS); do \
		if command -v $$tool >/dev/null; then echo "== found $$tool"; else echo "== $$tool is not on PATH"; exit 1; fi; \
	done

# Continuous integration
# Every step runs even after one fails, so that a failing testbench still leaves the layout checked.
CI_STEPS := check-tools check-front place report early test-check-floorplan check-floorplan picture
ci:
	@failed=""; \
	for step in $(CI_STEPS); do \
		echo "== ci step $$step"; \
		$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "== ci failed:$$failed"; exit 1; fi; \
	echo "== ci passed"

# Remove the build
clean:
	rm -rf $(BUILD) $(EARLY_OUT)
