# the specification's floorplan of the top: the 4 x 4 tiles in the north,
# u_tile_0_0 in the north-west, with channels of at most 12 um between
# neighbours; the SRAMs unturned in one row along the south edge, under the
# array, the buffer SRAMs mirrored in pairs so that each pair's pin edges face
# one channel
set check top_channels
source signoff/scripts/top_load.tcl

set core [box_microns [$block getCoreArea]]
for {set row 0} {$row < 4} {incr row} {
    for {set column 0} {$column < 4} {incr column} {
        set inst [$block findInst u_tile_${row}_${column}]
        if {$inst eq "NULL"} { fail "no u_tile_${row}_${column}" }
        if {[$inst getOrient] ne "R0"} { fail "u_tile_${row}_${column} is turned ([$inst getOrient])" }
        set tile($row,$column) [box_microns [$inst getBBox]]
    }
}

# channels between neighbours, and the array's order
set widest 0.0
set narrowest 1e9
for {set row 0} {$row < 4} {incr row} {
    for {set column 0} {$column < 4} {incr column} {
        lassign $tile($row,$column) xl yl xh yh
        if {$column < 3} {
            lassign $tile($row,[expr {$column + 1}]) nxl nyl nxh nyh
            set gap [expr {$nxl - $xh}]
            if {abs($nyl - $yl) > 0.001} { fail "u_tile_${row}_$column and its east neighbour are not level" }
            set widest [expr {max($widest, $gap)}]
            set narrowest [expr {min($narrowest, $gap)}]
        }
        if {$row < 3} {
            lassign $tile([expr {$row + 1}],$column) nxl nyl nxh nyh
            set gap [expr {$yl - $nyh}]
            if {abs($nxl - $xl) > 0.001} { fail "u_tile_${row}_$column and its south neighbour are not aligned" }
            set widest [expr {max($widest, $gap)}]
            set narrowest [expr {min($narrowest, $gap)}]
        }
    }
}
if {$narrowest <= 0.0} { fail "tiles overlap or abut (channel $narrowest um)" }
if {$widest > 12.0} { fail [format "a channel of %.3f um" $widest] }

# the array in the north: nothing but standard cells above it
set array_bottom [lindex $tile(3,0) 1]
set array_top [lindex $tile(0,0) 3]

# SRAMs
set buffer {}
set sram_top 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "gemm_tile"} { continue }
    lassign [box_microns [$inst getBBox]] xl yl xh yh
    if {[$inst getOrient] ni {R0 MY}} { fail "[$inst getName] is turned ([$inst getOrient])" }
    if {abs($yl - [lindex $core 1]) > 0.001} { fail "[$inst getName] does not stand on the core's south edge" }
    if {$yh > $array_bottom} { fail "[$inst getName] reaches into the array" }
    set sram_top [expr {max($sram_top, $yh)}]
    if {[$master getName] eq "fakeram_256x128"} { lappend buffer [list $xl $xh [$inst getOrient] [$inst getName]] }
}
if {[llength $buffer] != 8} { fail "[llength $buffer] buffer SRAMs, not 8" }

# Pins lie on the west edge of an unturned SRAM and on the east edge of a
# mirrored one, so from west to east the pairs read MY, channel, R0.
set buffer [lsort -real -index 0 $buffer]
set pair_channels {}
foreach {first second} $buffer {
    if {[lindex $first 2] ne "MY" || [lindex $second 2] ne "R0"} {
        fail "[lindex $first 3] and [lindex $second 3] are not a mirrored pair facing one channel"
    }
    lappend pair_channels [format %.2f [expr {[lindex $second 0] - [lindex $first 1]}]]
}

pass [format "channels %.3f to %.3f um; array from %.1f to %.1f um, SRAMs up to %.1f um; pair channels %s um" \
    $narrowest $widest $array_bottom $array_top $sram_top [join $pair_channels {, }]]
