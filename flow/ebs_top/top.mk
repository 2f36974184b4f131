TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
TOP_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)

TOP_WORK ?= $(TOP_ROOT)/build/ebs_top
TOP_THREADS ?= $(or $(FLOW_THREADS),8)
TILE_VIEWS ?= $(TOP_ROOT)/build/ebs_tile/results/ihp-sg13g2/ebs_tile/base
TILE_LEF ?= $(TILE_VIEWS)/ebs_tile.lef
TILE_LIB_SLOW ?= $(TILE_VIEWS)/ebs_tile_slow.lib
TILE_LIB_FAST ?= $(TILE_VIEWS)/ebs_tile_fast.lib
TILE_GDS ?= $(TOP_ROOT)/build/ebs_tile/results/ihp-sg13g2/ebs_tile/base/6_final.gds
TOP_SDC_FUNC = $(TOP_ROOT)/constraints/ebs_top.func.sdc
TOP_SDC_SHIFT = $(TOP_ROOT)/constraints/ebs_top.shift.sdc
# The tile's own file only declares the black box, so the top is synthesized again only when the spine
# or the tile's ports change.
TOP_RTL ?= $(addprefix $(TOP_ROOT)/rtl/,ebs_pkg.sv ebs_top.sv ebs_xbar.sv ebs_return.sv ebs_slot.sv \
  ebs_assign.sv ebs_counters.sv ebs_apb_regs.sv ebs_reset.sv ebs_sync.sv ebs_reset_branch.sv ebs_clock_gate.sv ebs_tile.sv)
TOP_NETLIST = $(TOP_WORK)/synth/ebs_top.v
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/ebs_top/base
TOP_PICTURES = $(TOP_WORK)/pictures

# The synthesis command and the place-and-route executable come from the tool settings.
TOP_FLOW_COPY = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_FLOW_DIR)/config.mk WORK_HOME=$(TOP_WORK) OPENROAD_EXE=$(PNR_EXE) \
  SYNTH_NETLIST_FILES=$(TOP_NETLIST) NUM_CORES=$(TOP_THREADS) SCAN_TILE_NETLIST=$(TILE_NETLIST) \
  TILE_LEF=$(TILE_LEF) TILE_LIB_SLOW=$(TILE_LIB_SLOW) TILE_LIB_FAST=$(TILE_LIB_FAST) TILE_GDS=$(TILE_GDS)
TOP_FLOW = $(TOP_FLOW_COPY) -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-pictures top-clean

# synthesis
TOP_SETTINGS = $(PNR_EXE) $(TOP_THREADS)
$(TOP_WORK)/stamps/synth.sum: FORCE
	$(call stamp,$(TOP_SYNTH_CMD),$(TOP_RTL) $(TOP_SDC_FUNC) $(TILE_LIB_SLOW) $(TILE_LEF) $(TOP_ROOT)/tools/synth.tcl $(TOP_ROOT)/tools/tools.mk)

$(TOP_NETLIST): $(TOP_WORK)/stamps/synth.sum
	$(if $(TOP_SYNTH_CMD),,$(error TOP_SYNTH_CMD is not set: include the tool settings))
	rm -rf $(@D) && mkdir -p $(@D)
	$(TOP_SYNTH_CMD)

top-synth: $(TOP_NETLIST)

# stages
# Each stage runs again when the content of its inputs changes, and leaves its database and a DEF of it in
# the results folder. The flow takes the netlist as given.
TOP_HOOKS = $(addprefix $(TOP_FLOW_DIR)/,$(1))
top_def = ODB_FILE=$(1) DEF_FILE=$(1).def $(PNR_EXE) -exit -no_init $(FLOW_HOME)/scripts/write_def.tcl

