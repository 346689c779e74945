# ASAP7 views, read in place from the installed platform
set kit(dir) $::env(FLOW_HOME)/platforms/asap7
set kit(site) asap7sc7p5t
set kit(row_height) 0.270
set kit(site_width) 0.054
set kit(tech_lef) $kit(dir)/lef/asap7_tech_1x_201209.lef
set kit(rc_rules) $kit(dir)/rcx_patterns.rules
set kit(layer_map) $kit(dir)/KLayout/asap7.lyt

# threshold flavours: LVT is L, SLVT is SL
set kit(vt_names) {L LVT SL SLVT}
if {![info exists kit(vts)]} { set kit(vts) {L SL} }

set kit(lefs) {}
set kit(gds) {}
foreach vt $kit(vts) {
    lappend kit(lefs) $kit(dir)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    lappend kit(gds) $kit(dir)/gds/asap7sc7p5t_28_${vt}_220121a.gds
}

# layouts of the level's hardened blocks, merged into its GDS with the cells
if {[info exists setup(block_gds)]} {
    lappend kit(gds) {*}$setup(block_gds)
}

# one Liberty set per corner, in the kit's own corner names
proc kit_libs {corner} {
    global kit
    set libs {}
    foreach vt $kit(vts) {
        set flavour [dict get $kit(vt_names) $vt]
        foreach group {AO OA SIMPLE} {
            lappend libs $kit(dir)/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_211120.lib.gz
        }
        lappend libs $kit(dir)/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
        lappend libs $kit(dir)/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    }
    return $libs
}

# barred cells
# Flops are limited to DFFHQNx1 to x3 in LVT, because those are the ones with a
# scan twin (SDFHx1 to x3) and no scan flop has a reset. Scan flops and clock
# gates come only from the scan swap and the RTL's wrapper. The smallest drive
# strengths stay barred, as in the platform, to keep pin density routable.
set kit(dont_use) {
    DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* ICG*
    DFFHQNx1_ASAP7_75t_SL DFFHQNx2_ASAP7_75t_SL DFFHQNx3_ASAP7_75t_SL
    *x1p*_ASAP7* *xp*_ASAP7*
}

# delay cells that only hold repair may place
set kit(hold_cells) {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

set kit(scan_twins) {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

set kit(tap) TAPCELL_ASAP7_75t_L
set kit(tie_high) {TIEHIx1_ASAP7_75t_L H}
set kit(tie_low) {TIELOx1_ASAP7_75t_L L}
# fill per flavour, so that every implant has its own filler
set kit(fill) {}
foreach vt $kit(vts) {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend kit(fill) ${cell}_ASAP7_75t_$vt
    }
}
