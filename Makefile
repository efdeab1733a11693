# Criccieth-PSFP implementation flow

include tools/tools.mk

DESIGN := psfp
# Leave NUM_GATES empty to build the RTL's own default
NUM_GATES ?=
SOURCE_ROOT ?= .
# FLOW_SHAPE = 2to1 builds the derivative level psfp_2to1: the base's netlist on the outline of flow/shape_2to1.tcl.
FLOW_SHAPE ?=
export FLOW_SHAPE
LEVEL := $(DESIGN)$(if $(FLOW_SHAPE),_$(FLOW_SHAPE))
SHAPE_FILES := $(if $(FLOW_SHAPE),flow/shape_$(FLOW_SHAPE).tcl)
BASE_BUILD := build/$(DESIGN)
BUILD ?= build/$(LEVEL)
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
LIMITS := signoff/$(LEVEL).limits.toml
EARLY_OUT := build/signoff/early$(if $(FLOW_SHAPE),_$(FLOW_SHAPE))
FUNC_SDC := constraints/func.sdc
# Synthesis also keeps a timing reserve on the paths that revision B's charge logic lengthens.
RESERVE_SDC := constraints/charge_reserve.sdc
SETTINGS := flow/settings.tcl

RTL_FILES := $(addprefix $(SOURCE_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SOURCE_ROOT)/design.json))

export FLOW_DIR := $(CURDIR)/flow
export DESIGN THREADS

.PHONY: gate-proof test-gate-proof mutant-proof test-mutant-proof cell-breakdown ci-2to1 test-check-floorplan-2to1
.PHONY: all synth floorplan scan pdn place report stitch cts clock-report groute route repair leads final gds picture routed-picture early \
	signoff \
	check-tools check-front check-floorplan test-check-floorplan check-spares test-check-spares check-route test-check-route \
	xcheck scan-check test-scan-check equiv test-equiv check-clocks test-check-clocks ci clean FORCE
.DELETE_ON_ERROR:

all: gds

synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/floorplan/$(DESIGN).odb
scan: $(BUILD)/scan/$(DESIGN).odb
pdn: $(BUILD)/pdn/$(DESIGN).odb
place: $(BUILD)/place/$(DESIGN).odb $(BUILD)/place/$(DESIGN).def
report: $(BUILD)/report/timing.rpt
stitch: $(BUILD)/stitch/$(DESIGN).odb
cts: $(BUILD)/cts/$(DESIGN).odb
clock-report: $(BUILD)/cts/clock.rpt
groute: $(BUILD)/groute/$(DESIGN).odb
route: $(BUILD)/route/$(DESIGN).odb
repair: $(BUILD)/repair/$(DESIGN).odb
leads: $(BUILD)/leads/$(DESIGN).odb
final: $(BUILD)/final/$(DESIGN).def
gds: $(BUILD)/final/$(DESIGN).gds
picture: $(BUILD)/place/$(DESIGN).png

# Stage stamps hold the hashes of a stage's inputs and settings. They are rewritten only when that content changes,
# so a stage reruns when its inputs change, not when a file is merely touched or rebuilt alike.
define hash_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1) $(SHAPE_FILES); echo '$(2)'; } > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; echo "== inputs of $(@D) changed"; fi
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
ifeq ($(FLOW_SHAPE),)
$(BUILD)/synth/inputs.sha256: FORCE
	$(call hash_inputs,$(RTL_FILES) $(SOURCE_ROOT)/design.json $(FUNC_SDC) $(RESERVE_SDC) $(SYNTH_SCRIPT) $(SETTINGS) tools/tools.mk,NUM_GATES=$(NUM_GATES) $(SYNTH_VERSION))

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha256
	$(call run_stage,synthesis,$(@D)/log.txt,SYNTH_DIR=$(@D) NUM_GATES=$(NUM_GATES) SDC_FILE=$(FUNC_SDC) RESERVE_SDC=$(RESERVE_SDC) \
		RTL_FILES="$(RTL_FILES)" $(SYNTH_RUN))
else
# A derivative takes the base's netlist as it is, and copies it only when its content changes.
$(BUILD)/synth/$(DESIGN).v: FORCE
	@$(MAKE) --no-print-directory FLOW_SHAPE= BUILD=$(BASE_BUILD) synth
	@mkdir -p $(@D)
	@cmp -s $(BASE_BUILD)/synth/$(DESIGN).v $@ || cp $(BASE_BUILD)/synth/$(DESIGN).v $@
endif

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
	$(call hash_inputs,$< flow/place.tcl flow/spares.tcl flow/static_nets.tcl $(SETTINGS) $(FUNC_SDC) $(RESERVE_SDC) tools/tools.mk,$(PNR_VERSION))

$(BUILD)/place/$(DESIGN).odb: $(BUILD)/place/inputs.sha256
	$(call run_stage,placement,$(@D)/log.txt,IN_DB=$(BUILD)/pdn/$(DESIGN).odb SDC_FILE=$(FUNC_SDC) REPAIR_SDC=$(RESERVE_SDC) OUT_DIR=$(@D) \
		$(PNR_RUN) flow/place.tcl)

$(BUILD)/place/$(DESIGN).def: $(BUILD)/place/$(DESIGN).odb

# Timing report
$(BUILD)/report/inputs.sha256: $(BUILD)/place/$(DESIGN).odb FORCE
	$(call hash_inputs,$< flow/report_timing.tcl $(SETTINGS) $(FUNC_SDC) tools/tools.mk,$(PNR_VERSION))

$(BUILD)/report/timing.rpt: $(BUILD)/report/inputs.sha256
	$(call run_stage,timing report,$(@D)/log.txt,IN_DB=$(BUILD)/place/$(DESIGN).odb SDC_FILE=$(FUNC_SDC) $(PNR_RUN) flow/report_timing.tcl)
	@cp $(@D)/log.txt $@
	@sed -n '/^worst slack/p;/^tns/p;/^failing endpoints/p' $@

# Scan stitching
$(BUILD)/stitch/inputs.sha256: $(BUILD)/place/$(DESIGN).odb FORCE
	$(call hash_inputs,$< flow/scan_stitch.tcl flow/scan_trace.tcl $(SETTINGS) $(FUNC_SDC) tools/tools.mk,$(PNR_VERSION))

$(BUILD)/stitch/$(DESIGN).odb: $(BUILD)/stitch/inputs.sha256
	$(call run_stage,scan stitching,$(@D)/log.txt,IN_DB=$(BUILD)/place/$(DESIGN).odb SDC_FILE=$(FUNC_SDC) OUT_DIR=$(@D) CHAINS_FILE=$(BUILD)/scan/chains.txt $(PNR_RUN) flow/scan_stitch.tcl)
	@grep '^scan stitch:' $(@D)/log.txt

$(BUILD)/scan/chains.txt: $(BUILD)/stitch/$(DESIGN).odb

