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
