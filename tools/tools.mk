# Tool command lines

# Thread counts
# Runs share the machine, so each tool is held to four threads and runs niced.
THREADS := 4
NICE := nice -n 10

# Synthesis
# The script sets its own thread count. SYNTH_NOTES picks the lines on size
# and timing out of its log.
SYNTH = $(NICE) gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_NOTES = grep -E 'FLOW-04[0-2]'

# Layout
# PNR_LOGGED runs a script with its log in a file: $(call PNR_LOGGED,LOG,SCRIPT).
PNR = $(NICE) laypnr -threads $(THREADS) -no_splash -exit
PNR_LOGGED = $(PNR) -log $(1) $(2)

# Simulation
SIM = $(NICE) poppy sim
SIM_VERILATE = $(NICE) poppy verilate

# Equivalence
EQUIV = $(NICE) tools/equiv.sh
EQUIV_UNIT = $(NICE) tools/equiv_unit.sh

# Lint
LINT = verilator --lint-only -Wall -Wno-SPECIFYIGN -Wno-TIMESCALEMOD

# Versions for content stamps
SYNTH_VERSION = $(shell gatesyn --version 2>&1 | head -1)
PNR_VERSION = $(shell laypnr --version 2>&1 | head -1)
EQUIV_VERSION = $(shell eqcheck --version 2>&1 | head -1; gatesyn --version 2>&1 | head -1)
# Hooks
# The tree builder's own options stand in a hook that the clock tree stage sources.
export CTS_HOOK := tools/hooks/cts.tcl
