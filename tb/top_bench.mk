# top-level testbench

TOP_BENCH_DIR = build/top_tb
TOP_BENCH_DESIGN = design.json
TOP_BENCH_PERIOD = 0.889
TOP_BENCH_THREADS ?= 4

top_bench_field = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))$(1)))' $(TOP_BENCH_DESIGN))
TOP_BENCH_RTL = $(call top_bench_field,["files"])
TOP_BENCH_FILES = $(call top_bench_field,["bench"]["files"])

# Kit cells and macros without a usable model get one here, outside the
# sign-off command, which brings its own. The kit's 256x128 model ORs each
# write into the word, so a copy with a plain write is made in the build folder.
TOP_BENCH_CELLS = tb/gemm_tile_cells.sv tb/gemm_top_cells.sv model/fakeram7_64x256.v
TOP_BENCH_KIT_SRAM = $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v
TOP_BENCH_SRAM = $(TOP_BENCH_DIR)/fakeram_256x128.v

# runs, one plusargs entry a line
TOP_BENCH_RUNS = python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))'

TEST_TARGETS += top-bench

.PHONY: top-bench

$(TOP_BENCH_SRAM): $(TOP_BENCH_KIT_SRAM)
	@mkdir -p $(TOP_BENCH_DIR)
	sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' $< > $@
	@grep -q 'mem\[addr_in\] <= wd_in;' $@ || { echo "the 256x128 model's write was not found"; rm -f $@; exit 1; }

$(TOP_BENCH_DIR)/verilator/gemm_top_tb: $(TOP_BENCH_RTL) $(TOP_BENCH_FILES) $(TOP_BENCH_CELLS) $(TOP_BENCH_SRAM) $(TOP_BENCH_DESIGN)
	@mkdir -p $(TOP_BENCH_DIR)
	rm -rf $(TOP_BENCH_DIR)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(TOP_BENCH_THREADS) \
	  --x-initial unique --x-assign unique --top-module gemm_top_tb \
	  --Mdir $(TOP_BENCH_DIR)/verilator -o gemm_top_tb \
	  $(TOP_BENCH_RTL) $(TOP_BENCH_CELLS) $(TOP_BENCH_SRAM) $(TOP_BENCH_FILES) \
	  > $(TOP_BENCH_DIR)/verilator.log 2>&1 || { tail -20 $(TOP_BENCH_DIR)/verilator.log; exit 1; }

# A run passes when it exits with 0, its last printed line of its own is
# BENCH PASS, and it prints no BENCH FAIL.
top-bench: $(TOP_BENCH_DIR)/verilator/gemm_top_tb
	@$(TOP_BENCH_RUNS) $(TOP_BENCH_DESIGN) | { \
	  failed=0; \
	  while read -r args; do \
	    name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	    log=$(TOP_BENCH_DIR)/run.$$name.log; \
	    start=$$(date +%s.%N); \
	    $(TOP_BENCH_DIR)/verilator/gemm_top_tb $$args +period_ns=$(TOP_BENCH_PERIOD) > $$log 2>&1; \
	    status=$$?; \
	    seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	    last=$$(grep -v '^- ' $$log | grep -v '^$$' | tail -1); \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	      verdict=pass; \
	    else \
	      verdict=FAIL; failed=1; \
	    fi; \
	    printf '%-44s %-5s %6.2f s\n' $$name $$verdict $$seconds; \
	    grep '^FIGURE' $$log | sed 's/^/    /'; \
	  done; \
	  exit $$failed; \
	}