$(TOP_WORK)/stamps/floorplan.sum: $(TOP_NETLIST) FORCE
	$(call stamp,$(TOP_SETTINGS),$(TOP_NETLIST) $(TOP_SDC_FUNC) $(TILE_LEF) $(TILE_LIB_SLOW) $(TILE_LIB_FAST) \
	  $(call TOP_HOOKS,config.mk floorplan.tcl tracks.tcl fastroute.tcl tiles.tcl pins.tcl pdn.tcl pdn_done.tcl port_buffers.tcl rows.tcl scan_swap.tcl))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_WORK)/stamps/floorplan.sum
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC_FUNC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth do-floorplan
	$(call top_def,$@)

$(TOP_WORK)/stamps/place.sum: $(TOP_RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$(TOP_SETTINGS),$(TOP_RESULTS)/2_floorplan.odb $(TILE_NETLIST) \
	  $(call TOP_HOOKS,config.mk hub.tcl placed.tcl scan_stitch.tcl ../spares.tcl ../spare_plan.py))

$(TOP_RESULTS)/3_place.odb: $(TOP_WORK)/stamps/place.sum
	$(TOP_FLOW) do-place
	$(call top_def,$@)

$(TOP_WORK)/stamps/cts.sum: $(TOP_RESULTS)/3_place.odb FORCE
	$(call stamp,$(TOP_SETTINGS),$(TOP_RESULTS)/3_place.odb $(TOP_SDC_FUNC) \
	  $(call TOP_HOOKS,config.mk htree.tcl cts_repair.tcl balance.tcl test_drivers.tcl taps.tcl) $(HTREE_LAYERS_TCL))

$(TOP_RESULTS)/4_cts.odb: $(TOP_WORK)/stamps/cts.sum
	$(TOP_FLOW) do-cts
	$(call top_def,$@)

$(TOP_WORK)/stamps/grt.sum: $(TOP_RESULTS)/4_cts.odb FORCE
	$(call stamp,$(TOP_SETTINGS),$(TOP_RESULTS)/4_cts.odb $(call TOP_HOOKS,config.mk fastroute.tcl routes_balance.tcl balance.tcl taps.tcl))

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_WORK)/stamps/grt.sum
	$(TOP_FLOW) do-grt
	$(call top_def,$@)

$(TOP_WORK)/stamps/route.sum: $(TOP_RESULTS)/5_1_grt.odb FORCE
	$(call stamp,$(TOP_SETTINGS),$(TOP_RESULTS)/5_1_grt.odb $(call TOP_HOOKS,config.mk antennas.tcl) $(TOP_ROOT)/tools/routed_repair_top.tcl)

$(TOP_RESULTS)/5_route.odb: $(TOP_WORK)/stamps/route.sum
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call top_def,$@)

$(TOP_WORK)/stamps/final.sum: $(TOP_RESULTS)/5_route.odb FORCE
	$(call stamp,$(TOP_SETTINGS),$(TOP_RESULTS)/5_route.odb $(TOP_FLOW_DIR)/config.mk $(TILE_GDS))

$(TOP_RESULTS)/6_final.odb: $(TOP_WORK)/stamps/final.sum
	$(TOP_FLOW) do-final do-gds
	$(call top_def,$@)

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_RESULTS)/6_final.odb

# pictures of the globally routed top, its hub and congestion, and of the routed top
draw_top = cd $(TOP_PICTURES) && QT_QPA_PLATFORM=offscreen \
  TECH_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  CELL_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  TILE_LEF=$(TILE_LEF) LAYOUT_DEF=$(1) PICTURE_STEM=$(2) PICTURES=$(TOP_PICTURES) \
  CONGESTION=$(TOP_WORK)/reports/ihp-sg13g2/ebs_top/base/congestion.rpt \
  openroad -gui -no_splash -exit $(TOP_FLOW_DIR)/pictures.tcl

top-pictures: $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/6_final.odb
	mkdir -p $(TOP_PICTURES)
	$(call draw_top,$(TOP_RESULTS)/5_1_grt.odb.def,ebs_top)
	$(call draw_top,$(TOP_RESULTS)/6_final.odb.def,ebs_top_routed)

top-clean:
	rm -rf $(TOP_WORK)
