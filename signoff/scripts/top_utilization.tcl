# the specification's 54% for the top, counted flat: the standard cells and
# taps of the top and of its 16 tiles, without fill or decap, plus the SRAMs,
# over the top's core; held here to 53 to 55%. The tile's cells are counted
# in its own final layout, TILE_DEF (default build/gemm_tile/6_final.def).
set check top_utilization
source signoff/scripts/top_load.tcl

set tile_def build/gemm_tile/6_final.def
if {[info exists ::env(TILE_DEF)]} { set tile_def $::env(TILE_DEF) }
if {![file exists $tile_def]} { fail "no tile layout at $tile_def" }

proc counted {master} {
    set type [$master getType]
    expr {[string match CORE* $type] && $type ne "CORE_SPACER"}
}

proc area {master} {
    global dbu
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# the top's own cells, the SRAMs and the tiles
set top_cells 0.0
set sram_area 0.0
set tiles 0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced]} { incr unplaced }
    if {[$master getName] eq "gemm_tile"} {
        incr tiles
    } elseif {[$master isBlock]} {
        set sram_area [expr {$sram_area + [area $master]}]
    } elseif {[counted $master]} {
        set top_cells [expr {$top_cells + [area $master]}]
    }
}
if {$unplaced} { fail "$unplaced instances unplaced" }
if {$tiles != 16} { fail "$tiles tiles, not 16" }

# the tile's cells, from the COMPONENTS of its DEF
set file [open $tile_def]
set text [read $file]
close $file
set start [string first "\nCOMPONENTS " $text]
set end [string first "\nEND COMPONENTS" $text]
if {$start < 0 || $end < 0} { fail "no COMPONENTS in $tile_def" }
set tile_cells 0.0
set missing {}
foreach {-> name master} [regexp -all -inline {\n\s*-\s+(\S+)\s+(\S+)} [string range $text $start $end]] {
    set lef [[ord::get_db] findMaster $master]
    if {$lef eq "NULL"} { lappend missing $master; continue }
    if {[counted $lef]} { set tile_cells [expr {$tile_cells + [area $lef]}] }
}
if {[llength $missing]} { fail "tile cells without a LEF: [lrange [lsort -unique $missing] 0 4]" }
if {$tile_cells == 0.0} { fail "no cells read from $tile_def" }

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set flat [expr {$top_cells + 16 * $tile_cells + $sram_area}]
set percent [expr {100.0 * $flat / $core_area}]
set figure [format "%.1f%% (top %.0f um2, tiles 16 x %.0f um2, SRAMs %.0f um2, over %.0f um2 of core)" \
    $percent $top_cells $tile_cells $sram_area $core_area]
if {$percent < 53.0 || $percent > 55.0} { fail $figure }
pass $figure
