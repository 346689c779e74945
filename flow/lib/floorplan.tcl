proc make_kit_tracks {} {
    global kit
    source $kit(dir)/openRoad/make_tracks.tcl
}

# A row of pins centred on one coordinate along an edge (top, bottom, left or
# right), in the order given.
proc place_pin_row {pins layer edge centre pitch} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set width [expr {double([$die dx]) / $dbu}]
    set height [expr {double([$die dy]) / $dbu}]
    set count [llength $pins]
    for {set index 0} {$index < $count} {incr index} {
        set along [expr {$centre + ($index - ($count - 1) / 2.0) * $pitch}]
        switch $edge {
            top { set location [list $along $height] }
            bottom { set location [list $along 0] }
            left { set location [list 0 $along] }
            right { set location [list $width $along] }
        }
        place_pin -pin_name [lindex $pins $index] -layer $layer -location $location -force_to_die_boundary
    }
}

# Instances inside a module's instance; the database keeps its brackets
# escaped.
proc instances_under {prefix} {
    set found {}
    set prefix [string map {[ \\[ ] \\]} $prefix]
    set length [string length $prefix]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string equal -length [expr {$length + 1}] $name $prefix/]} { lappend found $inst }
    }
    return $found
}

# A placement region with its own group, box in microns
proc create_element_region {name prefix box} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    set members [instances_under $prefix]
    if {![llength $members]} { error "no instance under $prefix" }
    foreach inst $members { $group addInst $inst }
    return [llength $members]
}

proc remove_regions {} {
    set block [ord::get_db_block]
    foreach group [$block getGroups] {
        foreach inst [$group getInsts] { $group removeInst $inst }
        odb::dbGroup_destroy $group
    }
    foreach region [$block getRegions] { odb::dbRegion_destroy $region }
}
