# Tool commands

THREADS ?= 8

SYNTH := gatesyn
PNR := laypnr -exit -no_init -threads $(THREADS)

# Procedures that hold the router's own options, sourced by the flow scripts
export PNR_HOOKS := tools/pnr_hooks.tcl
SIM := poppy
EQUIV := eqcheck

# Versions, for the content stamps of the stages that run them
SYNTH_VERSION = $(shell $(SYNTH) --version 2>&1)
PNR_VERSION = $(shell laypnr --version 2>&1)
SIM_VERSION = $(shell $(SIM) --version 2>&1)
EQUIV_VERSION = $(shell $(EQUIV) --version 2>&1)

# Simulator run: compile and simulate at once, four-state, with the top named last
SIM_RUN := $(SIM) sim
SIM_TOP := --top

# Gate-level run of the final netlists: the kit's cell models without their
# timing, on four threads
SIM_GATE_RUN := $(SIM_RUN) -nospecify --threads 4 --build-threads 4
