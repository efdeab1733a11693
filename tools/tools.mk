# Tool commands for the PSFP flow

THREADS := 8

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = TMPDIR=/tmp $(SYNTH) $(SYNTH_SCRIPT)
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null | head -n 1)
SYNTH_ECO_SCRIPT := tools/synth_eco.tcl
SYNTH_ECO_RUN = TMPDIR=/tmp $(SYNTH) $(SYNTH_ECO_SCRIPT)

# Place and route
PNR := laypnr
PNR_RUN = TMPDIR=/tmp $(PNR) -threads $(THREADS) -no_splash -exit
PNR_VERSION := $(shell $(PNR) --version 2>/dev/null | head -n 1)

# The tree builder spends skew on timing unless this bounds it.
CTS_TOOL_OPTIONS := -max_skew 0.15 -max_slew 0.15

# Pictures
# The router draws no picture, so the open OpenROAD build renders the DEF without a display.
VIEWER := openroad
VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -threads $(THREADS) -no_splash -exit

# GDS merge
GDS_TOOL := klayout
GDS_RUN = $(GDS_TOOL) -zz -r

# Simulation
# The four-state reset check and the scan shift check run in the simulator's four-state mode. FUNCTIONAL selects the
# SRAMs' behavioural models, and netlist cells run without their specify blocks, in zero delay.
SIM := poppy
SIM_THREADS := 3
XCHECK_LIST ?= tests/xcheck.f
XCHECK_RUN = TMPDIR=/tmp $(SIM) sim -f $(XCHECK_LIST) --top psfp_xcheck_tb --seed 1 -DFUNCTIONAL
SCAN_SIM_RUN = TMPDIR=/tmp $(SIM) sim -nospecify -DFUNCTIONAL --threads $(SIM_THREADS) --seed 1 -f {files} --top {top}
COMPARE_RUN = TMPDIR=/tmp $(SIM) sim --top psfp_request_compare_tb --seed 1 -DFUNCTIONAL

# Equivalence
EQUIV := eqcheck
EQUIV_THREADS := 2
EQUIV_WALL_S := 3600
EQUIV_RUN = THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) tools/equiv.sh

# Sign-off
SIGNOFF := signoff

# Commands that the flow needs on PATH
TOOL_COMMANDS := $(SYNTH) $(PNR) $(VIEWER) $(GDS_TOOL) $(SIM) $(EQUIV) $(SIGNOFF)
