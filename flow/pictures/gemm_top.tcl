# picture of a gemm_top layout, drawn by the open viewer: as flow/lib/picture.tcl,
# with the SRAMs' and the tile's abstracts read before the DEF and the
# top's grid above M2 hidden
set kit(vts) {L SL}
source [file dirname [info script]]/../lib/kit.tcl
read_lef $kit(tech_lef)
foreach lef $kit(lefs) { read_lef $lef }
foreach sram {fakeram_256x128 fakeram7_64x256} { read_lef $kit(dir)/lef/$sram.lef }
set tile_views build/gemm_tile/views
if {[info exists ::env(GEMM_TILE_VIEWS)]} { set tile_views $::env(GEMM_TILE_VIEWS) }
read_lef $tile_views/gemm_tile.lef
read_def $::env(PICTURE_DEF)

# signal wires, cell internals and the grid above M2 are left out, so that
# the tiles, SRAMs and cells show and the picture stays small
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 400}]
set options {}
foreach option {Nets/Signal Nets/Clock Layers/M1 Layers/M2 Layers/V1 Layers/V2
                Layers/M3 Layers/M4 Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9
                Layers/V3 Layers/V4 Layers/V5 Layers/V6 Layers/V7 Layers/V8} {
    lappend options -display_option [list $option false]
}
save_image -width $width {*}$options $::env(PICTURE_PNG)
