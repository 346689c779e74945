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
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift
VIEWS = $(BUILD)/views

$(VIEWS)/$(BLOCK).lef: $(BUILD)/6_final.odb
	ABSTRACT_FROM=6_final ABSTRACT_LEF=$@ $(PNR_ENV) $(PNR) flow/stages/abstract.tcl > $(BUILD)/logs/abstract.log 2>&1

$(VIEWS)/$(BLOCK)_%.lib: $(BUILD)/6_final.odb
	VIEW_CORNER=$* VIEW_LIB=$@ $(PNR_ENV) $(PNR) flow/stages/views.tcl > $(BUILD)/logs/views_$*.log 2>&1

$(VIEWS)/$(BLOCK).spef: $(BUILD)/6_final.odb
	VIEW_CORNER=SS VIEW_SPEF=$@ $(PNR_ENV) $(PNR) flow/stages/views.tcl > $(BUILD)/logs/views_spef.log 2>&1

$(VIEWS)/$(BLOCK)_%.sdc: $(BUILD)/6_final.odb
	VIEW_CORNER=SS VIEW_MODE=$* VIEW_SDC=$@ $(PNR_ENV) $(PNR) flow/stages/views.tcl > $(BUILD)/logs/views_$*_sdc.log 2>&1

$(VIEWS)/$(BLOCK).gds $(VIEWS)/$(BLOCK).v: $(BUILD)/6_final.odb
	@mkdir -p $(VIEWS)
	cp $(BUILD)/6_final.gds $(VIEWS)/$(BLOCK).gds
	cp $(BUILD)/6_final.v $(VIEWS)/$(BLOCK).v

.PHONY: views
views: $(VIEWS)/$(BLOCK).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(BLOCK)_$(corner).lib) \
	$(VIEWS)/$(BLOCK).gds $(VIEWS)/$(BLOCK).v $(VIEWS)/$(BLOCK).spef $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(BLOCK)_$(mode).sdc)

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
signoff-level: final views
	@status=0; signoff run signoff/$(BLOCK).toml || status=1; \
	$(MAKE) --no-print-directory checks BLOCK=$(BLOCK) || status=1; \
	$(MAKE) --no-print-directory scan-shift BLOCK=$(BLOCK) || status=1; \
	$(MAKE) --no-print-directory xcheck BLOCK=$(BLOCK) || status=1; \
	exit $$status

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
	@echo "make views BLOCK=LEVEL     LEF, Liberty at $(VIEW_CORNERS), GDS, netlist, SPEF and SDC"
	@echo "make signoff               every level to GDS, its views and checks, then sign-off"
	@echo "make test                  the testbenches"

clean:
	rm -rf $(BUILD)