# Clock tree
$(BUILD)/cts/inputs.sha256: $(BUILD)/stitch/$(DESIGN).odb FORCE
	$(call hash_inputs,$< flow/cts.tcl flow/read_design.tcl flow/route_steps.tcl flow/corner_rc.tcl $(SETTINGS) $(FUNC_SDC) $(RESERVE_SDC) \
		tools/tools.mk,$(PNR_VERSION) $(CTS_TOOL_OPTIONS))

$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/cts/inputs.sha256
	$(call run_stage,clock tree,$(@D)/log.txt,IN_DB=$(BUILD)/stitch/$(DESIGN).odb SDC_FILE=$(FUNC_SDC) REPAIR_SDC=$(RESERVE_SDC) OUT_DIR=$(@D) CTS_TOOL_OPTIONS="$(CTS_TOOL_OPTIONS)" $(PNR_RUN) flow/cts.tcl)
	@sed -n '/^worst slack/p;/^tns/p' $(@D)/log.txt

# Clock arrivals at both corners
$(BUILD)/cts/clock.rpt: $(BUILD)/cts/$(DESIGN).odb flow/clock_report.tcl $(SETTINGS) $(FUNC_SDC)
	@echo "== clock report started"
	@for corner in slow fast; do \
		CORNER=$$corner PARASITICS=placement IN_DB=$< SDC_FILE=$(FUNC_SDC) $(PNR_RUN) flow/clock_report.tcl \
			> $(@D)/clock_$$corner.log 2>&1 || { tail -n 30 $(@D)/clock_$$corner.log; exit 1; }; \
		sed -n '/^== clock arrival/,$$p' $(@D)/clock_$$corner.log; \
	done > $@
	@sed -n '/^== clock arrival/,/^$$/p' $@

# Clock arrivals on the routed tree with its extracted wires, one corner to a session
.PHONY: routed-clock-report
routed-clock-report: $(BUILD)/final/clock.rpt

$(BUILD)/final/clock.rpt: $(BUILD)/final/$(DESIGN).odb flow/clock_report.tcl $(SETTINGS) $(FUNC_SDC)
	@echo "== routed clock report started"
	@for corner in slow fast; do \
		CORNER=$$corner IN_DB=$< SPEF_FILE=$(@D)/$(DESIGN).spef SDC_FILE=$(FUNC_SDC) $(PNR_RUN) flow/clock_report.tcl \
			> $(@D)/clock_$$corner.log 2>&1 || { tail -n 30 $(@D)/clock_$$corner.log >&2; exit 1; }; \
		sed -n '/^== clock arrival/,$$p' $(@D)/clock_$$corner.log; \
	done > $@
	@sed -n '/^== SRAM clock lead/,/^$$/p' $@

# Global route
$(BUILD)/groute/inputs.sha256: $(BUILD)/cts/$(DESIGN).odb FORCE
	$(call hash_inputs,$< flow/global_route.tcl flow/read_design.tcl flow/route_steps.tcl flow/corner_rc.tcl $(SETTINGS) \
		$(FUNC_SDC) $(RESERVE_SDC) tools/tools.mk,$(PNR_VERSION))

$(BUILD)/groute/$(DESIGN).odb: $(BUILD)/groute/inputs.sha256
	$(call run_stage,global route,$(@D)/log.txt,IN_DB=$(BUILD)/cts/$(DESIGN).odb SDC_FILE=$(FUNC_SDC) REPAIR_SDC=$(RESERVE_SDC) OUT_DIR=$(@D) \
		$(PNR_RUN) flow/global_route.tcl)
	@sed -n '/Final congestion report/,/^Total/p;/^worst slack/p;/^tns/p;/^antenna/p' $(@D)/log.txt
	@python3 scripts/congestion_map.py --settings $(SETTINGS) --def $(BUILD)/floorplan/$(DESIGN).def \
		--report $(@D)/congestion.rpt --out $(@D)/congestion.png

# Detailed route
$(BUILD)/route/inputs.sha256: $(BUILD)/groute/$(DESIGN).odb FORCE
	$(call hash_inputs,$< $(BUILD)/groute/$(DESIGN).guide flow/detail_route.tcl flow/read_design.tcl flow/route_steps.tcl \
		$(SETTINGS) $(FUNC_SDC) tools/tools.mk,$(PNR_VERSION))

$(BUILD)/route/$(DESIGN).odb: $(BUILD)/route/inputs.sha256
	$(call run_stage,detailed route,$(@D)/log.txt,IN_DB=$(BUILD)/groute/$(DESIGN).odb GUIDE_FILE=$(BUILD)/groute/$(DESIGN).guide SDC_FILE=$(FUNC_SDC) OUT_DIR=$(@D) $(PNR_RUN) flow/detail_route.tcl)
	@sed -n '/^route:/p;/^worst slack/p;/^tns/p' $(@D)/log.txt

# Repair after detailed route
$(BUILD)/repair/inputs.sha256: $(BUILD)/route/$(DESIGN).odb FORCE
	$(call hash_inputs,$< flow/route_repair.tcl flow/read_design.tcl flow/route_steps.tcl flow/corner_spef.tcl flow/corner_rc.tcl \
		scripts/scale_spef.py $(SETTINGS) \
		$(FUNC_SDC) $(RESERVE_SDC) tools/tools.mk,$(PNR_VERSION))

$(BUILD)/repair/$(DESIGN).odb: $(BUILD)/repair/inputs.sha256
	$(call run_stage,repair after route,$(@D)/log.txt,IN_DB=$(BUILD)/route/$(DESIGN).odb SDC_FILE=$(FUNC_SDC) REPAIR_SDC=$(RESERVE_SDC) OUT_DIR=$(@D) \
		$(PNR_RUN) flow/route_repair.tcl)
	@sed -n '/^repair:/p;/^route:/p' $(@D)/log.txt

# Memory clock leads on the routed tree
# Each round reports the leads at both corners, one corner a session, and hangs the clock buffer of each memory that
# is out of bounds on another tree net. A round that changes nothing ends the stage. A moved buffer loads another tree
# net and shifts the clocks of its registers, so when any moved, the repair after routing runs again on the result.
$(BUILD)/leads/inputs.sha256: $(BUILD)/repair/$(DESIGN).odb FORCE
	$(call hash_inputs,$< $(BUILD)/repair/$(DESIGN).spef flow/clock_leads.tcl flow/clock_report.tcl flow/read_design.tcl \
		flow/route_steps.tcl flow/route_repair.tcl flow/corner_spef.tcl flow/corner_rc.tcl scripts/scale_spef.py \
		$(SETTINGS) $(FUNC_SDC) $(RESERVE_SDC) tools/tools.mk,$(PNR_VERSION))

