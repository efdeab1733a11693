# Tool commands for the PSFP flow

THREADS := 8

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = TMPDIR=/tmp $(SYNTH) $(SYNTH_SCRIPT)
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null | head -n 1)

# Place and route
PNR := laypnr
PNR_RUN = TMPDIR=/tmp $(PNR) -threads $(THREADS) -no_splash -exit
PNR_VERSION := $(shell $(PNR) --version 2>/dev/null | head -n 1)

# Pictures
# The router draws no picture, so the open OpenROAD build renders the DEF without a display.
VIEWER := openroad
VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -threads $(THREADS) -no_splash -exit

# Sign-off
SIGNOFF := signoff

# Commands that the flow needs on PATH
TOOL_COMMANDS := $(SYNTH) $(PNR) $(VIEWER) $(SIGNOFF)
