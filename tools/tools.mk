# Tool commands

SYNTH := gatesyn
PNR := laypnr
SIM := poppy sim
EQUIV := eqcheck

# Synthesis runs the script with its settings in the environment
SYNTH_RUN = $(SYNTH) tools/synth.tcl
SYNTH_EFFORT ?= high

# The layout tool ends long steps at the deadline, so no stage runs past 20 minutes
PNR_DEADLINE ?= 1140
PNR_RUN = $(PNR) -no_init -no_splash -threads $(THREADS) -deadline $(PNR_DEADLINE) -exit

# Versions, part of every stage's stamp
TOOL_VERSIONS = $(shell $(SYNTH) --version; $(PNR) --version)

# Equivalence of a layout netlist to the RTL, with its settings in the environment
EQUIV_RUN = tools/equiv.sh

# Simulation of a file list in four states, for the project's checks, which
# fill in {top} and {files}
SIM_CHECK = $(SIM) --threads $(THREADS) -nospecify --top {top} -f {files}

# Simulation of the top's bench in four states, for runs outside the
# sign-off's list; the caller adds the file list and the plusargs
SIM_BENCH = $(SIM) --threads $(THREADS) --timescale 1ns/1ps --top rce_top_tb
