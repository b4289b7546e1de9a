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
# testbench runs in four states: tools/bench_sim --top TOP --out DIR FILES PLUSARGS
SIM_FOUR_STATE_CMD = tools/bench_sim
VERILATOR ?= verilator
SIM_VERSION_CMD = $(POPPY) --version; $(VERILATOR) --version
# gate netlists in four states: tools/netlist_sim --top TOP --out DIR FILES
NETLIST_SIM = tools/netlist_sim
SIM_THREADS ?= 2
export POPPY SIM_THREADS

# equivalence of a netlist with the RTL, against the reference that synthesis
# writes: tools/equiv --help
EQCHECK ?= eqcheck
EQUIV_CMD = tools/equiv
EQUIV_THREADS ?= 2
EQUIV_VERSION_CMD = $(EQCHECK) --version
export EQCHECK GATESYN

# layout pictures, which laypnr does not draw
PICTURE_EXE ?= openroad

TOOL_VERSION_CMDS = $(SYNTH_VERSION_CMD); $(LAYOUT_VERSION_CMD); $(SIM_VERSION_CMD); $(EQUIV_VERSION_CMD)
