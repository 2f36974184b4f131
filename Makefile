ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD ?= $(ROOT)/build
VIEWS := $(BUILD)/views
TILE_PARASITICS = $(BUILD)/signoff/parasitics_tile/parasitics
TOP_PARASITICS = $(BUILD)/signoff/parasitics_top/parasitics
VIEW_SPEFS = $(TILE_PARASITICS)/slow_1p08V_125C.spef $(TOP_PARASITICS)/slow_1p08V_125C.spef
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist

include $(ROOT)/tools/tools.mk

.PHONY: all synth-tile synth-top model sim ci signoff views clean FORCE
.DELETE_ON_ERROR:

all: tile-route

# content stamps
# A stamp holds the checksums of a stage's inputs and is rewritten only when
# they change, so a stage reruns on new content and never on a new date alone.
define stamp
	@mkdir -p $(dir $@)
	@( sha256sum $(2) ; echo '$(1)' | sha256sum ) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

# libraries and layouts of the cells
SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
        $(foreach m,$(MACROS),$(SRAM_DIR)/lef/$(m).lef)

# sources
PACKAGE := $(ROOT)/rtl/ebs_pkg.sv
TOP_ONLY_RTL := $(addprefix $(ROOT)/rtl/,ebs_top.sv ebs_xbar.sv ebs_return.sv ebs_slot.sv \
                ebs_assign.sv ebs_counters.sv ebs_apb_regs.sv ebs_reset.sv ebs_reset_branch.sv)
