# the tile's elements as a 4 x 8 grid in the data flow's order: the cells of
# element (r, c) lie in row r from the north and column c from the west, at
# least 95% of them inside that cell of the grid
set check element_grid
source signoff/scripts/load.tcl

set rows 4
set columns 8
set core [$block getCoreArea]
set row_height [expr {double([$core dy]) / $rows}]
set column_width [expr {double([$core dx]) / $columns}]
set total {}
set inside {}

foreach inst [$block getInsts] {
    if {![regexp {^g_row\\\[(\d+)\\\]\.g_col\\\[(\d+)\\\]\.u_element/} [$inst getName] -> r c]} { continue }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set column [expr {int(($x - [$core xMin]) / $column_width)}]
    set row [expr {int(([$core yMax] - $y) / $row_height)}]
    dict incr total $r,$c
    if {$row == $r && $column == $c} { dict incr inside $r,$c }
}
if {[dict size $total] != $rows * $columns} { fail "not all [expr {$rows * $columns}] elements found" }

set worst 100.0
dict for {element count} $total {
    set share [expr {100.0 * ([dict exists $inside $element] ? [dict get $inside $element] : 0) / $count}]
    if {$share < $worst} { set worst $share; set worst_element $element }
}
set figure [format "the worst element (%s) has %.1f%% of its cells in its own grid cell" $worst_element $worst]
if {$worst < 95.0} { fail $figure }
pass $figure
