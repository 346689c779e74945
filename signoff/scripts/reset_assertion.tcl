# reset assertion: in the func mode, rst_n and reg_rst_n may reach only the
# asynchronous pins of their reset synchronizers, and the outputs of those
# asynchronous stages only the next stage of a synchronizer. A path from
# either to any other endpoint (a flop's data or enable, a clock gate, a tile's pin, a
# macro pin) means that an assertion at an arbitrary phase of the clock is
# sampled as data, which no setup check can cover. The netlist is RESET_NETLIST
# (default build/gemm_top/1_synth.v), linked with the kit's slow views, the
# SRAMs' views and the tile's slow Liberty from GEMM_TILE_VIEWS (default
# build/gemm_tile/views).
set check reset_assertion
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

if {$level ne "gemm_top"} { fail "this check is for gemm_top, not $level" }
set netlist build/gemm_top/1_synth.v
if {[info exists ::env(RESET_NETLIST)]} { set netlist $::env(RESET_NETLIST) }
set tile_views build/gemm_tile/views
if {[info exists ::env(GEMM_TILE_VIEWS)]} { set tile_views $::env(GEMM_TILE_VIEWS) }
set srams {fakeram_256x128 fakeram7_64x256}
foreach file [list $netlist $tile_views/gemm_tile_SS.lib] {
    if {![file exists $file]} { fail "no $file" }
}

foreach lib [kit_libs SS] { read_liberty $lib }
# the SDC's driving cell
read_liberty $kit(dir)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
foreach sram $srams { read_liberty $kit(dir)/lib/NLDM/$sram.lib }
read_liberty $tile_views/gemm_tile_SS.lib
read_verilog $netlist
link_design gemm_top

set ::env(SIGNOFF_MODE) func
read_sdc constraints/gemm_top.sdc

# Every endpoint that a path from a reset port reaches, constrained or not.
set allowed {}
set blocked 0
set wrong {}
foreach port {rst_n reg_rst_n} {
    set reached 0
    foreach kind {constrained unconstrained} {
        set flags [list -path_delay max -from [get_ports $port] -group_path_count 100000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint]
        if {$kind eq "unconstrained"} { lappend flags -unconstrained }
        foreach path [find_timing_paths {*}$flags] {
            set pin [get_property $path endpoint]
            set name [get_full_name $pin]
            set cell [get_property [get_cells -of_objects $pin] ref_name]
            set pin_name [get_property $pin lib_pin_name]
            incr reached
            set lib_cell [get_lib_cells */$cell]
            if {[string match *_ASAP7_75t_* $cell] && ![get_property $lib_cell is_sequential]} {
                # a gate input where a case-analysis constant stops the path
                incr blocked
            } elseif {[string match DFFASRHQN* $cell] && $pin_name in {RESETN SETN}} {
                if {$name ni $allowed} { lappend allowed $name }
            } elseif {$name ni $wrong} {
                lappend wrong $name
            }
        }
    }
    if {$reached == 0} { fail "no path from $port was found" }
}
# Timing does not follow a flop's asynchronous set and clear arcs, so the
# assertion is traced on from the outputs of the asynchronous stages, which
# may reach only the next such stage or the first stage of a synchronizer.
set async_stages [get_cells -hierarchical -filter "ref_name =~ DFFASRHQN*"]
if {[llength $async_stages] == 0} { fail "no asynchronous stage found" }
set stage_outputs [get_pins -of_objects $async_stages -filter "direction == output"]
set next_stages {}
foreach kind {constrained unconstrained} {
    set flags [list -path_delay max -from $stage_outputs -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {$kind eq "unconstrained"} { lappend flags -unconstrained }
    foreach path [find_timing_paths {*}$flags] {
        set pin [get_property $path endpoint]
        set name [get_full_name $pin]
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        set lib_cell [get_lib_cells */$cell]
        if {[string match *_ASAP7_75t_* $cell] && ![get_property $lib_cell is_sequential]} {
            incr blocked
        } elseif {[string match DFFASRHQN* $cell] || [string match *.meta* $name]} {
            if {$name ni $next_stages} { lappend next_stages $name }
        } elseif {$name ni $wrong} {
            lappend wrong $name
        }
    }
}
if {[llength $next_stages] == 0} { fail "no path from the asynchronous stages was found" }

if {[llength $wrong]} {
    fail "[llength $wrong] endpoints besides the synchronizers' asynchronous pins take the reset's assertion as data, such as [lrange $wrong 0 2]"
}
pass "the reset ports reach only [llength $allowed] asynchronous pins of their synchronizers, and those stages only [llength $next_stages] flops of the synchronizers ($blocked paths end at a gate that a constant blocks)"
