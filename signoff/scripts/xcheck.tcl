# Four-state reset check set-up: the simulator's file list for a level's RTL
# with its bench from tb/xcheck, the kit's cells that the RTL instantiates
# and the kit's models of its memories. The simulator run comes from make.
set root [pwd]
source $root/tb/scan/cell_models.tcl

proc setting {name {default ""}} {
    if {[info exists ::env(XCHECK_$name)] && $::env(XCHECK_$name) ne ""} { return $::env(XCHECK_$name) }
    if {$default eq ""} { fail "XCHECK_$name is not set" }
    return $default
}

proc fail {message} {
    puts "xcheck FAIL: $message"
    exit 1
}

set work [setting DIR]
set bench [setting BENCH]
set rtl [setting RTL]
foreach file [concat $rtl [list $bench]] {
    if {![file exists $file]} { fail "no file $file" }
}

# cells and memories named in the RTL
set cells {}
set memories {}
foreach file $rtl {
    set in [open $file]
    set text [read $in]
    close $in
    foreach name [regexp -all -inline {\m\w+_ASAP7_75t_(?:L|SL)\M} $text] { dict set cells $name 1 }
    foreach name [regexp -all -inline {\mfakeram\w*\M} $text] { dict set memories $name 1 }
}

file mkdir $work
write_cell_models [dict keys $cells] $work/cells.v
set out [open $work/files.f w]
foreach file [kit_model_files] { puts $out $file }
puts $out [file normalize $work/cells.v]
foreach memory [dict keys $memories] {
    set found [glob -nocomplain $::env(FLOW_HOME)/platforms/asap7/verilog/$memory.v $::env(FLOW_HOME)/platforms/asap7/verilog/$memory.sv]
    if {![llength $found]} { fail "no model of the memory $memory" }
    puts $out [lindex $found 0]
}
foreach file $rtl { puts $out $root/$file }
puts $out $root/$bench
close $out
puts "xcheck: [llength $rtl] RTL files, [dict size $cells] kit cells, [dict size $memories] memories"
