# PSFP hand-off views

# The base revision is read from this build, every other one from build/psfp_<revision>.
REVISION ?= base
HANDOFF_FROM ?= $(if $(filter base,$(REVISION)),$(BUILD),build/$(DESIGN)_$(REVISION))
HANDOFF_DIR ?= build/handoff/$(REVISION)
HANDOFF_DB := $(HANDOFF_FROM)/final/$(DESIGN).odb
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := slow fast
HANDOFF_MODES := func shift
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(DESIGN),.gds .lef .v _pg.v _spares.csv \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

.PHONY: handoff handoff-base handoff-revb handoff-2to1 handoff-views

handoff: handoff-base handoff-revb

handoff-base handoff-revb: handoff-%:
	$(MAKE) --no-print-directory handoff-views REVISION=$*

# The derivative's views come from its own build, with its settings.
handoff-2to1:
	$(MAKE) --no-print-directory handoff-views REVISION=2to1 FLOW_SHAPE=2to1

handoff-views: $(HANDOFF_VIEWS)
	@echo "== hand-off views of $(REVISION) in $(HANDOFF_DIR)"
	@ls -l $(HANDOFF_VIEWS)

# Layout and netlist copies
$(HANDOFF_DIR)/$(DESIGN).gds: $(HANDOFF_FROM)/final/$(DESIGN).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN).v: $(HANDOFF_FROM)/final/$(DESIGN).v
	@mkdir -p $(@D)
	cp $< $@

# Spare cell list
# Revision B, built on the spares, marks the ones its ECO used, and the layout's connections must agree with the
# ECO's own record of them.
SPARES_USED := $(if $(filter revb,$(REVISION)),$(if $(filter added,$(REVB_ECO)),,$(HANDOFF_FROM)/final/spares_used.txt))

$(HANDOFF_DIR)/$(DESIGN)_spares.csv: $(HANDOFF_FROM)/final/$(DESIGN).def scripts/spare_list.py scripts/check_spares.py \
		$(SETTINGS)
	@mkdir -p $(@D)
	python3 scripts/spare_list.py --def $< --settings $(SETTINGS) --out $@ $(if $(SPARES_USED),--used $(SPARES_USED))

# Mode constraints with numbers for the port budgets
# The mode SDCs take the mean clock arrival at the registers from the sign-off installation, which the chip team
# does not have. Each is read on the final database at the slow corner and written again with that arrival folded
# into every port delay. The written file is then read alone with the hand-off netlist in a fresh timer session,
# and any warning or error there fails the view.
SDC_CHECK := sta

$(HANDOFF_DIR)/$(DESIGN)_%.sdc: constraints/%.sdc $(HANDOFF_DB) $(HANDOFF_DIR)/$(DESIGN)_slow.spef \
		$(HANDOFF_DIR)/$(DESIGN).v flow/handoff_sdc.tcl flow/handoff_sdc_check.tcl $(SETTINGS)
	@mkdir -p $(HANDOFF_WORK)
	$(call run_stage,$* mode constraints,$(HANDOFF_WORK)/sdc_$*.log,IN_DB=$(HANDOFF_DB) SDC_FILE=$< \
		SPEF_FILE=$(word 3,$^) OUT_SDC=$@ $(PNR_RUN) flow/handoff_sdc.tcl)
	@sed -n '/^handoff:/p' $(HANDOFF_WORK)/sdc_$*.log
	$(call run_stage,$* mode constraints check,$(HANDOFF_WORK)/sdc_$*_check.log,NETLIST=$(word 4,$^) SDC_FILE=$@ \
		$(SDC_CHECK) -no_splash -exit flow/handoff_sdc_check.tcl)
	@if sed -n '/^== reading/,$$p' $(HANDOFF_WORK)/sdc_$*_check.log | grep -E '^(Warning|Error)'; then \
		echo "== $@ does not stand alone"; exit 1; \
	fi
	@grep -q '^== read $@' $(HANDOFF_WORK)/sdc_$*_check.log || { echo "== $@ was not read to its end"; exit 1; }

# Abstract and supply netlist
$(HANDOFF_DIR)/$(DESIGN).lef: $(HANDOFF_DB) flow/handoff_abstract.tcl $(SETTINGS)
	@mkdir -p $(HANDOFF_WORK)
	$(call run_stage,abstract,$(HANDOFF_WORK)/abstract.log,IN_DB=$(HANDOFF_DB) OUT_DIR=$(@D) $(PNR_RUN) flow/handoff_abstract.tcl)

$(HANDOFF_DIR)/$(DESIGN)_pg.v: $(HANDOFF_DIR)/$(DESIGN).lef

# Parasitics at each corner
$(HANDOFF_DIR)/$(DESIGN)_%.spef: $(HANDOFF_DB) flow/handoff_spef.tcl flow/corner_spef.tcl $(SETTINGS)
	@mkdir -p $(HANDOFF_WORK)
	$(call run_stage,$* corner parasitics,$(HANDOFF_WORK)/spef_$*.log,IN_DB=$(HANDOFF_DB) CORNER=$* OUT_SPEF=$@ $(PNR_RUN) flow/handoff_spef.tcl)

# Constraints of the timing models
# A driving cell on the inputs would add its delay to every arc from an input, and the chip's own drivers come on
# top of the model, so the models are written without one.
$(HANDOFF_WORK)/func_model.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	@if grep -n '^[^#]*set_driving_cell' $@; then echo "== $@ still sets a driving cell"; exit 1; fi

# Timing model at each corner, one session each
$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(HANDOFF_DB) $(HANDOFF_DIR)/$(DESIGN)_%.spef $(HANDOFF_WORK)/func_model.sdc \
		flow/handoff_model.tcl $(SETTINGS)
	$(call run_stage,$* corner timing model,$(HANDOFF_WORK)/model_$*.log,IN_DB=$(HANDOFF_DB) CORNER=$* \
		SPEF_FILE=$(word 2,$^) SDC_FILE=$(word 3,$^) OUT_LIB=$@ $(PNR_RUN) flow/handoff_model.tcl)
	@sed -n '/^worst slack/p' $(HANDOFF_WORK)/model_$*.log