$(BUILD)/leads/$(DESIGN).odb: $(BUILD)/leads/inputs.sha256
	@echo "== memory clock leads started"
	@mkdir -p $(@D)
	@start=$$(date +%s); db=$(BUILD)/repair/$(DESIGN).odb; spef=$(BUILD)/repair/$(DESIGN).spef; moved=0; \
	rounds=$$(echo 'source $(SETTINGS); puts $$sram_lead_rounds' | FLOW_SHAPE=$(FLOW_SHAPE) tclsh); \
	for round in $$(seq 1 $$rounds); do \
		reports=""; \
		for corner in slow fast; do \
			report=$(@D)/clock_$${round}_$$corner.log; \
			CORNER=$$corner IN_DB=$$db SPEF_FILE=$$spef SDC_FILE=$(FUNC_SDC) $(PNR_RUN) flow/clock_report.tcl \
				> $$report 2>&1 || { tail -n 30 $$report; echo "== memory clock leads failed"; exit 1; }; \
			reports="$$reports $$report"; \
		done; \
		IN_DB=$$db LEAD_REPORTS="$$reports" SDC_FILE=$(FUNC_SDC) REPAIR_SDC=$(RESERVE_SDC) OUT_DIR=$(@D).round \
			$(PNR_RUN) flow/clock_leads.tcl > $(@D)/log_$$round.txt 2>&1 || \
			{ tail -n 30 $(@D)/log_$$round.txt; echo "== memory clock leads failed"; exit 1; }; \
		rm -rf $(@D)/round_$$round; mv $(@D).round $(@D)/round_$$round; \
		grep '^leads:' $(@D)/log_$$round.txt; \
		db=$(@D)/round_$$round/$(DESIGN).odb; spef=$(@D)/round_$$round/$(DESIGN).spef; \
		grep -q '^leads: 0 memory clock buffers moved' $(@D)/log_$$round.txt && break; \
		moved=1; \
	done; \
	grep -h '^route:' $(@D)/log_$$round.txt; \
	if [ $$moved = 1 ]; then \
		rm -rf $(@D)/repair; mkdir -p $(@D)/repair; \
		IN_DB=$$db SDC_FILE=$(FUNC_SDC) REPAIR_SDC=$(RESERVE_SDC) OUT_DIR=$(@D)/repair $(PNR_RUN) flow/route_repair.tcl \
			> $(@D)/repair/log.txt 2>&1 || \
			{ tail -n 30 $(@D)/repair/log.txt; echo "== memory clock leads failed"; exit 1; }; \
		sed -n 's/^repair:/leads: repair:/p;s/^route:/leads: route:/p' $(@D)/repair/log.txt; \
		db=$(@D)/repair/$(DESIGN).odb; \
	fi; \
	cp $$db $@; \
	echo "== memory clock leads finished in $$(( $$(date +%s) - start )) s"

# Fill and final database
$(BUILD)/final/inputs.sha256: $(BUILD)/leads/$(DESIGN).odb FORCE
	$(call hash_inputs,$< $(BUILD)/scan/chains.txt flow/final.tcl flow/read_design.tcl flow/route_steps.tcl flow/corner_spef.tcl \
		scripts/scale_spef.py \
		flow/scan_trace.tcl $(SETTINGS) $(FUNC_SDC) $(RESERVE_SDC) tools/tools.mk,$(PNR_VERSION))

$(BUILD)/final/$(DESIGN).odb: $(BUILD)/final/inputs.sha256
	$(call run_stage,fill and final timing,$(@D)/log.txt,IN_DB=$(BUILD)/leads/$(DESIGN).odb SDC_FILE=$(FUNC_SDC) \
		RESERVE_SDC=$(RESERVE_SDC) CHAINS_FILE=$(BUILD)/scan/chains.txt OUT_DIR=$(@D) $(PNR_RUN) flow/final.tcl)
	@sed -n '/^final:/p' $(@D)/log.txt

$(BUILD)/final/$(DESIGN).def: $(BUILD)/final/$(DESIGN).odb

# GDS
$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/$(DESIGN).odb $(BUILD)/final/$(DESIGN).def scripts/def2gds.py $(SETTINGS)
	$(call run_stage,GDS merge,$(@D)/gds.log,DEF=$(BUILD)/final/$(DESIGN).def GDS=$@ SETTINGS=$(SETTINGS) $(GDS_RUN) scripts/def2gds.py)

# Routed layout picture
routed-picture: $(BUILD)/final/$(DESIGN).png

$(BUILD)/final/$(DESIGN).png: $(BUILD)/final/$(DESIGN).odb $(BUILD)/final/$(DESIGN).def flow/picture_routed.tcl $(SETTINGS)
	$(call run_stage,routed picture,$(@D)/picture.log,IN_DEF=$(BUILD)/final/$(DESIGN).def OUT_PNG=$@ $(VIEWER_RUN) flow/picture_routed.tcl)

# Picture
$(BUILD)/place/$(DESIGN).png: $(BUILD)/place/$(DESIGN).odb $(BUILD)/place/$(DESIGN).def flow/picture.tcl $(SETTINGS)
	$(call run_stage,picture,$(@D)/picture.log,IN_DEF=$(BUILD)/place/$(DESIGN).def OUT_PNG=$@ $(VIEWER_RUN) flow/picture.tcl)

# Early sign-off of the placed layout
early: $(BUILD)/place/$(DESIGN).def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $< --out $(EARLY_OUT)

# Sign-off of both revisions, both modes and every corner, from a clean build
# SIGNOFF_FLAGS = --record writes the runs' figures to runs/signoff.csv, after a change that moves them.
SIGNOFF_FLAGS ?=
# Every step runs even after one fails, so that one run shows every miss of both revisions. The power breakdown and
# the IR drop at the chip's strap pitch read the base's sign-off power. The run ends with the records of the layers
# that revision B changed and of its timing through the charge logic, and the hand-off views of both revisions.
# The derivative's steps follow, on its own build, sign-off run and hand-off views.
SIGNOFF_STEPS := signoff-base power-breakdown ir-straps test-ir-straps check-floorplan check-spares check-route check-clocks \
	xcheck gate-proof mutant-proof request-compare scan-check \
	equiv revb-signoff-run revb-check-route revb-eco-size revb-layers revb-xcheck revb-scan-check revb-equiv handoff \
	revb-charge-timing \
	2to1-signoff-base 2to1-power-breakdown 2to1-ir-straps 2to1-check-floorplan test-check-floorplan-2to1 \
	2to1-check-spares 2to1-check-route 2to1-check-clocks 2to1-scan-check 2to1-equiv handoff-2to1
signoff:
	rm -rf $(BASE_BUILD) $(REVB) build/$(DESIGN)_2to1 build/signoff/$(DESIGN) build/signoff/$(DESIGN)_revb \
		build/signoff/$(DESIGN)_2to1 build/handoff
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
		echo "== sign-off step $$step"; \
		$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "== sign-off failed:$$failed"; exit 1; fi; \
	echo "== all three levels signed off, and the project's own checks passed"

# The 2:1 derivative
# make 2to1-TARGET makes TARGET with the derivative's settings, in its own build folder.
# Revision B and the hand-off targets name their own folders, so they are not made this way.
2to1-%: FORCE
	@case "$*" in revb*|*revb|handoff*) echo "== $* is not built on the derivative"; exit 1;; esac
	@$(MAKE) --no-print-directory FLOW_SHAPE=2to1 $*

