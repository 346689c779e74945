set block $::env(BLOCK)
set out $::env(SYNTH_DIR)
file mkdir $out $out/reports

set kit(vts) $::env(SYNTH_VTS)
source flow/lib/kit.tcl

set_thread_count $::env(SYNTH_THREADS)

# libraries at the slow corner
read_liberty -dont_use $kit(dont_use) {*}[kit_libs SS]
if {[info exists ::env(SYNTH_DONT_USE)] && $::env(SYNTH_DONT_USE) ne ""} {
    set_dont_use $::env(SYNTH_DONT_USE)
}
if {[info exists ::env(SYNTH_MACRO_LIBS)]} {
    foreach lib $::env(SYNTH_MACRO_LIBS) { read_liberty $lib }
}
read_lef $kit(tech_lef)
foreach lef $kit(lefs) { read_lef $lef }
set_tie_cells -high $kit(tie_high) -low $kit(tie_low)

# registers as written
# Equivalence and the sign-off's register check pair flops by name and value,
# so no register may be dropped, merged or stored inverted.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# design
# Kept modules (SYNTH_KEEP) let the layout find their cells by name.
if {[info exists ::env(SYNTH_KEEP)] && $::env(SYNTH_KEEP) ne ""} {
    set_keep_hierarchy -ports {*}$::env(SYNTH_KEEP)
}
# A hardened block is read for its ports and kept as an instance.
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOX)]} {
    foreach module $::env(SYNTH_BLACKBOX) { lappend boxes -blackbox $module }
}
read_rtl -top $block -ignore_assertions {*}$boxes {*}$::env(RTL_FILES)
set ::env(SDC_MODE) synthesis
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# reports
report_results > $out/reports/results.rpt
report_cell_usage > $out/reports/cells.rpt
report_estimate > $out/reports/estimate.rpt
report_checks -path_count 20 > $out/reports/paths.rpt
report_results

write_netlist $out/$block.v
write_register_record $out/registers.tsv
