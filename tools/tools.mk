# Installed tools

# simulation
SIM ?= poppy sim
SIM_VERILATE ?= poppy verilate
SIM_THREADS ?= 4

# synthesis
SYNTH ?= gatesyn
SYNTH_THREADS ?= 8

# place and route
PNR ?= laypnr
PNR_THREADS ?= 8

# equivalence
LEC ?= eqcheck

# open tools
VERILATOR ?= verilator
YOSYS ?= yosys
OPENROAD ?= openroad
KLAYOUT ?= klayout
SIGNOFF ?= signoff

# physical design flow: synthesis script, layout runs, equivalence hook
SYNTH_RUN ?= $(SYNTH) tools/synth.tcl
PNR_RUN ?= $(PNR) -no_init -threads $(PNR_THREADS) -exit
LEC_RUN ?= tools/equiv.sh

# testbench runs: compile and run a bench at once ($(1) top module, $(2) cache folder)
SIM_BENCH = $(SIM) --threads $(SIM_THREADS) --timescale 1ns/1ps --cache $(2) --top $(1)
SIM_LIBRARY ?= -v

# own checks: gate-level runs without timing
SIM_NO_TIMING ?= -nospecify

# place and route: tree builder option that lets it copy clock gates by region (speed grades)
export PNR_CTS_COPY_GATES ?= -clone_clock_gates
