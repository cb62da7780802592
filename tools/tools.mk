# Tool commands and their options for the make flow
THREADS ?= 4
CPUS ?=
PIN = $(if $(CPUS),taskset -c $(CPUS))

SYNTH = $(PIN) gatesyn
SYNTH_SCRIPT = tools/synth.tcl
PNR = $(PIN) laypnr -no_splash -threads $(THREADS) -exit
EQUIV = $(PIN) tools/equiv.sh
OPENROAD = $(PIN) openroad -no_splash -threads $(THREADS) -exit
