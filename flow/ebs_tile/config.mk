TILE_FLOW := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_ROOT := $(abspath $(TILE_FLOW)/../..)
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export DESIGN_NAME = ebs_tile
export DESIGN_NICKNAME = ebs_tile
export PLATFORM = ihp-sg13g2

# netlist and constraints
export SYNTH_NETLIST_FILES = $(TILE_NETLIST)
export SDC_FILE = $(PROJECT_ROOT)/constraints/ebs_tile.func.sdc
export TILE_SDC = $(SDC_FILE)

# macros and corners
TILE_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(TILE_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(TILE_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(TILE_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(TILE_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# floorplan
# The outline is derived in the floorplan hook from the synthesized cell area.
# TILE_AREA_GROWTH is the growth from the scan netlist to the routed tile
# (tree, repair and hold cells); placements at both window sizes reached 1.12
# after a trial clock tree with its repair (runs tile-cts-trial and
# tile-cts-shared-corridor).
export TILE_UTILIZATION = 0.62
export TILE_AREA_GROWTH = 1.15
export PRE_FLOORPLAN_TCL = $(TILE_FLOW)/outline.tcl
export MAKE_TRACKS = $(TILE_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(TILE_FLOW)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TILE_FLOW)/macros.tcl
# Every macro is placed by the hook, with its own keep-outs; the macro
# placer's halos would only push cells off them a second time.
export MACRO_PLACE_HALO = 0 0
export POST_MACRO_PLACE_TCL = $(TILE_FLOW)/pins.tcl
export PDN_TCL = $(TILE_FLOW)/pdn.tcl
# Synthesis buffers go before placement. Timing repair on the unplaced
# netlist instead strung chains of a hundred buffers on the reset net.
export REMOVE_ABC_BUFFERS = 1

# routing layers
# Metal1 carries the rails and pin access; signal guides run from Metal2 to
# Metal5, and TopMetal1 is kept for the grid.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# place
export PLACE_DENSITY = 0.70
# Timing-driven placement rebuffers the reset net as a chain along the port
# registers, which stand in rows at the edges; repair_design builds its tree.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(TILE_FLOW)/anchors.tcl
export DONT_BUFFER_PORTS = 0
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(TILE_FLOW)/place_report.tcl

# repair
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0
export TNS_END_PERCENT = 100
export SKIP_LAST_GASP = 0

# clock tree
# The tree builder spends skew on timing unless it is bounded; the tile's share
# of the skew budget is 0.1 ns. Leaves drive at most the library's fanout of 8.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.1
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW)/cts.tcl

# global route
export PRE_GLOBAL_ROUTE_TCL = $(TILE_FLOW)/global_route.tcl

# fill
# Decap cells placed as fill break rule M1.b, so only fillers fill the rows.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
