# Tool commands and their options for the make flow
THREADS ?= 4
CPUS ?=
PIN = $(if $(CPUS),taskset -c $(CPUS))

SYNTH = $(PIN) gatesyn
SYNTH_SCRIPT = tools/synth.tcl
PNR = $(PIN) laypnr -no_splash -threads $(THREADS) -exit
EQUIV = $(PIN) tools/equiv.sh
OPENROAD = $(PIN) openroad -no_splash -threads $(THREADS) -exit

# Flat timing of the top with its tiles
# laypnr keeps the nets of every SPEF read into a corner, so each tile's SPEF is read under its
# instance path on top of the top's own.
TIMER = $(PNR)

# Options of the layout tool's own
# The tree builder spends skew on timing unless -max_skew bounds it (ps).
CTS_ARGS = -max_skew 20

# Settings of the layout tool's own that the top's stages source
TOP_PNR_SETTINGS = tools/top_layout.tcl

# Simulator hook for the netlist testbenches (scan shift, reset from X)
SIM = $(PIN) tools/sim.sh

# Simulator lines that mark a failed run: run-time errors and fatals, and compile errors
SIM_FAILURE = ^(ERROR|FATAL): |^[^ :]+:[0-9]+: error: 
