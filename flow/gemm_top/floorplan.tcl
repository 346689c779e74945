# gemm_top floorplan: tile array in the north, SRAM row in the south, pins
# by data flow, taps and the power grid

set layout [ord::get_db_block]
set dbu [$layout getDbUnitsPerMicron]
set tile_master [[ord::get_db] findMaster gemm_tile]

proc microns {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-6) * $grid}
}

proc box_of {inst_name} {
    set box [[[ord::get_db_block] findInst $inst_name] getBBox]
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# centres of a master's supply pin shapes on one layer, sorted
proc strap_centres {master net layer} {
    set centres {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getName] ne $net} { continue }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne $layer} { continue }
                lappend centres [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
    }
    lsort -real $centres
}

# tile pitch
# Ten M6 strap pitches of the tile, rounded to the 0.432 um grid on which
# the site and the M1, M3, M4 and M5 tracks of tile and top coincide, so the
# tile pins stand on the top's tracks. The pitch then falls 4 nm short of the
# ten strap pitches, which the M8 straps above the tile straps absorb.
set grid $setup(macro_grid)
set tile_side [microns [$tile_master getWidth]]
if {[$tile_master getWidth] != [$tile_master getHeight]} { error "gemm_tile is not square" }
set tile_vdd [strap_centres $tile_master VDD M6]
set tile_vss [strap_centres $tile_master VSS M6]
set strap_pitch [expr {[lindex $tile_vdd 1] - [lindex $tile_vdd 0]}]
set straps_per_tile [expr {int(ceil(($tile_side + $setup(channel)) / $strap_pitch))}]
set tile_pitch [expr {round($straps_per_tile * $strap_pitch / $grid) * $grid}]
set channel [expr {$tile_pitch - $tile_side}]
set array_side [expr {3 * $tile_pitch + $tile_side}]
puts [format "floorplan: tile %.3f um, pitch %.3f um, channel %.3f um, array %.3f um" \
    $tile_side $tile_pitch $channel $array_side]

# south band
# Buffer 0 takes the west group of four SRAMs and buffer 1 the east group.
# In each group the SRAMs are mirrored in pairs, so that a pair's pin edges
# face a channel that holds its registers, and the backs of neighbouring
# pairs abut. The 64x256 SRAM of the normalize unit stands at the east end of
# the logic between the groups, with its pins facing the logic.
set buffer_master [[ord::get_db] findMaster fakeram_256x128]
set affine_master [[ord::get_db] findMaster fakeram7_64x256]
set sram_width [microns [$buffer_master getWidth]]
set sram_height [microns [$buffer_master getHeight]]
set affine_width [microns [$affine_master getWidth]]
set sram_channel $setup(sram_channel)
set group_width [expr {4 * $sram_width + 2 * $sram_channel}]

# core and die
# The core margin of 2.16 um is a whole number of rows, sites and M4
# tracks, so that rows, tracks and macros share one origin.
set margin $setup(core_margin)
set array_x [snap_up [expr {$margin + $setup(west_band)}] $grid]
set array_y [snap_up [expr {$margin + $sram_height + $setup(drain_band)}] 0.048]
set core_right [expr {$array_x + $array_side + $setup(east_band)}]
set core_width [snap_up [expr {$core_right - $margin}] $kit(site_width)]
set core_top [expr {$array_y + $array_side + $setup(north_band)}]
set core_height [snap_up [expr {$core_top - $margin}] $kit(row_height)]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $kit(site) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
make_kit_tracks
set_layers
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" \
    $die_width $die_height $core_width $core_height]

# tiles
# u_tile_0_0 stands in the north-west and u_tile_3_3 in the south-east.
for {set row 0} {$row < 4} {incr row} {
    for {set column 0} {$column < 4} {incr column} {
        set x [expr {$array_x + $column * $tile_pitch}]
        set y [expr {$array_y + (3 - $row) * $tile_pitch}]
        place_macro -macro_name u_tile_${row}_${column} -location [list $x $y] -orientation R0 -exact
    }
}

