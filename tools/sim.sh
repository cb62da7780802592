#!/usr/bin/env bash
# Netlist testbench run in Poppy, four states, cell timing off
# Usage: sim.sh FILE_LIST TOP LOG [+PLUSARG ...]
set -u
list=$1
top=$2
log=$3
shift 3
poppy sim -f "$list" --top "$top" --seed "${SIM_SEED:-1}" --threads "${THREADS:-4}" -nospecify "$@" > "$log" 2>&1
