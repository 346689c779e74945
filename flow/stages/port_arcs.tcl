source [file dirname [info script]]/../lib/common.tcl
flow_init port_arcs

# The top's Liberty model against flat timing at its operand and result
# ports, one corner and one side a session. Both sides get the same
# constraints: the compute clock on its pin, zero delay at the ports and
# 5 fF on the outputs, so that a port's slack differs between them only by
# what the model leaves out. Both sides take the 5% derates of the sign-off
# modes, as an integrator's timing applies them to every cell, the model too:
# the model's delay arcs (clock to output) are written without derate and its
# setup and hold arcs at the inputs with it, so a model timed without the
# derates reads its outputs about 5% of their clock-to-output delay early
# (runs/views-7.rst).
set corner $::env(ARCS_CORNER)
set side $::env(ARCS_FROM)
set views $build/views
set model_lib $views/gemm_top_$corner.lib
if {[info exists ::env(ARCS_MODEL)]} { set model_lib $::env(ARCS_MODEL) }

if {$side eq "model"} {
    # a shell with the netlist's ports around one instance of the model
    set ports {}
    set in [open $views/gemm_top.v]
    foreach line [split [read $in] \n] {
        if {[regexp {^\s*(input|output)\s*(\[[0-9]+:[0-9]+\])?\s*(\w+);} $line -> direction range name]} {
            lappend ports [list $direction $range $name]
        }
        if {[regexp {^\s*wire\M} $line]} { break }
    }
    close $in
    if {[llength $ports] < 20} { error "only [llength $ports] ports read from $views/gemm_top.v" }
    file mkdir $build/port_arcs
    set shell $build/port_arcs/shell.v
    set out [open $shell w]
    puts $out "module gemm_top_shell ([join [lmap port $ports { lindex $port 2 }] {, }]);"
    foreach port $ports { puts $out "  [lindex $port 0] [lindex $port 1] [lindex $port 2];" }
    puts $out "  gemm_top u_block ([join [lmap port $ports { format .%s(%s) [lindex $port 2] [lindex $port 2] }] {, }]);"
    puts $out "endmodule"
    close $out

    read_lef $kit(tech_lef)
    read_lef $views/gemm_top.lef
    read_liberty $model_lib
    read_verilog $shell
    link_design gemm_top_shell
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
} elseif {$side eq "flat"} {
    source [file dirname [info script]]/flat_design.tcl
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
} else {
    error "ARCS_FROM is model or flat, not $side"
}

create_clock -name clk -period 889 [get_ports clk]
set_propagated_clock [get_clocks clk]
set groups {
    "act inputs" {act_valid act_data[*]}
    "wgt inputs" {wgt_valid wgt_data[*]}
    "res_ready" {res_ready}
    "act_ready, wgt_ready" {act_ready wgt_ready}
    "res outputs" {res_valid res_data[*]}
}
set_input_delay 0 -clock clk [get_ports {act_valid act_data[*] wgt_valid wgt_data[*] res_ready}]
set_output_delay 0 -clock clk [get_ports {act_ready wgt_ready res_valid res_data[*]}]
set_load 5 [get_ports {act_ready wgt_ready res_valid res_data[*]}]
set_case_analysis 0 [get_ports {scan_en scan_mode scan_in[*]}]
if {$side eq "flat"} { read_flat_parasitics }

# each port's worst setup and hold slack
set slacks {}
dict for {group patterns} $groups {
    foreach port [get_ports $patterns] {
        set name [get_full_name $port]
        set late [get_property $port slack_max]
        set early [get_property $port slack_min]
        if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
            error "$name is not timed on the $side side: setup $late, hold $early"
        }
        dict set slacks $name [list $group $late $early]
    }
}

if {$side eq "model"} {
    set out [open $::env(ARCS_TABLE) w]
    dict for {name figures} $slacks { puts $out [join [concat [list $name] $figures] \t] }
    close $out
    exit
}

# comparison with the model's table, a port group a line
set model {}
set in [open $::env(ARCS_TABLE)]
foreach line [split [read $in] \n] {
    if {$line eq ""} { continue }
    lassign [split $line \t] name group late early
    dict set model $name [list $late $early]
}
close $in
if {[dict size $model] != [dict size $slacks]} {
    error "the model's table holds [dict size $model] ports, flat timing [dict size $slacks]"
}

set out [open $::env(ARCS_REPORT) w]
puts $out "gemm_top Liberty model ($model_lib) against flat timing at $corner"
puts $out "slack in ps with the ports at zero delay from clk; difference is model less flat"
puts $out ""
puts $out [format "%-22s %5s  %8s %8s %8s %8s  %8s %8s %8s %8s" group ports \
    "setup" "" "diff" "" "hold" "" "diff" ""]
puts $out [format "%-22s %5s  %8s %8s %8s %8s  %8s %8s %8s %8s" "" "" \
    model flat mean widest model flat mean widest]
dict for {group patterns} $groups {
    set count 0
    foreach kind {setup hold} {
        set low_model($kind) 1e9
        set low_flat($kind) 1e9
        set sum($kind) 0.0
        set widest($kind) 0.0
    }
    dict for {name figures} $slacks {
        lassign $figures port_group late early
        if {$port_group ne $group} { continue }
        if {![dict exists $model $name]} { error "$name is missing from the model's table" }
        lassign [dict get $model $name] model_late model_early
        foreach kind {setup hold} flat [list $late $early] modelled [list $model_late $model_early] {
            set low_model($kind) [expr {min($low_model($kind), $modelled)}]
            set low_flat($kind) [expr {min($low_flat($kind), $flat)}]
            set difference [expr {$modelled - $flat}]
            set sum($kind) [expr {$sum($kind) + $difference}]
            if {abs($difference) > abs($widest($kind))} {
                set widest($kind) $difference
                set widest_port($kind) $name
            }
        }
        incr count
    }
    puts $out [format "%-22s %5d  %8.1f %8.1f %8.1f %8.1f  %8.1f %8.1f %8.1f %8.1f" $group $count \
        $low_model(setup) $low_flat(setup) [expr {$sum(setup) / $count}] $widest(setup) \
        $low_model(hold) $low_flat(hold) [expr {$sum(hold) / $count}] $widest(hold)]
    lappend summary "$group setup [format %+.1f $widest(setup)] at $widest_port(setup), hold [format %+.1f $widest(hold)] at $widest_port(hold)"
}
puts $out ""
puts $out "widest difference of each group"
foreach line $summary { puts $out "  $line" }
puts $out ""
foreach line $verdicts { puts $out "flat side: sign-off run of $line" }
close $out
