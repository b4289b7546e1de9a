export DESIGN_NAME = sos_part
export DESIGN_NICKNAME = sos_part
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export PLATFORM_DIR ?= $(PROJECT_DIR)/build/tech/ihp-sg13g2
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/sos_part/synth/synth.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/sos_part_flow.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# views
export SRAM_MASTER = RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM_MASTER).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM_MASTER).gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(PLATFORM_DIR)/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(PLATFORM_DIR)/lib/$(SRAM_MASTER)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(PLATFORM_DIR)/lib/$(SRAM_MASTER)_typ_1p20V_25C.lib

# floorplan
# 53% of the core holds the placed cells and the four SRAMs. The die width
# plus the 60 um channel is a whole number of TopMetal1 strap pitches, so that
# every copy, mirrored or not, lands on the strap pattern of the top.
export PART_CHANNEL = 60
export PART_STRAP_PITCH = 38.88
export DIE_AREA = 0 0 1845.12 997.92
export CORE_AREA = 4.8 3.78 1840.32 994.14
export MAKE_TRACKS = $(FLOW_DIR)/scripts/tracks.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/scripts/part_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/part_macros.tcl
export MACRO_PLACE_HALO = 40 40
export TAPCELL_TCL = $(FLOW_DIR)/scripts/rows.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/part_pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/scripts/grid_check.tcl

# placement
# a denser spread than the stock one shortens the nets, which takes repair
# buffers and wire capacitance off the lanes' logic
export PLACE_DENSITY = 0.70
# nets keep 12% below the load limit, since the slow corner's wires carry 12%
# more capacitance than the flow's extraction
export CAP_MARGIN = 12
# slews keep 5% below their limits, since an SRAM address pin came out at
# 0.597 ns against its 0.595 ns limit once routed (run p80h)
export SLEW_MARGIN = 5
# Timing-driven placement stays off. On, it took the scan outputs' port
# buffers that the chain stitching needs. With those restored it gained 41 ps
# of setup here (+0.610 against +0.569 ns), where 0.5 ns is to spare, and the
# top built on the new views missed setup by 0.112 ns at one register port
# input, against +0.076 ns before.
export GPL_TIMING_DRIVEN = 0
# Spare clusters are placed ahead of the scan chains, which take their flops.
# The reach and the control registers' closer reach are sized in the plan.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/part_global_placed.tcl
export SPARE_REACH = 250
export SPARE_CONTROL_REACH = 125
export SPARE_CONTROL = *valid* *issue_* *u_bank.read_high_q* *u_bank.read_low_q* *u_bank.write_high_q* \
                       *u_bank.write_low_q* *u_bank.select_high_q* *u_bank.bank_q* *clamp*
export SPARE_MACRO_CLEARANCE = 50
export SPARE_CLOCK = clk
# nets of 200 loads or more (the scan enable) get a planned tree of eight
# loads to a buffer
export PRE_RESIZE_TCL = $(FLOW_DIR)/scripts/fanout_tree.tcl
export FANOUT_TREE_LEAST = 200
export FANOUT_TREE_ROW = 20
export FANOUT_TREE_LEAF = sg13g2_buf_2
export FANOUT_TREE_UPPER = sg13g2_buf_4
# constant pins share a tie cell within 50 um, eight to a cell
export POST_RESIZE_TCL = $(FLOW_DIR)/scripts/tie_merge.tcl
export TIE_REACH = 50
export SCAN_CHAINS = clk 0 4

# clock tree
# Clusters of eight sinks keep to the cells' fanout limit. No buffer distance
# is set, because with buffers every 100 um the tree took 24 levels and 2.0 ns
# of insertion, and without them 8 levels and 1.6 ns. A tree of inverters
# reaches the registers in 1.2 ns, against 1.55 to 1.65 ns with buffers.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_LIST = sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/cts_macros.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/post_cts.tcl
# The SRAMs are clocked 0.35 ns ahead of their lane registers. Their read
# data binds the period: at 8.0 ns a 0.3 ns lead left it 0.031 to 0.155 ns of
# setup from one build to the next (runs p80, p80h, p80j), 0.35 ns 0.148 ns.
# A larger lead makes the partitions' SRAMs the block's earliest sinks, ahead
# of the score maps, which the top's clock budget has no room for. The leads
# land up to 0.06 ns over the aim once routed (0.41 ns in build p14m), which
# the top read as 0.415 ns ahead of the registers' mean against its 0.40 ns
# bound, so the aim is 0.33 ns.
export SRAM_CLOCK_LEAD = 0.33
export HOLD_SLACK_MARGIN = 0.1
# setup to spare after the tree's repair goes to smaller cells
export POWER_RECOVERY = 100

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(FLOW_DIR)/scripts/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/part_antennas.tcl
# decap cells of the plan's capacitance, in pF, ahead of detailed routing
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/scripts/decap.tcl
export DECAP_TARGET = 1400
export DECAP_CELLS = sg13g2_decap_8 0.0355 sg13g2_decap_4 0.0179

# finishing
# fillers take the sites that the decap cells leave
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# eco
# The last hold misses are mended on extracted wires before the final report,
# with a margin for what the two extractions still differ by. At 0.05 ns the
# SRAM inputs kept 0.054 ns of hold at sign-off (run p80d).
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/part_eco.tcl
export ECO_HOLD_MARGIN = 0.065
export ECO_SETUP_MARGIN = 0
export ANTENNA_MARGIN = 20

export SKIP_REPORT_METRICS = 1
export NUM_CORES = 6
