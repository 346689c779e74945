CHECKS = build/checks

# scan shift simulation
# The top's chains run through the tiles, so its netlist goes with the
# tile's routed netlist.
SCAN_STAGE ?= 6_final
SCAN_NETLIST ?= $(CHECKS)/netlists/$(BLOCK)/$(SCAN_STAGE).v
SCAN_BLOCKS_gemm_top ?= build/gemm_tile/6_final.v
SCAN_CLOCKS_gemm_tile ?= clk
SCAN_CLOCKS_gemm_top ?= clk reg_clk
SCAN_HOLD_gemm_tile ?= scan_en=1
SCAN_HOLD_gemm_top ?= scan_en=1 scan_mode=1
SCAN_REPORT_gemm_tile ?= $(BUILD)/reports/scan_chains.tsv
SCAN_MODELS_gemm_top ?= $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v model/fakeram7_64x256.v
SCAN_DIR = $(CHECKS)/scan_shift/$(BLOCK)

.PHONY: scan-shift
scan-shift: $(SCAN_NETLIST)
	SCAN_TOP=$(BLOCK) SCAN_NETLISTS="$(SCAN_NETLIST) $(SCAN_BLOCKS_$(BLOCK))" SCAN_CLOCKS="$(SCAN_CLOCKS_$(BLOCK))" \
	SCAN_HOLD="$(SCAN_HOLD_$(BLOCK))" SCAN_REPORT=$(SCAN_REPORT_$(BLOCK)) SCAN_DIR=$(SCAN_DIR) \
	SCAN_MODELS="$(SCAN_MODELS_$(BLOCK))" \
	tclsh signoff/scripts/scan_shift.tcl
	$(SIM) -f $(SCAN_DIR)/files.f --top scan_shift_tb > $(SCAN_DIR)/sim.log 2>&1; status=$$?; \
	grep -E '^(scan shift|SCAN SHIFT)' $(SCAN_DIR)/sim.log | tail -60; \
	grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/sim.log && [ $$status -eq 0 ] \
		|| { grep -i -m 10 error $(SCAN_DIR)/sim.log; echo "scan shift FAIL: $(BLOCK), simulator exit $$status"; exit 1; }

# four-state reset check
XCHECK_DIR = $(CHECKS)/xcheck/$(BLOCK)

.PHONY: xcheck
xcheck:
	XCHECK_RTL="$(RTL_FILES)" XCHECK_BENCH=tb/xcheck/$(BLOCK)_xcheck.sv XCHECK_DIR=$(XCHECK_DIR) \
	tclsh signoff/scripts/xcheck.tcl
	$(SIM) -f $(XCHECK_DIR)/files.f --top $(BLOCK)_xcheck > $(XCHECK_DIR)/sim.log 2>&1; status=$$?; \
	grep -E '^(xcheck|XCHECK)' $(XCHECK_DIR)/sim.log | tail -20; \
	grep -q '^XCHECK PASS' $(XCHECK_DIR)/sim.log && [ $$status -eq 0 ] \
		|| { grep -i -m 10 error $(XCHECK_DIR)/sim.log; echo "xcheck FAIL: $(BLOCK), simulator exit $$status"; exit 1; }

# continuous integration
# Each step runs in a make of its own with its log in CI_DIR, so that one
# failure does not hide the steps after it. A step that can't run fails.
CI_DIR = $(CHECKS)/ci
CI_STEP_SECONDS ?= 2400
CI_STEPS = signoff-tile signoff-top place-tile equiv-tile early-tile synth-top early-top \
	layout-tile scan-shift-tile xcheck-tile xcheck-top
SIGNOFF_CI = signoff run -j $(PNR_THREADS)

.PHONY: ci $(addprefix ci-,$(CI_STEPS))
ci:
	@mkdir -p $(CI_DIR); failed=0; \
	for step in $(CI_STEPS); do \
		start=$$(date +%s); \
		if timeout $(CI_STEP_SECONDS) $(MAKE) --no-print-directory ci-$$step > $(CI_DIR)/$$step.log 2>&1; then \
			verdict=PASS; \
		else \
			verdict=FAIL; failed=$$((failed + 1)); \
		fi; \
		echo "ci: $$verdict $$step ($$(($$(date +%s) - start)) s)"; \
		if [ $$verdict = FAIL ]; then tail -15 $(CI_DIR)/$$step.log | sed 's/^/    /'; fi; \
	done; \
	[ $$failed -eq 0 ]

ci-signoff-tile:
	$(SIGNOFF_CI) signoff/gemm_tile.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/signoff/gemm_tile

ci-signoff-top:
	$(SIGNOFF_CI) signoff/gemm_top.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/signoff/gemm_top

ci-place-tile:
	$(MAKE) place BLOCK=gemm_tile

ci-equiv-tile:
	$(MAKE) equiv BLOCK=gemm_tile EQUIV_STAGE=3_place

ci-early-tile:
	$(MAKE) place BLOCK=gemm_tile
	$(SIGNOFF_CI) signoff/gemm_tile.toml --early build/gemm_tile/3_place.def --out $(CI_DIR)/signoff/gemm_tile.early

ci-synth-top:
	$(MAKE) synth BLOCK=gemm_top

ci-early-top:
	$(MAKE) synth BLOCK=gemm_top
	$(SIGNOFF_CI) signoff/gemm_top.toml --early build/gemm_top/1_synth.v --out $(CI_DIR)/signoff/gemm_top.early

ci-layout-tile:
	$(MAKE) checks-placed BLOCK=gemm_tile

ci-scan-shift-tile:
	$(MAKE) scan-shift BLOCK=gemm_tile SCAN_STAGE=3_place

ci-xcheck-tile:
	$(MAKE) xcheck BLOCK=gemm_tile

ci-xcheck-top:
	$(MAKE) xcheck BLOCK=gemm_top
