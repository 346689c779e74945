# gemm_tile floorplan: die, pins by data flow, taps, power grid

# die and rows
set side $setup(side)
set margin $setup(core_margin)
initialize_floorplan -site $kit(site) \
    -die_area [list 0 0 $side $side] \
    -core_area [list $margin $margin [expr {$side - $margin}] [expr {$side - $margin}]]
make_kit_tracks
set_layers

# element grid
# Row 0 is the north row and column 0 the west column, as in the data flow.
set core [expr {$side - 2 * $margin}]
set column_width [expr {$core / $setup(columns)}]
set row_height [expr {$core / $setup(rows)}]
proc column_centre {c} {
    global margin column_width
    expr {$margin + ($c + 0.5) * $column_width}
}
proc row_centre {r} {
    global margin core row_height
    expr {$margin + $core - ($r + 0.5) * $row_height}
}

# pins
# Each element column has its weight and drain bits on the north edge and the
# same bits at the same x on the south edge, so a hop between tiles is a
# straight wire. Activations enter and leave at their row's height on the
# west and east edges. Pins stand four tracks apart.
set vertical_pitch [expr {4 * 0.036}]
set horizontal_pitch [expr {4 * 0.048}]

for {set c 0} {$c < $setup(columns)} {incr c} {
    set north {}
    set south {}
    for {set bit 0} {$bit < 8} {incr bit} {
        lappend north wgt_in[[expr {8 * $c + $bit}]]
        lappend south wgt_out[[expr {8 * $c + $bit}]]
    }
    for {set bit 0} {$bit < 32} {incr bit} {
        lappend north drain_in[[expr {32 * $c + $bit}]]
        lappend south drain_out[[expr {32 * $c + $bit}]]
    }
    place_pin_row $north M3 top [column_centre $c] $vertical_pitch
    place_pin_row $south M3 bottom [column_centre $c] $vertical_pitch
}

for {set r 0} {$r < $setup(rows)} {incr r} {
    set west {}
    set east {}
    for {set bit 0} {$bit < 8} {incr bit} {
        lappend west act_in[[expr {8 * $r + $bit}]]
        lappend east act_out[[expr {8 * $r + $bit}]]
    }
    for {set bit 0} {$bit < 3} {incr bit} {
        lappend west act_tag_in[[expr {3 * $r + $bit}]]
        lappend east act_tag_out[[expr {3 * $r + $bit}]]
    }
    place_pin_row $west M4 left [row_centre $r] $horizontal_pitch
    place_pin_row $east M4 right [row_centre $r] $horizontal_pitch

    # chain r runs through element row r
    place_pin_row [list scan_in[$r] scan_out[$r]] M4 left [expr {[row_centre $r] - 2.0}] $horizontal_pitch
}

# Step, drain shift, reset and scan enable reach every element, so they enter
# at the middle of the west edge.
set control {rst_n step drain_shift[0] drain_shift[1] drain_shift[2] drain_shift[3] scan_en}
place_pin_row $control M4 left [expr {$side / 2}] $horizontal_pitch

place_pin_row clk M5 bottom [expr {$side / 2}] 0

# taps
tapcell -distance 25 -tapcell_master $kit(tap) -endcap_master $kit(tap)

# power grid
# M1 and M2 rails follow the rows, M5 straps run north to south and the M6
# straps east to west, which are also the tile's supply pins. VDD and VSS
# alternate at half the M6 pitch. The M5 straps leave the clock pin's column
# free.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name tile -pins M6

add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins

set m5_half [expr {$setup(m5_pitch) / 2}]
set m5_offset [expr {fmod($side / 2 - $margin - $setup(m5_width) / 2 - $m5_half / 2, $m5_half)}]
add_pdn_stripe -grid tile -layer M5 -width $setup(m5_width) -pitch $setup(m5_pitch) \
    -spacing [expr {$m5_half - $setup(m5_width)}] -offset $m5_offset

set m6_half [expr {$setup(strap_pitch) / 2}]
add_pdn_stripe -grid tile -layer M6 -width $setup(m6_width) -pitch $setup(strap_pitch) \
    -spacing [expr {$m6_half - $setup(m6_width)}] -offset [expr {$m6_half / 2}]

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# element regions, which guide global placement and are then removed
set element_margin $setup(element_margin)
for {set r 0} {$r < $setup(rows)} {incr r} {
    for {set c 0} {$c < $setup(columns)} {incr c} {
        set x0 [expr {$margin + $c * $column_width + $element_margin}]
        set x1 [expr {$margin + ($c + 1) * $column_width - $element_margin}]
        set y1 [expr {$margin + $core - $r * $row_height - $element_margin}]
        set y0 [expr {$margin + $core - ($r + 1) * $row_height + $element_margin}]
        create_element_region element_${r}_${c} [format $setup(element) $r $c] [list $x0 $y0 $x1 $y1]
    }
}
