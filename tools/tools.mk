# Tool commands behind the flow's stages, with their options

THREADS ?= 4

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck

# Synthesis runs one script per level and reads the level's views file
SYNTH = $(SYNTH_TOOL) tools/synth.tcl

# Place and route takes OpenROAD's command line and Tcl
PNR = $(PNR_TOOL) -exit -no_splash -threads $(THREADS)

# Scripts sourced at fixed points of the stage scripts
FLOW_HOOK_DIR = tools/hooks

# Log messages that mean a constraint named an object that is not there,
# or an exception that was dropped because one of its lists was empty
PNR_NO_MATCH = STA-03(49|5[0-9]|6[0-9])|STA-0440|STA-047[0-9]

export THREADS FLOW_HOOK_DIR
