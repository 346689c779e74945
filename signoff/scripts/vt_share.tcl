# the specification's cap of 32% SLVT cells; flops and clock buffers LVT
set check vt_share
source signoff/scripts/load.tcl

set total 0
set slvt 0
set wrong {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type ne "CORE" && ![string match CORE_TIE* $type]} { continue }
    set name [$master getName]
    incr total
    if {![string match *_SL $name]} { continue }
    incr slvt
    if {[$master isSequential] || [regexp {^(ICG|BUF)} $name] && [string match clkbuf* [$inst getName]]} {
        lappend wrong [$inst getName]
    }
}
if {$total == 0} { fail "no standard cells" }
set percent [expr {100.0 * $slvt / $total}]
set figure [format "%.1f%% SLVT (%d of %d cells)" $percent $slvt $total]
if {[llength $wrong]} { fail "[llength $wrong] flops or clock buffers in SLVT, such as [lindex $wrong 0]" }
if {$percent > 32.0} { fail $figure }
pass $figure
