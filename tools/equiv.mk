# equivalence of a level's final netlist with its RTL, by eqcheck
# The reference comes from gatesyn ref. Scan is compared in functional mode:
# scan_en is held at 0 and scan_out leaves both designs, the netlist through
# a copy in which the port is an inner wire. eqcheck takes no path through a
# link and no inputs in its working folder, so it runs in the real build
# folder with its inputs one folder below.
EQUIV_DIR = $(realpath $(BUILD))/equiv
EQUIV_LIBS = $(shell echo 'set kit(vts) {$(SYNTH_VTS)}; source flow/lib/kit.tcl; puts [kit_libs SS]' | tclsh)
EQUIV_WALL ?= 1800
comma := ,
empty :=
space := $(empty) $(empty)

.PHONY: equiv
equiv: $(BUILD)/6_final.odb
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top $(BLOCK) $(addprefix --lib ,$(EQUIV_LIBS)) --ignore-assertions \
		--remove-port scan_out --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
		> $(BUILD)/logs/equiv_ref.log 2>&1
	sed -e '/^    scan_out,$$/d' -e 's/^ output \[\([0-9]*\):0\] scan_out;/ wire [\1:0] scan_out;/' \
		$(BUILD)/6_final.v > $(EQUIV_DIR)/in/net.v
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(BLOCK)'"; \
	  echo "verilog_design2_top: '$(BLOCK)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(EQUIV_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['$(realpath $(BUILD))/synth/stages']"; \
	  echo "budget_wall_s: $(EQUIV_WALL)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equiv.log"; } > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml
