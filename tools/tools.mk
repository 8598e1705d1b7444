# TOOLS
SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
EQUIV_TOOL ?= eqcheck
SIM_TOOL ?= poppy
THREADS ?= 4

# SYNTHESIS
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT ?= medium
SYNTH_SLVT_PRICE ?= 0.04
SYNTH_CMD = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# PLACE AND ROUTE
# The hook holds the router's own settings, which plain OpenROAD would refuse.
PNR_HOOK := tools/pnr_hook.tcl
# One proc a layout step where the router's own commands or options serve.
PNR_STEPS := tools/pnr_steps.tcl
PNR_EFFORT ?= normal
PNR_CMD = $(PNR_TOOL) -exit -no_splash -threads $(THREADS) -effort $(PNR_EFFORT)

# EQUIVALENCE
EQUIV_SCRIPT := tools/equiv.sh
EQUIV_ROUTED_SCRIPT := tools/equiv_routed.sh
EQUIV_WALL ?= 900

# SIMULATION
SIM_CMD = $(SIM_TOOL) sim
SIM_TOP := --top
SIM_LIBRARY := -v
# Gate-level runs: cell models without timing checks
SIM_GATE_FLAGS = -nospecify --threads $(THREADS)
# RTL benches: time unit, include folder and macro definitions
SIM_TIMESCALE := --timescale 1ns/1ps
SIM_INCLUDE := -I
SIM_DEFINE := +define+

export SYNTH_TOOL PNR_TOOL EQUIV_TOOL PNR_HOOK PNR_STEPS SYNTH_EFFORT SYNTH_SLVT_PRICE PNR_EFFORT EQUIV_WALL
