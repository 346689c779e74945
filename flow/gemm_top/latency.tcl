# the tile's own clock tree, from its slow Liberty: the longest clock tree
# path at its clock pin, at the given input slew
proc tile_tree_latency {slew} {
    global setup
    set text [read [set file [open $setup(tile_views)/gemm_tile_SS.lib]]][close $file]
    set pin [string first "pin(\"clk\")" $text]
    if {$pin < 0} { set pin [string first "pin (clk)" $text] }
    set arc [string first "max_clock_tree_path" $text $pin]
    if {$pin < 0 || $arc < 0} { error "no clock tree path on the tile's clk pin" }
    regexp {cell_rise\(([^)]+)\)\s*\{\s*values\("([^"]+)"\)} [string range $text $arc end] -> template values
    set head [string first "lu_table_template($template)" $text]
    regexp {index_1\s*\("([^"]+)"\)} [string range $text $head end] -> slews
    set slews [split [string map {" " ""} $slews] ,]
    set values [split [string map {" " ""} $values] ,]
    for {set index 1} {$index < [llength $slews] - 1 && [lindex $slews $index] < $slew} {incr index} {}
    set s0 [lindex $slews [expr {$index - 1}]]
    set s1 [lindex $slews $index]
    set v0 [lindex $values [expr {$index - 1}]]
    set v1 [lindex $values $index]
    expr {$v0 + ($v1 - $v0) * ($slew - $s0) / ($s1 - $s0)}
}
