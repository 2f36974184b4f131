# synthesis: gatesyn runs tools/synth.tcl, which takes its settings from the environment
SYNTHESIS_EXE ?= $(shell command -v gatesyn)
SYNTHESIS_THREADS ?= 8

# synthesize TOP, OUT, FILES, SDC, BLACKBOXES, LIBS, LEFS, RESETS
synthesize = SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_FILES='$(3)' SYNTH_SDC='$(4)' \
  SYNTH_BLACKBOXES='$(5)' SYNTH_LIBS='$(6)' SYNTH_LEFS='$(7)' SYNTH_RESETS='$(8)' \
  SYNTH_INCLUDE='$(ROOT)/rtl' SYNTH_SDC_DIR=/opt/signoff SYNTH_THREADS=$(SYNTHESIS_THREADS) \
  $(SYNTHESIS_EXE) --run-record $(2)/run.json $(ROOT)/tools/synth.tcl

# the lines of a synthesis log that give cells, area, slack and the self-check
synthesis_summary = grep -E 'FLOW-040|PROOF-001' $(1)

# reference for the equivalence check: TOP, OUT, FILES, BLACKBOXES, LIBS, REMOVED_PORTS
reference = $(SYNTHESIS_EXE) ref --top $(1) -o $(2) --findings $(2).findings \
  $(foreach lib,$(5),--lib $(lib)) $(foreach box,$(4),--blackbox $(box)) \
  $(foreach port,$(6),--remove-port $(port)) --ignore-assertions -I $(ROOT)/rtl $(3)

# place and route: laypnr takes OpenROAD's command line and the stock flow's scripts
PNR_EXE ?= $(shell command -v laypnr)
# Placement, the tree and routing repeat exactly only at one thread count, so it is fixed here and in
# each stage's content stamp.
FLOW_THREADS := 8
# The H-tree's leaf nets end on register clock pins, so their layers are set per net, by the router's
# own command.
export HTREE_LAYERS_TCL := $(ROOT)/tools/htree_layers.tcl

# simulation: poppy, four-state; sim FILELIST, TOP, SEED
SIMULATOR_EXE ?= $(shell command -v poppy)
simulate = $(SIMULATOR_EXE) sim -f $(1) --top $(2) --seed $(3)
# a bench run in the simulator, which exits 0 after BENCH FAIL: the run fails
# unless its last line is BENCH PASS and no line says BENCH FAIL; simulate_bench
# FILELIST, TOP, SEED, LOG
simulate_bench = $(ROOT)/tools/bench_run.sh $(4) $(call simulate,$(1),$(2),$(3))
simulate_random_start = $(SIMULATOR_EXE) sim -f $(1) --top $(2) --seed $(3) --two-state=random:$(3) --two-state-module $(4)

# equivalence: eqcheck on a job file that tools/equivalence.sh writes
EQUIVALENCE_EXE ?= $(shell command -v eqcheck)
EQUIVALENCE_THREADS ?= 4
EQUIVALENCE_BUDGET ?= 1800

# prove a netlist equal to the RTL: TOP, FOLDER, FILES, BLACKBOXES, LIBS, NETLIST, STAGES, CLOCKS, SCAN_OUTPUTS, CONSTANTS
equivalence = rm -rf $(2) && mkdir -p $(2)/inputs && \
  ( $(call reference,$(1),$(2)/inputs/reference.v,$(3),$(4),$(5),$(9)) > $(2)/reference.log 2>&1 \
    || (tail -20 $(2)/reference.log; exit 1) ) && \
  EQUIV_TOP='$(1)' EQUIV_RUN='$(2)' EQUIV_NETLIST='$(6)' EQUIV_HINTS='$(7)' EQUIV_LIBS='$(5)' \
  EQUIV_CLOCKS='$(8)' EQUIV_REMOVED_PORTS='$(9)' EQUIV_CONSTANTS='$(10)' \
  EQUIV_THREADS=$(EQUIVALENCE_THREADS) EQUIV_BUDGET=$(EQUIVALENCE_BUDGET) EQUIVALENCE_EXE=$(EQUIVALENCE_EXE) \
  $(ROOT)/tools/equivalence.sh
