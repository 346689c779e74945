# Gate-level models for the LVT and SLVT cells that a netlist uses. The kit
# has behavioural models for its RVT cells only, so each model here is a
# wrapper of the RVT cell of the same function, written at run time.
proc kit_model_files {} {
    set dir $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
    set files [lsort [glob -nocomplain $dir/asap7sc7p5t_*_RVT_*.v]]
    if {![llength $files]} { error "no cell models in $dir" }
    return $files
}

# ports and kind of every RVT model, by the cell's name less its suffix
proc read_kit_models {} {
    set models {}
    foreach file [kit_model_files] {
        set in [open $file]
        set text [read $in]
        close $in
        foreach chunk [split [string map [list "\nendmodule" \x01] $text] \x01] {
            if {![regexp {\nmodule\s+(\w+)_ASAP7_75t_R\M} $chunk -> name]} { continue }
            set ports {}
            foreach {line direction names} [regexp -all -inline {\n\s*(input|output)\s+([^;]+);} $chunk] {
                foreach port [split $names ,] { lappend ports [string trim $port] $direction }
            }
            set flop [regexp {altos_dff} $chunk]
            dict set models $name [list $ports $flop]
        }
    }
    return $models
}

# Flop outputs change a little after the clock edge, because every clock
# buffer and gate in these models has no delay. Without it a flop late in
# the tree would take the value that its neighbour has just launched.
set clock_to_output 0.020

proc write_cell_models {cells file} {
    global clock_to_output
    set models [read_kit_models]
    set out [open $file w]
    puts $out "`timescale 1ns/1ps"
    set written 0
    foreach cell [lsort -unique $cells] {
        if {![regexp {^(\w+)_ASAP7_75t_(L|SL)$} $cell -> base]} { continue }
        # taps, fill and decaps have no pins and no model
        if {[regexp {^(TAPCELL|FILLER|FILLERxp5|DECAPx[0-9]+)$} $base]} {
            puts $out "\nmodule $cell;\nendmodule"
            incr written
            continue
        }
        if {![dict exists $models $base]} { close $out; error "no kit model for $cell" }
        lassign [dict get $models $base] ports flop
        set declarations {}
        set delays {}
        set connections {}
        dict for {port direction} $ports {
            lappend declarations "  $direction $port;"
            if {$direction eq "output" && $flop} {
                lappend declarations "  wire ${port}_rvt;"
                lappend delays "  assign #$clock_to_output $port = ${port}_rvt;"
                lappend connections ".$port\(${port}_rvt\)"
            } else {
                lappend connections ".$port\($port\)"
            }
        }
        puts $out ""
        puts $out "module $cell ([join [dict keys $ports] {, }]);"
        puts $out [join $declarations \n]
        puts $out "  ${base}_ASAP7_75t_R rvt ([join $connections {, }]);"
        if {[llength $delays]} { puts $out [join $delays \n] }
        puts $out "endmodule"
        incr written
    }
    close $out
    return $written
}
