# the specification's SLVT share for the top's own cells: at most 32% of its
# standard cells, taps, fill and decap aside (the tiles are held to it at
# their own level); flops and clock buffers LVT, as the plan has them
set check top_vt_share
source signoff/scripts/top_load.tcl

set cells 0
set slvt 0
set wrong {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} { continue }
    incr cells
    if {![string match *_SL [$master getName]]} { continue }
    incr slvt
    if {[$master isSequential] || [string match clk* [$inst getName]]} { lappend wrong [$inst getName] }
}
if {!$cells} { fail "no standard cells" }
if {[llength $wrong]} { fail "[llength $wrong] flops or clock buffers in SLVT, such as [lindex $wrong 0]" }
set percent [expr {100.0 * $slvt / $cells}]
set figure [format "%.1f%% SLVT (%d of %d cells)" $percent $slvt $cells]
if {$percent > 32.0} { fail $figure }
pass $figure
