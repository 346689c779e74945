# the specification's clock tree within a tile: insertion delay at most 350 ps
# to any flop and skew at most 80 ps, on extracted wires at the slow and fast
# corners; skew here is the latest late arrival less the earliest early one,
# so it holds the 5% derates too; CHECK_PARASITICS=placement judges a layout
# before routing on estimated wires
set check clock_tree
source signoff/scripts/load.tcl

define_corners slow fast
foreach {corner name} {slow SS fast FF} {
    foreach lib [kit_libs $name] { read_liberty -corner $corner $lib }
}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
source $kit(dir)/setRC.tcl
if {[info exists ::env(CHECK_PARASITICS)] && $::env(CHECK_PARASITICS) eq "placement"} {
    estimate_parasitics -placement
} else {
    # the extraction reaches the timer only through a SPEF read back
    extract_parasitics -ext_model_file $kit(rc_rules)
    set extracted [file join [file dirname $::env(LAYOUT_DEF)] clock_tree_check.spef]
    write_spef $extracted
    read_spef $extracted
    file delete $extracted
}

set figures {}
foreach corner {slow fast} {
    with_output_to_variable text { report_clock_latency -corner $corner -clock clk -digits 2 }
    set rise [string range $text 0 [string first "fall -> fall" $text]]
    if {![regexp {\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n\s*([-0-9.]+) skew} $rise -> early late skew]} {
        fail "no clock latency report at $corner"
    }
    if {$late > 350.0} { fail "insertion delay of $late ps at $corner" }
    if {$skew > 80.0} { fail "skew of $skew ps at $corner" }
    lappend figures "$corner: $early to $late ps, skew $skew ps"
}
pass [join $figures {; }]
