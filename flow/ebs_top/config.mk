TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)

export DESIGN_NAME = ebs_top
export DESIGN_NICKNAME = ebs_top
export PLATFORM = ihp-sg13g2

# constraints
export SDC_FILE = $(PROJECT_ROOT)/constraints/ebs_top.func.sdc
export TOP_SDC = $(SDC_FILE)

# tile abstract
TILE_VIEWS ?= $(PROJECT_ROOT)/build/ebs_tile/results/ihp-sg13g2/ebs_tile/base
export TILE_LEF ?= $(TILE_VIEWS)/ebs_tile.lef
export TILE_LIB_SLOW ?= $(TILE_VIEWS)/ebs_tile_slow.lib
export TILE_LIB_FAST ?= $(TILE_VIEWS)/ebs_tile_fast.lib
export ADDITIONAL_LEFS = $(TILE_LEF)
export ADDITIONAL_SLOW_LIBS = $(TILE_LIB_SLOW)
export ADDITIONAL_FAST_LIBS = $(TILE_LIB_FAST)
export LOAD_ADDITIONAL_FILES = 0
# The assembled block's layout takes the routed tile's, which holds its SRAMs.
export ADDITIONAL_GDS = $(TILE_GDS)

# corners
export CORNERS = slow fast

# floorplan
# The vertical arm takes SPINE_ARM_WIDTH across and the horizontal arm SPINE_HORIZONTAL_ARM_WIDTH from
# tile to tile. Every wire between the west and the east half of the die crosses the horizontal arm at
# the centre, where the spread crossbar alone takes 368 of about 600 tracks, so both arms are as wide as
# the specification lets them be, and the horizontal arm takes whole rows.
export SPINE_ARM_WIDTH = 165
export SPINE_HORIZONTAL_ARM_WIDTH = 162
export SPINE_ARM_LIMIT = 166
export DIE_MARGIN = 10
# Three rows between the die edge and each row of tiles hold the chip-side port buffers; the tiles' halo
# cuts the row beside them, so the buffers take the middle row.
export PORT_BAND_ROWS = 3
export DIE_AREA_LIMIT = 7.0
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export MAKE_TRACKS = $(TOP_FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(TOP_FLOW_DIR)/fastroute.tcl
export ROUTE_ADJUST_METAL2 = 0.2
export ROUTE_ADJUST_METAL3 = 0.15
export ROUTE_ADJUST_UPPER = 0.1
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/tiles.tcl
# A narrow halo keeps the spine's cells clear of the tile pins along the tile edges.
export MACRO_PLACE_HALO = 2 2
export TAPCELL_TCL = $(TOP_FLOW_DIR)/rows.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/pins.tcl
# scan flops go in before the grid is built, whose global connections then reach them
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/scan_swap.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/pdn_done.tcl

# routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export MIN_CLOCK_ROUTING_LAYER = Metal5
export MAX_CLOCK_ROUTING_LAYER = TopMetal1

# place
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/hub.tcl
export HUB_RADIUS = 500
# Each crossbar, and each part of the returns and the slot counter, takes the arm that its tile pins or its
# crossbar face; an instance:arm entry names the arm for one that reaches no tile pin. The centre square and
# HUB_CLEAR um of each arm beside it are left clear of cells, and the router counts every track there.
export HUB_INSTANCES = u_spread u_deliver u_return.status_in u_return.credit_in u_slot.slot_num u_slot.slot_phase \
  u_slot.spread_select:horizontal u_slot.status_select:vertical u_slot.deliver_select:vertical
export HUB_CENTRE_INSTANCES =
export HUB_CLEAR = 60
export HUB_CLEAR_ADJUSTMENT = 0.0
export SPINE_WEST_INSTANCES = u_apb_regs u_assign u_reset u_control_reset
# The west end holds about 15,000 um2 of cells; 250 um of the arm keep it under 40% and leave the rest of
# the west half to the counters of the four western ports.
export SPINE_WEST_LENGTH = 250
# Ports 0, 1, 4 and 5 have their tiles west of the vertical arm and ports 2, 3, 6 and 7 east of it; the
# read stage of each side stands with that side's counters, and the read register on the west side.
export SPINE_INSTANCES = u_counters.gen_port[0]:outer_west gen_counter_reset[0]:outer_west u_counters.gen_port[1]:outer_west \
  gen_counter_reset[1]:outer_west u_counters.gen_port[2]:outer_east gen_counter_reset[2]:outer_east \
  u_counters.gen_port[3]:outer_east gen_counter_reset[3]:outer_east u_counters.gen_port[4]:outer_west \
  gen_counter_reset[4]:outer_west u_counters.gen_port[5]:outer_west gen_counter_reset[5]:outer_west \
  u_counters.gen_port[6]:outer_east gen_counter_reset[6]:outer_east u_counters.gen_port[7]:outer_east \
  gen_counter_reset[7]:outer_east u_counters.gen_side[0]:outer_west \
  u_counters.gen_side[1]:outer_east u_counters:outer_west
export DONT_BUFFER_PORTS = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/placed.tcl
# Spare clusters reach every placed cell, and every free site of the rows outside the port bands, within
# SPARE_REACH um at global placement; the port bands are blocked for the placer but hold clusters for the
# port buffers. SPARE_REVISION names the tie cells of the revision field.
export SPARE_REACH = 120
export SPARE_STEP = 10
export SPARE_ROW_STEP = 2
export SPARE_ORDER_BAND = 200
export SPARE_MACRO_CLEARANCE = 0
export SPARE_FREE_BAND_ROWS = $(PORT_BAND_ROWS)
export SPARE_REVISION = u_apb_regs.gen_revision*.u_tie
export BAND_FILL_GAP = 10
export PORT_BUFFER = sg13g2_buf_2
# The placer's seed is fixed at its default (see the router's below).
export GLOBAL_PLACEMENT_ARGS = -random_seed 1
export PLACE_DENSITY = 0.50
# Capacitance keeps 30% in hand at placement and global route: the tile outputs drive about 1.2 mm across
# the hub to eight multiplexers, and sign-off's extraction reads such a net about 10% over the flow's own,
# which took one to 307.9 fF against 300 with 20% in hand, where the routed repair could no longer win a
# round.
export CAP_MARGIN = 30
export SLEW_MARGIN = 20
# Timing-driven global placement buffers nets while the regions still close the arms, and those buffers can
# only land in the free ends of the vertical arm, far from their nets. The top's paths have room for setup,
# so global placement goes by wire length alone.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1

# clock tree
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/htree.tcl
export HTREE_BUFFER = sg13g2_buf_16
export HTREE_TAP_BUFFER = sg13g2_buf_8
export HTREE_SEGMENT = 700
export HTREE_SPINE_STEPS = 3
export HTREE_SPINE_MIN_SINKS = 40
# The delay chains ahead of the spine taps toggle in every cycle and drive
# only their next stage and the wire to it; as 8x buffers their 129 cells drew
# 1.5 mW (power breakdown of release 1.4), so they are 4x buffers, and the
# balance step sets the number of stages from the delay that a stage gives.
export HTREE_DELAY_BUFFER = sg13g2_buf_4
export HTREE_SPINE_DELAY_STAGES = 8
export HTREE_SPREAD_LIMIT = 0.1
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export CTS_MAX_SKEW = 0.1
# Leaves aim at 0.15 ns of clock slew at the slow corner, about 0.11 ns at the
# typical one, against sign-off's 150 ps there; at the libraries' own pace of
# 84 ps they took 8x buffers and 16x inverters (the tile's setting gives the
# figures).
export CTS_MAX_SLEW = 0.15
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_repair.tcl
export HOLD_SLACK_MARGIN = 0.1

# global route
# Limits and timing are repaired once more on the global routes, whose wires are nearer the routed ones
# than placement's estimate: the tile outputs that cross the hub read 10% more capacitance at sign-off
# than the routed repair's own extraction, so they need the margins while buffers can still be placed.
export SKIP_INCREMENTAL_REPAIR = 0
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -allow_congestion -verbose
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/routes_balance.tcl

# detailed route
# The router's seed is fixed at its default, as is the placer's; with them and the thread count fixed, a
# rebuild repeats the layout of record.
export OR_SEED = 0
export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/antennas.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/tools/routed_repair_top.tcl
