# Loviisa-KB build: synthesis, scan, floorplan and placement of each level

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

THREADS ?= 4
LANES ?= $(shell sed -n "s/.*localparam int LANES = \([0-9]*\);.*/\1/p" rtl/kb_pkg.sv)
BUILD := build

include tools/tools.mk

# ASAP7 views
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
NLDM := $(PLATFORM_DIR)/lib/NLDM
VT_LIST := RVT LVT SLVT
lib_files = $(foreach vt,$(VT_LIST),\
  $(NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
LIBS_SS := $(call lib_files,SS)
LIBS_FF := $(call lib_files,FF)
LIBS_TT := $(call lib_files,TT)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

# The platform's weakest cells stay out, and so do flops and latches without
# a scan twin. Synthesis also leaves the scan flops, which the floorplan swaps in.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
SYNTH_DONT_USE := $(DONT_USE) SDF*

export PLATFORM_DIR LIBS_SS LIBS_FF LIBS_TT TECH_LEF CELL_LEFS DONT_USE THREADS

# Levels; each design file lists its own RTL
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
kb_tile_RTL := $(call design_files,kb_tile)
kb_tile_SDC := constraints/kb_tile.func.sdc
kb_tile_VIEW_SDC := constraints/kb_tile.func.sdc
kb_tile_SYNTH_PARAMETERS := LANES=$(LANES)

# The top holds the placed tiles by their abstract; synthesis sees kb_tile as
# a black box
kb_top_RTL := $(call design_files,kb_top)
kb_top_SDC := constraints/kb_top.func.sdc
kb_top_VIEW_SDC := constraints/kb_top.func.sdc
kb_top_MACROS := kb_tile
kb_top_BLOCK_VIEWS := $(addprefix $(BUILD)/kb_tile/abstract/kb_tile,.lef _slow.lib _fast.lib _typical.lib)

# $(call stamp,FILES,WORDS) rewrites the target only when the contents of
# FILES or the WORDS change, so that a stage reruns on content, not dates.
stamp = @mkdir -p $(@D); { sha256sum $(1); echo "$(2)"; } > $@.new; \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# $(call timed,LEVEL,STAGE,COMMAND) runs a stage into its log and notes its time
timed = @mkdir -p $(BUILD)/$(1)/logs; echo "$(1): $(2)"; start=$$SECONDS; \
  $(3) > $(BUILD)/$(1)/logs/$(2).log 2>&1 || { tail -n 40 $(BUILD)/$(1)/logs/$(2).log; exit 1; }; \
  echo "$(2) $$((SECONDS - start)) s" >> $(BUILD)/$(1)/logs/times.txt

layout_env = BLOCK=$(1) BUILD_DIR=$(BUILD)/$(1) FLOW_DIR=flow/$(1) SDC_FILE=$($(1)_SDC)

# Synthesis, floorplan with scan swap, placement with scan stitching, abstract
define level_rules
$(BUILD)/$(1)/synth.inputs: FORCE
	$$(call stamp,$$($(1)_RTL) $$($(1)_SDC) $$(SYNTH_SCRIPT),$$(SYNTH) $$(LANES) $$(LIBS_SS) $$(SYNTH_DONT_USE) $$(SYNTH_EFFORT))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.inputs
	$$(call timed,$(1),synth,$$(call synth_env,$(1),$(BUILD)/$(1)/synth,$$($(1)_SYNTH_PARAMETERS)) $$(SYNTH_RUN))
	cp $(BUILD)/$(1)/synth/synth.v $$@

$(BUILD)/$(1)/floorplan.inputs: $(BUILD)/$(1)/synth.v $$($(1)_BLOCK_VIEWS) FORCE
	$$(call stamp,$$< $$($(1)_BLOCK_VIEWS) $$($(1)_SDC) flow/lib/common.tcl flow/lib/floorplan.tcl flow/lib/scan.tcl flow/lib/pins.tcl flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl flow/$(1)/grid.tcl $$(wildcard flow/pins/*.pins) scripts/bumps.tcl,$$(PNR) $$(DONT_USE))

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.inputs
	$$(call timed,$(1),floorplan,$$(call layout_env,$(1)) $$(PNR_RUN) flow/lib/floorplan.tcl)

$(BUILD)/$(1)/place.inputs: $(BUILD)/$(1)/floorplan.odb FORCE
	$$(call stamp,$$< $$($(1)_BLOCK_VIEWS) $$($(1)_SDC) flow/lib/common.tcl flow/lib/place.tcl flow/lib/scan.tcl flow/lib/report.tcl $$(PNR_HOOKS)/place_reports.tcl flow/$(1)/setup.tcl,$$(PNR) $$(DONT_USE))

$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/place.inputs
	$$(call timed,$(1),place,$$(call layout_env,$(1)) $$(PNR_RUN) flow/lib/place.tcl)

$(BUILD)/$(1)/abstract.inputs: $(BUILD)/$(1)/final.odb FORCE
	$$(call stamp,$$< $$($(1)_VIEW_SDC) flow/lib/common.tcl flow/lib/abstract.tcl flow/$(1)/setup.tcl flow/$(1)/abstract.tcl,$$(PNR))

$(BUILD)/$(1)/abstract/$(1).lef: $(BUILD)/$(1)/abstract.inputs
	$$(call timed,$(1),abstract_tt,$$(call layout_env,$(1)) CORNER=TT VIEW_SDC=$$($(1)_VIEW_SDC) $$(PNR_RUN) flow/lib/abstract.tcl)
	$$(call timed,$(1),abstract_ff,$$(call layout_env,$(1)) CORNER=FF VIEW_SDC=$$($(1)_VIEW_SDC) $$(PNR_RUN) flow/lib/abstract.tcl)
	$$(call timed,$(1),abstract_ss,$$(call layout_env,$(1)) CORNER=SS VIEW_SDC=$$($(1)_VIEW_SDC) $$(PNR_RUN) flow/lib/abstract.tcl)

$(BUILD)/$(1)/reports/placed.png: $(BUILD)/$(1)/place.odb flow/lib/picture.tcl
	$$(call timed,$(1),picture,QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/$(1)/place.def PICTURE_LEFS="$$(filter %.lef,$$($(1)_BLOCK_VIEWS))" PICTURE_PNG=$$@ openroad -exit -no_init -no_splash flow/lib/picture.tcl)
endef

# $(call synth_env,LEVEL,FOLDER,PARAMETERS)
synth_env = SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_RTL="$($(1)_RTL)" SYNTH_SDC=$($(1)_SDC) \
  SYNTH_PARAMETERS="$(3)" SYNTH_BLACKBOXES="$($(1)_MACROS)" SYNTH_LIBS="$(LIBS_SS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS)" \
  SYNTH_DONT_USE="$(SYNTH_DONT_USE)"

$(eval $(call level_rules,kb_tile))
$(eval $(call level_rules,kb_top))

# The abstract rule writes every view of the tile
$(filter-out %.lef,$(kb_top_BLOCK_VIEWS)): $(BUILD)/kb_tile/abstract/kb_tile.lef

# Tile targets
.PHONY: tile-synth tile-floorplan tile-place tile-abstract tile-picture tile tile-counts
tile-synth: $(BUILD)/kb_tile/synth.v
tile-floorplan: $(BUILD)/kb_tile/floorplan.odb
tile-place: $(BUILD)/kb_tile/place.odb
tile-abstract: $(BUILD)/kb_tile/abstract/kb_tile.lef
tile-picture: $(BUILD)/kb_tile/reports/placed.png
tile: tile-abstract tile-picture

# Top targets; the top reads the tile's abstract, which make builds first
.PHONY: top-synth top-floorplan top-place top-picture top-abstract top
top-synth: $(BUILD)/kb_top/synth.v
top-floorplan: $(BUILD)/kb_top/floorplan.odb
top-place: $(BUILD)/kb_top/place.odb
top-picture: $(BUILD)/kb_top/reports/placed.png
top-abstract: $(BUILD)/kb_top/abstract/kb_top.lef
top: top-place top-picture

# Tile size against the lane count, one synthesis each
COUNT_LANES := 1 2 3
tile-counts: $(foreach lanes,$(COUNT_LANES),$(BUILD)/synth_kb_tile_lanes$(lanes)/synth.v)
	@mkdir -p $(BUILD)/synth_counts
	python3 scripts/cell_counts.py $(foreach lanes,$(COUNT_LANES),$(lanes)=$(BUILD)/synth_kb_tile_lanes$(lanes)/synth.v) \
	  | tee $(BUILD)/synth_counts/kb_tile.txt

$(BUILD)/synth_kb_tile_lanes%/synth.inputs: FORCE
	$(call stamp,$(kb_tile_RTL) $(kb_tile_SDC) $(SYNTH_SCRIPT),$(SYNTH) $* $(LIBS_SS) $(SYNTH_DONT_USE) $(SYNTH_EFFORT))

$(BUILD)/synth_kb_tile_lanes%/synth.v: $(BUILD)/synth_kb_tile_lanes%/synth.inputs
	$(call timed,synth_kb_tile_lanes$*,synth,$(call synth_env,kb_tile,$(@D),LANES=$*) $(SYNTH_RUN))

.PRECIOUS: $(BUILD)/synth_kb_tile_lanes%/synth.inputs
.PHONY: help clean-tile clean-top FORCE
FORCE:

clean-tile:
	rm -rf $(BUILD)/kb_tile/*.inputs $(BUILD)/kb_tile/*.odb $(BUILD)/kb_tile/*.def

clean-top:
	rm -rf $(BUILD)/kb_top/*.inputs $(BUILD)/kb_top/*.odb $(BUILD)/kb_top/*.def

help:
	@echo "make tile-synth      synthesize kb_tile (build/kb_tile/synth.v)"
	@echo "make tile-floorplan  die, pins, M6 bands, taps, grid and scan flops"
	@echo "make tile-place      placement with scan chains and placement reports"
	@echo "make tile-abstract   LEF and SS, TT and FF Liberty views of the routed tile"
	@echo "make tile-picture    picture of the placed tile"
	@echo "make tile            all of the above"
	@echo "make tile-counts     cell and flop counts at LANES = $(COUNT_LANES)"
	@echo "make top-synth       synthesize kb_top with kb_tile as a black box"
	@echo "make top-floorplan   die, tiles, pins, regions, taps, grid, bumps and scan flops"
	@echo "make top-place       placement with the top's own chains and placement reports"
	@echo "make top-picture     picture of the placed top"
	@echo "make top-abstract    LEF and SS, TT and FF Liberty views of the routed top, for the chip"
	@echo "make top             all of the above, after the tile's abstract"
	@echo "Variables: THREADS=$(THREADS) LANES=$(LANES); tools/README.rst names the tools"

# Clock tree, routing and final views of a level, after its placement. The
# final stage writes final.odb, final.def, final.v and final.spef; the GDS
# merge and the picture read final.def.
CELL_GDS := $(foreach tag,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
route_stage_files = flow/lib/common.tcl flow/lib/report.tcl flow/lib/clock_report.tcl flow/lib/regions.tcl \
  flow/$(1)/setup.tcl flow/$(1)/clock.tcl $(wildcard flow/$(1)/clock_tree.tcl flow/$(1)/clock_balance.tcl)

define route_rules
$(BUILD)/$(1)/cts.inputs: $(BUILD)/$(1)/place.odb FORCE
	$$(call stamp,$$< $$($(1)_BLOCK_VIEWS) $$($(1)_SDC) $$(call route_stage_files,$(1)) flow/lib/cts.tcl $$(PNR_HOOKS)/cts_reports.tcl,$$(PNR) $$(DONT_USE))

$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/cts.inputs
	$$(call timed,$(1),cts,$$(call layout_env,$(1)) $$(PNR_RUN) flow/lib/cts.tcl)

$(BUILD)/$(1)/route.inputs: $(BUILD)/$(1)/cts.odb FORCE
	$$(call stamp,$$< $$($(1)_BLOCK_VIEWS) $$($(1)_SDC) $$(call route_stage_files,$(1)) flow/lib/route.tcl $$(PNR_HOOKS)/routed_repair.tcl,$$(PNR) $$(DONT_USE))

$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/route.inputs
	$$(call timed,$(1),route,$$(call layout_env,$(1)) $$(PNR_RUN) flow/lib/route.tcl)

$(BUILD)/$(1)/final.inputs: $(BUILD)/$(1)/route.odb FORCE
	$$(call stamp,$$< $$($(1)_BLOCK_VIEWS) $$($(1)_SDC) $$(call route_stage_files,$(1)) flow/lib/final.tcl $$(PNR_HOOKS)/route_reports.tcl,$$(PNR))

$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/final.inputs
	$$(call timed,$(1),final,$$(call layout_env,$(1)) $$(PNR_RUN) flow/lib/final.tcl)

# KLayout finds the .lyt's LEF files from the DEF's folder, so both paths are
# resolved past the build link.
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb $$($(1)_BLOCK_GDS)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD)/$(1)/final.lyt --reference-dir $$(realpath $(BUILD)/$(1)) \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $$(filter %.lef,$$($(1)_BLOCK_VIEWS))
	$$(call timed,$(1),gds,klayout -zz -rd design_name=$(1) -rd in_def=$$(realpath $(BUILD)/$(1)/final.def) \
	  -rd in_files="$(CELL_GDS) $$($(1)_BLOCK_GDS)" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(BUILD)/$(1)/final.lyt -rd out_file=$$@ -r $(FLOW_HOME)/util/def2stream.py)

$(BUILD)/$(1)/reports/routed.png: $(BUILD)/$(1)/final.odb flow/lib/picture.tcl
	$$(call timed,$(1),routed_picture,QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/$(1)/final.def PICTURE_LEFS="$$(filter %.lef,$$($(1)_BLOCK_VIEWS))" PICTURE_PNG=$$@ openroad -exit -no_init -no_splash flow/lib/picture.tcl)
endef

$(eval $(call route_rules,kb_tile))

.PHONY: tile-cts tile-route tile-final tile-gds tile-routed-picture help-route
tile-cts: $(BUILD)/kb_tile/cts.odb
tile-route: $(BUILD)/kb_tile/route.odb
tile-final: $(BUILD)/kb_tile/final.odb
tile-gds: $(BUILD)/kb_tile/final.gds
tile-routed-picture: $(BUILD)/kb_tile/reports/routed.png
tile: tile-gds tile-routed-picture

# The top merges the routed tile's GDS into its own
kb_top_BLOCK_GDS := $(BUILD)/kb_tile/final.gds
$(eval $(call route_rules,kb_top))

.PHONY: top-cts top-route top-final top-gds top-routed-picture
top-cts: $(BUILD)/kb_top/cts.odb
top-route: $(BUILD)/kb_top/route.odb
top-final: $(BUILD)/kb_top/final.odb
top-gds: $(BUILD)/kb_top/final.gds
top-routed-picture: $(BUILD)/kb_top/reports/routed.png
top: top-gds top-routed-picture

help: help-route
help-route:
	@echo "make tile-cts        clock tree, port budgets on it, setup and hold repair"
	@echo "make tile-route      global route, repair on its wires, detailed route"
	@echo "make tile-final      fillers, router check, final views, extraction and routed reports"
	@echo "make tile-gds        GDS of the routed tile (build/kb_tile/final.gds)"
	@echo "make tile-routed-picture  picture of the routed tile"
	@echo "make top-cts         clock trunk, leaf trees and tile clock pins, setup and hold repair"
	@echo "make top-route       global route, repair on its wires, detailed route"
	@echo "make top-final       fillers, router check, final views, extraction and routed reports"
	@echo "make top-gds         GDS of the routed top with the tile's GDS merged (build/kb_top/final.gds)"
	@echo "make top-routed-picture  picture of the routed top"

# Equivalence: the last netlist of each level against its RTL, with scan held off.
# The top keeps its hardened tiles boxed on both sides.
include tools/equiv/equiv.mk

SCAN_HOLD := scan_en=0
SCAN_OUTPUTS := scan_out

kb_tile_LAST_STAGE := $(BUILD)/kb_tile/final.odb
kb_tile_LAST_NETLIST := $(BUILD)/kb_tile/final.v
kb_tile_CLOCKS := clk

kb_top_LAST_STAGE := $(BUILD)/kb_top/final.odb
kb_top_LAST_NETLIST := $(BUILD)/kb_top/final.v
kb_top_CLOCKS := clk reg_clk

.PHONY: tile-equiv top-equiv help-equiv
tile-equiv: $(BUILD)/kb_tile/synth.v $(kb_tile_LAST_STAGE)
	$(call equiv_run,kb_tile)

top-equiv: $(BUILD)/kb_top/synth.v $(kb_top_LAST_STAGE)
	$(call equiv_run,kb_top)

help: help-equiv
help-equiv:
	@echo "make tile-equiv      prove the placed tile equal to its RTL (build/equiv_kb_tile)"
	@echo "make top-equiv       prove the placed top equal to its RTL, tiles boxed (build/equiv_kb_top)"

# Landing checks: floorplan and scan targets of each placed level, the
# project's own checks on bad inputs, and the whole continuous integration run
CHECK_LEFS = $(TECH_LEF) $(CELL_LEFS)
floorplan_check = BLOCK=$(1) DEF=$(if $(3),$(3),$(BUILD)/$(1)/place.def) LEFS="$(CHECK_LEFS) $(2)" \
  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

.PHONY: tile-check-floorplan top-check-floorplan selftest ci help-checks
tile-check-floorplan: $(BUILD)/kb_tile/place.odb
	$(call floorplan_check,kb_tile,)

top-check-floorplan: $(BUILD)/kb_top/place.odb
	$(call floorplan_check,kb_top,$(BUILD)/kb_tile/abstract/kb_tile.lef)

selftest: $(BUILD)/kb_tile/place.odb $(BUILD)/kb_top/place.odb
	bash tests/cases/run_bad_inputs.sh

ci:
	bash scripts/ci.sh

help: help-checks
help-checks:
	@echo "make tile-check-floorplan, top-check-floorplan  floorplan and scan targets of a placed level"
	@echo "make selftest        the project's own checks on bad inputs, each must fail"
	@echo "make ci              everything that continuous integration runs"

# The project's own simulations: four-state reset run of the top's RTL, and scan
# shift of each level's last netlist. tools/sim/sim.mk holds the simulator's commands.
include tools/sim/sim.mk

SIMS := $(BUILD)/sims
SIM_CELLS := $(SIMS)/cells/asap7_cells.v

FOURSTATE_DIR ?= $(SIMS)/fourstate
FOURSTATE_RTL ?= $(kb_top_RTL)
FOURSTATE_BENCH := tests/fourstate/kb_fourstate_tb.sv

SHIFT_DIR ?= $(SIMS)
kb_tile_SHIFT_NETLIST ?= $(kb_tile_LAST_NETLIST)
kb_top_SHIFT_NETLIST ?= $(kb_top_LAST_NETLIST)
kb_top_SHIFT_BLOCKS ?= $(kb_tile_LAST_NETLIST)
kb_tile_SHIFT_CHAINS ?= --chains $(BUILD)/kb_tile/scan_chains.txt
kb_top_SHIFT_CHAINS ?= --chains $(BUILD)/kb_top/scan_chains.txt --tile-chains $(BUILD)/kb_tile/scan_chains.txt

$(SIM_CELLS): tests/cells/make_cells.py
	python3 tests/cells/make_cells.py $(PLATFORM_DIR)/verilog/stdcell $@

# $(call sim_judge,DIR,NAME,TOP,FILES,JUDGE) runs one simulation in DIR, notes
# its time, and passes only if the simulator and the JUDGE command both do
sim_judge = @echo "$(2)"; $(call sim_files,$(1)/files.f,$(SIM_CELLS),$(4)); \
  start=$$SECONDS; $(call sim_run,$(1)/files.f,$(3),$(1)/sim.log); status=$$?; \
  echo "$(2): $$((SECONDS - start)) s, simulator exit $$status" | tee $(1)/time.txt; \
  if [ $$status -ne 0 ]; then tail -n 25 $(1)/sim.log; echo "$(2): FAIL, the simulator exited $$status"; exit 1; fi; \
  $(5)

# A level's netlist runs with the netlists of its hardened blocks
define scan_shift_rule
$(1)_SHIFT_OUT = $(SHIFT_DIR)/scan_$(1)
$(1)-scan-shift: $$($(1)_SHIFT_NETLIST) $$($(1)_SHIFT_BLOCKS) $$(filter %.txt,$$($(1)_SHIFT_CHAINS)) $$(SIM_CELLS)
	@mkdir -p $$($(1)_SHIFT_OUT)
	python3 tests/scan_shift/make_bench.py --top $(1) --netlist $$($(1)_SHIFT_NETLIST) \
	  $$($(1)_SHIFT_CHAINS) --out $$($(1)_SHIFT_OUT)
	$$(call sim_judge,$$($(1)_SHIFT_OUT),$(1): scan shift,kb_scan_shift_tb,$$($(1)_SHIFT_BLOCKS) $$($(1)_SHIFT_NETLIST) $$($(1)_SHIFT_OUT)/scan_shift_tb.sv,\
	  python3 tests/scan_shift/check_shift.py $$($(1)_SHIFT_OUT)/sim.log $$($(1)_SHIFT_OUT)/expected.txt $$($(1)_SHIFT_OUT)/report.txt)
endef

$(eval $(call scan_shift_rule,kb_tile))
$(eval $(call scan_shift_rule,kb_top))

.PHONY: fourstate tile-scan-shift top-scan-shift kb_tile-scan-shift kb_top-scan-shift help-sims
fourstate: $(FOURSTATE_RTL) $(FOURSTATE_BENCH) $(SIM_CELLS)
	@mkdir -p $(FOURSTATE_DIR)
	$(call sim_judge,$(FOURSTATE_DIR),kb_top: four-state reset run,kb_fourstate_tb,$(FOURSTATE_RTL) $(FOURSTATE_BENCH),\
	  grep -E '^FOURSTATE' $(FOURSTATE_DIR)/sim.log | tail -n 8; grep -q '^FOURSTATE PASS' $(FOURSTATE_DIR)/sim.log)

tile-scan-shift: kb_tile-scan-shift
top-scan-shift: kb_top-scan-shift

help: help-sims
help-sims:
	@echo "make fourstate       RTL of kb_top from X through both resets: control outputs known (build/sims/fourstate)"
	@echo "make tile-scan-shift shift a sequence through every chain of the tile's last netlist (build/sims/scan_kb_tile)"
	@echo "make top-scan-shift  the same at the top, with the tile's netlist in each tile (build/sims/scan_kb_top)"

# Peak workload on the final netlists: the bench's workload run, unchanged, on
# the top's netlist with the tile's netlist in all eight tiles and the cell
# models, four-state from X. The bench connects the top by name, so a port
# that the netlist lacks or sizes differently stops the build; it holds
# scan_en at 0. The judge takes its bounds from the top's goals.
WORKLOAD_DIR ?= $(SIMS)/workload
WORKLOAD_TOP_NETLIST ?= $(kb_top_LAST_NETLIST)
WORKLOAD_TILE_NETLIST ?= $(kb_tile_LAST_NETLIST)
WORKLOAD_SOURCES ?= .
WORKLOAD_FILES = $(WORKLOAD_SOURCES)/rtl/kb_pkg.sv $(WORKLOAD_TILE_NETLIST) $(WORKLOAD_TOP_NETLIST) \
  $(WORKLOAD_SOURCES)/model/kb_model_pkg.sv $(WORKLOAD_SOURCES)/tb/kb_tb.sv
WORKLOAD_LIMITS := signoff/kb_top.limits.toml
WORKLOAD_SECONDS ?= 300

.PHONY: workload-netlist help-workload
workload-netlist: $(WORKLOAD_FILES) $(WORKLOAD_LIMITS) $(SIM_CELLS) tests/workload/check_figures.py
	@mkdir -p $(WORKLOAD_DIR)
	@rm -f $(WORKLOAD_DIR)/sim.log $(WORKLOAD_DIR)/time.txt $(WORKLOAD_DIR)/report.txt
	@echo "kb_top: workload on the final netlists"
	@$(call sim_files,$(WORKLOAD_DIR)/files.f,$(SIM_CELLS),$(WORKLOAD_FILES))
	@start=$$SECONDS; \
	  $(call sim_run_bounded,$(WORKLOAD_DIR)/files.f,kb_tb,$(WORKLOAD_DIR)/sim.log,$(WORKLOAD_SECONDS),+test=workload); \
	  status=$$?; \
	  echo "kb_top: workload: $$((SECONDS - start)) s, simulator exit $$status" | tee $(WORKLOAD_DIR)/time.txt; \
	  if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then echo "kb_top: workload: FAIL, no end within $(WORKLOAD_SECONDS) s"; exit 1; fi; \
	  if [ $$status -ne 0 ]; then tail -n 25 $(WORKLOAD_DIR)/sim.log; echo "kb_top: workload: FAIL, the simulator exited $$status"; exit 1; fi
	python3 tests/workload/check_figures.py $(WORKLOAD_DIR)/sim.log $(WORKLOAD_LIMITS) $(WORKLOAD_DIR)/report.txt

help: help-workload
help-workload:
	@echo "make workload-netlist  the bench's peak workload on the final netlists of top and tiles (build/sims/workload)"

# Flat timing: the top's last netlist with the tile's routed netlist in every
# tile instance and each level's parasitics, one timer session for each mode
# and corner, the modes of a corner side by side
FLAT ?= $(BUILD)/flat
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
FLAT_TOP_NETLIST ?= $(kb_top_LAST_NETLIST)
FLAT_TOP_SPEF ?= $(FLAT_TOP_NETLIST:.v=.spef)
FLAT_TILE_NETLIST ?= $(kb_tile_LAST_NETLIST)
FLAT_TILE_SPEF ?= $(FLAT_TILE_NETLIST:.v=.spef)
FLAT_THREADS := $(shell echo $$(( $(THREADS) > 1 ? $(THREADS) / 2 : 1 )))
flat_env = FLAT_DIR=$(FLAT) FLAT_MODES="$(FLAT_MODES)" FLAT_CORNERS="$(FLAT_CORNERS)" \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) FLAT_CLOCK=clk FLAT_TREE_SINKS=200 \
  FLAT_LEFS="$(TIMER_LEFS)"

.PHONY: flat-timing help-flat
flat-timing: $(FLAT_TOP_NETLIST) $(FLAT_TILE_NETLIST) $(FLAT_TILE_SPEF) scripts/flat_timing.tcl
	@mkdir -p $(FLAT)
	@rm -f $(FLAT)/*.tsv $(FLAT)/*.log $(FLAT)/times.txt $(FLAT)/report.txt $(FLAT)/summary.json
	@for corner in $(FLAT_CORNERS); do \
	  echo "flat timing: $$corner, modes $(FLAT_MODES)"; start=$$SECONDS; \
	  for mode in $(FLAT_MODES); do \
	    $(flat_env) FLAT_STEP=session FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	      $(TIMER_RUN) $(FLAT_THREADS) scripts/flat_timing.tcl > $(FLAT)/$${mode}_$$corner.log 2>&1 & \
	  done; \
	  wait; echo "$$corner: $$((SECONDS - start)) s" | tee -a $(FLAT)/times.txt; \
	done
	@$(flat_env) FLAT_STEP=report tclsh scripts/flat_timing.tcl

# Static IR drop of each rail at each tile instance, from the whole sign-off
# runs of both levels
IR_TILE_RUN ?= $(BUILD)/signoff/kb_tile
IR_TOP_RUN ?= $(BUILD)/signoff/kb_top

IR_CHECK ?= $(BUILD)/ir_check

# The slow corner's runs take power and drop at SS, so they get their own
# folder and skip the layout tool's solve, which is at the typical supply:
#   make ir-report IR_TILE_RUN=$(BUILD)/signoff/kb_tile_ss \
#     IR_TOP_RUN=$(BUILD)/signoff/kb_top_ss IR_OUT=$(BUILD)/ir_ss IR_ROUTER_OUT=
# (revision 1.1: make r1_1-ir-report-ss)
IR_OUT ?= $(BUILD)/ir
IR_ROUTER_OUT ?= $(BUILD)/ir_router

.PHONY: ir-report ir-check
ir-report:
	python3 scripts/ir_report.py --tile $(IR_TILE_RUN) --top $(IR_TOP_RUN) --out $(IR_OUT)
	$(if $(IR_ROUTER_OUT),python3 scripts/ir_report.py --tile $(IR_TILE_RUN) --top $(IR_TOP_RUN) --top-solved $(IR_CHECK) --out $(IR_ROUTER_OUT))

# Bump map of the top for the documents: picture and V/G table. It reads the
# built files without making them, so that a picture never starts a layout run.
BUMP_MAP_BUMPS ?= $(BUILD)/kb_top/bumps.csv
BUMP_MAP_DEF ?= $(BUILD)/kb_top/final.def
BUMP_MAP_LEF ?= $(BUILD)/kb_tile/abstract/kb_tile.lef
BUMP_MAP_TABLE ?= $(BUILD)/bump_map/kb_top_bumps.rst

.PHONY: bump-map
bump-map:
	python3 scripts/bump_map.py --bumps $(BUMP_MAP_BUMPS) --sources signoff/kb_top.bumps.toml --def $(BUMP_MAP_DEF) \
	  --lef $(BUMP_MAP_LEF) --png doc/images/kb_top_bumps.png --table $(BUMP_MAP_TABLE)

# Stand-in for the sign-off's drop check of the top while it is pending: the
# same powers, feed points and layer resistances, solved by the layout tool,
# which spreads each tile's current along its supply pins. The supply is the
# typical corner's, where the sign-off takes power; the feed point's side is
# the M9 strap's width (flow/kb_top/grid.tcl).
IR_DB ?= $(BUILD)/kb_top/final.odb
IR_VOLTS ?= 0.70
IR_FEED_UM ?= 1.6
ir-check:
	python3 scripts/ir_check.py prepare --top-run $(IR_TOP_RUN) --tile-run $(IR_TILE_RUN) \
	  --bumps signoff/kb_top.bumps.toml --rc $(PLATFORM_DIR)/setRC.tcl --tech-lef $(TECH_LEF) \
	  --volts $(IR_VOLTS) --feed-um $(IR_FEED_UM) --out $(IR_CHECK)
	rm -f $(IR_CHECK)/*.voltage.csv
	for net in VDD VSS; do \
	  IR_DB=$(IR_DB) IR_DIR=$(IR_CHECK) IR_NET=$$net IR_VOLTS=$(IR_VOLTS) \
	    $(PNR_RUN) scripts/ir_check.tcl > $(IR_CHECK)/$$net.log 2>&1 || { tail -n 20 $(IR_CHECK)/$$net.log; exit 1; }; \
	done
	python3 scripts/ir_check.py judge --dir $(IR_CHECK) --limits signoff/kb_top.limits.toml --loads $(IR_TOP_RUN)

help: help-flat
help-flat:
	@echo "make flat-timing     time the top flat with every tile copy, each mode at SS and FF (build/flat)"
	@echo "make ir-report       IR drop of each rail at each tile instance, top and tile added, at 1.25 x power (build/ir, build/ir_router)"
	@echo "make bump-map        picture of the top's bumps over the die and tiles (doc/images/kb_top_bumps.png) and its V/G table"
	@echo "make ir-check        the top's IR drop by the layout tool's solver, the stand-in for the pending sign-off item (build/ir_check)"

# The README's layout picture, a reduced copy of the routed top's picture
.PHONY: doc-pictures
doc-pictures: $(BUILD)/kb_top/reports/routed.png
	convert $< -resize 480x doc/images/kb_top_routed.png

# Sign-off of both levels from the built layouts, then the project's own
# checks of what the sign-off command does not measure. The tile's run goes
# beside the top's flow and the project's checks of the built layouts, since
# the top's layout needs only the tile's views. The top's run reads the
# tile's run, so it starts after it, and the drop checks read both runs.
# The whole took about seven hours in sequence (runs r15 and r20).
SIGNOFF_CORES ?= 8

# The top's faults check exports the layout once for each fault, one for each
# core given, at about 5.3 GB apiece; at 8 cores a 48 GB machine ran out of
# memory there (run r19), at 4 it peaked at 41.9 GB (run r20).
SIGNOFF_TOP_CORES ?= 4
SIGNOFF_FLAGS ?=
SIGNOFF_MEMORY := $(BUILD)/signoff/make_signoff.txt
.PHONY: signoff signoff-tile signoff-top signoff-layout-checks signoff-steps
signoff-tile: $(BUILD)/kb_tile/final.gds
	signoff run signoff/kb_tile.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# Reads the tile's whole run in build/signoff/kb_tile
signoff-top: $(BUILD)/kb_top/final.gds
	signoff run signoff/kb_top.toml -j $(SIGNOFF_TOP_CORES) $(SIGNOFF_FLAGS)

signoff-layout-checks: $(BUILD)/kb_top/final.gds $(BUILD)/kb_top/reports/routed.png
	$(MAKE) flat-timing fourstate tile-scan-shift top-scan-shift tile-check-floorplan top-check-floorplan workload-netlist
	python3 scripts/check_slack.py kb_tile kb_top

signoff-steps:
	$(MAKE) $(BUILD)/kb_tile/final.gds $(BUILD)/kb_tile/abstract/kb_tile.lef $(BUILD)/kb_tile/reports/routed.png
	$(MAKE) -j 2 signoff-tile signoff-layout-checks
	$(MAKE) signoff-top
	$(MAKE) ir-check ir-report

# Release 1.0's sign-off, as its release run r23 ran it
signoff-1.0:
	scripts/watch_memory.sh $(SIGNOFF_MEMORY) $(MAKE) signoff-steps

# make signoff signs off revision 1.1: both levels of release 1.0 are built as
# the ECOs' start, the ECOs applied, and the sign-off command and the
# project's own checks run on revision 1.1, in the order of release 1.0's
signoff:
	scripts/watch_memory.sh $(SIGNOFF_MEMORY) $(MAKE) signoff-r1_1-steps

help: help-signoff
help-signoff:
	@echo "make signoff         revision 1.1: release 1.0 built, the ECOs applied, the sign-off command at each level"
	@echo "                     and the project's own checks; make signoff-1.0 runs release 1.0's"
	@echo "                     wall time and peak memory in build/signoff/make_signoff.txt (SIGNOFF_FLAGS=--record)"
	@echo "make doc-pictures    the README's layout picture from the routed top"

# Hand-off views of both levels, gathered in one folder with a manifest. The
# layouts come from each level's build folder and the parasitics from its
# whole sign-off run; either can be a copy, which make then does not rebuild.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_CHECKS ?= $(HANDOFF)_checks
HANDOFF_TILE_DIR ?= $(BUILD)/kb_tile
HANDOFF_TOP_DIR ?= $(BUILD)/kb_top
HANDOFF_TILE_RUN ?= $(BUILD)/signoff/kb_tile
HANDOFF_TOP_RUN ?= $(BUILD)/signoff/kb_top
HANDOFF_BUMPS ?= $(HANDOFF_TOP_DIR)/bumps.csv
# Other build folders that a handed-off file may come from, such as the
# release's top for the bumps that an ECO keeps
HANDOFF_EXTRA_RUNS ?=
HANDOFF_MODES := func shift
HANDOFF_SCRIPTS := scripts/handoff_sdc.tcl scripts/grid_table.tcl scripts/handoff_manifest.py

# Sign-off corners and the names of their views
HANDOFF_CORNERS := SS=slow TT=typical FF=fast

# Both sides of a NAME=VALUE word
handoff_before = $(firstword $(subst =, ,$(1)))
handoff_after = $(lastword $(subst =, ,$(1)))

# $(call handoff_views,LEVEL,FOLDER,RUN) lists a level's copies, each as
# FILE=SOURCE with FILE in the hand-off
handoff_views = $(1)/$(1).odb=$(2)/final.odb $(1)/$(1).def=$(2)/final.def $(1)/$(1).gds=$(2)/final.gds \
  $(1)/$(1).v=$(2)/final.v $(1)/$(1).lef=$(2)/abstract/$(1).lef \
  $(foreach pair,$(HANDOFF_CORNERS),$(1)/$(1)_$(call handoff_after,$(pair)).lib=$(2)/abstract/$(1)_$(call handoff_after,$(pair)).lib \
    $(1)/$(1)_$(call handoff_after,$(pair)).spef=$(3)/parasitics/$(call handoff_before,$(pair)).spef)

HANDOFF_COPIES := $(call handoff_views,kb_tile,$(HANDOFF_TILE_DIR),$(HANDOFF_TILE_RUN)) \
  $(call handoff_views,kb_top,$(HANDOFF_TOP_DIR),$(HANDOFF_TOP_RUN)) \
  kb_top/bumps.csv=$(HANDOFF_BUMPS) kb_top/kb_top.bumps.toml=signoff/kb_top.bumps.toml \
  kb_tile/kb_tile.scan_chains.txt=$(HANDOFF_TILE_DIR)/scan_chains.txt \
  kb_top/kb_top.scan_chains.txt=$(HANDOFF_TOP_DIR)/scan_chains.txt \
  pins/parser_side.pins=flow/pins/parser_side.pins pins/tcam_side.pins=flow/pins/tcam_side.pins

# $(call handoff_session,LOG,COMMAND) runs one layout session into its log
handoff_session = $(2) > $(1) 2>&1 || { tail -n 20 $(1); exit 1; }

# $(call handoff_level,LEVEL,FOLDER) writes each mode's constraints, in one
# session for each corner as at sign-off, and the grid table of one level
# from its final database
handoff_level = for mode in $(HANDOFF_MODES); do \
    for pair in $(HANDOFF_CORNERS); do \
      corner=$${pair%=*}; role=$${pair/*=}; name=$(1).$$mode.$$role; \
      echo "$(1): $$mode constraints at $$corner"; \
      $(call handoff_session,$(HANDOFF_CHECKS)/$$name.write.log,SDC_STEP=write SDC_CORNER=$$corner SDC_ROLE=$$role \
        SDC_DB=$(2)/final.odb SDC_IN=constraints/$(1).$$mode.sdc SDC_VIEWS=$(HANDOFF) SDC_OUT=$(HANDOFF)/$(1)/$$name.sdc \
        SDC_FIGURES=$(HANDOFF_CHECKS)/$$name.written.tsv $(PNR_RUN) scripts/handoff_sdc.tcl); \
    done; \
  done; \
  echo "$(1): grid table"; \
  $(call handoff_session,$(HANDOFF_CHECKS)/$(1).grid.log,GRID_DB=$(2)/final.odb \
    GRID_TABLE=$(HANDOFF)/$(1)/$(1).grid.txt $(PNR_RUN) scripts/grid_table.tcl)

# Each hand-off SDC read in a session with only the hand-off's files and the
# kit's Liberty of its corner must give the same constraint checks and slacks
# as the project's SDC gave when it was written at that corner
handoff_check = for level in kb_tile kb_top; do \
    for mode in $(HANDOFF_MODES); do \
      for pair in $(HANDOFF_CORNERS); do \
        corner=$${pair%=*}; role=$${pair/*=}; name=$$level.$$mode.$$role; \
        log=$(HANDOFF_CHECKS)/$$name.read.log; \
        $(call handoff_session,$$log,SDC_STEP=check SDC_CORNER=$$corner SDC_ROLE=$$role \
          SDC_DB=$(HANDOFF)/$$level/$$level.odb SDC_IN=$(HANDOFF)/$$level/$$name.sdc SDC_VIEWS=$(HANDOFF) \
          SDC_FIGURES=$(HANDOFF_CHECKS)/$$name.read.tsv SDC_REFERENCE=$(HANDOFF_CHECKS)/$$name.written.tsv \
          $(PNR_RUN) scripts/handoff_sdc.tcl); \
        tail -n 3 $$log; \
      done; \
    done; \
  done

# $(call handoff_written,LEVEL,FOLDER,RUN) names the files that a level's
# sessions wrote, for the manifest
handoff_written = $(foreach mode,$(HANDOFF_MODES),$(foreach pair,$(HANDOFF_CORNERS), \
    --written $(1)/$(1).$(mode).$(call handoff_after,$(pair)).sdc scripts/handoff_sdc.tcl $(2)/final.odb \
      constraints/$(1).$(mode).sdc $(3)/parasitics/$(call handoff_before,$(pair)).spef)) \
  --written $(1)/$(1).grid.txt scripts/grid_table.tcl $(2)/final.odb

.PHONY: handoff handoff-check
handoff: $(foreach pair,$(HANDOFF_COPIES),$(call handoff_after,$(pair))) $(HANDOFF_SCRIPTS)
	rm -rf $(HANDOFF) $(HANDOFF_CHECKS)
	mkdir -p $(HANDOFF)/kb_tile $(HANDOFF)/kb_top $(HANDOFF)/pins $(HANDOFF_CHECKS)
	$(foreach pair,$(HANDOFF_COPIES),cp $(call handoff_after,$(pair)) $(HANDOFF)/$(call handoff_before,$(pair));)
	@$(call handoff_level,kb_tile,$(HANDOFF_TILE_DIR))
	@$(call handoff_level,kb_top,$(HANDOFF_TOP_DIR))
	@$(handoff_check)
	python3 scripts/handoff_manifest.py --handoff $(HANDOFF) \
	  --run $(HANDOFF_TILE_DIR) --run $(HANDOFF_TOP_DIR) --run $(HANDOFF_TILE_RUN) --run $(HANDOFF_TOP_RUN) \
	  $(foreach run,$(HANDOFF_EXTRA_RUNS),--run $(run)) \
	  $(foreach pair,$(HANDOFF_COPIES),--copied $(call handoff_before,$(pair)) $(call handoff_after,$(pair))) \
	  $(call handoff_written,kb_tile,$(HANDOFF_TILE_DIR),$(HANDOFF_TILE_RUN)) \
	  $(call handoff_written,kb_top,$(HANDOFF_TOP_DIR),$(HANDOFF_TOP_RUN)) \
	  --signed $(HANDOFF_TILE_RUN) kb_tile/kb_tile.def kb_tile/kb_tile.gds \
	  --signed $(HANDOFF_TOP_RUN) kb_top/kb_top.def kb_top/kb_top.gds kb_tile/kb_tile.gds kb_tile/kb_tile.lef \
	    $(foreach pair,$(HANDOFF_CORNERS),kb_tile/kb_tile_$(call handoff_after,$(pair)).lib)
	ls -l $(HANDOFF)/*

handoff-check:
	@$(handoff_check)

help: help-handoff
help-handoff:
	@echo "make handoff         each level's database, GDS, LEF, Liberty, netlist, SPEF, resolved SDC and grid table,"
	@echo "                     the top's bumps and the pin orders, with a manifest (build/handoff/MANIFEST.txt)"
	@echo "make handoff-check   read each hand-off SDC, one corner a session, with only the hand-off's files"

# Revision 1.1 (parity error location) is an ECO on the release 1.0
# databases. The released rtl/, model/ and tb/ stay as they are, and the
# patches in eco/ are applied to a copy of them in build/r1_1/src, which the
# revision's design files name. The four-state bench, which reads the ID,
# is copied and patched with them.
R11 := $(BUILD)/r1_1
R11_SRC := $(R11)/src
R11_PATCHES := $(sort $(wildcard eco/*.patch))

$(R11)/src.inputs: FORCE
	$(call stamp,$(wildcard rtl/*.sv model/*.sv tb/*.sv tests/fourstate/*.sv) $(R11_PATCHES),r1_1)

# The copy is patched beside the old one and each file replaced whole, so
# that a run that reads the sources meanwhile never finds one missing.
$(R11_SRC)/applied: $(R11)/src.inputs
	rm -rf $(R11)/src.new
	mkdir -p $(R11)/src.new/tests $(R11_SRC)
	cp -r rtl model tb $(R11)/src.new/
	cp -r tests/fourstate $(R11)/src.new/tests/
	for patch in $(R11_PATCHES); do patch -p1 -s -d $(R11)/src.new < $$patch || exit 1; done
	rsync -a --checksum --delete $(R11)/src.new/ $(R11_SRC)/
	rm -rf $(R11)/src.new
	touch $@

.PHONY: r1_1-sources
r1_1-sources: $(R11_SRC)/applied

help: help-r1_1
help-r1_1:
	@echo "make r1_1-sources    revision 1.1 sources: release 1.0's rtl, model and tb with eco/*.patch (build/r1_1/src)"

# Synthesis of the patched RTL, with the release's script and settings. Its
# netlist is what the ECO copies the changed logic from, and what the
# revision's equivalence checks take as the synthesized design.
r1_1_rtl = $(addprefix $(R11_SRC)/,$($(1)_RTL))

define r1_1_synth_rules
$(R11)/$(1)/synth.inputs: $(R11_SRC)/applied FORCE
	$$(call stamp,$$(call r1_1_rtl,$(1)) $$($(1)_SDC) $$(SYNTH_SCRIPT),$$(SYNTH) $$(LANES) $$(LIBS_SS) $$(SYNTH_DONT_USE) $$(SYNTH_EFFORT))

$(R11)/$(1)/synth.v: $(R11)/$(1)/synth.inputs
	$$(call timed,r1_1/$(1),synth,SYNTH_TOP=$(1) SYNTH_OUT=$(R11)/$(1)/synth SYNTH_RTL="$$(call r1_1_rtl,$(1))" \
	  SYNTH_SDC=$$($(1)_SDC) SYNTH_PARAMETERS="$$($(1)_SYNTH_PARAMETERS)" SYNTH_BLACKBOXES="$$($(1)_MACROS)" \
	  SYNTH_LIBS="$$(LIBS_SS)" SYNTH_LEFS="$$(TECH_LEF) $$(CELL_LEFS)" SYNTH_DONT_USE="$$(SYNTH_DONT_USE)" $$(SYNTH_RUN))
	cp $(R11)/$(1)/synth/synth.v $$@
endef

$(eval $(call r1_1_synth_rules,kb_tile))
$(eval $(call r1_1_synth_rules,kb_top))

.PHONY: r1_1-synth
r1_1-synth: $(R11)/kb_tile/synth.v $(R11)/kb_top/synth.v

# The ECO of each level starts from the level's released routed database.
# The patch is worked out from both revisions' synthesis and the released
# routed netlist, and the layout step applies it. Registers whose next state
# the RTL patch changes without reading an added register are named here.
kb_tile_ECO_CHANGED := u_regs.cfg_rdata*
kb_top_ECO_CHANGED := u_core_regs.read_data[4]*
kb_tile_R11_BLOCK_VIEWS :=
kb_top_R11_BLOCK_VIEWS := $(addprefix $(R11)/kb_tile/abstract/kb_tile,.lef _slow.lib _fast.lib _typical.lib)
kb_top_R11_BLOCK_GDS := $(R11)/kb_tile/final.gds
ECO_STAGE_FILES = scripts/eco_patch.py flow/lib/eco.tcl flow/lib/eco_report.tcl flow/$(1)/eco.tcl flow/lib/common.tcl flow/lib/report.tcl \
  flow/lib/clock_report.tcl flow/lib/scan.tcl flow/$(1)/setup.tcl flow/$(1)/clock.tcl \
  $(PNR_HOOKS)/eco_repair_design.tcl $(PNR_HOOKS)/eco_repair.tcl $(PNR_HOOKS)/eco_routed_repair.tcl

define r1_1_eco_rules
$(R11)/$(1)/eco.inputs: $(R11)/$(1)/synth.v $(BUILD)/$(1)/final.odb $$($(1)_R11_BLOCK_VIEWS) FORCE
	$$(call stamp,$(R11)/$(1)/synth.v $(BUILD)/$(1)/synth.v $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/scan_chains.txt \
	  $$($(1)_R11_BLOCK_VIEWS) $$($(1)_SDC) $$(call ECO_STAGE_FILES,$(1)),$$(PNR) $$(DONT_USE) $$($(1)_ECO_CHANGED))

$(R11)/$(1)/final.odb: $(R11)/$(1)/eco.inputs
	python3 scripts/eco_patch.py --old $(BUILD)/$(1)/synth.v --new $(R11)/$(1)/synth.v --routed $(BUILD)/$(1)/final.v \
	  $$(addprefix --changed ,$$($(1)_ECO_CHANGED)) --out $(R11)/$(1)/eco_patch.tcl | tee $(R11)/$(1)/eco_patch.log
	$$(call timed,r1_1/$(1),eco,BLOCK=$(1) BUILD_DIR=$(R11)/$(1) FLOW_DIR=flow/$(1) SDC_FILE=$$($(1)_SDC) \
	  ECO_START=$(BUILD)/$(1)/final.odb ECO_PATCH=$(R11)/$(1)/eco_patch.tcl ECO_CHAINS=$(BUILD)/$(1)/scan_chains.txt \
	  $$(PNR_RUN) flow/$(1)/eco.tcl)
	$$(call timed,r1_1/$(1),eco_report,BLOCK=$(1) BUILD_DIR=$(R11)/$(1) FLOW_DIR=flow/$(1) SDC_FILE=$$($(1)_SDC) \
	  $$(PNR_RUN) flow/lib/eco_report.tcl)

$(R11)/$(1)/abstract/$(1).lef: $(R11)/$(1)/final.odb flow/lib/abstract.tcl flow/$(1)/abstract.tcl
	$$(call timed,r1_1/$(1),abstract_tt,BLOCK=$(1) BUILD_DIR=$(R11)/$(1) FLOW_DIR=flow/$(1) CORNER=TT VIEW_SDC=$$($(1)_VIEW_SDC) $$(PNR_RUN) flow/lib/abstract.tcl)
	$$(call timed,r1_1/$(1),abstract_ff,BLOCK=$(1) BUILD_DIR=$(R11)/$(1) FLOW_DIR=flow/$(1) CORNER=FF VIEW_SDC=$$($(1)_VIEW_SDC) $$(PNR_RUN) flow/lib/abstract.tcl)
	$$(call timed,r1_1/$(1),abstract_ss,BLOCK=$(1) BUILD_DIR=$(R11)/$(1) FLOW_DIR=flow/$(1) CORNER=SS VIEW_SDC=$$($(1)_VIEW_SDC) $$(PNR_RUN) flow/lib/abstract.tcl)

$(R11)/$(1)/final.gds: $(R11)/$(1)/final.odb $$($(1)_R11_BLOCK_GDS)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(R11)/$(1)/final.lyt --reference-dir $$(realpath $(R11)/$(1)) \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $$(filter %.lef,$$($(1)_R11_BLOCK_VIEWS))
	$$(call timed,r1_1/$(1),gds,klayout -zz -rd design_name=$(1) -rd in_def=$$(realpath $(R11)/$(1)/final.def) \
	  -rd in_files="$(CELL_GDS) $$($(1)_R11_BLOCK_GDS)" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(R11)/$(1)/final.lyt -rd out_file=$$@ -r $(FLOW_HOME)/util/def2stream.py)

$(R11)/$(1)/reports/routed.png: $(R11)/$(1)/final.odb flow/lib/picture.tcl
	$$(call timed,r1_1/$(1),routed_picture,QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(R11)/$(1)/final.def \
	  PICTURE_LEFS="$$(filter %.lef,$$($(1)_R11_BLOCK_VIEWS))" PICTURE_PNG=$$@ openroad -exit -no_init -no_splash flow/lib/picture.tcl)
endef

$(eval $(call r1_1_eco_rules,kb_tile))
$(eval $(call r1_1_eco_rules,kb_top))
$(R11)/kb_tile/abstract/kb_tile_slow.lib $(R11)/kb_tile/abstract/kb_tile_fast.lib $(R11)/kb_tile/abstract/kb_tile_typical.lib: $(R11)/kb_tile/abstract/kb_tile.lef
$(R11)/kb_top/abstract/kb_top_slow.lib $(R11)/kb_top/abstract/kb_top_fast.lib $(R11)/kb_top/abstract/kb_top_typical.lib: $(R11)/kb_top/abstract/kb_top.lef

.PHONY: r1_1-tile r1_1-top r1_1
r1_1-tile: $(R11)/kb_tile/final.gds $(R11)/kb_tile/abstract/kb_tile.lef
r1_1-top: $(R11)/kb_top/final.gds
r1_1: r1_1-tile r1_1-top

help: help-r1_1-eco
help-r1_1-eco:
	@echo "make r1_1-tile       the tile's ECO from its released database, its views and GDS (build/r1_1/kb_tile)"
	@echo "make r1_1-top        the top's ECO on the revision 1.1 tile views, with the tile's GDS merged (build/r1_1/kb_top)"

# Equivalence of each level's ECO netlist with the patched RTL
.PHONY: r1_1-tile-equiv r1_1-top-equiv
r1_1-tile-equiv: $(R11)/kb_tile/final.odb
	$(call equiv_run_at,kb_tile,$(R11)/equiv_kb_tile,$(call r1_1_rtl,kb_tile),$(R11)/kb_tile/final.v,$(R11)/kb_tile/synth/stages)

r1_1-top-equiv: $(R11)/kb_top/final.odb
	$(call equiv_run_at,kb_top,$(R11)/equiv_kb_top,$(call r1_1_rtl,kb_top),$(R11)/kb_top/final.v,$(R11)/kb_top/synth/stages)

# The project's own checks on revision 1.1: flat timing, scan shift through
# every chain, four-state reset run, floorplan and scan targets, the peak
# workload on the final netlists, and slack against the pending list, each
# on the ECO's netlists, chains and layouts
R11_TILE := $(R11)/kb_tile
R11_TOP := $(R11)/kb_top

.PHONY: r1_1-flat-timing r1_1-fourstate r1_1-scan-shift r1_1-check-floorplan r1_1-workload r1_1-slack r1_1-own-checks
r1_1-flat-timing: $(R11_TOP)/final.odb $(R11_TILE)/final.odb
	$(MAKE) flat-timing FLAT=$(R11)/flat FLAT_TOP_NETLIST=$(R11_TOP)/final.v FLAT_TILE_NETLIST=$(R11_TILE)/final.v

r1_1-fourstate: $(R11_SRC)/applied
	$(MAKE) fourstate FOURSTATE_DIR=$(R11)/sims/fourstate FOURSTATE_RTL="$(call r1_1_rtl,kb_top)" \
	  FOURSTATE_BENCH=$(R11_SRC)/tests/fourstate/kb_fourstate_tb.sv

r1_1-scan-shift: $(R11_TOP)/final.odb $(R11_TILE)/final.odb
	$(MAKE) tile-scan-shift top-scan-shift SHIFT_DIR=$(R11)/sims \
	  kb_tile_SHIFT_NETLIST=$(R11_TILE)/final.v kb_top_SHIFT_NETLIST=$(R11_TOP)/final.v kb_top_SHIFT_BLOCKS=$(R11_TILE)/final.v \
	  kb_tile_SHIFT_CHAINS="--chains $(R11_TILE)/scan_chains.txt" \
	  kb_top_SHIFT_CHAINS="--chains $(R11_TOP)/scan_chains.txt --tile-chains $(R11_TILE)/scan_chains.txt"

r1_1-check-floorplan: $(R11_TOP)/final.odb $(R11_TILE)/final.odb
	$(call floorplan_check,kb_tile,,$(R11_TILE)/final.def)
	$(call floorplan_check,kb_top,$(R11_TILE)/abstract/kb_tile.lef,$(R11_TOP)/final.def)

r1_1-workload: $(R11_TOP)/final.odb $(R11_TILE)/final.odb $(R11_SRC)/applied
	$(MAKE) workload-netlist WORKLOAD_DIR=$(R11)/sims/workload WORKLOAD_SOURCES=$(R11_SRC) \
	  WORKLOAD_TOP_NETLIST=$(R11_TOP)/final.v WORKLOAD_TILE_NETLIST=$(R11_TILE)/final.v

r1_1-slack: $(R11_TOP)/final.odb $(R11_TILE)/final.odb
	python3 scripts/check_slack.py r1_1/kb_tile r1_1/kb_top

r1_1-own-checks: r1_1-flat-timing r1_1-fourstate r1_1-scan-shift r1_1-check-floorplan r1_1-workload r1_1-slack

help: help-r1_1-checks
help-r1_1-checks:
	@echo "make r1_1-tile-equiv, r1_1-top-equiv  each level's ECO netlist against the patched RTL"
	@echo "make r1_1-own-checks flat timing, scan shift, four-state, floorplan, workload and slack on revision 1.1 (build/r1_1)"
	@echo "make r1_1-top-ss-power, r1_1-ir-report-ss  revision 1.1's top power and drop at SS (after signoff-r1_1-tile-slow), and both levels' drop summed (build/r1_1/ir_ss)"

# Revision 1.1's sign-off at each level, its own checks, and the drop checks
# on both levels' runs
R11_TILE_RUN := $(BUILD)/signoff/kb_tile_r1_1
R11_TOP_RUN := $(BUILD)/signoff/kb_top_r1_1

.PHONY: signoff-r1_1-tile signoff-r1_1-top signoff-r1_1-layout-checks signoff-r1_1-steps r1_1-ir-check r1_1-ir-report
signoff-r1_1-tile: $(R11_TILE)/final.gds
	signoff run signoff/kb_tile_r1_1.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# Reads the tile's whole run in build/signoff/kb_tile_r1_1
signoff-r1_1-top: $(R11_TOP)/final.gds
	signoff run signoff/kb_top_r1_1.toml -j $(SIGNOFF_TOP_CORES) $(SIGNOFF_FLAGS)

signoff-r1_1-layout-checks: $(R11_TOP)/final.gds $(R11_TOP)/reports/routed.png
	$(MAKE) r1_1-tile-equiv r1_1-top-equiv r1_1-own-checks

signoff-r1_1-steps:
	$(MAKE) $(R11_TILE)/final.gds $(R11_TILE)/abstract/kb_tile.lef $(R11_TILE)/reports/routed.png
	$(MAKE) -j 2 signoff-r1_1-tile signoff-r1_1-layout-checks
	$(MAKE) signoff-r1_1-top
	$(MAKE) r1_1-ir-check r1_1-ir-report

r1_1-ir-check:
	$(MAKE) ir-check IR_TOP_RUN=$(R11_TOP_RUN) IR_TILE_RUN=$(R11_TILE_RUN) IR_DB=$(R11_TOP)/final.odb IR_CHECK=$(R11)/ir_check

r1_1-ir-report:
	$(MAKE) ir-report IR_TOP_RUN=$(R11_TOP_RUN) IR_TILE_RUN=$(R11_TILE_RUN) IR_CHECK=$(R11)/ir_check \
	  IR_OUT=$(R11)/ir IR_ROUTER_OUT=$(R11)/ir_router

# Revision 1.1 at the slow corner: the tile's slow-corner configuration whole,
# then the top's power and drop alone at SS with each tile charged its SS
# power, and the sum of both levels at SS (no layout-tool solve, whose supply
# is the typical corner's)
R11_TILE_SS_RUN := $(BUILD)/signoff/kb_tile_r1_1_slow_power
R11_TOP_SS_RUN := $(BUILD)/signoff/kb_top_r1_1_ss_power
.PHONY: signoff-r1_1-tile-slow r1_1-top-ss-power r1_1-ir-report-ss
signoff-r1_1-tile-slow: $(R11_TILE)/final.gds
	signoff run signoff/kb_tile_r1_1_slow_power.toml -j $(SIGNOFF_TOP_CORES) $(SIGNOFF_FLAGS)

r1_1-top-ss-power: $(R11_TOP)/final.gds
	signoff run signoff/kb_top_r1_1_slow_power.toml --only power,ir -D tile_run=$(R11_TILE_SS_RUN) \
	  -j $(SIGNOFF_TOP_CORES) --out $(R11_TOP_SS_RUN)

r1_1-ir-report-ss:
	$(MAKE) ir-report IR_TOP_RUN=$(R11_TOP_SS_RUN) IR_TILE_RUN=$(R11_TILE_SS_RUN) IR_OUT=$(R11)/ir_ss IR_ROUTER_OUT=

# The README's picture, of revision 1.1's routed top
.PHONY: r1_1-doc-pictures
r1_1-doc-pictures: $(R11_TOP)/reports/routed.png
	convert $< -resize 480x doc/images/kb_top_routed.png

# Revision 1.1's hand-off: the ECO's layouts and views, with the parasitics
# of its whole runs. The bumps are the release's, which the ECO keeps.
.PHONY: r1_1-handoff
r1_1-handoff:
	$(MAKE) handoff HANDOFF=$(R11)/handoff HANDOFF_TILE_DIR=$(R11_TILE) HANDOFF_TOP_DIR=$(R11_TOP) \
	  HANDOFF_TILE_RUN=$(R11_TILE_RUN) HANDOFF_TOP_RUN=$(R11_TOP_RUN) HANDOFF_BUMPS=$(BUILD)/kb_top/bumps.csv \
	  HANDOFF_EXTRA_RUNS=$(BUILD)/kb_top
