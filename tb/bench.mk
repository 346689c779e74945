# tile testbench

TILE_BENCH_DIR = build/tile_tb
TILE_BENCH_DESIGN = designs/gemm_tile.json
TILE_BENCH_RTL = rtl/gemm_pkg.sv rtl/gemm_clock_gate.sv rtl/gemm_element.sv rtl/gemm_tile.sv
TILE_BENCH_PERIOD = 0.889

# The clock gate cell has no model among the RTL files, so the bench brings
# its own. The sign-off command supplies the kit's and is not given this file.
TILE_BENCH_FILES = tb/gemm_tile_cells.sv tb/gemm_tile_tb.sv

# runs, one plusargs entry a line, as the design file lists them
TILE_BENCH_RUNS = python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))'

# A run passes when it exits with 0, prints BENCH PASS once and prints no
# BENCH FAIL.
define tile_bench_judge
if [ $$status -eq 0 ] && [ "$$(grep -c '^BENCH PASS$$' $(1))" = 1 ] && ! grep -q 'BENCH FAIL' $(1); then \
  verdict=pass; \
else \
  verdict=FAIL; failed=1; \
fi
endef

TEST_TARGETS += tile-bench

.PHONY: tile-bench tile-bench-verilator tile-bench-sim

tile-bench: tile-bench-verilator tile-bench-sim

$(TILE_BENCH_DIR)/verilator/gemm_tile_tb: $(TILE_BENCH_RTL) $(TILE_BENCH_FILES)
	mkdir -p $(TILE_BENCH_DIR)
	rm -rf $(TILE_BENCH_DIR)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module gemm_tile_tb \
	  --Mdir $(TILE_BENCH_DIR)/verilator -o gemm_tile_tb $(TILE_BENCH_RTL) $(TILE_BENCH_FILES) \
	  > $(TILE_BENCH_DIR)/verilator.log 2>&1 || { tail -20 $(TILE_BENCH_DIR)/verilator.log; exit 1; }

tile-bench-verilator: $(TILE_BENCH_DIR)/verilator/gemm_tile_tb
	@$(TILE_BENCH_RUNS) $(TILE_BENCH_DESIGN) | { \
	  failed=0; \
	  while read -r args; do \
	    name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	    log=$(TILE_BENCH_DIR)/verilator.$$name.log; \
	    start=$$(date +%s.%N); \
	    $(TILE_BENCH_DIR)/verilator/gemm_tile_tb $$args +period_ns=$(TILE_BENCH_PERIOD) > $$log 2>&1; \
	    status=$$?; \
	    seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	    $(call tile_bench_judge,$$log); \
	    printf 'verilator  %-28s %-5s %6.2f s\n' $$name $$verdict $$seconds; \
	  done; \
	  exit $$failed; \
	}

tile-bench-sim:
	@test -n "$(SIM)" || { echo "SIM is not set: include the tools make file"; exit 1; }
	@mkdir -p $(TILE_BENCH_DIR)
	@$(TILE_BENCH_RUNS) $(TILE_BENCH_DESIGN) | { \
	  failed=0; \
	  while read -r args; do \
	    name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	    log=$(TILE_BENCH_DIR)/sim.$$name.log; \
	    start=$$(date +%s.%N); \
	    $(SIM) $(TILE_BENCH_RTL) $(TILE_BENCH_FILES) $$args +period_ns=$(TILE_BENCH_PERIOD) > $$log 2>&1; \
	    status=$$?; \
	    seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	    $(call tile_bench_judge,$$log); \
	    printf 'simulator  %-28s %-5s %6.2f s\n' $$name $$verdict $$seconds; \
	  done; \
	  exit $$failed; \
	}
