source [file dirname [info script]]/../lib/common.tcl
flow_init hold_spread

# The layout session's hold slack against the sign-off's, endpoint by
# endpoint, at one corner in the func mode. The sign-off's endpoints come
# from its timing table (timing/func/CORNER/sta.tsv of a sign-off run); the
# layout session reads the level's final database and its own extraction,
# with only that corner loaded. Each endpoint joins the group of its
# repair margin (the plan's section on repair margins).
set corner $::env(HOLD_SPREAD_CORNER)
set table $::env(HOLD_SPREAD_TABLE)
set report $::env(HOLD_SPREAD_REPORT)
if {![file exists $table]} { error "no sign-off timing table $table" }
set names {SS slow FF fast}
set setup(corners) [list [dict get $names $corner] $corner]
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_kit_views
read_db $build/6_final.odb
read_spef $build/6_final.spef
read_constraints
read_spef $build/6_final.spef

proc margin_group {endpoint startpoint} {
    set start_pin [lindex [split $startpoint /] end]
    if {![string match */* $startpoint]} {
        switch -glob $startpoint {
            act_* - wgt_* { return "operand ports" }
            res_* { return "result port" }
            reg_* { return "register port" }
            scan_* { return "scan inputs" }
            default { return "other ports" }
        }
    }
    if {![string match */* $endpoint]} { return "output ports" }
    if {[string match u_tile_* $endpoint]} { return "tile pins" }
    if {[string match *.u_sram/* $endpoint]} { return "SRAM inputs" }
    if {[string match */SI $endpoint] && $start_pin eq "QN"} { return "scan hops" }
    if {[string match u_register_port.* $endpoint]} { return "register port" }
    return "other registers"
}

proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

set in [open $table]
set rows 0
set unread 0
set spread {}
set counts {}
set worst {}
set near {}
foreach line [split [read $in] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne "min"} { continue }
    if {[llength $fields] != 7} { incr unread; continue }
    lassign $fields - - - - signoff endpoint startpoint
    set signoff [expr {1000.0 * $signoff}]
    if {[string match */* $endpoint]} {
        set pin [get_pins -quiet [escaped $endpoint]]
    } else {
        set pin [get_ports -quiet [escaped $endpoint]]
    }
    if {![llength $pin]} { incr unread; if {$unread <= 5} { puts "unread: $endpoint" }; continue }
    set layout [get_property $pin slack_min]
    if {![string is double -strict $layout]} { incr unread; if {$unread <= 5} { puts "untimed: $endpoint $layout" }; continue }
    incr rows
    set group [margin_group $endpoint $startpoint]
    set difference [expr {$layout - $signoff}]
    if {![dict exists $spread $group] || $difference > [lindex [dict get $spread $group] 0]} {
        dict set spread $group [list $difference $endpoint $layout $signoff]
    }
    dict incr counts $group
    # endpoints within reach of the margins, where the spread decides
    if {$signoff < 30.0 && (![dict exists $near $group] || $difference > [dict get $near $group])} {
        dict set near $group $difference
    }
    if {![dict exists $worst $group] || $signoff < [dict get $worst $group]} { dict set worst $group $signoff }
}
close $in
if {$unread} { error "$unread endpoints of $table could not be read or timed" }
if {!$rows} { error "no hold endpoints in $table" }

set out [open $report w]
puts $out [format "%-18s %9s %12s %14s %13s  %s" group endpoints "spread (ps)" "under 30 ps" "sign-off (ps)" "widest at"]
dict for {group entry} [lsort -stride 2 -index 0 $spread] {
    lassign $entry difference endpoint layout signoff
    set close "-"
    if {[dict exists $near $group]} { set close [format %.1f [dict get $near $group]] }
    puts $out [format "%-18s %9d %12.1f %14s %13.1f  %s (layout %.1f, sign-off %.1f)" $group [dict get $counts $group] \
        $difference $close [dict get $worst $group] $endpoint $layout $signoff]
}
close $out
puts "hold_spread: $rows endpoints at $corner, $report"
