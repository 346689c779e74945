# power grid of the top
# M1 and M2 rails and M5 straps feed the top's cells, M5 straps cross the
# SRAMs' M4 rails, and the block grid runs on M8 (east to west) and M9 (north
# to south). Every M8 strap lies over a tile M6 strap of its net and joins it
# through a via stack in M7.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# M8 straps on the tile straps
# VDD and VSS straps repeat at the tile's strap pitch, each centred on a tile
# strap of its net in the south tile row. The tile pitch is 4 nm short of ten
# strap pitches, so the north tile row sees its straps 12 nm off centre.
proc box_microns_of {box} {
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}
set core [$layout getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]
set south_tile_y [microns [[[$layout findInst u_tile_3_0] getBBox] yMin]]
set m8_width $setup(m8_width)
set m8_vdd [expr {$south_tile_y + [lindex $tile_vdd 0] - $m8_width / 2 - $core_y}]
set m8_offset [expr {fmod($m8_vdd, $strap_pitch)}]
set vss_above [expr {fmod([lindex $tile_vss 0] - [lindex $tile_vdd 0] + $strap_pitch, $strap_pitch)}]
set m8_spacing [expr {$vss_above - $m8_width}]

# M9 straps
# Pairs on a 7.776 um pitch, starting at the core's west edge.
set m9_pitch $setup(m9_pitch)
set m9_width $setup(m9_width)
set m9_spacing [expr {$m9_pitch / 2 - $m9_width}]

# M5 straps
# VDD and VSS alternate at half the pitch, as in the tile.
set m5_pitch $setup(m5_pitch)
set m5_width $setup(m5_width)
set m5_spacing [expr {$m5_pitch / 2 - $m5_width}]

# core grid
define_pdn_grid -name top -pins M9 -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -pitch $m5_pitch -spacing $m5_spacing -offset 0.5
add_pdn_stripe -grid top -layer M8 -width $m8_width -pitch $strap_pitch -spacing $m8_spacing \
    -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $m9_width -pitch $m9_pitch -spacing $m9_spacing \
    -offset 1.0 -starts_with POWER
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# A stack from M5 to M8 across the whole 2 um M8 strap would leave M6 and
# M7 pads 1.9 um tall, over M6's 0.64 um limit, with its end cuts at the
# M7 pad's edge, so each stack holds six rows of cuts, centred.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles
# Short M7 straps over each tile cross both the tile's M6 straps and the
# M8 straps, so every M8 strap meets every tile strap of its net in a via
# stack at each crossing. A via stack straight from M8 to the parallel M6
# strap would lay an M7 strip across the whole tile and close M7 there.
set m7_pitch $setup(m7_pitch)
set m7_width $setup(m7_width)
set m7_spacing [expr {$m7_pitch / 2 - $m7_width}]
define_pdn_grid -name tiles -macro -cells gemm_tile -starts_with POWER
add_pdn_stripe -grid tiles -layer M7 -width $m7_width -pitch $m7_pitch -spacing $m7_spacing -offset 1.0
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tiles -layers {M7 M8} -cut_pitch 0.078

# SRAMs
# M5 straps cross the SRAMs' horizontal M4 rails. The SRAMs stand unturned,
# since a turned SRAM would lay its rails parallel to the straps.
define_pdn_grid -name srams -macro -cells {fakeram_256x128 fakeram7_64x256}
add_pdn_stripe -grid srams -layer M5 -width $m5_width -pitch $m5_pitch -spacing $m5_spacing -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8} -cut_pitch 0.078 -max_rows 6

pdngen -failed_via_report $build/reports/power_failed_vias.rpt

# tile supply pins without a via
# Every M6 supply strap of every tile must meet a V6 cut of its own net.
# The listing names each strap that has none, and the stage stops on it.
proc supply_cuts {net layer} {
    set boxes {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} { continue }
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [$box getBlockVia] }
            if {[[$via getBottomLayer] getName] ne $layer} { continue }
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