# The derivative's floorplan check must reject the base's floorplan, whose outline and pin edges are not its own.
test-check-floorplan-2to1: $(BASE_BUILD)/floorplan/$(DESIGN).def $(BASE_BUILD)/place/$(DESIGN).def
	@echo "== derivative floorplan check on the base's floorplan, which must fail"
	@if output=$$(FLOW_SHAPE=2to1 python3 scripts/check_floorplan.py --settings $(SETTINGS) \
		--limits signoff/$(DESIGN)_2to1.limits.toml --floorplan $(BASE_BUILD)/floorplan/$(DESIGN).def \
		--placed $(BASE_BUILD)/place/$(DESIGN).def 2>&1); then \
		echo "$$output"; echo "== the derivative's floorplan check passed the base's floorplan"; exit 1; \
	fi; \
	echo "$$output" | grep FAIL; \
	for fault in 'core aspect' 'desc_' 'vd_' 'time_ns'; do \
		echo "$$output" | grep FAIL | grep -q "$$fault" || { echo "== the check missed the fault '$$fault'"; exit 1; }; \
	done
	@echo "== the derivative's floorplan check rejected the base's floorplan, as it must"

signoff-base: $(BUILD)/final/$(DESIGN).gds $(BUILD)/cts/clock.rpt
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/$(LEVEL)

# The kit's extra DRC rules, which a release of this size leaves out, on each revision's GDS, each in its own folder
.PHONY: extra-drc revb-extra-drc
EXTRA_DRC_CONFIG := signoff/psfp_extra_drc.toml

# The derivative's run (make 2to1-extra-drc) is named after its shape.
EXTRA_DRC_NAME := $(if $(FLOW_SHAPE),$(FLOW_SHAPE),base)

extra-drc: $(BUILD)/final/$(DESIGN).gds
	$(SIGNOFF) run $(EXTRA_DRC_CONFIG) --only drc -D revision=$(EXTRA_DRC_NAME) -D layout=$(BUILD)/final \
		--out build/signoff/extra_drc_$(EXTRA_DRC_NAME)

# Floorplan check
check-floorplan: $(BUILD)/floorplan/$(DESIGN).odb $(BUILD)/place/$(DESIGN).def
	python3 scripts/check_floorplan.py --settings $(SETTINGS) --limits $(LIMITS) \
		--floorplan $(BUILD)/floorplan/$(DESIGN).def --placed $(BUILD)/place/$(DESIGN).def

# The check must reject a floorplan that breaks its rules.
test-check-floorplan:
	@echo "== floorplan check on tests/cases/bad_floorplan.def, which must fail"
	@if python3 scripts/check_floorplan.py --settings $(SETTINGS) --limits $(LIMITS) \
		--floorplan tests/cases/bad_floorplan.def --placed tests/cases/bad_floorplan.def; then \
		echo "== the floorplan check passed a bad floorplan"; exit 1; \
	else \
		echo "== the floorplan check rejected the bad floorplan, as it must"; \
	fi

# Spare cells of the final layout, against the groups that placement planned
$(BUILD)/place/spare_groups.txt: $(BUILD)/place/$(DESIGN).odb

check-spares: $(BUILD)/final/$(DESIGN).def $(BUILD)/place/spare_groups.txt
	python3 scripts/check_spares.py --settings $(SETTINGS) --def $(BUILD)/final/$(DESIGN).def \
		--groups $(BUILD)/place/spare_groups.txt

# The spare check must reject each fault of tests/cases/spares_bad, which tests/gen_spares_bad.py writes.
test-check-spares:
	@echo "== spare check on tests/cases/spares_bad, which must fail"
	@if output=$$(python3 scripts/check_spares.py --settings $(SETTINGS) --def tests/cases/spares_bad/psfp.def \
		--groups tests/cases/spares_bad/spare_groups.txt 2>&1); then \
		echo "$$output"; echo "== the spare check passed a bad layout"; exit 1; \
	fi; \
	echo "$$output"; \
	for fault in 'from g001' 'not a spare tie' 'tied high' 'A is open' 'drives u_meter' 'which drives nothing' \
		'takes the spare tie'; do \
		echo "$$output" | grep -q "$$fault" || { echo "== the spare check missed the fault '$$fault'"; exit 1; }; \
	done
	@echo "== the spare check rejected each fault of the bad layout, as it must"

# Sign-off of the lock, the design files and the testbench
check-front:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/front

# Router violations, antennas, the flow's extracted slack and the charge paths' reserve, against the open items
check-route: $(BUILD)/final/$(DESIGN).odb
	python3 scripts/check_route.py --route-log $(BUILD)/route/log.txt --final-log $(BUILD)/final/log.txt \
		--pending signoff/pending --reserve
	python3 scripts/check_route.py --route-log $(BUILD)/repair/log.txt --final-log $(BUILD)/final/log.txt \
		--pending signoff/pending --reserve

# The route check must reject a log with router violations, negative slack, slew or load violations and a charge
# path over its reserve.
test-check-route:
	@echo "== route check on tests/cases/route_bad, which must fail"
	@if output=$$(python3 scripts/check_route.py --route-log tests/cases/route_bad/route.log \
		--final-log tests/cases/route_bad/final.log --pending signoff/pending --reserve); then \
		echo "$$output"; echo "== the route check passed a bad layout"; exit 1; \
	fi; \
	echo "$$output"; \
	for fault in router_violations flow_setup_slack_slow charge_reserve_slack electrical_violations; do \
		echo "$$output" | grep -q "FAIL  $$fault" || { echo "== the route check missed the fault $$fault"; exit 1; }; \
	done
	@echo "== the route check rejected each fault of the bad layout, as it must"

# Insertion delay and skew, and each memory's clock lead over every capture flop, on the routed tree
check-clocks: $(BUILD)/final/clock.rpt
	python3 scripts/check_clocks.py --report $<

# The clock check must reject a memory whose clock comes too late. tests/gen_clock_bad.py makes the bad report.
test-check-clocks:
	@echo "== clock check on tests/cases/clock_bad, which must fail"
	@if python3 scripts/check_clocks.py --report tests/cases/clock_bad/clock.rpt; then \
		echo "== the clock check passed a bad clock tree"; exit 1; \
	else \
		echo "== the clock check rejected the bad clock tree, as it must"; \
	fi

# Static IR drop with the supplies where the chip's TopMetal2 straps cross the trunks, on sign-off's power of each
# cell. IR_SOURCES = pins feeds every pin shape instead, and IR_SOURCE_DIR takes other sources (VDD.vsrc, VSS.vsrc).
IR_DB ?= $(BUILD)/final/$(DESIGN).odb
IR_POWER ?= build/signoff/$(LEVEL)/power/instances.tsv
IR_OUT ?= $(BUILD)/ir_straps
IR_SOURCES ?=
IR_SOURCE_DIR ?=

