source [file dirname [info script]]/../lib/common.tcl
flow_init tile_arcs

# one corner and one side a session
set corner $::env(ARCS_CORNER)
set side $::env(ARCS_FROM)
set model_lib $setup(tile_views)/gemm_tile_$corner.lib
if {[info exists ::env(ARCS_MODEL)]} { set model_lib $::env(ARCS_MODEL) }

proc read_text {name} {
    set in [open $name]
    fconfigure $in -translation binary
    set text [read $in]
    close $in
    return $text
}

if {$side eq "model"} {
    set top_run build/signoff/gemm_top
    if {[info exists ::env(FLAT_TOP_RUN)]} { set top_run $::env(FLAT_TOP_RUN) }
    set tile_run build/signoff/gemm_tile
    if {[info exists ::env(FLAT_TILE_RUN)]} { set tile_run $::env(FLAT_TILE_RUN) }
    set tile_layout build/gemm_tile/6_final
    foreach file [list $model_lib $setup(tile_lef) $tile_layout.def $tile_layout.odb $tile_run/layout/final.def \
                      $top_run/report.json $top_run/layout/final.v $top_run/parasitics/$corner.spef] {
        if {![file exists $file]} { error "no $file" }
    }

    # The flat side reads the tile of the tile's sign-off run, so the model
    # must come from that same layout.
    if {[read_text $tile_run/layout/final.def] ne [read_text $tile_layout.def]} {
        error "$tile_run holds another layout of the tile than $tile_layout.def: rerun the tile's sign-off"
    }
    if {[file mtime $model_lib] < [file mtime $tile_layout.odb]} {
        error "$model_lib is older than $tile_layout.odb: rebuild the tile's views"
    }

    # the tiles as their model
    read_lef $kit(tech_lef)
    foreach lef $kit(lefs) { read_lef $lef }
    foreach sram $setup(srams) { read_lef $kit(dir)/lef/$sram.lef }
    read_lef $setup(tile_lef)
    foreach lib [kit_libs $corner] { read_liberty $lib }
    read_liberty $kit(dir)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
    foreach sram $setup(srams) { read_liberty $kit(dir)/lib/NLDM/$sram.lib }
    read_liberty $model_lib
    if {[llength [get_lib_cells -quiet */gemm_tile]] != 1} { error "$model_lib holds no cell gemm_tile" }
    read_verilog $top_run/layout/final.v
    link_design gemm_top
    read_spef $top_run/parasitics/$corner.spef
} elseif {$side eq "flat"} {
    source [file dirname [info script]]/flat_design.tcl
    read_flat_parasitics
} else {
    error "ARCS_FROM is model or flat, not $side"
}

# The SDC picks the register of mean clock arrival as it is read, so the
# parasitics come first. On the model side the tiles hold no registers, so
# that register, and with it the budgets at the top's own ports, can differ
# from the flat side's. Only a path from or to a top port sees this.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $setup(sdc)
set_propagated_clock [all_clocks]

set tiles {}
foreach row {0 1 2 3} {
    foreach column {0 1 2 3} { lappend tiles u_tile_${row}_$column }
}
set groups {step drain_shift act_in act_tag_in wgt_in drain_in rst_n scan_in act_out act_tag_out wgt_out drain_out scan_out}

# slack of a pin or port, or "-" where nothing times it
proc pin_slack {object kind} {
    set value [get_property $object slack_$kind]
    if {![string is double -strict $value] || abs($value) > 1e6} { return - }
    return $value
}

proc worst_of {values} {
    set timed [lsearch -all -inline -not -exact $values -]
    if {![llength $timed]} { return - }
    tcl::mathfunc::min {*}$timed
}

