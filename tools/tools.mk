# synthesis
GATESYN ?= gatesyn
SYNTH_THREADS ?= 4
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_CMD = $(GATESYN) $(SYNTH_SCRIPT)
SYNTH_VERSION_CMD = $(GATESYN) --version

# place and route: OpenROAD-flow-scripts runs laypnr in place of openroad
LAYPNR ?= laypnr
OPENROAD_EXE = $(or $(shell command -v $(LAYPNR)),$(error $(LAYPNR) is not on PATH))
LAYOUT_VERSION_CMD = $(LAYPNR) --version

# simulation
POPPY ?= poppy
SIM_FOUR_STATE_CMD = $(POPPY) sim
VERILATOR ?= verilator
SIM_VERSION_CMD = $(POPPY) --version; $(VERILATOR) --version

# equivalence
EQCHECK ?= eqcheck
EQUIV_CMD = $(EQCHECK) --config
EQUIV_VERSION_CMD = $(EQCHECK) --version

TOOL_VERSION_CMDS = $(SYNTH_VERSION_CMD); $(LAYOUT_VERSION_CMD); $(SIM_VERSION_CMD); $(EQUIV_VERSION_CMD)
