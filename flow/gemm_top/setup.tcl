# gemm_top settings, by stage of the flow

# libraries
set kit(vts) {L SL}
set setup(corners) {slow SS fast FF}
set setup(sdc) constraints/gemm_top.sdc

# hardened tile
# The tile's hand-off views, one Liberty file a corner. GEMM_TILE_VIEWS
# points at another folder of the same views, such as an early abstract.
set setup(tile_views) build/gemm_tile/views
if {[info exists ::env(GEMM_TILE_VIEWS)]} {
    set setup(tile_views) $::env(GEMM_TILE_VIEWS)
}
set setup(tile_lef) $setup(tile_views)/gemm_tile.lef
set setup(block_gds) [list $setup(tile_views)/gemm_tile.gds]

# SRAMs
# The kit gives them a typical view only, which serves every corner.
set setup(srams) {fakeram_256x128 fakeram7_64x256}

# floorplan
# The tile pitch is the tile side plus a channel of at least 3.99 um, rounded
# to ten of the tile's M6 strap pitches on a 0.432 um grid. The bands around
# the array and the south band's channels are sized in the plan.
set setup(channel) 3.99
set setup(core_margin) 2.16
set setup(west_band) 8.64
set setup(north_band) 8.1
set setup(east_band) 2.7
# The gap between the SRAM row and the tile array is one channel's width:
# it carries the bottom tiles' clock pins and their drain wires east and
# west to the drain select, which stands in the logic between the SRAM
# groups under the array's centre, as the epilogue's first stage. Release
# 1.2 gave it 13.5 um, which held a few hundred cells over the whole width.
set setup(drain_band) 4.32
set setup(sram_channel) 12.96
set setup(affine_keepout) 2.16
set setup(macro_grid) 0.432
set setup(macro_halo) {0.432 0.27}

# power grid
set setup(m5_width) 0.120
set setup(m5_pitch) 2.16
set setup(m7_width) 0.160
set setup(m7_pitch) 7.776
set setup(m8_width) 2.0
set setup(m9_width) 2.0
set setup(m9_pitch) 7.776
set setup(bump_pitch) 40.0
set setup(bump_pad) 16.0

# routing
set setup(signal_layers) M2-M7
set setup(clock_layers) M4-M7
set setup(clock_layer) M6
set setup(layer_adjustment) 0.25
set setup(route_iterations) 64
set setup(route_setup_limit) 45

# scan
# Chains 16 to 18 take the top's clk registers and chain 19 the register
# port's.
set setup(chains) {16 clk 17 clk 18 clk 19 reg_clk}
set setup(chain_strips) 8
set setup(first_stage) {*.meta*}

# placement
set setup(density) 0.60
set setup(split_ties) 1
set setup(port_buffer) BUFx2_ASAP7_75t_L

# clock tree
set setup(trunk_buffer) BUFx24_ASAP7_75t_L
set setup(tree_buffer) BUFx16f_ASAP7_75t_L
set setup(trunk_step) 200.0
set setup(delay_buffer) BUFx4_ASAP7_75t_L
set setup(sram_clock_buffer) BUFx4_ASAP7_75t_L
set setup(balance_tolerance) 10.0
set setup(delay_stage) 30.0
set setup(early_gate_sinks) 64
set setup(clock_buffers) {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set setup(clock_root) BUFx12_ASAP7_75t_L
set setup(max_skew) 40
# Leaf trees aim at 50 ps of clock slew at SS, about 37 ps at TT, where the
# scan flops' clock energy has barely begun to rise: fewer and smaller
# buffers than at the 30 ps that the tree builder gives unasked.
set setup(clock_slew) 50

# repair
# The hold margins are the layout mode's hold uncertainty beyond the
# sign-off's, so hold repair itself aims at zero.
set setup(hold_margin) 0
set setup(setup_margin) 5
set setup(eco_hold_margin) 0
# The routed round repairs setup to the widest spread between the layout
# session's setup slack and the sign-off's at SS, 12.6 ps, and a guard.
set setup(eco_setup_margin) 15

# views of the macros, at each corner beside the kit's cells
# The first cell library read sets the time unit, so the macros' Liberty
# comes last. The RVT buffers are read only for the ports' driving cell and
# are barred from the layout.
proc read_kit_views {} {
    global kit setup
    read_lef $kit(tech_lef)
    foreach lef $kit(lefs) { read_lef $lef }
    foreach sram $setup(srams) { read_lef $kit(dir)/lef/$sram.lef }
    read_lef $setup(tile_lef)
    define_corners {*}[dict keys $setup(corners)]
    dict for {corner name} $setup(corners) {
        foreach lib [kit_libs $name] { read_liberty -corner $corner $lib }
        read_liberty -corner $corner $kit(dir)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${name}_nldm_220122.lib.gz
        read_liberty -corner $corner $setup(tile_views)/gemm_tile_${name}.lib
        foreach sram $setup(srams) { read_liberty -corner $corner $kit(dir)/lib/NLDM/$sram.lib }
    }
    set_dont_use [get_lib_cells */*_ASAP7_75t_R]
}

source [file dirname [info script]]/overrides.tcl
