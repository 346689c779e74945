# layout of the top for the project's own checks: LEVEL and LAYOUT_DEF from
# the environment, the kit's views in place, the tile's hand-off views from
# GEMM_TILE_VIEWS (default build/gemm_tile/views)
set level $::env(LEVEL)
set layout_def $::env(LAYOUT_DEF)
set kit(vts) {L SL}
source flow/lib/kit.tcl
set tile_views build/gemm_tile/views
if {[info exists ::env(GEMM_TILE_VIEWS)]} { set tile_views $::env(GEMM_TILE_VIEWS) }
set srams {fakeram_256x128 fakeram7_64x256}

proc fail {message} {
    puts "CHECK $::check FAIL: $message"
    exit 1
}

proc pass {message} {
    puts "CHECK $::check PASS: $message"
}

if {$level ne "gemm_top"} { fail "this check is for gemm_top, not $level" }
foreach file [list $layout_def $tile_views/gemm_tile.lef] {
    if {![file exists $file]} { fail "no $file" }
}
read_lef $kit(tech_lef)
foreach lef $kit(lefs) { read_lef $lef }
foreach sram $srams { read_lef $kit(dir)/lef/$sram.lef }
read_lef $tile_views/gemm_tile.lef
read_def $layout_def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc box_microns {box} {
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# timing views at the slow and fast corners, and the func mode's constraints
# with the clocks propagated, on the parasitics of the level's sign-off run
# (CHECK_RUN, default build/signoff/gemm_top), or on estimated wires where
# CHECK_PARASITICS is placement
proc load_timing {} {
    global kit srams tile_views level
    define_corners slow fast
    foreach {corner name} {slow SS fast FF} {
        foreach lib [kit_libs $name] { read_liberty -corner $corner $lib }
        read_liberty -corner $corner $kit(dir)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${name}_nldm_220122.lib.gz
        read_liberty -corner $corner $tile_views/gemm_tile_$name.lib
        foreach sram $srams { read_liberty -corner $corner $kit(dir)/lib/NLDM/$sram.lib }
    }
    set ::env(SIGNOFF_MODE) func
    set ::clock_tree_built 1
    read_sdc constraints/$level.sdc
    set_propagated_clock [all_clocks]
    source $kit(dir)/setRC.tcl
    if {[info exists ::env(CHECK_PARASITICS)] && $::env(CHECK_PARASITICS) eq "placement"} {
        set_wire_rc -clock -layer M6
        estimate_parasitics -placement
        return
    }
    set run build/signoff/gemm_top
    if {[info exists ::env(CHECK_RUN)]} { set run $::env(CHECK_RUN) }
    foreach {corner name} {slow SS fast FF} {
        if {![file exists $run/parasitics/$name.spef]} { fail "no $run/parasitics/$name.spef" }
        read_spef -corner $corner $run/parasitics/$name.spef
    }
}
