# the tile's Liberty model against flat timing at the 16 tiles' pins
# These targets read finished files only, the tile's views and the sign-off
# runs of both levels, and rebuild none of them. The runs are those that
# flat timing reads, or the folders in TILE_ARCS_TOP_RUN and TILE_ARCS_TILE_RUN.
TILE_ARCS = build/gemm_top/tile_arcs
TILE_ARCS_CORNERS = SS FF
TILE_ARCS_TOP_RUN ?= $(or $(FLAT_TOP_RUN),build/signoff/gemm_top)
TILE_ARCS_TILE_RUN ?= $(or $(FLAT_TILE_RUN),build/signoff/gemm_tile)
TILE_ARCS_VIEWS ?= build/gemm_tile/views

tile_arcs_inputs = $(TILE_ARCS_VIEWS)/gemm_tile.lef $(TILE_ARCS_VIEWS)/gemm_tile_$(1).lib \
	build/gemm_tile/6_final.def build/gemm_tile/6_final.odb \
	$(foreach run,$(TILE_ARCS_TOP_RUN) $(TILE_ARCS_TILE_RUN),$(run)/report.json $(run)/layout/final.v $(run)/parasitics/$(1).spef) \
	$(TILE_ARCS_TILE_RUN)/layout/final.def

tile_arcs_run = BLOCK=gemm_top BUILD_DIR=$(TILE_ARCS) GEMM_TILE_VIEWS=$(TILE_ARCS_VIEWS) \
	FLAT_TOP_RUN=$(TILE_ARCS_TOP_RUN) FLAT_TILE_RUN=$(TILE_ARCS_TILE_RUN) ARCS_CORNER=$(1) ARCS_FROM=$(2) \
	$(PNR_ENV) $(PNR) flow/stages/tile_arcs.tcl > $(TILE_ARCS)/logs/$(2)_$(1).log 2>&1 \
	|| { tail -20 $(TILE_ARCS)/logs/$(2)_$(1).log; exit 1; }

$(TILE_ARCS)/model_%.tsv: FORCE
	@status=0; for file in $(call tile_arcs_inputs,$*); do \
		test -f $$file || { echo "tile-arcs: no $$file"; status=1; }; \
	done; \
	if [ $$status != 0 ]; then echo "tile-arcs needs the tile's views and sign-off runs of both levels with --only parasitics"; exit 1; fi
	@mkdir -p $(TILE_ARCS)/logs
	ARCS_TABLE=$@ $(call tile_arcs_run,$*,model)

$(TILE_ARCS)/%.rpt: $(TILE_ARCS)/model_%.tsv
	ARCS_TABLE=$< ARCS_PINS=$(TILE_ARCS)/$*.tsv ARCS_REPORT=$@ $(call tile_arcs_run,$*,flat)

# the model tables stay, for a look at either side alone
.SECONDARY: $(foreach corner,$(TILE_ARCS_CORNERS),$(TILE_ARCS)/model_$(corner).tsv)

.PHONY: tile-arcs
tile-arcs: $(foreach corner,$(TILE_ARCS_CORNERS),$(TILE_ARCS)/$(corner).rpt)
	@cat $^
