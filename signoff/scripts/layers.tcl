# the specification's layers for the tile: signals on M1 to M6, supply straps
# on M5 and M6 (with the followpin rails on M1 and M2), supply pins on M6;
# the pads of the grid's via stacks may stand on any layer up to M6
set check layers
source signoff/scripts/load.tcl

set signal_layers {M1 M2 M3 M4 M5 M6}
set supply_layers {M1 M2 M5 M6}

# the flow's own layer settings
source flow/$level/setup.tcl
foreach range [list $setup(signal_layers) $setup(clock_layers)] {
    foreach layer [split $range -] {
        if {$layer ni $signal_layers} { fail "the flow routes on $layer ($range)" }
    }
}

proc wire_layers {net} {
    set found {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $found }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != 7} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL"} { dict set found [$layer getName] 1 }
    }
    return [dict keys $found]
}

set routed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} { continue }
    set layers [wire_layers $net]
    if {[llength $layers]} { incr routed }
    foreach layer $layers {
        if {$layer ni $signal_layers} { fail "[$net getName] is routed on $layer" }
    }
}
# a placed layout (CHECK_STAGE=placed) has no signal wires yet
set placed [expr {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "placed"}]
if {$routed == 0 && !$placed} { fail "no routed signal net" }

foreach net [$block getNets] {
    if {![$net isSpecial]} { continue }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} { continue }
            set layer [[$box getTechLayer] getName]
            if {[$box getWireShapeType] eq "DRCFILL"} {
                if {$layer ni $signal_layers} { fail "[$net getName] has a via pad on $layer" }
            } elseif {$layer ni $supply_layers} {
                fail "[$net getName] has a strap on $layer"
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$layer ne "M6"} { fail "supply pin of [$net getName] on $layer" }
            }
        }
    }
}

pass "$routed signal nets on [join $signal_layers {, }], supplies on [join $supply_layers {, }], supply pins on M6"
