# the specification's clock targets for the top: insertion delay at most
# 595 ps to any flop, the tiles' own included, skew at most 100 ps across the
# block, and neighbouring tiles' clock pins within 20 ps of each other, at
# the slow and fast corners. A register's latency is the mean of its early
# and late arrival, so the derates do not count as skew; a tile's registers
# lie between its pin's latency plus the clock tree paths that its Liberty
# gives, shortest and longest. Insertion delay is the latest late arrival.
set check top_clock
source signoff/scripts/top_load.tcl
load_timing

proc arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return {} }
    list $early $late
}

# the tile's own tree from its Liberty, at the pin's slew
proc tree_path {corner kind slew} {
    global tile_views
    set name [dict get {slow SS fast FF} $corner]
    set file [open $tile_views/gemm_tile_$name.lib]
    set text [read $file]
    close $file
    set pin [string first "pin(\"clk\")" $text]
    set arc [string first "${kind}_clock_tree_path" $text $pin]
    if {$pin < 0 || $arc < 0} { fail "no $kind clock tree path on the tile's clk pin at $corner" }
    regexp {cell_rise\(([^)]+)\)\s*\{\s*values\("([^"]+)"\)} [string range $text $arc end] -> template values
    regexp {index_1\s*\("([^"]+)"\)} [string range $text [string first "lu_table_template($template)" $text] end] -> slews
    set slews [split [string map {" " ""} $slews] ,]
    set values [split [string map {" " ""} $values] ,]
    for {set index 1} {$index < [llength $slews] - 1 && [lindex $slews $index] < $slew} {incr index} {}
    set s0 [lindex $slews [expr {$index - 1}]]
    set s1 [lindex $slews $index]
    set v0 [lindex $values [expr {$index - 1}]]
    set v1 [lindex $values $index]
    expr {$v0 + ($v1 - $v0) * ($slew - $s0) / ($s1 - $s0)}
}

set registers {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} { continue }
    lappend registers $pin
}
set tile_pins [lmap row {0 0 0 0 1 1 1 1 2 2 2 2 3 3 3 3} column {0 1 2 3 0 1 2 3 0 1 2 3 0 1 2 3} {
    get_pins u_tile_${row}_${column}/clk
}]
if {[llength $registers] < 1000} { fail "only [llength $registers] registers on clk" }

set figures {}
foreach corner {slow fast} {
    set insertion 0.0
    set lowest 1e9
    set highest -1e9
    foreach pin $registers {
        set times [arrival $pin $corner]
        if {$times eq ""} { fail "no clk arrival at [get_full_name $pin]" }
        lassign $times early late
        set mean [expr {($early + $late) / 2}]
        set insertion [expr {max($insertion, $late)}]
        if {$mean < $lowest} { set lowest $mean; set lowest_name [get_full_name $pin] }
        if {$mean > $highest} { set highest $mean; set highest_name [get_full_name $pin] }
    }
    set tile_mean {}
    foreach pin $tile_pins {
        set name [get_full_name $pin]
        lassign [arrival $pin $corner] early late
        set slew [get_property $pin slew_max_rise]
        set mean [expr {($early + $late) / 2}]
        dict set tile_mean $name $mean
        set shortest [expr {$mean + [tree_path $corner min $slew]}]
        set longest [expr {$mean + [tree_path $corner max $slew]}]
        set insertion [expr {max($insertion, $late + [tree_path $corner max $slew])}]
        if {$shortest < $lowest} { set lowest $shortest; set lowest_name "$name (inside)" }
        if {$longest > $highest} { set highest $longest; set highest_name "$name (inside)" }
    }
    set neighbours 0.0
    foreach row {0 1 2 3} {
        foreach column {0 1 2 3} {
            set here [dict get $tile_mean u_tile_${row}_$column/clk]
            foreach {next_row next_column} [list $row [expr {$column + 1}] [expr {$row + 1}] $column] {
                if {$next_row > 3 || $next_column > 3} { continue }
                set there [dict get $tile_mean u_tile_${next_row}_$next_column/clk]
                set neighbours [expr {max($neighbours, abs($here - $there))}]
            }
        }
    }
    set skew [expr {$highest - $lowest}]
    lappend figures [format "%s: insertion %.1f ps, skew %.1f ps (%s to %s), neighbouring tiles %.1f ps" \
        $corner $insertion $skew $lowest_name $highest_name $neighbours]
    if {$insertion > 595.0} { fail "insertion delay of $insertion ps at $corner" }
    if {$skew > 100.0} { fail [lindex $figures end] }
    if {$neighbours > 20.0} { fail [lindex $figures end] }
}
pass [join $figures {; }]
