# GDS merge of a stage's DEF with the kit's cell layouts, by the open layout
# viewer in batch mode and the installed flow's merge script. The viewer's
# technology file names the technology LEF by a path relative to the DEF, so
# a run-time copy with absolute paths is written next to the output.
proc merge_gds {def top gds} {
    global kit
    set lyt [file rootname $gds].lyt
    set in [open $kit(layer_map)]
    set text [read $in]
    close $in
    set lefs ""
    foreach lef [concat [list $kit(tech_lef)] $kit(lefs)] { append lefs "<lef-files>$lef</lef-files>" }
    regsub {<lef-files>[^<]*</lef-files>} $text $lefs text
    set out [open $lyt w]
    puts -nonewline $out $text
    close $out

    exec klayout -zz -rd design_name=$top -rd in_def=$def -rd in_files=[join $kit(gds) " "] \
        -rd seal_file= -rd out_file=$gds -rd tech_file=$lyt -rd layer_map= \
        -rm $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
}