# $(1) is the output folder and $(2) the source folder.
define ir_straps_run
	@test -r $(IR_DB) || { echo "== cannot read $(IR_DB)"; exit 1; }
	@test -r $(IR_POWER) || { echo "== cannot read $(IR_POWER), which make signoff-base writes"; exit 1; }
	@mkdir -p $(1)
	@echo "== IR drop started on $(IR_DB)"
	@start=$$(date +%s); \
	IN_DB=$(IR_DB) POWER_FILE=$(IR_POWER) OUT_DIR=$(1) SOURCES=$(IR_SOURCES) SOURCE_DIR=$(2) \
		$(PNR_RUN) flow/ir_straps.tcl > $(1)/log.txt 2>&1; status=$$?; \
	grep -E '^ir-straps: (.* fed at |[0-9]+ cells|V.. worst drop|both rails)' $(1)/log.txt; \
	if [ $$status -ne 0 ]; then \
		grep -E '^Error' $(1)/log.txt; echo "== IR drop check failed, see $(1)/log.txt"; exit 1; \
	fi; \
	if [ $$(grep -c -E '^ir-straps: V(DD|SS) worst drop' $(1)/log.txt) -ne 2 ]; then \
		echo "== no drop figure of both rails in $(1)/log.txt"; exit 1; \
	fi; \
	echo "== IR drop check passed in $$(( $$(date +%s) - start )) s"
endef

.PHONY: ir-straps test-ir-straps
ir-straps:
	$(call ir_straps_run,$(IR_OUT),$(IR_SOURCE_DIR))

# The check must fail with each rail fed at one point on the west edge, and with empty source files.
test-ir-straps:
	@echo "== IR drop check fed at the west edge only, which must fail"
	@if $(MAKE) --no-print-directory ir-straps IR_SOURCES= IR_SOURCE_DIR=tests/cases/ir_west IR_OUT=$(IR_OUT)/test_west; then \
		echo "== the IR drop check passed a block fed at one point"; exit 1; \
	fi
	@grep -q 'drop over' $(IR_OUT)/test_west/log.txt || { echo "== the check failed, but not on the drop"; exit 1; }
	@echo "== IR drop check with empty source files, which must fail"
	@if $(MAKE) --no-print-directory ir-straps IR_SOURCES= IR_SOURCE_DIR=tests/cases/ir_empty IR_OUT=$(IR_OUT)/test_empty; then \
		echo "== the IR drop check passed without sources"; exit 1; \
	fi
	@grep -q 'holds no source' $(IR_OUT)/test_empty/log.txt || { echo "== the check failed, but not on the sources"; exit 1; }
	@echo "== the IR drop check rejected both bad inputs, as it must"

# Four-state check that no control output is unknown after either reset
xcheck:
	$(XCHECK_RUN)

# Scan shift simulation of the final netlist
SCAN_NETLIST := $(BUILD)/final/$(DESIGN).v
SCAN_CHAINS := $(BUILD)/scan/chains.txt

$(BUILD)/final/$(DESIGN).v: $(BUILD)/final/$(DESIGN).odb

scan-check: $(SCAN_NETLIST) $(SCAN_CHAINS)
	SCAN_SIM_RUN='$(SCAN_SIM_RUN)' python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
		--out $(BUILD)/scan_shift

# The scan check must reject a broken chain and a wrong chain length.
test-scan-check: $(SCAN_NETLIST) $(SCAN_CHAINS)
	SCAN_SIM_RUN='$(SCAN_SIM_RUN)' python3 tests/test_scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
		--out $(BUILD)/scan_shift/test

# Equivalence of the last netlist of the flow with the RTL
NETLIST ?= $(BUILD)/final/$(DESIGN).v
EQUIV_DIR ?= $(BUILD)/equiv

equiv: $(NETLIST)
	NUM_GATES=$(NUM_GATES) $(EQUIV_RUN) $(NETLIST) $(EQUIV_DIR)

# The equivalence check must find one changed gate.
test-equiv: $(BUILD)/synth/$(DESIGN).v
	NUM_GATES=$(NUM_GATES) $(EQUIV_RUN) --bad $< $(EQUIV_DIR)_bad

# Cell count by origin, stage and unit, from every stage's database
CELL_STAGES := scan place stitch cts groute route final

cell-breakdown: $(BUILD)/final/$(DESIGN).odb
	@mkdir -p $(BUILD)/cells
	NETLIST=$(BUILD)/synth/$(DESIGN).v STAGE=synth OUT_FILE=$(BUILD)/cells/synth.cells \
		$(PNR_RUN) scripts/cell_breakdown.tcl > $(BUILD)/cells/synth.log 2>&1
	@for stage in $(CELL_STAGES); do \
		echo "== cell dump of $$stage"; \
		extra=""; \
		if [ $$stage = final ]; then \
			extra="NETS_FILE=$(BUILD)/cells/final.nets SDC_FILE=$(FUNC_SDC) \
				SLOW_SPEF_FILE=$(BUILD)/final/$(DESIGN)_slow.spef FAST_SPEF_FILE=$(BUILD)/final/$(DESIGN)_fast.spef"; \
		fi; \
		env $$extra IN_DB=$(BUILD)/$$stage/$(DESIGN).odb STAGE=$$stage OUT_FILE=$(BUILD)/cells/$$stage.cells \
			$(PNR_RUN) scripts/cell_breakdown.tcl > $(BUILD)/cells/$$stage.log 2>&1 || { tail -n 20 $(BUILD)/cells/$$stage.log; exit 1; }; \
	done
	python3 scripts/cell_breakdown.py $(addprefix $(BUILD)/cells/,$(addsuffix .cells,synth $(CELL_STAGES))) \
		--nets $(BUILD)/cells/final.nets --rst $(BUILD)/cells/breakdown.rst --csv $(BUILD)/cells/breakdown.csv

# The breakdown must place the hold cells of tests/cases/cells_good by mode, and reject the dumps in
# tests/cases/cells_bad, whose hold cells cannot be placed or whose net dump cannot be read.
.PHONY: test-cell-breakdown
test-cell-breakdown:
	python3 tests/test_cell_breakdown.py --out $(BUILD)/cells/test

# Workload power by class, unit, register and memory, from a sign-off run's power files
POWER_RUN ?= build/signoff/$(LEVEL)
POWER_OUT := $(BUILD)/power

.PHONY: power-breakdown test-power-breakdown
power-breakdown:
	python3 scripts/power_breakdown.py --run $(POWER_RUN) --rst $(POWER_OUT)/breakdown.rst --csv $(POWER_OUT)/breakdown.csv

# The breakdown must reject tests/cases/power_bad, which tests/gen_power_bad.py writes, for each of its faults.
test-power-breakdown:
	@echo "== power breakdown on tests/cases/power_bad, which must fail"
	@rm -rf $(POWER_OUT)/bad
	@output=$$(python3 scripts/power_breakdown.py --run tests/cases/power_bad --rst $(POWER_OUT)/bad/breakdown.rst \
		--csv $(POWER_OUT)/bad/breakdown.csv 2>&1); status=$$?; \
	echo "$$output"; \
	if [ $$status -eq 0 ]; then echo "== the power breakdown passed a bad run"; exit 1; fi; \
	if echo "$$output" | grep -q Traceback; then \
		echo "== the power breakdown crashed instead of rejecting the run"; exit 1; \
	fi; \
	for fault in 'cannot parse line' 'FAIL power_mw is'; do \
		echo "$$output" | grep -q "$$fault" || { echo "== the power breakdown missed the fault '$$fault'"; exit 1; }; \
	done; \
	if [ -e $(POWER_OUT)/bad/breakdown.rst ]; then echo "== the power breakdown wrote a report of a bad run"; exit 1; fi
	@echo "== the power breakdown rejected each fault of the bad run, as it must"

