# layout of a level for the project's own checks: LEVEL and LAYOUT_DEF from
# the environment, the kit's views in place
set level $::env(LEVEL)
set layout $::env(LAYOUT_DEF)
set kit(vts) {L SL}
source flow/lib/kit.tcl

proc fail {message} {
    puts "CHECK $::check FAIL: $message"
    exit 1
}

proc pass {message} {
    puts "CHECK $::check PASS: $message"
}

if {![file exists $layout]} { fail "no layout at $layout" }
read_lef $kit(tech_lef)
foreach lef $kit(lefs) { read_lef $lef }
read_def $layout
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
