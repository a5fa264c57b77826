#!/bin/sh
# Four-state simulation of a netlist or RTL with the kit's cell models, timing checks and paths off
# usage: simulate_netlist.sh LOG TOP FILE... [+PLUSARG...]
set -eu
if [ $# -lt 3 ]; then
    echo "usage: simulate_netlist.sh LOG TOP FILE... [+PLUSARG...]"
    exit 2
fi
log=$1
top=$2
shift 2
command -v poppy >/dev/null || { echo "simulate_netlist: poppy not found" | tee "$log"; exit 1; }

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
threads=${SIM_THREADS:-4}
seed=${SEED:-1}

# Cell models are loaded as a library, so only the cells that the design uses are elaborated.
poppy sim --threads "$threads" --build-threads "$threads" --seed "$seed" -nospecify \
    --timescale 1ns/1ps --top "$top" \
    -v "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v" "$@" > "$log" 2>&1