# Proof of the gate timer's change-time properties
# One property covers the far change time flag, which no bench run can reach in its time budget.
PROVER := sby
PROOF_DIR := build/proof

gate-proof:
	rm -rf $(PROOF_DIR)/gate_timer
	mkdir -p $(PROOF_DIR)
	$(PROVER) -f -d $(PROOF_DIR)/gate_timer tests/gate_timer_check.sby

# The proof must fail on a gate timer that ignores the far change time flag.
test-gate-proof:
	rm -rf $(PROOF_DIR)/bad
	mkdir -p $(PROOF_DIR)/bad/rtl $(PROOF_DIR)/bad/tests
	sed 's/pend_due \&\& !change_far \&\& pend_first_valid/pend_due \&\& pend_first_valid/' rtl/psfp_gate_timer.sv \
		> $(PROOF_DIR)/bad/rtl/psfp_gate_timer.sv
	@if cmp -s rtl/psfp_gate_timer.sv $(PROOF_DIR)/bad/rtl/psfp_gate_timer.sv; then \
		echo "== found no change time check to break in the gate timer"; exit 1; \
	fi
	cp rtl/psfp_clock_gate.sv $(PROOF_DIR)/bad/rtl/
	cp tests/gate_timer_check.sv tests/gate_timer_check.sby $(PROOF_DIR)/bad/tests/
	@echo "== gate timer proof on a timer that ignores the far change time, which must fail"
	@if cd $(PROOF_DIR)/bad && $(PROVER) -f -d run tests/gate_timer_check.sby > proof.log 2>&1; then \
		echo "== the proof passed a broken gate timer"; exit 1; \
	else \
		tail -n 3 proof.log; echo "== the proof failed on the broken gate timer, as it must"; \
	fi

# Miter of the gate timer and mutant 102, a copy whose setup_first has lost its reset
# The copy is the RTL with that reset line removed, under a module name of its own. $(2) removes more lines.
SETUP_FIRST_RESET := ^ *setup_first      <= 1'b0;$$

define setup_first_miter
	rm -rf $(1)
	mkdir -p $(1)/rtl $(1)/tests
	sed "/$(SETUP_FIRST_RESET)/d; s/^module psfp_gate_timer (/module psfp_gate_timer_mutant (/; $(2)" \
		rtl/psfp_gate_timer.sv > $(1)/rtl/psfp_gate_timer_mutant.sv
	@if ! grep -q "$(SETUP_FIRST_RESET)" rtl/psfp_gate_timer.sv || grep -q "$(SETUP_FIRST_RESET)" \
		$(1)/rtl/psfp_gate_timer_mutant.sv || ! grep -q '^module psfp_gate_timer_mutant (' \
		$(1)/rtl/psfp_gate_timer_mutant.sv; then \
		echo "== found no reset of setup_first to remove in the gate timer"; exit 1; \
	fi
	cp rtl/psfp_clock_gate.sv rtl/psfp_reset_sync.sv rtl/psfp_gate_timer.sv $(1)/rtl/
	cp tests/gate_timer_check.sv tests/setup_first_miter.sv tests/setup_first_miter.sby $(1)/tests/
endef

mutant-proof:
	$(call setup_first_miter,$(PROOF_DIR)/setup_first,)
	cd $(PROOF_DIR)/setup_first && $(PROVER) -f -d run tests/setup_first_miter.sby

# The miter must fail on a copy that also loses the reset of request_pend, which shows at the next reset.
REQUEST_PEND_RESET := ^ *request_pend     <= 1'b0;$$

test-mutant-proof:
	$(call setup_first_miter,$(PROOF_DIR)/setup_first_bad,/$(REQUEST_PEND_RESET)/d)
	@if grep -q "$(REQUEST_PEND_RESET)" $(PROOF_DIR)/setup_first_bad/rtl/psfp_gate_timer_mutant.sv; then \
		echo "== found no reset of request_pend to remove in the gate timer"; exit 1; \
	fi
	@echo "== setup_first miter on a copy that also loses the reset of request_pend, which must fail"
	@cd $(PROOF_DIR)/setup_first_bad; \
	if $(PROVER) -f -d run tests/setup_first_miter.sby > proof.log 2>&1; then \
		echo "== the miter passed a copy with another output"; exit 1; \
	elif grep -q 'DONE (FAIL' proof.log; then \
		grep -m 1 'basecase.*Assert failed' proof.log; tail -n 1 proof.log; \
		echo "== the miter failed on that copy, as it must"; \
	else \
		tail -n 5 proof.log; echo "== the miter stopped without a counterexample"; exit 1; \
	fi

# Comparison of the RTL with a copy whose request synchronizer's first stage is not reset (mutant 20), at the rated
# clocks, through core resets of at least the 100 ns that the interface allows there, met by APB transfers at every
# phase
COMPARE_DIR := build/request_compare
COMPARE_ARGS ?= +trials=5000 +min_width_ns=100 +max_width_ns=2000

