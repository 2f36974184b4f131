TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
TOP_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)

TOP_WORK ?= $(TOP_ROOT)/build/ebs_top
TOP_THREADS ?= $(or $(FLOW_THREADS),8)
TILE_VIEWS ?= $(TOP_ROOT)/build/ebs_tile/results/ihp-sg13g2/ebs_tile/base
TILE_LEF ?= $(TILE_VIEWS)/ebs_tile.lef
TILE_LIB_SLOW ?= $(TILE_VIEWS)/ebs_tile_slow.lib
TILE_LIB_FAST ?= $(TILE_VIEWS)/ebs_tile_fast.lib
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
  SYNTH_NETLIST_FILES=$(TOP_NETLIST) NUM_CORES=$(TOP_THREADS) \
  TILE_LEF=$(TILE_LEF) TILE_LIB_SLOW=$(TILE_LIB_SLOW) TILE_LIB_FAST=$(TILE_LIB_FAST)
TOP_FLOW = $(TOP_FLOW_COPY) -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-pictures top-clean

top-synth: $(TOP_NETLIST)

$(TOP_NETLIST): $(TOP_RTL) $(TOP_SDC_FUNC) $(TILE_LIB_SLOW) $(TILE_LEF)
	$(if $(TOP_SYNTH_CMD),,$(error TOP_SYNTH_CMD is not set: include the tool settings))
	mkdir -p $(@D)
	$(TOP_SYNTH_CMD)

# stages
# Each stage leaves its database and a DEF of it in the results folder. The DEF needs a call of its own,
# because the flow finds the databases that it can convert when it starts.
# The flow takes the netlist as given: do-yosys only copies it in, and the later calls are told not to
# rebuild the copy, or each call would start again from synthesis.
top-floorplan: $(TOP_NETLIST)
	$(TOP_FLOW_COPY) do-yosys
	$(TOP_FLOW) synth
	$(TOP_FLOW) floorplan
	$(TOP_FLOW) 2_floorplan.odb.def

top-place: top-floorplan
	$(TOP_FLOW) place
	$(TOP_FLOW) 3_place.odb.def

top-cts: top-place
	$(TOP_FLOW) cts
	$(TOP_FLOW) 4_cts.odb.def

top-grt: top-cts
	$(TOP_FLOW) grt
	$(TOP_FLOW) 5_1_grt.odb.def

top-route: top-grt
	$(TOP_FLOW) route
	$(TOP_FLOW) 5_route.odb.def

top-final: top-route
	$(TOP_FLOW) final

# pictures of the placed and globally routed top
top-pictures: top-grt
	mkdir -p $(TOP_PICTURES)
	cd $(TOP_PICTURES) && QT_QPA_PLATFORM=offscreen \
	  TECH_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	  CELL_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  TILE_LEF=$(TILE_LEF) RESULTS=$(TOP_RESULTS) PICTURES=$(TOP_PICTURES) \
	  CONGESTION=$(TOP_WORK)/reports/ihp-sg13g2/ebs_top/base/congestion.rpt \
	  openroad -gui -no_splash -exit $(TOP_FLOW_DIR)/pictures.tcl

top-clean:
	rm -rf $(TOP_WORK)
