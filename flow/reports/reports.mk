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