# SRAMs
proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getMaster] eq $master} { lappend found [$inst getName] }
    }
    lsort -dictionary $found
}

set buffers [instances_of $buffer_master]
if {[llength $buffers] != 8} { error "expected 8 buffer SRAMs, found [llength $buffers]" }
set affine [instances_of $affine_master]
if {[llength $affine] != 1} { error "expected one 64x256 SRAM, found [llength $affine]" }

# Within a group the order is: SRAM mirrored (pins east), channel, SRAM
# (pins west), then the same again.
proc place_group {names x} {
    global sram_width sram_channel margin grid
    foreach {first second} $names {
        place_macro -macro_name $first -location [list $x $margin] -orientation MY -exact
        set x [snap_up [expr {$x + $sram_width + $sram_channel}] $grid]
        place_macro -macro_name $second -location [list $x $margin] -orientation R0 -exact
        set x [snap_up [expr {$x + $sram_width + 0.1}] $grid]
    }
    return $x
}

set west_group_x $array_x
set west_group_end [place_group [lrange $buffers 0 3] $west_group_x]
set core_end [expr {$margin + $core_width}]
set east_group_x [expr {floor(($core_end - $group_width - 4 * $grid) / $grid) * $grid}]
place_group [lrange $buffers 4 7] $east_group_x
# Neighbouring SRAMs stay at least 0.1 um apart, as their obstructions
# would otherwise break the metal spacing rules between them.
set affine_x [expr {floor(($east_group_x - $affine_width - 0.1) / $grid) * $grid}]
place_macro -macro_name [lindex $affine 0] -location [list $affine_x $margin] -orientation R0 -exact
set logic_centre [expr {($west_group_end + $affine_x) / 2}]

# The 64x256 SRAM has a pin on every M4 track of its west edge, so the rows
# stop short of a strip beside it, where the router brings its wires up to
# M5 and no cell may stand. M6 is closed over the strip, so that nets that
# cross the SRAM climb to M6 away from its pins.
set affine_box [box_of [lindex $affine 0]]
set strip [list [expr {[lindex $affine_box 0] - $setup(affine_keepout)}] [lindex $affine_box 1] \
    [lindex $affine_box 0] [lindex $affine_box 3]]
foreach row [$layout getRows] {
    lassign [lmap value [list [[$row getBBox] xMin] [[$row getBBox] yMin] [[$row getBBox] xMax] [[$row getBBox] yMax]] { microns $value }] xl yl xh yh
    lassign $strip sxl syl sxh syh
    if {$yh <= $syl || $yl >= $syh || $xh <= $sxl || $xl >= $sxh} { continue }
    set site [$row getSite]
    set site_width [microns [$site getWidth]]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    set left_sites [expr {int(floor(($sxl - $xl) / $site_width + 1e-6))}]
    if {$left_sites > 0} {
        odb::dbRow_create $layout ${name}_west $site [expr {round($xl * $dbu)}] [expr {round($yl * $dbu)}] \
            $orient HORIZONTAL $left_sites [$site getWidth]
    }
    set right_start [expr {$xl + ceil(($sxh - $xl) / $site_width - 1e-6) * $site_width}]
    set right_sites [expr {int(floor(($xh - $right_start) / $site_width + 1e-6))}]
    if {$right_sites > 0} {
        odb::dbRow_create $layout ${name}_east $site [expr {round($right_start * $dbu)}] [expr {round($yl * $dbu)}] \
            $orient HORIZONTAL $right_sites [$site getWidth]
    }
}
odb::dbObstruction_create $layout [[[ord::get_db] getTech] findLayer M6] \
    {*}[lmap value [list [lindex $strip 0] [lindex $strip 1] [expr {[lindex $strip 2] + 1.0}] [lindex $strip 3]] {
        expr {round($value * $dbu)}
    }]

