PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

SYNTH_THREADS ?= 4
PNR_THREADS ?= 4

# synthesis
SYNTH = gatesyn tools/synth.tcl

# layout
PNR = laypnr -exit
PNR_HOOKS = tools/pnr_hooks.tcl

# pictures and the GDS merge
PNR_PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

# the extraction that the top's hand-off views carry, made as the sign-off
# makes it (flow/stages/views_rc.tcl)
RC_EXTRACT = openroad -no_init -no_splash -exit
KLAYOUT = klayout

# simulation
SIM = poppy sim

# equivalence, run by tools/eqcheck/run.tcl
EQUIV = eqcheck

TOOL_VERSIONS = gatesyn --version; laypnr -version; poppy --version; eqcheck --version; openroad -version; klayout -v

# equivalence
# The netlist of a stage is written from its database, so the check never
# depends on a netlist that a later stage may have rewritten.
CHECKS ?= build/checks
EQUIV_STAGE ?= 6_final
EQUIV_NETLIST ?= $(CHECKS)/netlists/$(BLOCK)/$(EQUIV_STAGE).v
EQUIV_CLOCKS_gemm_tile ?= clk
EQUIV_CLOCKS_gemm_top ?= clk reg_clk
EQUIV_BLACKBOXES_gemm_top ?= gemm_tile
EQUIV_CONSTANTS_gemm_tile ?= scan_en=0
EQUIV_CONSTANTS_gemm_top ?= scan_en=0 scan_mode=0
EQUIV_BUDGET ?= 900

$(CHECKS)/netlists/$(BLOCK)/%.v: $(BUILD)/%.odb
	@mkdir -p $(dir $@)
	NETLIST_DB=$< NETLIST_OUT=$@ $(PNR) tools/eqcheck/netlist.tcl > $(CHECKS)/netlists/$(BLOCK)/$*.log 2>&1 \
		|| { tail -20 $(CHECKS)/netlists/$(BLOCK)/$*.log; exit 1; }

.PHONY: equiv
equiv: $(EQUIV_NETLIST)
	EQUIV_TOP=$(BLOCK) EQUIV_NETLIST=$(EQUIV_NETLIST) EQUIV_RTL="$(RTL_FILES)" EQUIV_VTS="$(SYNTH_VTS)" \
	EQUIV_CLOCKS="$(EQUIV_CLOCKS_$(BLOCK))" EQUIV_CONSTANTS="$(EQUIV_CONSTANTS_$(BLOCK))" EQUIV_REMOVE_PORTS=scan_out \
	EQUIV_BLACKBOXES="$(EQUIV_BLACKBOXES_$(BLOCK))" EQUIV_STAGES=$(BUILD)/synth/stages \
	EQUIV_DIR=$(CHECKS)/equiv/$(BLOCK) EQUIV_BUDGET=$(EQUIV_BUDGET) EQUIV_THREADS=$(SYNTH_THREADS) \
	tclsh tools/eqcheck/run.tcl
