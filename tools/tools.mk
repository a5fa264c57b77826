# Tool commands of the flow, kept apart so that the flow can change tools in one place

THREADS ?= 8

SYNTH_TOOL := gatesyn
PNR_TOOL   := laypnr
EQ_TOOL    := eqcheck
SIM_TOOL   := poppy

# synthesis script and the layout shell
SYNTH_THREADS := 4
SYNTHESIZE = THREADS=$(SYNTH_THREADS) $(SYNTH_TOOL) tools/synth.tcl
LAYOUT     = $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit

# equivalence of a placed netlist with the RTL
EQUIVALENT_RTL = tools/equivalence.sh

# sequential equivalence of one clock-gated unit with its release 1.1 RTL
PROVE_GATED_UNIT = tools/gating_equiv.sh

# every testbench run of a design description in the four-state simulator
SIMULATE_BENCH = tools/simulate_bench.sh

# one netlist or RTL run in the four-state simulator, with the kit's cell models
SIMULATE_NETLIST = tools/simulate_netlist.sh
