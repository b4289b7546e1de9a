export DESIGN_NAME = sos_top
export DESIGN_NICKNAME = sos_top
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export PLATFORM_DIR ?= $(PROJECT_DIR)/build/tech/ihp-sg13g2
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/sos_top/synth/synth.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/sos_top_flow.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# views
# the partitions enter as the abstract and timing models of the placed partition
PART_VIEWS ?= $(PROJECT_DIR)/build/sos_part/views
export SRAM_MASTER = RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM_MASTER).lef $(PART_VIEWS)/sos_part.lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM_MASTER).gds $(PART_VIEWS)/sos_part.gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(PLATFORM_DIR)/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib \
                        $(PART_VIEWS)/sos_part_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(PLATFORM_DIR)/lib/$(SRAM_MASTER)_fast_1p32V_m55C.lib \
                        $(PART_VIEWS)/sos_part_fast.lib

# floorplan
# A 3:2 die around the two by two partitions. The side margins are one strap
# pitch, the north band holds the upper half of the load word's pins, and the
# south band takes the rest of the height.
export PART_CHANNEL = 60
export TOP_SIDE = 38.88
export TOP_NORTH_BAND = 133.78
export DIE_AREA = 0 0 3828.0 2551.5
export CORE_AREA = 4.8 3.78 3823.2 2547.72
export MAKE_TRACKS = $(FLOW_DIR)/scripts/tracks.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/top_macros.tcl
# The score maps keep 40 um clear beside them but only 10 um along their pin
# edge, since the strip above them holds the combine logic.
export MACRO_PLACE_HALO = 40 10
# The score maps stand 500 um apart about the central channel's axis, so that
# the band keeps its full height under the channel's south end, where the
# channel's nets turn east and west.
export TOP_MAP_GAP = 500
export TAPCELL_TCL = $(FLOW_DIR)/scripts/top_rows.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/scripts/top_pins.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/top_pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/scripts/top_part_straps.tcl

# placement
export PLACE_DENSITY = 0.55
# top_regions.tcl buffers the ports before it draws the bands, so that the
# buffers join them; the flow's own port buffers would come after the bands
# and be left stranded
export DONT_BUFFER_PORTS = 1
# Timing-driven placement stays off: its resizing leaves no free rows for
# the cells outside the bands' and the channel's regions (GPL-0303).
export GPL_TIMING_DRIVEN = 0
# Repairs keep a fifth of the load and slew limits in hand, since the routed
# wires of the long band and channel nets come out that much over the
# estimates, with the slow corner's capacitance 12% over nominal.
export CAP_MARGIN = 20
export SLEW_MARGIN = 20
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/top_regions.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/top_global_placed.tcl
# Spare clusters keep clear of the partitions, their channels and the
# central channel's mouths. The reach and the control registers' closer
# reach are sized in the plan.
export SPARE_REACH = 250
export SPARE_CONTROL_REACH = 200
export SPARE_CONTROL = *valid* *state* *ready* *busy* *first* *last* *done* u_seq.slot* u_seq.speed* \
                       u_seq.timer* u_seq.returned* u_cf.step* u_regs.held_* u_regs.*_level*
export SPARE_MACRO_CLEARANCE = 50
export SPARE_MOUTH = 60
export SPARE_CLOCK = clk
export SCAN_CHAINS = clk 16 7 reg_clk 23 1
# the channel opens to repair's repeaters, and nets of 200 loads or more (the
# scan enables and the core reset) get a planned tree of eight loads to a
# buffer
export PRE_RESIZE_TCL = $(FLOW_DIR)/scripts/top_resize.tcl
export FANOUT_TREE_LEAST = 200
export FANOUT_TREE_ROW = 20
export FANOUT_TREE_LEAF = sg13g2_buf_2
export FANOUT_TREE_UPPER = sg13g2_buf_4
# constant pins share a tie cell within 50 um, eight to a cell
export POST_RESIZE_TCL = $(FLOW_DIR)/scripts/tie_merge.tcl
export TIE_REACH = 50
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/top_channel.tcl