# The tiles' pins are hierarchical on the flat side, so a pin's figures are
# the worst of the cell pins and ports that its net reaches away from its
# driver: inside the tile for an input, outside it for an output, into a
# neighbouring tile where the net goes on into one.
proc flat_loads {pin} {
    set name [get_full_name $pin]
    if {[get_property $pin direction] eq "input"} {
        set net [get_nets -quiet $name]
        if {$net eq ""} { error "no net $name inside the tile" }
        set ports {}
    } else {
        set net [get_nets -of_objects $pin]
        if {$net eq "" || $net eq "NULL"} { return {} }
        set ports [get_ports -quiet -of_objects $net]
    }
    set loads $ports
    foreach other [get_pins -quiet -of_objects $net] {
        if {[get_full_name $other] eq $name} { continue }
        if {[get_property $other direction] ne "input"} {
            error "$name shares its net with the driver [get_full_name $other]"
        }
        if {[get_property $other is_hierarchical]} {
            lappend loads {*}[get_pins -quiet -of_objects [get_nets [get_full_name $other]]]
        } else {
            lappend loads $other
        }
    }
    return $loads
}

# each pin's worst setup and hold slack
# clk is the tile's clock and scan_en is held low in the func mode.
set slacks {}
set counts {}
foreach tile $tiles {
    set instance [get_cells $tile]
    if {$instance eq ""} { error "no instance $tile" }
    foreach pin [get_pins -of_objects $instance] {
        set name [get_full_name $pin]
        set port [string range $name [string length $tile/] end]
        regsub {\[[0-9]+\]$} $port {} group
        if {$group in {clk scan_en}} { continue }
        if {$group ni $groups} { error "$name is in no pin group" }
        set direction [get_property $pin direction]
        if {$side eq "model"} {
            set late [pin_slack $pin max]
            set early [pin_slack $pin min]
        } else {
            set loads [flat_loads $pin]
            set late [worst_of [lmap load $loads { pin_slack $load max }]]
            set early [worst_of [lmap load $loads { pin_slack $load min }]]
        }
        dict set slacks $name [list $group $direction $late $early]
        dict incr counts $tile
    }
}
foreach tile $tiles {
    if {![dict exists $counts $tile] || [dict get $counts $tile] != [dict get $counts u_tile_0_0]} {
        error "the tiles have different numbers of pins: $counts"
    }
}

if {$side eq "model"} {
    set out [open $::env(ARCS_TABLE) w]
    dict for {name figures} $slacks { puts $out [join [concat [list $name] $figures] \t] }
    close $out
    exit
}

# the model's table
set model {}
set in [open $::env(ARCS_TABLE)]
foreach line [split [read $in] \n] {
    if {$line eq ""} { continue }
    set fields [split $line \t]
    if {[llength $fields] != 5} { error "unparsed line in $::env(ARCS_TABLE): $line" }
    lassign $fields name group direction late early
    foreach value [list $late $early] {
        if {$value ne "-" && ![string is double -strict $value]} { error "unparsed slack in $::env(ARCS_TABLE): $line" }
    }
    dict set model $name [list $group $direction $late $early]
}
close $in
if {[dict size $model] != [dict size $slacks]} {
    error "the model's table holds [dict size $model] pins, flat timing [dict size $slacks]"
}

# pin by pin, model less flat
set out [open $::env(ARCS_PINS) w]
puts $out [join {pin tile group direction setup_model setup_flat setup_difference hold_model hold_flat hold_difference} \t]
set differences {}
set one_sided {}
dict for {name figures} $slacks {
    if {![dict exists $model $name]} { error "$name is missing from the model's table" }
    lassign $figures group direction flat_late flat_early
    lassign [dict get $model $name] model_group model_direction model_late model_early
    if {$model_group ne $group || $model_direction ne $direction} {
        error "$name is $model_group $model_direction in the model's table, $group $direction here"
    }
    set row [list $name [lindex [split $name /] 0] $group $direction]
    foreach kind {setup hold} modelled [list $model_late $model_early] flat [list $flat_late $flat_early] {
        if {($modelled eq "-") != ($flat eq "-")} { lappend one_sided "$name $kind: model $modelled, flat $flat" }
        if {$modelled eq "-" || $flat eq "-"} {
            lappend row $modelled $flat -
            continue
        }
        set difference [expr {$modelled - $flat}]
        lappend row [format %.2f $modelled] [format %.2f $flat] [format %.2f $difference]
        lappend differences [list $name $group $kind $modelled $flat $difference]
    }
    puts $out [join $row \t]
}
close $out
if {[llength $one_sided]} {
    error "[llength $one_sided] pin checks are timed on one side only, such as [join [lrange $one_sided 0 4] {; }]"
}

