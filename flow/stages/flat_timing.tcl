source [file dirname [info script]]/../lib/common.tcl
flow_init flat_timing

# One corner and one mode a session, on the two levels' netlists linked as
# one design, the tile's parasitics read once for each of the 16 instances.
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
source [file dirname [info script]]/flat_design.tcl

# The SDC picks the register of mean clock arrival as it is read, so the
# parasitics come first.
read_flat_parasitics
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $setup(sdc)
set_propagated_clock [all_clocks]

set out [open $::env(FLAT_REPORT) w]
puts $out "gemm_top flat timing, corner $corner, mode $mode"
foreach line $verdicts { puts $out "  sign-off run of $line" }
puts $out ""

proc worst {kind args} {
    set path [lindex [find_timing_paths -path_delay $kind {*}$args -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} { return [list none ""] }
    list [get_property $path slack] [get_full_name [get_property $path endpoint]]
}

proc figure {label kind args} {
    global out summary endpoints
    lassign [worst $kind {*}$args] slack endpoint
    if {$slack eq "none"} { error "no $label path" }
    puts $out [format "  %-44s %8.1f ps  %s" $label $slack $endpoint]
    lappend summary $slack
    lappend endpoints $endpoint
}

# Worst slack between registers, and between registers across the tiles'
# ports. Paths from and to the block's ports are left to the sign-off, whose
# port budgets count from the mean clock arrival at the top's own registers.
set registers [all_registers -edge_triggered]
set tile_ports [get_pins [lmap tile $tiles { string cat $tile /* }]]
set summary {}
set endpoints {}
puts $out "worst slack"
figure "setup, register to register" max -from $registers -to $registers
figure "hold, register to register" min -from $registers -to $registers
figure "setup, through a tile port" max -from $registers -through $tile_ports -to $registers
figure "hold, through a tile port" min -from $registers -through $tile_ports -to $registers

# accumulate loop: accumulator to accumulator inside an element
if {$mode eq "func"} {
    set accumulators [get_cells -hierarchical {*u_element*acc[*}]
    if {[llength $accumulators] < 16 * 32 * 32} { error "only [llength $accumulators] accumulator registers found" }
    set loop_from [get_pins -of_objects $accumulators -filter "direction == output"]
    set loop_to [get_pins -of_objects $accumulators -filter "direction == input && name == D"]
    figure "setup, accumulate loop ([llength $accumulators] registers)" max -from $loop_from -to $loop_to
    figure "hold, accumulate loop" min -from $loop_from -to $loop_to
}
puts $out ""

# Clock arrival at every register of clk, the SRAMs aside: a register's
# latency is the mean of its early and late arrival, so the derates do not
# count as skew, and insertion delay is the latest late arrival.
if {$mode eq "func"} {
    set lowest 1e9
    set highest -1e9
    set insertion 0.0
    set count 0
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {[string match fakeram* [get_property [$pin instance] ref_name]]} { continue }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} { error "no clock arrival at $name" }
        set mean [expr {($early + $late) / 2.0}]
        set insertion [expr {max($insertion, $late)}]
        if {$mean < $lowest} { set lowest $mean; set lowest_name $name }
        if {$mean > $highest} { set highest $mean; set highest_name $name }
        set group top
        regexp {^(u_tile_[0-3]_[0-3])/} $name -> group
        if {![info exists group_low($group)]} {
            set group_low($group) $mean
            set group_high($group) $mean
            set group_late($group) $late
            set group_sum($group) 0.0
            set group_count($group) 0
        }
        set group_low($group) [expr {min($group_low($group), $mean)}]
        set group_high($group) [expr {max($group_high($group), $mean)}]
        set group_late($group) [expr {max($group_late($group), $late)}]
        set group_sum($group) [expr {$group_sum($group) + $mean}]
        incr group_count($group)
        incr count
    }
    if {$count < 16 * 1000} { error "only $count registers on clk" }
    foreach tile $tiles {
        if {![info exists group_count($tile)]} { error "no register of clk in $tile" }
    }
    set skew [expr {$highest - $lowest}]
    set total 0.0
    foreach group [array names group_sum] { set total [expr {$total + $group_sum($group)}] }
    puts $out "clock clk, $count registers"
    puts $out [format "  insertion delay %.1f ps, skew %.1f ps, mean arrival %.1f ps" $insertion $skew [expr {$total / $count}]]
    puts $out [format "  earliest %.1f ps at %s" $lowest $lowest_name]
    puts $out [format "  latest %.1f ps at %s" $highest $highest_name]
    puts $out ""
    puts $out [format "  %-10s %9s %9s %9s %9s %9s %9s" group registers earliest mean latest skew insertion]
    set tile_skew 0.0
    foreach group [concat $tiles top] {
        set group_skew [expr {$group_high($group) - $group_low($group)}]
        if {$group ne "top"} { set tile_skew [expr {max($tile_skew, $group_skew)}] }
        set group_mean($group) [expr {$group_sum($group) / $group_count($group)}]
        puts $out [format "  %-10s %9d %9.1f %9.1f %9.1f %9.1f %9.1f" $group $group_count($group) \
            $group_low($group) $group_mean($group) $group_high($group) $group_skew $group_late($group)]
    }
    puts $out ""

    # Neighbouring tiles, east and south: the difference of their mean
    # arrivals, and the widest skew between any register of one and any of
    # the other.
    puts $out [format "  %-22s %10s %10s" neighbours "mean diff" "widest"]
    set neighbour_mean 0.0
    set neighbour_widest 0.0
    foreach row {0 1 2 3} {
        foreach column {0 1 2 3} {
            set here u_tile_${row}_$column
            foreach {next_row next_column} [list $row [expr {$column + 1}] [expr {$row + 1}] $column] {
                if {$next_row > 3 || $next_column > 3} { continue }
                set there u_tile_${next_row}_$next_column
                set difference [expr {abs($group_mean($here) - $group_mean($there))}]
                set widest [expr {max($group_high($here) - $group_low($there), $group_high($there) - $group_low($here))}]
                set neighbour_mean [expr {max($neighbour_mean, $difference)}]
                set neighbour_widest [expr {max($neighbour_widest, $widest)}]
                puts $out [format "  %-22s %10.1f %10.1f" "$here $there" $difference $widest]
            }
        }
    }
    puts $out ""
    lappend summary $insertion $skew $tile_skew $neighbour_mean $neighbour_widest
}

# the worst paths between registers in full
close $out
lassign $endpoints setup_end hold_end
foreach {kind endpoint label} [list max $setup_end setup min $hold_end hold] {
    set out [open $::env(FLAT_REPORT) a]
    puts $out "worst $label path, register to register"
    close $out
    report_checks -path_delay $kind -from $registers -to [get_pins $endpoint] -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $::env(FLAT_REPORT)
}

puts "FLAT $corner $mode [join [lmap value $summary { format %.1f $value }] { }]"