# clock tree
# The trunk of top_clock_trunk.tcl feeds the partitions and the band taps, and
# the tree builder grows the bands' trees below the taps in clusters of eight
# sinks, the cells' fanout limit. The partitions' insertion comes from their
# timing views.
export CTS_CLUSTER_SIZE = 8
# tree cells drive at most 85% of their load limit, since the widest branches
# of the band trees came out 5% over it once routed
export CTS_CAP_DERATE = 0.85
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/top_clock_trunk.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/top_post_cts.tcl
# Every group that the trunk feeds is lined up on its planned mean insertion
# at the slow corner on extracted wires, and first on the placement estimate,
# off by the shift that routing gives each band and each kind of group. The
# score maps lead the bands by SRAM_CLOCK_LEAD and the partitions trail them
# by PART_CLOCK_LAG, which spares hold cells on the sums that return from the
# partitions. Within the south band the sequencer's working copies lead the
# programmed registers that they load straight from by COPY_CLOCK_LEAD, which
# spares their hold cells: the two branches hold some 1.3 ns of clock path
# that they do not share at the fast corner, and the 5% derate on it took
# their hold. A partition's registers average 0.10 ns before the latest
# insertion of its view, which takes the constraints' late derate (0.07 ns in
# release 1.2's partition). The groups are held to the clock budget of the
# plan: their means within CLOCK_GROUP_TOLERANCE of their aims, their sinks
# within CLOCK_GROUP_SPREAD after their means, and before them within
# CLOCK_GROUP_LEAD for the partitions, whose SRAMs lead their registers, and
# CLOCK_GROUP_LEAD_BAND for the bands and the score maps. The aim stands
# above the latest group's own arrival, which is the north band's: its tap
# driver and last stage at their largest sizes bring it to 3.00 ns placed and
# 3.06 ns routed (build t14t), where an aim of 3.00 ns left it 0.076 ns off
# the groups' shared offset.
export CLOCK_TARGET = 3.05
export CLOCK_ROUTED_SHIFT = clk_south 0.09 clk_north 0.05 parts -0.04 map 0.04
export SRAM_CLOCK_LEAD = 0.3
export COPY_CLOCK_LEAD = 0.15
export PART_CLOCK_LAG = 0.09
export PART_CLOCK_MEAN_LEAD = 0.10
export PART_VIEW_DERATE = 1.05
export CLOCK_GROUP_TOLERANCE = 0.075
export CLOCK_GROUP_SPREAD = 0.2
export CLOCK_GROUP_LEAD = 0.40
export CLOCK_GROUP_LEAD_BAND = 0.30
# Hold is padded on global routes to 0.07 ns, and the routed-layout repair
# then holds 0.05 ns on extracted wires. A 0.1 ns margin had padded 336 of the
# working copies (1,590 hold cells, run k13), before they led their sources.
export HOLD_SLACK_MARGIN = 0.07
# hold pads on global routes take no cell of the smallest buffer
export HOLD_DONT_USE = sg13g2_buf_1
# the long band nets come out slower once routed than their estimates, so the
# repairs before routing keep 0.1 ns of setup in hand
export SETUP_SLACK_MARGIN = 0.1
export CLOCK_LIMITS = 4.8 0.66

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export FASTROUTE_TCL = $(FLOW_DIR)/scripts/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/top_global_route.tcl
# decap cells of the plan's capacitance, in pF, ahead of detailed routing,
# with an eighth more for what the routed-layout repair takes back (1,300 pF
# placed left 1,184 pF in build t14o)
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/scripts/decap.tcl
export DECAP_TARGET = 1400
export DECAP_CELLS = sg13g2_decap_8 0.0355 sg13g2_decap_4 0.0179
export SKIP_INCREMENTAL_REPAIR = 1

# eco
# extracted slack and limits are repaired on the routed layout before the
# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/top_eco.tcl
export ECO_HOLD_MARGIN = 0.05
export ECO_SETUP_MARGIN = 0.05
# rounds of repair on the routed layout, at most
export ECO_ROUNDS = 4

# finishing
# fillers take the sites that the decap cells leave
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

export SKIP_REPORT_METRICS = 1
export NUM_CORES = 4
