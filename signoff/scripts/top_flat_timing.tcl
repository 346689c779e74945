# flat timing across the hierarchy: the top's and the tile's final netlists
# linked as one design, each with its own extracted parasitics (the tile's
# read once for each of the 16 instances), timed in the func mode at the slow
# and fast corners. It fails on any negative setup or hold slack between
# registers, and gives the worst slack of the accumulate loop, accumulator to
# accumulator inside an element. The port budgets are left to the sign-off,
# which counts them from the mean arrival at the top's own registers. The netlists and parasitics are those of a sign-off run of each
# level: FLAT_TOP_RUN and FLAT_TILE_RUN (default build/signoff/gemm_top and
# build/signoff/gemm_tile).
set check top_flat_timing
set level $::env(LEVEL)
set kit(vts) {L SL}
source flow/lib/kit.tcl

proc fail {message} {
    puts "CHECK $::check FAIL: $message"
    exit 1
}

proc pass {message} {
    puts "CHECK $::check PASS: $message"
}

# Each corner is timed in a session of its own, as in the sign-off, so that
# the mean clock arrival of the port budgets is that corner's. Without
# FLAT_CORNER the script runs itself once a corner and judges the results.
set corners {slow SS fast FF}
if {![info exists ::env(FLAT_CORNER)]} {
    set figures {}
    set failed 0
    dict for {corner name} $corners {
        if {[catch {exec env FLAT_CORNER=$name [info nameofexecutable] -exit [info script] 2>@1} output]} {
            set output $::errorInfo
        }
        if {![regexp -line {^FLAT (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$} $output -> setup setup_end hold hold_end loop_setup loop_hold]} {
            fail "the $corner corner did not run: [lindex [split [string trim $output] \n] end]"
        }
        lappend figures [format "%s: setup %.1f ps (%s), hold %.1f ps (%s), accumulate loop setup %.1f ps and hold %.1f ps" \
            $corner $setup $setup_end $hold $hold_end $loop_setup $loop_hold]
        if {$setup < 0 || $hold < 0} { set failed 1 }
    }
    if {$failed} { fail [join $figures {; }] }
    pass [join $figures {; }]
    exit 0
}
set name $::env(FLAT_CORNER)

set top_run build/signoff/gemm_top
set tile_run build/signoff/gemm_tile
if {[info exists ::env(FLAT_TOP_RUN)]} { set top_run $::env(FLAT_TOP_RUN) }
if {[info exists ::env(FLAT_TILE_RUN)]} { set tile_run $::env(FLAT_TILE_RUN) }
foreach file [list $top_run/layout/final.v $tile_run/layout/final.v] {
    if {![file exists $file]} { fail "no $file" }
}
foreach run [list $top_run $tile_run] {
    if {![file exists $run/parasitics/$name.spef]} { fail "no $run/parasitics/$name.spef" }
}

# views: the kit's cells and the SRAMs; the tile is its netlist
set srams {fakeram_256x128 fakeram7_64x256}
read_lef $kit(tech_lef)
foreach lef $kit(lefs) { read_lef $lef }
foreach sram $srams { read_lef $kit(dir)/lef/$sram.lef }
foreach lib [kit_libs $name] { read_liberty $lib }
read_liberty $kit(dir)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${name}_nldm_220122.lib.gz
foreach sram $srams { read_liberty $kit(dir)/lib/NLDM/$sram.lib }
read_verilog $tile_run/layout/final.v
read_verilog $top_run/layout/final.v
link_design -hier gemm_top

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/gemm_top.sdc
set_propagated_clock [all_clocks]

set tiles {}
foreach row {0 1 2 3} {
    foreach column {0 1 2 3} { lappend tiles u_tile_${row}_$column }
}
read_spef $top_run/parasitics/$name.spef
foreach tile $tiles { read_spef -path $tile $tile_run/parasitics/$name.spef }

# accumulate loop: accumulator registers of every element
set accumulators [get_cells -hierarchical {*u_element*acc[*}]
if {[llength $accumulators] < 16 * 32 * 32} { fail "only [llength $accumulators] accumulator registers found" }
set loop_from [get_pins -of_objects $accumulators -filter "direction == output"]
set loop_to [get_pins -of_objects $accumulators -filter "direction == input && name == D"]

set registers [all_registers -edge_triggered]
foreach kind {max min} {
    set path [lindex [find_timing_paths -path_delay $kind -from $registers -to $registers -group_path_count 1 -sort_by_slack] 0]
    set slack($kind) [get_property $path slack]
    set endpoint($kind) [string map {" " ""} [get_full_name [get_property $path endpoint]]]
    set path [lindex [find_timing_paths -path_delay $kind -from $loop_from -to $loop_to -group_path_count 1 -sort_by_slack] 0]
    set loop($kind) [get_property $path slack]
}
puts "FLAT $slack(max) $endpoint(max) $slack(min) $endpoint(min) $loop(max) $loop(min)"