# a pin group a line
set report [open $::env(ARCS_REPORT) w]
puts $report "gemm_tile Liberty model ($model_lib) against flat timing at the 16 tiles' pins, $corner, func mode"
puts $report "slack in ps of paths ending at an input pin or starting through an output pin; difference is model less flat"
puts $report ""
puts $report [format "%-12s %5s %7s  %8s %8s %7s %7s  %8s %8s %7s %7s" group pins untimed \
    setup "" diff "" hold "" diff ""]
puts $report [format "%-12s %5s %7s  %8s %8s %7s %7s  %8s %8s %7s %7s" "" "" "" \
    model flat mean widest model flat mean widest]
set summary {}
foreach group $groups {
    set count 0
    set untimed 0
    dict for {name figures} $slacks {
        if {[lindex $figures 0] ne $group} { continue }
        incr count
        if {"-" in [lrange $figures 2 3]} { incr untimed }
    }
    set line [format "%-12s %5d %7d " $group $count $untimed]
    foreach kind {setup hold} {
        set picked [lsearch -all -inline -index 1 -exact [lsearch -all -inline -index 2 -exact $differences $kind] $group]
        if {![llength $picked]} { error "no $kind check of $group is timed" }
        set low_model 1e9
        set low_flat 1e9
        set sum 0.0
        set widest {}
        foreach entry $picked {
            lassign $entry name - - modelled flat difference
            set low_model [expr {min($low_model, $modelled)}]
            set low_flat [expr {min($low_flat, $flat)}]
            set sum [expr {$sum + $difference}]
            if {$widest eq "" || abs($difference) > abs([lindex $widest 1])} { set widest [list $name $difference] }
        }
        append line [format " %8.1f %8.1f %7.1f %7.1f " $low_model $low_flat [expr {$sum / [llength $picked]}] [lindex $widest 1]]
        lappend summary "$group $kind [format %+.1f [lindex $widest 1]] at [lindex $widest 0]"
    }
    puts $report [string trimright $line]
}
puts $report ""
puts $report "widest difference of each group"
foreach line $summary { puts $report "  $line" }
puts $report ""

# the largest differences
# The flat side's worst path through each pin must have the slack of the
# table. Paths from or to the top's ports are counted apart, because their
# budgets count from a different register on each side.
puts $report "largest differences, with the worst flat path through the pin"
puts $report [format "  %-28s %-5s %8s %8s %7s  %s" pin check model flat diff "flat path"]
set ranked [lsort -real -decreasing -index 0 [lmap entry $differences { list [expr {abs([lindex $entry 5])}] $entry }]]
set listed 0
set port_paths {}
foreach item [lrange $ranked 0 199] {
    if {$listed == 12} { break }
    lassign [lindex $item 1] name group kind modelled flat difference
    set delay [dict get {setup max hold min} $kind]
    set path [lindex [find_timing_paths -path_delay $delay -through [get_pins $name] -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} { error "no flat $kind path through $name" }
    set path_slack [get_property $path slack]
    if {abs($path_slack - $flat) > 0.05} {
        error "the worst flat $kind path through $name has slack $path_slack, its loads [format %.2f $flat]"
    }
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {[get_property $start is_port] || [get_property $end is_port]} {
        lappend port_paths [list $name $kind $difference [get_full_name $start] [get_full_name $end]]
        continue
    }
    puts $report [format "  %-28s %-5s %8.1f %8.1f %+7.1f  %s to %s" $name $kind $modelled $flat $difference \
        [get_full_name $start] [get_full_name $end]]
    incr listed
}
if {[llength $port_paths]} {
    lassign [lindex $port_paths 0] name kind difference start end
    puts $report ""
    puts $report "[llength $port_paths] pin checks ranked among these have a flat path from or to a port of the top,"
    puts $report "budgeted from another register on each side; the widest is [format %+.1f $difference] ps, $kind at $name"
    puts $report "($start to $end)."
}
puts $report ""
foreach line $verdicts { puts $report "flat side: sign-off run of $line" }
close $report
puts "TILE_ARCS $corner [join [lmap line $summary { lrange $line 0 2 }] {, }]"
