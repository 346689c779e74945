# The top's and the tile's netlists of the two levels' sign-off runs, linked
# as one design at one corner. Each run must be finished, and its verdict is
# kept for the report.
if {$block ne "gemm_top"} { error "flat timing is for gemm_top, not $block" }

set runs [dict create gemm_top build/signoff/gemm_top gemm_tile build/signoff/gemm_tile]
if {[info exists ::env(FLAT_TOP_RUN)]} { dict set runs gemm_top $::env(FLAT_TOP_RUN) }
if {[info exists ::env(FLAT_TILE_RUN)]} { dict set runs gemm_tile $::env(FLAT_TILE_RUN) }
set verdicts {}
dict for {level run} $runs {
    foreach file [list report.json layout/final.v parasitics/$corner.spef] {
        if {![file exists $run/$file]} { error "no $run/$file: flat timing needs a finished sign-off run of $level" }
    }
    set text [read [set in [open $run/report.json]]][close $in]
    if {![regexp {"verdict":\s*"([A-Z]+)"} $text -> verdict]} { error "no verdict in $run/report.json" }
    lappend verdicts "$level $run ($verdict, [clock format [file mtime $run/report.json] -format {%Y-%m-%d %H:%M} -gmt 1] UTC)"
}

# views: the kit's cells at the corner, the ports' driving cell and the SRAMs
read_lef $kit(tech_lef)
foreach lef $kit(lefs) { read_lef $lef }
foreach sram $setup(srams) { read_lef $kit(dir)/lef/$sram.lef }
foreach lib [kit_libs $corner] { read_liberty $lib }
read_liberty $kit(dir)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
foreach sram $setup(srams) { read_liberty $kit(dir)/lib/NLDM/$sram.lib }
read_verilog [dict get $runs gemm_tile]/layout/final.v
read_verilog [dict get $runs gemm_top]/layout/final.v
link_design -hier gemm_top

set tiles {}
foreach row {0 1 2 3} {
    foreach column {0 1 2 3} { lappend tiles u_tile_${row}_$column }
}

# the parasitics of each level's run, the tile's once for each instance
proc read_flat_parasitics {} {
    global runs tiles corner
    read_spef [dict get $runs gemm_top]/parasitics/$corner.spef
    foreach tile $tiles { read_spef -path $tile [dict get $runs gemm_tile]/parasitics/$corner.spef }
}
