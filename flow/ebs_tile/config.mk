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
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(foreach m,$(TILE_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# floorplan
# The outline of record is derived from the synthesized cells at the
# specification's 62% (record Tile: outline at the 7 mm2 share of the die):
# 507,529 um2 of cells and 106,121 um2 of scan swap, grown by 1.15 to the
# routed tile, are 705,698 um2. At 62% they need 1,138,222 um2 of placeable
# area, and the macros with their keep-outs take 760,995 um2 more. The square
# root of the sum, on the site (0.48 um) and row (3.78 um) grid, is a core of
# 1378.56 x 1379.70 um, inset by ten sites and one row in the die.
# The 7 mm2 die (2645.75 um a side) leaves a tile 1237.88 um square beside a
# 150 um spine and 10 um margins, 1237.44 x 1232.28 um on the top's grid. That
# outline was placed and did not route, so the die area stays an open miss.
export TILE_DIE_WIDTH = 1388.16
export TILE_DIE_HEIGHT = 1387.26

# The floorplan hook derives the outline again from the netlist and warns when
# it moves from the one above; with both settings empty it builds that one.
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
# The placer's seed is fixed at its default (see the router's below).
export GLOBAL_PLACEMENT_ARGS = -random_seed 1
export PLACE_DENSITY = 0.70
# Timing-driven placement rebuffers the reset net as a chain along the port
# registers, which stand in rows at the edges; repair_design builds its tree.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(TILE_FLOW)/anchors.tcl
export DONT_BUFFER_PORTS = 0
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW)/placed.tcl
# Spare clusters reach every cell within SPARE_REACH um at global placement,
# and keep SPARE_MACRO_CLEARANCE um from the east and west sides of the SRAMs,
# whose channels are the most crowded routing.
export SPARE_REACH = 120
export SPARE_STEP = 10
export SPARE_ROW_STEP = 2
export SPARE_ORDER_BAND = 200
export SPARE_MACRO_CLEARANCE = 40
export SPARE_FREE_BAND_ROWS = 0
export POST_DETAIL_PLACE_TCL = $(TILE_FLOW)/place_report.tcl

# repair
# Hold into IHP's SRAMs needs a margin of 0.1 ns. A margin of 0.15 ns took
# 1,730 hold cells (2.4% of the cell area, over the 2% limit), because it
# reaches the scan shift paths too (record Tile: clock tree and routing).
# Capacitance and slew keep 20% in hand at placement and global route, since
# detailed routing's detours lengthened a flop's wire to an SRAM input past
# its limit (0.35 pF against 0.30) without one.
export HOLD_SLACK_MARGIN = 0.1
export CAP_MARGIN = 20
export SLEW_MARGIN = 20
export SETUP_SLACK_MARGIN = 0.0
export TNS_END_PERCENT = 100
export SKIP_LAST_GASP = 0

# clock tree
# The tree builder spends skew on timing unless it is bounded; the tile's share
# of the skew budget is 0.1 ns. Leaves drive at most the library's fanout of 8.
# Sign-off allows 150 ps of clock slew at registers at the typical corner,
# about 0.21 ns at the slow one, so the tree aims at 0.2 ns there; on the
# tile with spare clusters the tree built without that aim left two leaf nets
# over 0.17 ns on the global routes. Without -max_slew the tree builder aims
# the leaves at the libraries' own pace, 84 ps at the registers, and drove
# eight registers with 8x and 16x buffers, which drew 4.7 mW of the tile's
# 6.5 mW of clock tree power (power breakdown of release 1.4); -max_slew 0.15
# aims them at 0.15 ns at the slow corner, about 0.11 ns at the typical one.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.1 -max_sink_slew 0.2 -max_slew 0.15
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW)/cts.tcl

# global route
# Sign-off allows 150 ps of clock slew at registers at the typical corner.
# A leaf driver whose registers read more than CLOCK_SLEW_LIMIT at the slow
# corner on the global routes becomes the strongest buffer, since a leaf net
# that global routing takes round an SRAM reached 179 ps (record Release 1.3:
# spare cells and revision field).
export PRE_GLOBAL_ROUTE_TCL = $(TILE_FLOW)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TILE_FLOW)/clock_slew.tcl
export CLOCK_SLEW_LIMIT = 0.17

# fill
# Decap cells placed as fill break rule M1.b, so only fillers fill the rows.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# detailed route
# The router's seed is fixed at its default, as is the placer's; with them and the thread count fixed, a
# rebuild repeats the layout of record.
export OR_SEED = 0
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/tools/routed_repair_tile.tcl
