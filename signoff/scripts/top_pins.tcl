# the specification's pin edges for the top: weights north, activations, the
# register port and the test ports west, results south, and the compute clock
# and reset at the south-west corner (within 10 um of it on the west or south
# edge)
set check top_pins
source signoff/scripts/top_load.tcl

set die [box_microns [$block getDieArea]]
lassign $die die_xl die_yl die_xh die_yh

proc edge_of {box} {
    global die_xl die_yl die_xh die_yh
    lassign $box xl yl xh yh
    if {abs($xl - $die_xl) < 0.01} { return west }
    if {abs($xh - $die_xh) < 0.01} { return east }
    if {abs($yl - $die_yl) < 0.01} { return south }
    if {abs($yh - $die_yh) < 0.01} { return north }
    return inside
}

set rules {
    act_* west wgt_* north res_* south reg_* west scan_* west
}
set wrong {}
set counts {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    set pins [$bterm getBPins]
    if {![llength $pins]} { lappend wrong "$name has no pin"; continue }
    set box [box_microns [$bterm getBBox]]
    set edge [edge_of $box]
    if {$name in {clk rst_n}} {
        lassign $box xl yl xh yh
        set near [expr {($edge eq "west" && $yl - $die_yl < 10.0) || ($edge eq "south" && $xl - $die_xl < 10.0)}]
        if {!$near} { lappend wrong "$name is not at the south-west corner" }
        dict incr counts corner
        continue
    }
    set expected ""
    foreach {pattern side} $rules {
        if {[string match $pattern $name]} { set expected $side; break }
    }
    if {$expected eq ""} { lappend wrong "$name has no edge rule"; continue }
    if {$edge ne $expected} { lappend wrong "$name on the $edge edge, not $expected" }
    dict incr counts $expected
}
if {[llength $wrong]} { fail "[llength $wrong] pins: [join [lrange $wrong 0 4] {; }]" }
pass "pins by edge: $counts"