set listing [open $build/reports/tile_supply_vias.rpt w]
set missing 0
set checked 0
foreach net {VDD VSS} {
    set cuts [supply_cuts $net M6]
    foreach inst [$layout getInsts] {
        if {[$inst getMaster] ne $tile_master} { continue }
        if {[$inst getOrient] ne "R0"} { error "[$inst getName] is not unturned" }
        lassign [$inst getLocation] x0 y0
        foreach mpin [[$tile_master findMTerm $net] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M6"} { continue }
                set xl [expr {$x0 + [$box xMin]}]
                set yl [expr {$y0 + [$box yMin]}]
                set xh [expr {$x0 + [$box xMax]}]
                set yh [expr {$y0 + [$box yMax]}]
                set count 0
                foreach cut $cuts {
                    lassign $cut cxl cyl cxh cyh
                    if {$cxl < $xh && $cxh > $xl && $cyl < $yh && $cyh > $yl} { incr count }
                }
                incr checked
                puts $listing [format "%-12s %-4s y %8.3f  %3d vias" [$inst getName] $net [microns [expr {($yl + $yh) / 2}]] $count]
                if {$count == 0} { incr missing }
            }
        }
    }
}
close $listing
puts "power: $checked tile supply straps, $missing without a via"
if {$missing} { error "$missing tile supply straps have no via, see $build/reports/tile_supply_vias.rpt" }

# grid checks
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build/reports/power_grid_$net.rpt
}

# bump sites
# The supply enters at 16 um bump pads in a checkerboard of VDD and VSS,
# in columns five M9 pitches (38.88 um) apart and centred on the core, and
# in rows from the core's south edge to its north edge no further apart. Each pad feeds the M9 straps of
# its net under it at four heights, and these points are the sources of the
# sign-off's drop analysis. The integration notes give the same sites, which
# this stage writes to bumps.toml in the sign-off's form.
set bump_pitch [expr {5 * $m9_pitch}]
set pad_half [expr {$setup(bump_pad) / 2}]
set first_vdd [expr {$core_x + 1.0 + $m9_width / 2}]
set core_box [box_microns_of [$layout getCoreArea]]
lassign $core_box core_xl core_yl core_xh core_yh
set rows [expr {int(ceil(($core_yh - $core_yl - 2 * $pad_half) / $bump_pitch)) + 1}]
set row_pitch [expr {($core_yh - $core_yl - 2 * $pad_half) / ($rows - 1)}]
set row_start [expr {$core_yl + $pad_half}]
set columns [expr {int(floor(($core_xh - $core_xl - 2 * $pad_half) / $bump_pitch)) + 1}]
set column_start [expr {($core_xl + $core_xh - ($columns - 1) * $bump_pitch) / 2}]
set column_start [expr {$first_vdd + $m9_pitch / 4 + round(($column_start - $first_vdd - $m9_pitch / 4) / $m9_pitch) * $m9_pitch}]
set pads {}
set sources {VDD {} VSS {}}
for {set row 0} {$row < $rows} {incr row} {
    set y [expr {$row_start + $row * $row_pitch}]
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$column_start + $column * $bump_pitch}]
        set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
        lappend pads [list $net $x $y]
        set strap [expr {$net eq "VDD" ? $first_vdd : $first_vdd + $m9_pitch / 2}]
        set first [expr {int(ceil(($x - $pad_half - $strap) / $m9_pitch))}]
        for {set k $first} {[set sx [expr {$strap + $k * $m9_pitch}]] <= $x + $pad_half} {incr k} {
            if {$sx < $core_xl || $sx > $core_xh} { continue }
            foreach dy {-6.0 -2.0 2.0 6.0} {
                dict lappend sources $net [list M9 [format %.3f $sx] [format %.3f [expr {$y + $dy}]]]
            }
        }
    }
}
set out [open $build/bumps.toml w]
puts $out "# generated by flow/gemm_top/power.tcl in the floorplan stage: bump pads of\n# $setup(bump_pad) um, columns [format %.2f $bump_pitch] um and rows [format %.2f $row_pitch] um apart, and their\n# source points on M9"
foreach pad $pads { puts $out [format "#   %s pad at (%.3f, %.3f) um" {*}$pad] }
puts $out "\[power\]"
dict for {net points} $sources {
    puts $out "sources.$net = \["
    foreach point $points { puts $out [format "  \[\"%s\", %s, %s\]," {*}$point] }
    puts $out "\]"
}
close $out
puts "power: [llength $pads] bump pads, [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS source points"