# pins
# Activations enter at the height of the tile pins of their array row, and
# weights at the x of the tile pins of their column, so each operand runs
# straight through its queue into the array.
proc iterm_centre {inst_name pin} {
    set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $pin]
    set box [$iterm getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

for {set row 0} {$row < 16} {incr row} {
    set tile u_tile_[expr {$row / 4}]_0
    for {set bit 0} {$bit < 8} {incr bit} {
        set y [lindex [iterm_centre $tile act_in\[[expr {8 * ($row % 4) + $bit}]\]] 1]
        place_pin -pin_name act_data\[[expr {8 * $row + $bit}]\] -layer M4 -location [list 0 $y] -force_to_die_boundary
    }
}
for {set column 0} {$column < 32} {incr column} {
    set tile u_tile_0_[expr {$column / 8}]
    for {set bit 0} {$bit < 8} {incr bit} {
        set x [lindex [iterm_centre $tile wgt_in\[[expr {8 * ($column % 8) + $bit}]\]] 0]
        place_pin -pin_name wgt_data\[[expr {8 * $column + $bit}]\] -layer M5 -location [list $x $die_height] -force_to_die_boundary
    }
}

# Valid and ready of each operand port stand at the middle of its edge.
set array_middle_y [expr {$array_y + $array_side / 2}]
set array_middle_x [expr {$array_x + $array_side / 2}]
place_pin_row {act_valid act_ready} M4 left $array_middle_y 0.384
place_pin_row {wgt_valid wgt_ready} M5 top $array_middle_x 0.384

# Results leave on the south edge under the normalize unit.
set results {res_valid res_ready}
for {set bit 0} {$bit < 16} {incr bit} { lappend results res_data\[$bit\] }
place_pin_row $results M5 bottom $logic_centre 0.384

# The compute clock and reset stand at the south-west corner, under the
# west band that carries the clock trunk north.
set corner_x [expr {$margin + $setup(west_band) / 2}]
place_pin_row {clk rst_n} M5 bottom $corner_x 1.536

# The register port stands on the west edge beside the south band, with its
# clock in the middle of its pins.
set register_pins {reg_rst_n reg_req reg_write}
for {set bit 0} {$bit < 32} {incr bit} { lappend register_pins reg_addr\[$bit\] }
for {set bit 0} {$bit < 32} {incr bit} { lappend register_pins reg_wdata\[$bit\] }
lappend register_pins reg_ack
for {set bit 0} {$bit < 32} {incr bit} { lappend register_pins reg_rdata\[$bit\] }
set register_pins [linsert $register_pins 50 reg_clk]
place_pin_row $register_pins M4 left [expr {$margin + $sram_height / 2}] 0.768

# Chain 4c+i enters at the top of tile column c and leaves at its bottom, so
# the scan inputs stand on the west edge beside the north tile row and the
# outputs beside the south tile row. The top's own chains 16 to 19 and the
# test controls stand at the middle of the edge.
set scan_in_pins {}
set scan_out_pins {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend scan_in_pins scan_in\[$chain\]
    lappend scan_out_pins scan_out\[$chain\]
}
place_pin_row $scan_in_pins M4 left [expr {$array_y + $array_side - $tile_side / 4}] 0.384
place_pin_row $scan_out_pins M4 left [expr {$array_y + $tile_side / 4}] 0.384
set test_pins {scan_en scan_mode}
for {set chain 16} {$chain < 20} {incr chain} { lappend test_pins scan_in\[$chain\] scan_out\[$chain\] }
place_pin_row $test_pins M4 left [expr {$array_middle_y - $tile_side / 4}] 0.384

# taps
tapcell -distance 25 -tapcell_master $kit(tap) -endcap_master $kit(tap) \
    -halo_width_x [lindex $setup(macro_halo) 0] -halo_width_y [lindex $setup(macro_halo) 1]

# power grid
source $flow_dir/$block/power.tcl