define request_compare_sources
	rm -rf $(COMPARE_DIR)/$(1)
	python3 tests/gen_request_mutant.py --mutant $(1) --out $(COMPARE_DIR)/$(1)
	sed '/xcheck_tb.sv/d' tests/xcheck.f > $(COMPARE_DIR)/$(1)/files.f
	ls $(COMPARE_DIR)/$(1)/*.sv >> $(COMPARE_DIR)/$(1)/files.f
	echo tests/request_compare_tb.sv >> $(COMPARE_DIR)/$(1)/files.f
endef

.PHONY: request-compare test-request-compare
request-compare:
	$(call request_compare_sources,request_meta)
	$(COMPARE_RUN) -f $(COMPARE_DIR)/request_meta/files.f $(COMPARE_ARGS)

# The comparison must fail on a copy whose APB side keeps a transfer waiting through a core reset.
test-request-compare:
	$(call request_compare_sources,busy_wait)
	@echo "== comparison with a copy that waits through a core reset, which must fail"
	@if $(COMPARE_RUN) -f $(COMPARE_DIR)/busy_wait/files.f +trials=500 > $(COMPARE_DIR)/busy_wait/log.txt 2>&1; then \
		tail -n 5 $(COMPARE_DIR)/busy_wait/log.txt; echo "== the comparison passed a copy with other outputs"; exit 1; \
	elif grep -q 'COMPARE ERROR.*PREADY' $(COMPARE_DIR)/busy_wait/log.txt; then \
		grep -m 1 'COMPARE ERROR' $(COMPARE_DIR)/busy_wait/log.txt; \
		echo "== the comparison found the copy different, as it must"; \
	else \
		tail -n 5 $(COMPARE_DIR)/busy_wait/log.txt; echo "== the comparison stopped without a difference"; exit 1; \
	fi

# Revision B
# The ECO runs on the routed base database. Its RTL, bench and case changes are patches applied to a copy of the
# sources, so the base sources and scripts stay as they are.
REVB := build/$(DESIGN)_revb
REVB_SRC := $(REVB)/src
REVB_CONFIG := signoff/psfp_revb.toml
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_LOGIC := eco/psfp_eco_charge.sv
ECO_SDC := constraints/eco_charge.sdc
ECO_CELL_LIMIT := 400

.PHONY: revb-layers
.PHONY: revb revb-sources check-front-revb revb-check-route revb-xcheck revb-scan-check revb-equiv revb-eco-size test-revb-eco-size \
	revb-picture revb-signoff revb-signoff-run signoff-base

revb: $(REVB)/final/$(DESIGN).gds
revb-sources: $(REVB_SRC)/design.json

# Sources of revision B
$(REVB)/src.sha256: FORCE
	$(call hash_inputs,$(RTL_FILES) design.json $(wildcard tb/* tests/*.sv tests/*.f model/*.py) $(ECO_PATCHES) \
		scripts/revb_sources.py,)

$(REVB_SRC)/design.json: $(REVB)/src.sha256
	python3 scripts/revb_sources.py --out $(REVB_SRC) --patches $(ECO_PATCHES)

# Synthesis of the patched RTL, which sign-off reads for its checks of the RTL and of gate-level simulation
REVB_RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	$(REVB_SRC)/design.json)

$(REVB)/synth/inputs.sha256: $(REVB_SRC)/design.json FORCE
	$(call hash_inputs,$(REVB_RTL_FILES) $(REVB_SRC)/design.json $(FUNC_SDC) $(SYNTH_SCRIPT) $(SETTINGS) tools/tools.mk,\
		NUM_GATES=$(NUM_GATES) $(SYNTH_VERSION))

$(REVB)/synth/$(DESIGN).v: $(REVB)/synth/inputs.sha256
	$(call run_stage,revision B synthesis,$(@D)/log.txt,SYNTH_DIR=$(@D) NUM_GATES=$(NUM_GATES) SDC_FILE=$(FUNC_SDC) \
		RTL_FILES="$(REVB_RTL_FILES)" $(SYNTH_RUN))

# Revision B is built on the base's spare cells, changing metal and vias only. REVB_ECO = added builds it as in
# release 1.0 instead, with new and resized cells.
REVB_ECO ?= spares
REVB_ECO_SCRIPT := $(if $(filter added,$(REVB_ECO)),flow/eco_revb_added.tcl,flow/eco_revb.tcl)
ECO_SPARES_ONLY := $(if $(filter added,$(REVB_ECO)),0,1)

# Logic of the change, synthesized alone
$(REVB)/eco/inputs.sha256: FORCE
	$(call hash_inputs,$(ECO_LOGIC) $(ECO_SDC) $(SYNTH_ECO_SCRIPT) $(SETTINGS) tools/tools.mk,$(SYNTH_VERSION) $(REVB_ECO))

$(REVB)/eco/psfp_eco_charge.v: $(REVB)/eco/inputs.sha256
	$(call run_stage,ECO logic synthesis,$(@D)/log.txt,SYNTH_DIR=$(@D) ECO_TOP=psfp_eco_charge ECO_RTL=$(ECO_LOGIC) \
		ECO_SDC=$(ECO_SDC) ECO_SPARES_ONLY=$(ECO_SPARES_ONLY) $(SYNTH_ECO_RUN))

# ECO on the routed base database
$(REVB)/final/inputs.sha256: $(BUILD)/final/$(DESIGN).odb $(REVB)/eco/psfp_eco_charge.v FORCE
	$(call hash_inputs,$(BUILD)/final/$(DESIGN).odb $(BUILD)/scan/chains.txt $(REVB)/eco/psfp_eco_charge.v \
		$(REVB_ECO_SCRIPT) flow/read_design.tcl flow/route_steps.tcl flow/eco_steps.tcl flow/scan_trace.tcl flow/corner_rc.tcl \
		flow/corner_spef.tcl scripts/scale_spef.py $(SETTINGS) \
		$(FUNC_SDC) tools/tools.mk,$(PNR_VERSION))

$(REVB)/final/$(DESIGN).odb: $(REVB)/final/inputs.sha256
	$(call run_stage,revision B ECO,$(@D)/log.txt,IN_DB=$(BUILD)/final/$(DESIGN).odb SDC_FILE=$(FUNC_SDC) \
		ECO_NETLIST=$(REVB)/eco/psfp_eco_charge.v CHAINS_FILE=$(BUILD)/scan/chains.txt OUT_DIR=$(@D) \
		$(PNR_RUN) $(REVB_ECO_SCRIPT))
	@sed -n '/^eco/p;/^route:/p;/^final:/p' $(@D)/log.txt

$(REVB)/final/$(DESIGN).def $(REVB)/final/$(DESIGN).v: $(REVB)/final/$(DESIGN).odb

$(REVB)/final/$(DESIGN).gds: $(REVB)/final/$(DESIGN).odb scripts/def2gds.py $(SETTINGS)
	$(call run_stage,revision B GDS merge,$(@D)/gds.log,DEF=$(REVB)/final/$(DESIGN).def GDS=$@ SETTINGS=$(SETTINGS) \
		$(GDS_RUN) scripts/def2gds.py)

revb-extra-drc: $(REVB)/final/$(DESIGN).gds
	$(SIGNOFF) run $(EXTRA_DRC_CONFIG) --only drc -D revision=revb -D layout=$(REVB)/final --out build/signoff/extra_drc_revb

# Sign-off of revision B's design files and testbench
check-front-revb: $(REVB_SRC)/design.json
	$(SIGNOFF) run $(REVB_CONFIG) --only design,bench --out build/signoff/front_revb

# Router violations, antennas and the flow's extracted slack of revision B
revb-check-route: $(REVB)/final/$(DESIGN).odb
	python3 scripts/check_route.py --route-log $(REVB)/final/log.txt --final-log $(REVB)/final/log.txt \
		--pending signoff/pending

# Cells that the ECO added, removed, moved, resized or took from the spares, against its bound
# An ECO on the spares must leave every cell, fill included, where it was.
ECO_SIZE_MODE := $(if $(filter added,$(REVB_ECO)),,--metal-only)

# Layers of revision B's GDS that differ from the base's, for the ECO record
revb-layers: $(REVB)/final/$(DESIGN).gds $(BUILD)/final/$(DESIGN).gds
	BASE_GDS=$(BUILD)/final/$(DESIGN).gds ECO_GDS=$(REVB)/final/$(DESIGN).gds \
		LAYER_MAP=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map $(GDS_RUN) scripts/layer_changes.py | tee $(REVB)/layers.txt

revb-eco-size: $(REVB)/final/$(DESIGN).def $(BUILD)/final/$(DESIGN).def
	python3 scripts/check_eco_size.py --base $(BUILD)/final/$(DESIGN).def --eco $(REVB)/final/$(DESIGN).def \
		--limit $(ECO_CELL_LIMIT) $(ECO_SIZE_MODE)

# The size check must reject an ECO that adds too many cells, and a metal-only ECO that moves a fill cell.
test-revb-eco-size:
	@echo "== ECO size check on tests/cases/eco_bad, which must fail"
	@if python3 scripts/check_eco_size.py --base tests/cases/eco_bad/base.def --eco tests/cases/eco_bad/eco.def \
		--limit $(ECO_CELL_LIMIT); then \
		echo "== the ECO size check passed an oversized ECO"; exit 1; \
	else \
		echo "== the ECO size check rejected the oversized ECO, as it must"; \
	fi
	@echo "== metal-only ECO size check on tests/cases/eco_metal_bad, which must fail"
	@if python3 scripts/check_eco_size.py --base tests/cases/eco_metal_bad/base.def \
		--eco tests/cases/eco_metal_bad/eco.def --limit $(ECO_CELL_LIMIT) --metal-only; then \
		echo "== the ECO size check passed a moved fill cell in a metal-only ECO"; exit 1; \
	else \
		echo "== the ECO size check rejected the moved fill cell, as it must"; \
	fi

# Four-state reset check, scan shift and equivalence of revision B
revb-xcheck: XCHECK_LIST = $(REVB_SRC)/tests/xcheck.f
revb-xcheck: $(REVB_SRC)/design.json
	$(XCHECK_RUN)

revb-scan-check: $(REVB)/final/$(DESIGN).v $(SCAN_CHAINS)
	SCAN_SIM_RUN='$(SCAN_SIM_RUN)' python3 scripts/scan_shift.py --netlist $(REVB)/final/$(DESIGN).v --chains $(SCAN_CHAINS) \
		--out $(REVB)/scan_shift

revb-equiv: $(REVB)/final/$(DESIGN).v $(REVB_SRC)/design.json
	DESIGN_JSON=$(REVB_SRC)/design.json NUM_GATES=$(NUM_GATES) $(EQUIV_RUN) $(REVB)/final/$(DESIGN).v $(REVB)/equiv

# Routed picture of revision B
revb-picture: $(REVB)/final/$(DESIGN).png

$(REVB)/final/$(DESIGN).png: $(REVB)/final/$(DESIGN).def flow/picture_routed.tcl $(SETTINGS)
	$(call run_stage,revision B routed picture,$(@D)/picture.log,IN_DEF=$(REVB)/final/$(DESIGN).def OUT_PNG=$@ \
		$(VIEWER_RUN) flow/picture_routed.tcl)

# Sign-off of revision B, both modes and every corner, then its own checks
revb-signoff: revb-signoff-run
	$(MAKE) --no-print-directory revb-check-route revb-eco-size revb-xcheck revb-scan-check revb-equiv

revb-signoff-run: $(REVB)/final/$(DESIGN).gds $(REVB)/synth/$(DESIGN).v $(REVB_SRC)/design.json
	$(SIGNOFF) run $(REVB_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN)_revb

# Worst setup and hold through the charge logic, on the parasitics of revision B's sign-off run and the standalone
# constraints of its hand-off, one corner a session, for the ECO record
.PHONY: revb-charge-timing
revb-charge-timing: $(REVB)/final/$(DESIGN).odb flow/charge_timing.tcl
	@test -f build/handoff/revb/$(DESIGN)_func.sdc || { echo "== no hand-off constraints of revision B: run make handoff-revb"; \
		exit 1; }
	@for corner in slow fast; do \
		spef=$$(ls build/signoff/$(DESIGN)_revb/parasitics/$${corner}_*.spef 2>/dev/null | head -n 1); \
		if [ -z "$$spef" ]; then echo "== no $$corner parasitics of revision B's sign-off: run make revb-signoff-run"; \
			exit 1; fi; \
		echo "== charge timing, $$corner corner, on $$spef"; \
		IN_DB=$(REVB)/final/$(DESIGN).odb SPEF_FILE=$$spef SDC_FILE=build/handoff/revb/$(DESIGN)_func.sdc \
			CORNER=$$corner $(PNR_RUN) flow/charge_timing.tcl > $(REVB)/charge_$$corner.log 2>&1 || \
			{ tail -n 20 $(REVB)/charge_$$corner.log; echo "== charge timing failed at the $$corner corner"; exit 1; }; \
		grep '^charge:' $(REVB)/charge_$$corner.log || { echo "== no charge figure in $(REVB)/charge_$$corner.log"; exit 1; }; \
	done

# Tool check
check-tools:
	@for tool in $(TOOL_COMMANDS) $(PROVER) $(SDC_CHECK); do \
		if command -v $$tool >/dev/null; then echo "== found $$tool"; else echo "== $$tool is not on PATH"; exit 1; fi; \
	done

# Continuous integration
# Every step runs even after one fails, so that a failing testbench still leaves the layout checked.
CI_STEPS := check-tools check-front xcheck gate-proof test-gate-proof mutant-proof test-mutant-proof request-compare \
	test-request-compare place report \
	early test-check-floorplan \
	check-floorplan test-check-floorplan-2to1 test-check-spares check-spares gds check-route test-check-route check-clocks test-check-clocks \
	equiv test-equiv scan-check test-scan-check picture routed-picture check-front-revb revb revb-check-route \
	revb-eco-size test-revb-eco-size revb-xcheck revb-scan-check revb-equiv test-power-breakdown test-cell-breakdown
# The derivative's steps run beside the base's once synthesis is done, on fewer threads, with their own log.
CI_2TO1_STEPS := 2to1-check-floorplan 2to1-early 2to1-final 2to1-equiv
CI_2TO1_THREADS := 6
CI_2TO1_LOG := build/ci_2to1.log

ci:
	@echo "== ci step synth"; \
	failed=""; \
	$(MAKE) --no-print-directory synth || failed=" synth"; \
	rm -f $(CI_2TO1_LOG); \
	$(MAKE) --no-print-directory ci-2to1 THREADS=$(CI_2TO1_THREADS) > $(CI_2TO1_LOG) 2>&1 & derivative=$$!; \
	for step in $(CI_STEPS); do \
		echo "== ci step $$step"; \
		$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	echo "== waiting for the derivative's steps"; \
	wait $$derivative || failed="$$failed ci-2to1"; \
	cat $(CI_2TO1_LOG); \
	if [ -n "$$failed" ]; then echo "== ci failed:$$failed"; exit 1; fi; \
	echo "== ci passed"

ci-2to1:
	@failed=""; \
	for step in $(CI_2TO1_STEPS); do \
		echo "== ci step $$step"; \
		$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "== derivative ci failed:$$failed"; exit 1; fi; \
	echo "== derivative ci passed"

# Remove the build
clean:
	rm -rf $(BUILD) $(EARLY_OUT)

include flow/handoff.mk