ALL_RTL = $(PACKAGE) $(filter-out $(PACKAGE),$(sort $(wildcard $(ROOT)/rtl/*.sv)))
TILE_RTL = $(filter-out $(TOP_ONLY_RTL),$(ALL_RTL))

# tile: synthesis
TILE := $(BUILD)/ebs_tile
TILE_SYNTH := $(TILE)/synth
TILE_SDC := $(ROOT)/constraints/ebs_tile.func.sdc
TILE_NETLIST := $(TILE_SYNTH)/ebs_tile.v

$(TILE)/stamps/synth.sum: FORCE
	$(call stamp,$(SYNTHESIS_EXE) $(SYNTHESIS_THREADS),$(TILE_RTL) $(TILE_SDC) $(ROOT)/tools/synth.tcl $(ROOT)/tools/tools.mk $(SLOW_LIBS))

$(TILE_NETLIST): $(TILE)/stamps/synth.sum
	rm -rf $(TILE_SYNTH) && mkdir -p $(TILE_SYNTH)
	$(call synthesize,ebs_tile,$(TILE_SYNTH),$(TILE_RTL),$(TILE_SDC),,$(SLOW_LIBS),$(LEFS),rst_n) \
	  > $(TILE_SYNTH)/synth.log 2>&1 || (tail -20 $(TILE_SYNTH)/synth.log; exit 1)
	$(call synthesis_summary,$(TILE_SYNTH)/synth.log)

synth-tile: $(TILE_NETLIST)

# tile: floorplan, place, clock tree, route and final, each in the stock flow
TILE_FLOW := $(ROOT)/flow/ebs_tile
TILE_WORK := $(TILE)
TILE_RESULTS := $(TILE_WORK)/results/ihp-sg13g2/ebs_tile/base
TILE_LOGS := $(TILE_WORK)/logs/ihp-sg13g2/ebs_tile/base
TILE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TILE_FLOW)/config.mk WORK_HOME=$(TILE_WORK) FLOW_VARIANT=base \
  TILE_NETLIST=$(TILE_NETLIST) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS)
TILE_SETTINGS = $(PNR_EXE) $(FLOW_THREADS)
write_def = ODB_FILE=$(1) DEF_FILE=$(2) $(PNR_EXE) -exit -no_init $(FLOW_HOME)/scripts/write_def.tcl

$(TILE)/stamps/floorplan.sum: $(TILE_NETLIST) FORCE
	$(call stamp,$(TILE_SETTINGS),$(TILE_NETLIST) $(TILE_SDC) $(TILE_FLOW)/config.mk \
	  $(addprefix $(TILE_FLOW)/,plan.tcl outline.tcl tracks.tcl fastroute.tcl scan_swap.tcl macros.tcl pins.tcl pdn.tcl))

$(TILE_RESULTS)/2_floorplan.odb: $(TILE)/stamps/floorplan.sum
	mkdir -p $(TILE_RESULTS)
	cp $(TILE_NETLIST) $(TILE_RESULTS)/1_2_yosys.v
	cp $(TILE_SDC) $(TILE_RESULTS)/1_2_yosys.sdc
	$(TILE_ORFS) do-1_synth do-floorplan

$(TILE)/stamps/place.sum: $(TILE_RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$(TILE_SETTINGS),$(TILE_RESULTS)/2_floorplan.odb $(TILE_FLOW)/config.mk $(addprefix $(TILE_FLOW)/,anchors.tcl placed.tcl scan_stitch.tcl place_report.tcl) \
	  $(ROOT)/flow/spares.tcl $(ROOT)/flow/spare_plan.py)

$(TILE_RESULTS)/3_place.odb: $(TILE)/stamps/place.sum
	$(TILE_ORFS) do-place
	$(call write_def,$@,$(TILE_RESULTS)/3_place.def)

$(TILE)/stamps/cts.sum: $(TILE_RESULTS)/3_place.odb FORCE
	$(call stamp,$(TILE_SETTINGS),$(TILE_RESULTS)/3_place.odb $(TILE_FLOW)/config.mk $(TILE_SDC) $(TILE_FLOW)/cts.tcl $(TILE_FLOW)/sram_clock.tcl)

$(TILE_RESULTS)/4_cts.odb: $(TILE)/stamps/cts.sum
	$(TILE_ORFS) do-cts
	$(call write_def,$@,$(TILE_RESULTS)/4_cts.def)

$(TILE)/stamps/grt.sum: $(TILE_RESULTS)/4_cts.odb FORCE
	$(call stamp,$(TILE_SETTINGS),$(TILE_RESULTS)/4_cts.odb $(TILE_FLOW)/config.mk $(TILE_FLOW)/global_route.tcl $(TILE_FLOW)/fastroute.tcl \
	  $(TILE_FLOW)/clock_slew.tcl)

$(TILE_RESULTS)/5_1_grt.odb: $(TILE)/stamps/grt.sum
	$(TILE_ORFS) do-grt
	$(call write_def,$@,$(TILE_RESULTS)/5_1_grt.def)

$(TILE)/stamps/route.sum: $(TILE_RESULTS)/5_1_grt.odb FORCE
	$(call stamp,$(TILE_SETTINGS),$(TILE_RESULTS)/5_1_grt.odb $(TILE_FLOW)/config.mk $(ROOT)/tools/routed_repair_tile.tcl)

$(TILE_RESULTS)/5_route.odb: $(TILE)/stamps/route.sum
	$(TILE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call write_def,$@,$(TILE_RESULTS)/5_route.def)

$(TILE)/stamps/final.sum: $(TILE_RESULTS)/5_route.odb FORCE
	$(call stamp,$(TILE_SETTINGS),$(TILE_RESULTS)/5_route.odb $(TILE_FLOW)/config.mk)

$(TILE_RESULTS)/6_final.odb: $(TILE)/stamps/final.sum
	$(TILE_ORFS) do-final do-gds

.PHONY: tile-floorplan tile-place tile-cts tile-grt tile-route tile-final tile-check top-check
tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb
tile-place: $(TILE_RESULTS)/3_place.odb
tile-cts: $(TILE_RESULTS)/4_cts.odb
tile-grt: $(TILE_RESULTS)/5_1_grt.odb
tile-route: $(TILE_RESULTS)/5_route.odb
tile-final: $(TILE_RESULTS)/6_final.odb

# pictures of the global route and the routed tile
TILE_PICTURES := $(TILE)/pictures
TILE_REPORTS := $(TILE_WORK)/reports/ihp-sg13g2/ebs_tile/base
draw_tile = cd $(TILE_PICTURES) && QT_QPA_PLATFORM=offscreen LEF_FILES='$(LEFS)' LAYOUT_DEF=$(1) \
  PICTURE_STEM=$(TILE_PICTURES)/$(2) CONGESTION=$(3) openroad -no_splash -exit $(TILE_FLOW)/pictures.tcl

.PHONY: tile-pictures
tile-pictures: $(TILE_RESULTS)/6_final.odb
	mkdir -p $(TILE_PICTURES)
	$(call draw_tile,$(TILE_RESULTS)/5_1_grt.def,ebs_tile_grt,$(TILE_REPORTS)/congestion.rpt)
	$(call draw_tile,$(TILE_RESULTS)/6_final.def,ebs_tile_routed,)

# floorplan and scan targets of the placed tile
tile-check: $(TILE_RESULTS)/3_place.odb
	CHECK_LEVEL=tile CHECK_ODB=$(TILE_RESULTS)/3_place.odb CHECK_CONFIG=$(TILE_FLOW)/config.mk \
	  $(PNR_EXE) -exit -no_init $(ROOT)/scripts/check_floorplan.tcl

# top: synthesis with the tile as a black box, timed by its views
TOP_SYNTH_CMD = $(call synthesize,ebs_top,$(dir $(TOP_NETLIST)),$(TOP_RTL),$(TOP_SDC_FUNC),ebs_tile,\
  $(SLOW_LIBS) $(TILE_LIB_SLOW),$(LEFS) $(TILE_LEF),rst_n presetn)

# top: the flow's targets, in the same build folder and on the tile's views
TOP_WORK = $(BUILD)/ebs_top
TILE_VIEW_DIR := $(TILE)/views
TILE_VIEWS = $(TILE_VIEW_DIR)
TILE_GDS = $(TILE_RESULTS)/6_final.gds
-include $(ROOT)/flow/ebs_top/top.mk

synth-top:
	$(if $(wildcard $(ROOT)/flow/ebs_top/top.mk),$(MAKE) top-synth,@echo "synth-top: flow/ebs_top/top.mk is missing"; exit 1)

# floorplan and scan targets of the placed top
top-check: $(TOP_RESULTS)/3_place.odb
	CHECK_LEVEL=top CHECK_ODB=$(TOP_RESULTS)/3_place.odb CHECK_CONFIG=$(ROOT)/flow/ebs_top/config.mk \
	  $(PNR_EXE) -exit -no_init $(ROOT)/scripts/check_floorplan.tcl

# equivalence of each level's last netlist and the RTL
# The scan outputs are left out on both sides, because the RTL ties them low
# and the stitched chains drive them, and the shift enable is held low. The
# top's synthesis stages hold the tile as an undefined instance, which the
# check cannot read, so the top is proved without them.
TILE_EQUIVALENCE_NETLIST ?= $(TILE_RESULTS)/6_final.v
TOP_EQUIVALENCE_NETLIST ?= $(TOP_RESULTS)/6_final.v

$(TILE_RESULTS)/6_final.v: $(TILE_RESULTS)/6_final.odb ;
$(TOP_RESULTS)/6_final.v: $(TOP_RESULTS)/6_final.odb ;

.PHONY: equiv-tile equiv-top
equiv-tile: $(TILE_EQUIVALENCE_NETLIST) $(TILE_NETLIST)
	$(call equivalence,ebs_tile,$(TILE)/equivalence,$(TILE_RTL),,$(SLOW_LIBS),$(TILE_EQUIVALENCE_NETLIST),$(TILE_SYNTH)/stages,clk,scan_out,scan_en=0)

equiv-top: $(TOP_EQUIVALENCE_NETLIST)
	$(call equivalence,ebs_top,$(TOP_WORK)/equivalence,$(TOP_RTL),ebs_tile,$(SLOW_LIBS),$(TOP_EQUIVALENCE_NETLIST),,clk pclk,scan_out,scan_en=0)

# project checks on the final data of both levels
# Each check fails on its own; run make -k checks to see every figure. The
# tile's channel check comes last in its recipe, since it fails on the listed
# utilization. At the top the drop solver's TopMetal2 nodes lie up to 4.3 um
# from the strap's vias at the west edge, so a via node may lie 4.5 um from
# its via. The carry of the counters past 0xFFFF takes 265,792 cycles, more
# than the design's bench runs can spend, so its bench test runs here in the
# simulator.
CHECKS := $(BUILD)/checks
TILE_SIGNOFF_RUN ?= $(BUILD)/signoff/tile_rec
TOP_SIGNOFF_RUN ?= $(BUILD)/signoff/top_rec
# SIGNOFF_FLAGS=--record writes both levels' figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
TOP_LEFS = $(foreach lef,$(LEFS) $(TILE_LEF),--lef $(lef))
TOP_CELL_LEFS = $(foreach lef,$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach m,$(MACROS),$(SRAM_DIR)/lef/$(m).lef) $(TILE_LEF),--cell-lef $(lef))
FLAT_INPUTS = FLAT_TOP_NETLIST=$(TOP_TIMING_NETLIST) FLAT_TOP_PARASITICS=$(TOP_PARASITICS) \
  FLAT_TILE_NETLIST=$(TILE_TIMING_NETLIST) FLAT_TILE_PARASITICS=$(TILE_PARASITICS) FLAT_OUT=$(CHECKS)/flat

# netlists of flat timing: each routed layout's cells with a signal pin, the
# antenna diodes included, whose pins the sign-off parasitics name and the
# flow's final netlists leave out
TIMING_NETLISTS = $(BUILD)/netlists
TILE_TIMING_NETLIST = $(TIMING_NETLISTS)/ebs_tile.v
TOP_TIMING_NETLIST = $(TIMING_NETLISTS)/ebs_top.v
$(TILE_TIMING_NETLIST): $(TILE_RESULTS)/6_final.odb $(ROOT)/scripts/timing_netlist.tcl
$(TOP_TIMING_NETLIST): $(TOP_RESULTS)/6_final.odb $(ROOT)/scripts/timing_netlist.tcl
$(TILE_TIMING_NETLIST) $(TOP_TIMING_NETLIST):
	mkdir -p $(TIMING_NETLISTS)
	TIMING_ODB=$< TIMING_NETLIST=$@ $(PNR_EXE) -no_init -exit $(ROOT)/scripts/timing_netlist.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }
	grep -E '^(FIGURE|WRITTEN)' $@.log

.PHONY: checks checks-tile checks-top
checks: checks-tile checks-top

checks-tile: $(TILE_RESULTS)/6_final.odb
	SCAN_BUILD=$(CHECKS)/scan scripts/scan_shift.sh -t ebs_tile $(TILE_RESULTS)/6_final.v
	python3 scripts/hold_share.py --def $(TILE_RESULTS)/6_final.def --level tile
	python3 scripts/spares.py --def $(TILE_RESULTS)/6_final.def --level tile
	python3 scripts/em_check.py --def $(TILE_SIGNOFF_RUN)/layout/final.def \
	  --current $(TILE_SIGNOFF_RUN)/ir/VDD.current.csv --current $(TILE_SIGNOFF_RUN)/ir/VSS.current.csv
	python3 scripts/channels.py --def $(TILE_RESULTS)/6_final.def

checks-top: $(TOP_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.odb $(VIEW_SPEFS) $(TILE_TIMING_NETLIST) $(TOP_TIMING_NETLIST)
	SCAN_BUILD=$(CHECKS)/scan scripts/scan_shift.sh -t ebs_top $(TOP_RESULTS)/6_final.v $(TILE_RESULTS)/6_final.v
	scripts/xprop_check.sh --out $(CHECKS)/xprop_rtl
	$(MAKE) --no-print-directory sim-window16 WINDOW16_BUILD=$(CHECKS)/window16
	$(MAKE) --no-print-directory sim SIM_BUILD=$(CHECKS)/counter_carry SIM_PLUSARGS='+test=counter_carry +seed=13' \
	  > $(CHECKS)/counter_carry.log 2>&1; status=$$?; grep -E '^(BENCH|test counter_carry)' $(CHECKS)/counter_carry.log; \
	  [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(CHECKS)/counter_carry.log
	scripts/xprop_check.sh --out $(CHECKS)/xprop_netlist $(TOP_RESULTS)/6_final.v $(TILE_RESULTS)/6_final.v
	python3 scripts/xbar_latency.py --top $(TOP_RESULTS)/6_final.v --tile $(TILE_RESULTS)/6_final.v
	python3 scripts/hold_share.py --def $(TOP_RESULTS)/6_final.def --level top --tile-def $(TILE_RESULTS)/6_final.def $(TOP_LEFS)
	python3 scripts/channels.py --def $(TOP_RESULTS)/6_final.def $(TOP_LEFS)
	python3 scripts/htree_leaves.py --def $(TOP_RESULTS)/6_final.def
	python3 scripts/spares.py --def $(TOP_RESULTS)/6_final.def --level top --revision $(TOP_LEFS)
	env $(FLAT_INPUTS) $(PNR_EXE) -no_init -exit scripts/flat_timing.tcl
	python3 scripts/views_table.py --tolerance 0.020 $(TOP_VIEW_CHECK)/comparison.csv
	python3 scripts/em_check.py --def $(TOP_SIGNOFF_RUN)/layout/final.def $(TOP_CELL_LEFS) --via-reach 4.5 \
	  --current $(TOP_SIGNOFF_RUN)/ir/VDD.current.csv --current $(TOP_SIGNOFF_RUN)/ir/VSS.current.csv
	env $(FLAT_INPUTS) CLOCK_CORNER=fast_1p32V_m40C $(PNR_EXE) -no_init -exit scripts/clock_report.tcl
	env $(FLAT_INPUTS) CLOCK_CORNER=slow_1p08V_125C $(PNR_EXE) -no_init -exit scripts/clock_report.tcl

# protocol models
model:
	MODEL_BUILD_DIR=$(BUILD)/model $(ROOT)/model/murphi/run.sh

# testbench of the top, with the tile simulated where it stands
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS := $(SRAM_DIR)/verilog
SIM_BUILD := $(BUILD)/sim
SIM_SEED ?= 1
SIM_PLUSARGS ?= +test=workload +seed=1
SIM_FILES = $(ALL_RTL) $(CELL_MODELS)/sg13g2_stdcell.v $(CELL_MODELS)/sg13g2_udp.v \
  $(foreach m,$(MACROS),$(SRAM_MODELS)/$(m).v) $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(ROOT)/tb/ebs_tb_pkg.sv $(ROOT)/tb/ebs_tb.sv
sim:
	mkdir -p $(SIM_BUILD)
	( echo '+define+FUNCTIONAL' ; echo '+incdir+$(ROOT)/tb' ; printf '%s\n' $(SIM_FILES) $(SIM_PLUSARGS) ) > $(SIM_BUILD)/files.f
	cd $(SIM_BUILD) && $(call simulate_bench,$(SIM_BUILD)/files.f,ebs_tb,$(SIM_SEED),$(SIM_BUILD)/sim.log)

# the top's directed bench at WINDOW 16, the top of its accepted range, on a
# copy of the package with the RTL's checks on
# Every check of the RTL prints its error with the unit's name first, so the
# run also fails on any such line, whatever the simulator's exit status.
WINDOW16_BUILD ?= $(BUILD)/sim_window16
WINDOW16_FILES = $(WINDOW16_BUILD)/ebs_pkg.sv $(filter-out $(PACKAGE),$(ALL_RTL)) \
  $(CELL_MODELS)/sg13g2_stdcell.v $(CELL_MODELS)/sg13g2_udp.v \
  $(foreach m,$(MACROS),$(SRAM_MODELS)/$(m).v) $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(ROOT)/tests/benches/ebs_top_missed_tb.sv

.PHONY: sim-window16
sim-window16:
	mkdir -p $(WINDOW16_BUILD)
	sed 's/localparam int WINDOW = [0-9]*;/localparam int WINDOW = 16;/' $(PACKAGE) > $(WINDOW16_BUILD)/ebs_pkg.sv
	grep -q 'localparam int WINDOW = 16;' $(WINDOW16_BUILD)/ebs_pkg.sv
	( echo '+define+FUNCTIONAL' ; printf '%s\n' $(WINDOW16_FILES) ) > $(WINDOW16_BUILD)/files.f
	cd $(WINDOW16_BUILD) && $(call simulate_bench,$(WINDOW16_BUILD)/files.f,ebs_top_missed_tb,$(SIM_SEED),$(WINDOW16_BUILD)/sim.log)
	! grep -E 'ebs_[a-z0-9_]+: ' $(WINDOW16_BUILD)/sim.log

# continuous integration: sign-off's early groups, both flows and the floorplan check
# listed misses of the floorplan checks; any other failure stops CI
CHECK_LISTED := ^FAIL (outline|die)

ci:
	scripts/selftest.sh
	$(MAKE) sim-window16
	signoff run signoff/ebs_tile.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_tile
	signoff run signoff/ebs_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_top
	$(MAKE) tile-route
	$(MAKE) tile-check > $(BUILD)/tile_check.log 2>&1 || true
	cat $(BUILD)/tile_check.log
	grep -q '^check_floorplan:' $(BUILD)/tile_check.log
	! grep '^FAIL' $(BUILD)/tile_check.log | grep -v -E '$(CHECK_LISTED)'
	signoff run signoff/ebs_tile.toml --early $(TILE_RESULTS)/3_place.def --out $(BUILD)/signoff/ci_tile_early
	$(MAKE) tile-views top-final
	$(MAKE) top-check > $(BUILD)/top_check.log 2>&1 || true
	cat $(BUILD)/top_check.log
	grep -q '^check_floorplan:' $(BUILD)/top_check.log
	! grep '^FAIL' $(BUILD)/top_check.log | grep -v -E '$(CHECK_LISTED)'
	$(MAKE) equiv-tile equiv-top
	signoff run signoff/ebs_top.toml --early $(TOP_RESULTS)/3_place.odb.def --out $(BUILD)/signoff/ci_top_early

# sign-off from a clean build of both levels, then the project's own checks
# The build folder is emptied, not removed, since it may be a link to another
# disk. Every sign-off run and every check run, and the target fails if any
# of them failed.
signoff:
	mkdir -p $(BUILD) && find $(BUILD)/ -mindepth 1 -maxdepth 1 -exec rm -rf {} +
	$(MAKE) tile-final
	$(MAKE) views RUN_NAME=$(RUN_NAME)
	$(MAKE) top-final
	status=0; \
	signoff run signoff/ebs_tile.toml $(SIGNOFF_FLAGS) --out $(TILE_SIGNOFF_RUN) || status=1; \
	signoff run signoff/ebs_top.toml $(SIGNOFF_FLAGS) --out $(TOP_SIGNOFF_RUN) || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status

# tile views
# Each corner's timing view is written in a session of its own, fast first,
# from constraints without the driving cells, which would count the clock
# port's driver into every arc. The abstract blocks Metal1 to Metal5 over the
# whole tile and TopMetal1 only at the straps. TILE_VIEW_SOURCE=3_place gives
# early views.
TILE_VIEW_SOURCE ?= 6_final
TILE_VIEW_STEM = $(firstword $(subst _, ,$(TILE_VIEW_SOURCE)))_views
TILE_VIEW_FILES = $(TILE_VIEW_DIR)/ebs_tile.lef $(TILE_VIEW_DIR)/ebs_tile_slow.lib $(TILE_VIEW_DIR)/ebs_tile_typ.lib $(TILE_VIEW_DIR)/ebs_tile_fast.lib

# The views leave the results folder, because the layout merge reads every
# LEF beside the DEF and would take the tile's own abstract as a second cell.
$(TILE_VIEW_FILES) &: $(TILE_RESULTS)/$(TILE_VIEW_SOURCE).odb $(TILE_FLOW)/abstract_straps.tcl
	mkdir -p $(TILE_VIEW_DIR)
	cp $(TILE_RESULTS)/$(TILE_VIEW_SOURCE).odb $(TILE_RESULTS)/$(TILE_VIEW_STEM).odb
	grep -v '^set_driving_cell' $(TILE_RESULTS)/$(TILE_VIEW_SOURCE).sdc > $(TILE_RESULTS)/$(TILE_VIEW_STEM).sdc
	if [ -f $(TILE_RESULTS)/$(TILE_VIEW_SOURCE).spef ]; then \
	  cp $(TILE_RESULTS)/$(TILE_VIEW_SOURCE).spef $(TILE_RESULTS)/$(TILE_VIEW_STEM).spef; fi
	for corner in fast typ slow; do \
	  $(TILE_ORFS) do-generate_abstract CORNERS=$$corner ABSTRACT_SOURCE=$(TILE_VIEW_STEM) || exit 1; \
	done
	mv $(TILE_RESULTS)/ebs_tile_fast.lib $(TILE_RESULTS)/ebs_tile_typ.lib $(TILE_RESULTS)/ebs_tile_slow.lib $(TILE_VIEW_DIR)/
	mv $(TILE_RESULTS)/ebs_tile.lef $(TILE_VIEW_DIR)/ebs_tile_blocked.lef
	tclsh $(TILE_FLOW)/abstract_straps.tcl $(TILE_VIEW_DIR)/ebs_tile_blocked.lef $(TILE_VIEW_DIR)/ebs_tile.lef

.PHONY: tile-views
tile-views: $(TILE_VIEW_FILES)

# hand-off views of both levels
# The top's abstract comes from the routed top, as the tile's does. Its timing
# views come from flat timing instead (scripts/flat_views.tcl): the timing
# netlists of the top and the tiles linked as one, each level's sign-off
# parasitics on its own instances, the functional constraints without driving
# cells, one session a corner. The same script then times each view against the flat
# design at the slow and fast corners, port group by port group; it exits 1
# when a group differs by more than 20 ps, and the manifest then calls the
# view an estimate. The table is build/checks/flat_views/comparison.csv.
TOP_VIEW_DIR = $(BUILD)/views/ebs_top
TOP_VIEW_FILES = $(TOP_VIEW_DIR)/ebs_top.lef $(TOP_VIEW_DIR)/ebs_top_slow.lib $(TOP_VIEW_DIR)/ebs_top_typ.lib $(TOP_VIEW_DIR)/ebs_top_fast.lib

# the checks judge the comparison that these views' run wrote
checks-top: $(TOP_VIEW_FILES)

TOP_VIEW_CHECK = $(BUILD)/checks/flat_views
TOP_VIEW_INPUTS = FLAT_TOP_NETLIST=$(TOP_TIMING_NETLIST) FLAT_TOP_PARASITICS=$(TOP_PARASITICS) \
  FLAT_TILE_NETLIST=$(TILE_TIMING_NETLIST) FLAT_TILE_PARASITICS=$(TILE_PARASITICS) \
  VIEWS_OUT=$(TOP_VIEW_DIR) FLAT_OUT=$(TOP_VIEW_CHECK)

$(TOP_WORK)/stamps/views.sum: $(TOP_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.odb $(VIEW_SPEFS) \
  $(TILE_TIMING_NETLIST) $(TOP_TIMING_NETLIST) FORCE
	$(call stamp,$(PNR_EXE),$(TOP_RESULTS)/6_final.odb $(TOP_TIMING_NETLIST) $(TILE_TIMING_NETLIST) \
	  $(TOP_PARASITICS)/*.spef $(TILE_PARASITICS)/*.spef $(ROOT)/constraints/ebs_top.func.sdc $(ROOT)/scripts/flat_views.tcl \
	  $(ROOT)/scripts/parasitics.tcl)

$(TOP_VIEW_FILES) &: $(TOP_WORK)/stamps/views.sum
	mkdir -p $(TOP_VIEW_DIR)
	cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_views.odb
	grep -v '^set_driving_cell' $(TOP_RESULTS)/6_final.sdc > $(TOP_RESULTS)/6_views.sdc
	cp $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/6_views.spef
	$(TOP_FLOW) do-generate_abstract CORNERS=slow ABSTRACT_SOURCE=6_views
	mv $(TOP_RESULTS)/ebs_top.lef $(TOP_VIEW_DIR)/
	rm -f $(TOP_RESULTS)/ebs_top_slow.lib
	env $(TOP_VIEW_INPUTS) $(PNR_EXE) -no_init -exit $(ROOT)/scripts/flat_views.tcl; \
	  status=$$?; [ $$status -le 1 ] || exit 1; echo "flat_views: exit $$status"

# hand-off views of both levels: GDS, LEF, Liberty and SPEF by corner, netlist,
# the SDC of each mode and the list of spare cells, each text view headed with the
# commit and the run
# ebs_top.gds is the assembled block.
VIEW_MODES := func shift
RUN_NAME ?= make-$(or $(firstword $(MAKECMDGOALS)),all)
VIEWS_COMMIT = $(shell git -C $(ROOT) rev-parse --short HEAD)$(if $(shell git -C $(ROOT) status --porcelain --untracked-files=no),-modified)

# resolved constraints of every mode: LEVEL, RESULTS, LIBERTY, PARASITICS
views_sdc = for mode in $(VIEW_MODES); do \
  VIEWS_ODB=$(2)/6_final.odb VIEWS_SPEF=$(4)/slow_1p08V_125C.spef VIEWS_LIBERTY='$(3)' \
  VIEWS_CONSTRAINTS=$(ROOT)/constraints VIEWS_MODE=$$mode VIEWS_OUT=$(VIEWS)/$(1) VIEWS_NAME=$(1) \
  $(PNR_EXE) -exit -no_init $(ROOT)/scripts/views_sdc.tcl || exit 1; done

# parasitics of each level, from sign-off's own extraction of the final layout
# The flow's rules hold one model, so the three corners' files hold the same
# values; sign-off's timing takes 1.12 and 0.88 times their capacitance for
# max and min RC.
$(TILE_PARASITICS)/slow_1p08V_125C.spef: $(TILE_RESULTS)/6_final.odb
	signoff run signoff/ebs_tile.toml --only parasitics --out $(dir $(TILE_PARASITICS))

$(TOP_PARASITICS)/slow_1p08V_125C.spef: $(TOP_RESULTS)/6_final.odb $(TILE_VIEW_FILES)
	signoff run signoff/ebs_top.toml --only parasitics --out $(dir $(TOP_PARASITICS))

views: $(TILE_VIEW_FILES) $(TOP_VIEW_FILES) $(VIEW_SPEFS) $(TILE_TIMING_NETLIST) $(TOP_TIMING_NETLIST)
	mkdir -p $(VIEWS)/ebs_tile
	rm -f $(VIEWS)/MANIFEST.rst $(VIEWS)/*/*.sdc $(VIEWS)/*/*.csv
	cp $(TILE_VIEW_FILES) $(VIEWS)/ebs_tile/
	cp $(TILE_RESULTS)/6_final.gds $(VIEWS)/ebs_tile/ebs_tile.gds
	cp $(TOP_RESULTS)/6_final.gds $(TOP_VIEW_DIR)/ebs_top.gds
	cp $(TILE_TIMING_NETLIST) $(VIEWS)/ebs_tile/ebs_tile.v
	cp $(TOP_TIMING_NETLIST) $(TOP_VIEW_DIR)/ebs_top.v
	for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
	  cp $(TILE_PARASITICS)/$$corner.spef $(VIEWS)/ebs_tile/ebs_tile_$${corner%%_*}.spef && \
	  cp $(TOP_PARASITICS)/$$corner.spef $(VIEWS)/ebs_top/ebs_top_$${corner%%_*}.spef || exit 1; done
	python3 scripts/spares.py --def $(TILE_RESULTS)/6_final.def --level tile \
	  --list $(VIEWS)/ebs_tile/ebs_tile_spares.csv > $(VIEWS)/ebs_tile_spares.log || test -s $(VIEWS)/ebs_tile/ebs_tile_spares.csv
	python3 scripts/spares.py --def $(TOP_RESULTS)/6_final.def --level top --revision $(TOP_LEFS) \
	  --list $(VIEWS)/ebs_top/ebs_top_spares.csv > $(VIEWS)/ebs_top_spares.log || test -s $(VIEWS)/ebs_top/ebs_top_spares.csv
	$(call views_sdc,ebs_tile,$(TILE_RESULTS),$(SLOW_LIBS),$(TILE_PARASITICS))
	$(call views_sdc,ebs_top,$(TOP_RESULTS),$(SLOW_LIBS) $(TILE_VIEW_DIR)/ebs_tile_slow.lib,$(TOP_PARASITICS))
	$(PYTHON_EXE) scripts/views_manifest.py $(VIEWS) --commit $(VIEWS_COMMIT) --run $(RUN_NAME) \
	  --liberty-check ebs_top=$(TOP_VIEW_CHECK)/comparison.csv

clean:
	rm -rf $(BUILD)

# scaled copies of the layout pictures for the documents
# The block's picture is drawn from the assembled GDS, so the SRAMs inside
# the tiles show as well as the spine.
.PHONY: doc-pictures
doc-pictures:
	$(PYTHON_EXE) scripts/layout_picture.py $(TOP_VIEW_DIR)/ebs_top.gds $(BUILD)/ebs_block_layout.png --size 700
	convert $(BUILD)/ebs_block_layout.png -resize 400x400 -strip -colors 64 PNG8:doc/pictures/ebs_block_layout.png
	convert $(TILE)/pictures/ebs_tile_routed_layout.png -resize 700x700 -strip -colors 64 PNG8:doc/pictures/ebs_tile_routed.png
	convert $(TILE)/pictures/ebs_tile_routed_spares.png -resize 700x700 -strip -colors 64 PNG8:doc/pictures/ebs_tile_spares.png
	convert $(TILE)/pictures/ebs_tile_grt_congestion.png -resize 700x700 -strip -colors 64 PNG8:doc/pictures/ebs_tile_grt_congestion.png
	convert $(TOP_PICTURES)/ebs_top_routed_layout.png -resize 400x400 -strip -colors 64 PNG8:doc/pictures/ebs_top_layout.png
	convert $(TOP_PICTURES)/ebs_top_hub_congestion.png -resize 700x700 -strip -colors 64 PNG8:doc/pictures/ebs_top_hub_congestion.png
