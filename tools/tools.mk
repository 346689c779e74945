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
KLAYOUT = klayout

# simulation
SIM = poppy sim

# equivalence, run by tools/eqcheck/run.tcl
EQUIV = eqcheck

TOOL_VERSIONS = gatesyn --version; laypnr -version; poppy --version; eqcheck --version; openroad -version; klayout -v
