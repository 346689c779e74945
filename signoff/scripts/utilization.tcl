# the specification's 60% for the tile: standard cells and taps over the core,
# without fill or decap, at the final placement, held here to 59 to 61%
set check utilization
source signoff/scripts/load.tcl

set area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {![string match CORE* $type] || $type eq "CORE_SPACER"} { continue }
    if {![$inst isPlaced]} { incr unplaced }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set percent [expr {100.0 * $area / $core_area}]
set figure [format "%.1f%% (%.1f um2 of cells and taps over %.1f um2 of core)" $percent $area $core_area]

if {$unplaced} { fail "$unplaced cells unplaced" }
if {$percent < 59.0 || $percent > 61.0} { fail $figure }
pass $figure
