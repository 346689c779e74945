# A stage reruns only when the content of its inputs or settings changes: its
# stamp holds a hash of them and is rewritten only when that hash moves.

SHELL := /bin/bash
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

LEVELS := gemm_tile gemm_top
BLOCK ?= gemm_tile
BUILD ?= build/$(BLOCK)

include tools/tools.mk
-include tb/bench.mk
-include $(filter-out tb/bench.mk,$(wildcard tb/*.mk flow/*/*.mk doc/*.mk))

# design sources, from each level's design file, else from the list here
DESIGN_gemm_tile ?= designs/gemm_tile.json
DESIGN_gemm_top ?= design.json
SOURCES_gemm_tile ?= rtl/gemm_pkg.sv rtl/gemm_clock_gate.sv rtl/gemm_element.sv rtl/gemm_tile.sv
DESIGN = $(DESIGN_$(BLOCK))
design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
RTL_FILES = $(if $(wildcard $(DESIGN)),$(call design_files,$(DESIGN)),$(SOURCES_$(BLOCK)))
SDC = constraints/$(BLOCK).sdc

# synthesis settings by level
# The tile is synthesized in LVT alone, with the SLVT views read but barred:
# the layout's repair then uses SLVT only where a path needs it.
SYNTH_VTS_gemm_tile ?= L SL
SYNTH_BAR_gemm_tile ?= *_ASAP7_75t_SL
SYNTH_KEEP_gemm_tile ?= gemm_element
SYNTH_EFFORT ?= medium
SYNTH_VTS = $(SYNTH_VTS_$(BLOCK))
SYNTH_BAR = $(SYNTH_BAR_$(BLOCK))
SYNTH_KEEP = $(SYNTH_KEEP_$(BLOCK))

export FLOW_HOME BLOCK
export BUILD_DIR = $(BUILD)

# stamps
# $(call stamp,inputs,settings) writes the target only when the hash moves.
define stamp
	@mkdir -p $(dir $@)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

FLOW_COMMON = $(wildcard flow/lib/*.tcl flow/$(BLOCK)/*.tcl) $(SDC) $(PNR_HOOKS) tools/tools.mk
PNR_ENV = PNR_THREADS=$(PNR_THREADS) PNR_HOOKS=$(PNR_HOOKS)
run_stage = mkdir -p $(BUILD)/logs && $(PNR_ENV) $(PNR) flow/stages/$(1).tcl > $(BUILD)/logs/$(1).log 2>&1 \
	|| { tail -20 $(BUILD)/logs/$(1).log; exit 1; }

.PHONY: FORCE
FORCE:

# synthesis
# Hardened blocks stay instances, timed by the Liberty files in
# SYNTH_MACRO_LIBS where those exist (the tile's views once it is built).
SYNTH_BLACKBOX = $(SYNTH_BLACKBOX_$(BLOCK))
SYNTH_MACRO_LIBS = $(wildcard $(SYNTH_MACRO_LIBS_$(BLOCK)))

$(BUILD)/stamps/synth: FORCE
	$(call stamp,$(RTL_FILES) $(SDC) tools/synth.tcl flow/lib/kit.tcl $(SYNTH_MACRO_LIBS),$(SYNTH_VTS) $(SYNTH_BAR) $(SYNTH_KEEP) $(SYNTH_EFFORT) $(SYNTH_THREADS) $(SYNTH_BLACKBOX))

$(BUILD)/1_synth.v: $(BUILD)/stamps/synth
	@mkdir -p $(BUILD)/synth $(BUILD)/logs
	BLOCK=$(BLOCK) SYNTH_DIR=$(BUILD)/synth SYNTH_VTS="$(SYNTH_VTS)" SYNTH_DONT_USE="$(SYNTH_BAR)" SYNTH_KEEP="$(SYNTH_KEEP)" \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_THREADS=$(SYNTH_THREADS) RTL_FILES="$(RTL_FILES)" SDC_FILE=$(SDC) \
	SYNTH_BLACKBOX="$(SYNTH_BLACKBOX)" SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS)" \
	$(SYNTH) > $(BUILD)/logs/synth.log 2>&1 || { tail -20 $(BUILD)/logs/synth.log; exit 1; }
	cp $(BUILD)/synth/$(BLOCK).v $@

# layout stages
$(BUILD)/stamps/floorplan: FORCE $(BUILD)/1_synth.v
	$(call stamp,$(BUILD)/1_synth.v flow/stages/floorplan.tcl $(FLOW_COMMON),$(PNR_THREADS))

$(BUILD)/2_floorplan.odb: $(BUILD)/stamps/floorplan
	$(call run_stage,floorplan)

$(BUILD)/stamps/place: FORCE $(BUILD)/2_floorplan.odb
	$(call stamp,$(BUILD)/2_floorplan.odb flow/stages/place.tcl $(FLOW_COMMON),$(PNR_THREADS))

$(BUILD)/3_place.odb: $(BUILD)/stamps/place
	$(call run_stage,place)

$(BUILD)/stamps/cts: FORCE $(BUILD)/3_place.odb
	$(call stamp,$(BUILD)/3_place.odb flow/stages/cts.tcl $(FLOW_COMMON),$(PNR_THREADS))

$(BUILD)/4_cts.odb: $(BUILD)/stamps/cts
	$(call run_stage,cts)

$(BUILD)/stamps/route: FORCE $(BUILD)/4_cts.odb
	$(call stamp,$(BUILD)/4_cts.odb flow/stages/route.tcl $(FLOW_COMMON),$(PNR_THREADS))

$(BUILD)/5_route.odb: $(BUILD)/stamps/route
	$(call run_stage,route)

$(BUILD)/stamps/final: FORCE $(BUILD)/5_route.odb
	$(call stamp,$(BUILD)/5_route.odb flow/stages/final.tcl $(FLOW_COMMON),$(PNR_THREADS))

$(BUILD)/6_final.odb: $(BUILD)/stamps/final
	$(call run_stage,final)

.PHONY: synth floorplan place cts route final
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
final: $(BUILD)/6_final.odb

# a stage of one level by name, such as gemm_tile-route
$(foreach level,$(LEVELS),$(eval $(level)-%: ; $$(MAKE) $$* BLOCK=$(level)))

# pictures, drawn by the open viewer from a stage's DEF
# A level with macros draws them from its own script, which reads their views.
PICTURE_SCRIPT = $(firstword $(wildcard flow/pictures/$(BLOCK).tcl) flow/lib/picture.tcl)

$(BUILD)/%.png: $(BUILD)/%.odb
	PICTURE_DEF=$(BUILD)/$*.def PICTURE_PNG=$@ $(PNR_PICTURE) $(PICTURE_SCRIPT) > $(BUILD)/logs/picture_$*.log 2>&1

.PHONY: pictures
pictures: $(BUILD)/3_place.png $(BUILD)/6_final.png

# placed cells by unit at the top and by element in the tile, from the DEF alone
$(BUILD)/6_final_cells.png: $(BUILD)/6_final.def flow/pictures/placed_cells.py
	PICTURE_LEVEL=$(BLOCK) PICTURE_DEF=$< PICTURE_PNG=$@ $(KLAYOUT) -zz -r flow/pictures/placed_cells.py \
		> $(BUILD)/logs/picture_cells.log 2>&1 || { tail -5 $(BUILD)/logs/picture_cells.log; exit 1; }

.PHONY: cell-pictures
cell-pictures:
	@for level in $(LEVELS); do $(MAKE) --no-print-directory build/$$level/6_final_cells.png BLOCK=$$level || exit 1; done

# hand-off views
# Each Liberty view is written in a session of its own, with one corner loaded.
# The kit has one set of RC rules, so the parasitics of the three corners come
# from the same extraction. The func mode counts its port budgets from the
# register of mean clock arrival at the corner, so each mode has an SDC for
# each corner, such as gemm_tile_func_SS.sdc.
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift
VIEWS = $(BUILD)/views

# The views' parasitics. The layout tool's extraction and the sign-off's read
# the same layout and rules differently net by net (a third to 1.35 times the
# sign-off's capacitance over the top's nets), and the top's timing
# model written from the former missed flat timing by up to 23 ps at its
# activation inputs (runs/views-7.rst). The top's views therefore carry an
# extraction made as the sign-off makes it, by the open OpenROAD on the final
# DEF. The tile's views, which the top is laid out on, carry the same
# extraction, so that the top's layout times the tiles as the sign-off and
# flat timing do.
VIEW_RC_gemm_tile = $(BUILD)/rc/views.spef
VIEW_RC_gemm_top = $(BUILD)/rc/views.spef
VIEW_RC = $(VIEW_RC_$(BLOCK))

$(BUILD)/rc/views.spef: $(BUILD)/6_final.odb flow/stages/views_rc.tcl
	@mkdir -p $(dir $@) $(BUILD)/logs
	VIEW_RC_SPEF=$@ PNR_THREADS=1 PNR_HOOKS= $(RC_EXTRACT) flow/stages/views_rc.tcl > $(BUILD)/logs/views_rc.log 2>&1 \
		|| { tail -20 $(BUILD)/logs/views_rc.log; exit 1; }
	@grep -h "RCX-0045" $(BUILD)/logs/views_rc.log
run_view = $(PNR_ENV) $(PNR) flow/stages/$(1).tcl > $(BUILD)/logs/$(2).log 2>&1 || { tail -20 $(BUILD)/logs/$(2).log; exit 1; }

$(VIEWS)/$(BLOCK).lef: $(BUILD)/6_final.odb
	ABSTRACT_FROM=6_final ABSTRACT_LEF=$@ $(PNR_ENV) $(PNR) flow/stages/abstract.tcl > $(BUILD)/logs/abstract.log 2>&1

$(VIEWS)/$(BLOCK)_%.lib: $(BUILD)/6_final.odb $(VIEW_RC)
	VIEW_CORNER=$* VIEW_LIB=$@ VIEW_RC_SPEF=$(VIEW_RC) $(PNR_ENV) $(PNR) flow/stages/views.tcl > $(BUILD)/logs/views_$*.log 2>&1

$(VIEWS)/$(BLOCK)_%.spef: $(BUILD)/6_final.odb $(VIEW_RC)
	VIEW_CORNER=$* VIEW_SPEF=$@ VIEW_RC_SPEF=$(VIEW_RC) $(call run_view,views,views_$*_spef)

$(VIEWS)/$(BLOCK)_%.sdc: $(BUILD)/6_final.odb $(VIEW_RC)
	VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) VIEW_SDC=$@ VIEW_RC_SPEF=$(VIEW_RC) $(call run_view,views,views_$*_sdc)

$(VIEWS)/$(BLOCK).gds $(VIEWS)/$(BLOCK).v: $(BUILD)/6_final.odb
	@mkdir -p $(VIEWS)
	cp $(BUILD)/6_final.gds $(VIEWS)/$(BLOCK).gds
	cp $(BUILD)/6_final.v $(VIEWS)/$(BLOCK).v

# scan chains traced in the database; the top's run on through the tiles'
# own chains, which it reads from the tile's views
VIEW_SCAN_INPUTS_gemm_top = build/gemm_tile/views/gemm_tile_scan.txt

$(VIEWS)/$(BLOCK)_scan.txt: $(BUILD)/6_final.odb $(VIEW_SCAN_INPUTS_$(BLOCK))
	@mkdir -p $(VIEWS)
	VIEW_SCAN=$@ $(call run_view,scan_view,views_scan)

VIEW_FILES = $(VIEWS)/$(BLOCK).lef $(VIEWS)/$(BLOCK).gds $(VIEWS)/$(BLOCK).v $(VIEWS)/$(BLOCK)_scan.txt \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(BLOCK)_$(corner).lib $(VIEWS)/$(BLOCK)_$(corner).spef \
		$(foreach mode,$(VIEW_MODES),$(VIEWS)/$(BLOCK)_$(mode)_$(corner).sdc))

.PHONY: views
views: $(VIEW_FILES)

# Flat timing of the top reads the netlists and parasitics of both levels'
# sign-off runs, which follow the views, so it has a target of its own.
FLAT_CORNERS = SS FF
FLAT_PARTS = $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(VIEW_MODES),build/gemm_top/flat/$(corner)_$(mode).rpt))

build/gemm_top/flat/%.rpt: FORCE
	@mkdir -p $(dir $@) build/gemm_top/logs
	BLOCK=gemm_top BUILD_DIR=build/gemm_top FLAT_CORNER=$(word 1,$(subst _, ,$*)) FLAT_MODE=$(word 2,$(subst _, ,$*)) \
	FLAT_REPORT=$@ $(PNR_ENV) $(PNR) flow/stages/flat_timing.tcl > build/gemm_top/logs/flat_$*.log 2>&1 \
		|| { tail -20 build/gemm_top/logs/flat_$*.log; exit 1; }
	@grep -h '^FLAT ' build/gemm_top/logs/flat_$*.log

build/gemm_top/views/gemm_top_flat_timing.rpt: $(FLAT_PARTS)
	cat $^ > $@

.PHONY: flat-timing
flat-timing: build/gemm_top/views/gemm_top_flat_timing.rpt

# the top's Liberty model against flat timing at the operand and result ports
build/gemm_top/port_arcs/model_%.tsv: FORCE build/gemm_top/views/gemm_top_%.lib
	@mkdir -p $(dir $@) build/gemm_top/logs
	BLOCK=gemm_top BUILD_DIR=build/gemm_top ARCS_CORNER=$* ARCS_FROM=model ARCS_TABLE=$@ \
	$(PNR_ENV) $(PNR) flow/stages/port_arcs.tcl > build/gemm_top/logs/port_arcs_model_$*.log 2>&1 \
		|| { tail -20 build/gemm_top/logs/port_arcs_model_$*.log; exit 1; }

build/gemm_top/port_arcs/%.rpt: build/gemm_top/port_arcs/model_%.tsv
	BLOCK=gemm_top BUILD_DIR=build/gemm_top ARCS_CORNER=$* ARCS_FROM=flat ARCS_TABLE=$< ARCS_REPORT=$@ \
	$(PNR_ENV) $(PNR) flow/stages/port_arcs.tcl > build/gemm_top/logs/port_arcs_flat_$*.log 2>&1 \
		|| { tail -20 build/gemm_top/logs/port_arcs_flat_$*.log; exit 1; }

.PHONY: port-arcs
port-arcs: $(foreach corner,$(FLAT_CORNERS),build/gemm_top/port_arcs/$(corner).rpt)
	@cat $^

# both levels' views in order, then the top's flat timing
.PHONY: all-views
all-views:
	$(MAKE) views BLOCK=gemm_tile
	$(MAKE) views BLOCK=gemm_top
	$(MAKE) flat-timing

# The views read back in fresh timing sessions, each mode at each corner, as
# an integrator reads them.
READBACK_PARTS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(BUILD)/readback/$(mode)_$(corner).rpt))

$(BUILD)/readback/%.rpt: FORCE $(VIEW_FILES)
	@mkdir -p $(dir $@)
	READBACK_MODE=$(word 1,$(subst _, ,$*)) READBACK_CORNER=$(word 2,$(subst _, ,$*)) READBACK_REPORT=$@ \
		$(call run_view,readback,readback_$*)
	@grep -h '^READBACK ' $(BUILD)/logs/readback_$*.log

.PHONY: readback
readback: $(READBACK_PARTS)

# early abstract from the floorplan, for the top's first floorplan
.PHONY: early-abstract
early-abstract: $(BUILD)/2_floorplan.odb
	ABSTRACT_FROM=2_floorplan ABSTRACT_LEF=$(BUILD)/early/$(BLOCK).lef $(PNR_ENV) $(PNR) flow/stages/abstract.tcl \
		> $(BUILD)/logs/early_abstract.log 2>&1

# sign-off
SIGNOFF_OUT = $(BUILD)/so_quick
OWN_CHECKS_gemm_tile = utilization pins layers clock_tree vt_share scan_chains element_grid
PLACED_CHECKS_gemm_tile = pins layers scan_chains element_grid

.PHONY: signoff signoff-level signoff-quick early checks checks-placed
signoff:
	@for level in $(LEVELS); do $(MAKE) signoff-level BLOCK=$$level || exit 1; done

# The own checks follow the sign-off run, whose parasitics some of them read,
# and run whatever its verdict.
# RELEASE=1 applies the release bars, under which an open item fails.
SIGNOFF_FLAGS = $(if $(filter 1,$(RELEASE)),--release)

signoff-level: final views
	@status=0; signoff run signoff/$(BLOCK).toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory checks BLOCK=$(BLOCK) || status=1; \
	$(MAKE) --no-print-directory scan-shift BLOCK=$(BLOCK) || status=1; \
	$(MAKE) --no-print-directory xcheck BLOCK=$(BLOCK) || status=1; \
	for view in $(SIGNED_VIEWS_$(BLOCK)); do $(MAKE) --no-print-directory $$view || status=1; done; \
	exit $$status

# views that read the sign-off runs, written once a level's run is done
SIGNED_VIEWS_gemm_top = flat-timing

signoff-quick: final
	signoff run signoff/$(BLOCK).toml --only slack,electrical --out $(SIGNOFF_OUT)

early: place
	signoff run signoff/$(BLOCK).toml --early $(BUILD)/3_place.def

checks: final
	@status=0; for check in $(OWN_CHECKS_$(BLOCK)); do \
		LEVEL=$(BLOCK) LAYOUT_DEF=$(BUILD)/6_final.def $(PNR_ENV) $(PNR) signoff/scripts/$$check.tcl \
			> $(BUILD)/logs/check_$$check.log 2>&1 || status=1; \
		grep -h "^CHECK" $(BUILD)/logs/check_$$check.log || { echo "CHECK $$check FAIL: it did not run"; status=1; }; \
	done; exit $$status

# the floorplan, layer and scan targets on the placed layout, for CI
checks-placed: place
	@status=0; for check in $(PLACED_CHECKS_$(BLOCK)); do \
		CHECK_STAGE=placed LEVEL=$(BLOCK) LAYOUT_DEF=$(BUILD)/3_place.def $(PNR_ENV) $(PNR) signoff/scripts/$$check.tcl \
			> $(BUILD)/logs/check_placed_$$check.log 2>&1 || status=1; \
		grep -h "^CHECK" $(BUILD)/logs/check_placed_$$check.log || { echo "CHECK $$check FAIL: it did not run"; status=1; }; \
	done; exit $$status

# testbenches, which tb/bench.mk and other fragments add to TEST_TARGETS
.PHONY: test
test: $(TEST_TARGETS)

.PHONY: versions help clean
versions:
	@$(TOOL_VERSIONS)

help:
	@echo "make STAGE BLOCK=LEVEL     STAGE: synth floorplan place cts route final, LEVEL: $(LEVELS)"
	@echo "make LEVEL-STAGE           the same"
	@echo "make views BLOCK=LEVEL     LEF, GDS, netlist, scan chains, Liberty, SPEF and SDC at $(VIEW_CORNERS)"
	@echo "make all-views             both levels' views, then the top's flat timing"
	@echo "make flat-timing           the top's flat-timing report, from both levels' sign-off runs"
	@echo "make readback BLOCK=LEVEL  the views read back in fresh timing sessions"
	@echo "make port-arcs             the top's Liberty model against flat timing at its data ports"
	@echo "make signoff               every level to GDS, its views and checks, then sign-off"
	@echo "make signoff RELEASE=1     the same under the release bars"
	@echo "make test                  the testbenches"

clean:
	rm -rf $(BUILD)
