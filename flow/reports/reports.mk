# reports on a level's saved database, read as it stands
# These targets never rebuild the layout, so a report can be taken from a
# signed database while other work changes the flow.
CELL_KINDS_STAGE ?= 6_final
HOLD_PATHS_RUNS ?= func:FF func:SS layout:FF layout:SS

stage_database = $(BUILD)/$(CELL_KINDS_STAGE).odb

.PHONY: cell-kinds hold-paths

cell-kinds:
	@test -f $(stage_database) || { echo "no $(stage_database): build the level first"; exit 1; }
	@mkdir -p $(BUILD)/logs
	CELL_KINDS_STAGE=$(CELL_KINDS_STAGE) $(PNR_ENV) $(PNR) flow/reports/cell_kinds.tcl > $(BUILD)/logs/cell_kinds.log 2>&1 \
		|| { tail -20 $(BUILD)/logs/cell_kinds.log; exit 1; }
	@cat $(BUILD)/reports/cell_kinds.rpt

# one corner a session; the layout mode is the flow's own
hold-paths:
	@test -f $(stage_database) || { echo "no $(stage_database): build the level first"; exit 1; }
	@mkdir -p $(BUILD)/logs
	@for run in $(HOLD_PATHS_RUNS); do \
		mode=$${run%%:*}; corner=$${run##*:}; \
		if [ $$mode = layout ]; then signoff_mode=; else signoff_mode=$$mode; fi; \
		env $${signoff_mode:+SIGNOFF_MODE=$$signoff_mode} HOLD_PATHS_CORNER=$$corner CELL_KINDS_STAGE=$(CELL_KINDS_STAGE) \
			$(PNR_ENV) $(PNR) flow/reports/hold_paths.tcl > $(BUILD)/logs/hold_paths_$${mode}_$$corner.log 2>&1 \
			|| { tail -20 $(BUILD)/logs/hold_paths_$${mode}_$$corner.log; exit 1; }; \
		tail -1 $(BUILD)/logs/hold_paths_$${mode}_$$corner.log; \
	done

# nets by kind that lose the layout tool's noise cures, read from the level's DEF
NOISE_NETS_LEFS_gemm_top = $(or $(GEMM_TILE_VIEWS),build/gemm_tile/views)/gemm_tile.lef \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
stage_definition = $(BUILD)/$(CELL_KINDS_STAGE).def

.PHONY: noise-nets

noise-nets:
	@test -f $(stage_definition) || { echo "no $(stage_definition): build the level first"; exit 1; }
	@mkdir -p $(BUILD)/reports
	python3 scripts/noise_nets.py --output $(BUILD)/reports/noise_nets.rpt $(stage_definition) $(NOISE_NETS_LEFS_$(BLOCK))
	@cat $(BUILD)/reports/noise_nets.rpt

# the layout session's hold slack against a sign-off run's, by margin group
HOLD_SPREAD_RUN ?= build/signoff/$(BLOCK)
HOLD_SPREAD_CORNERS ?= FF SS

.PHONY: hold-spread
hold-spread:
	@test -f $(BUILD)/6_final.odb || { echo "no $(BUILD)/6_final.odb: build the level first"; exit 1; }
	@for corner in $(HOLD_SPREAD_CORNERS); do \
		HOLD_SPREAD_CORNER=$$corner HOLD_SPREAD_TABLE=$(HOLD_SPREAD_RUN)/timing/func/$$corner/sta.tsv \
		HOLD_SPREAD_REPORT=$(BUILD)/reports/hold_spread_$$corner.rpt $(PNR_ENV) $(PNR) flow/reports/hold_spread.tcl \
			> $(BUILD)/logs/hold_spread_$$corner.log 2>&1 || { tail -5 $(BUILD)/logs/hold_spread_$$corner.log; exit 1; }; \
		echo "hold spread at $$corner"; cat $(BUILD)/reports/hold_spread_$$corner.rpt; \
	done
