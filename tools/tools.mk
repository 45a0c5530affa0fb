# Tool commands

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIGNOFF_TOOL := signoff

TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>&1; $(PNR_TOOL) --version 2>&1)

# Run synthesis on a level
# The script takes its settings from FLOW_* variables in the environment
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl

# Run a layout stage
PNR_RUN = $(PNR_TOOL) -exit -no_init -no_splash -threads $(THREADS) -log $(1)/log flow/lib/stage.tcl

# Tool-specific commands sourced by the stage driver
PNR_HOOKS := tools/pnr_hooks.tcl

# Run a Tcl script in the layout tool outside the stage driver, such as the hand-off views
# $(1): threads, $(2): log
PNR_SCRIPT_RUN = $(PNR_TOOL) -exit -no_init -no_splash -threads $(1) -log $(2)

# Run a flat timing session from a Tcl script
# Flat timing runs here and not in sta, because sta replaces a corner's parasitics at each read_spef and leaves the slices with ideal wires
# $(1): threads
FLAT_TIMING_RUN = $(PNR_TOOL) -exit -no_init -no_splash -threads $(1)

# Run sign-off checks
SIGNOFF_EARLY = $(SIGNOFF_TOOL) run $(1) --early $(2)

# Run a simulation in four states, compiled and run at once
# $(1): file list, $(2): top module, $(3): seed
SIM_RUN = poppy sim --timescale 1ns/1ps --threads 1 -F $(1) --top $(2) --seed $(3)

# Timer messages of a constraint whose object list matched nothing, which the layout gate counts in a stage's log
UNMATCHED_CONSTRAINT_IDS := STA-0349 STA-0351 STA-0361 STA-0363 STA-0366 STA-0471 STA-3397
