source [file dirname [info script]]/../lib/common.tcl
flow_init readback

# The level's hand-off views read back in a fresh session, one mode and one
# corner at a time, as an integrator reads them: the routed netlist linked
# with the LEF and Liberty views, the mode's SDC of the corner and the
# corner's SPEF. Nothing comes from the database.
set mode $::env(READBACK_MODE)
set corner $::env(READBACK_CORNER)
set views $build/views
set netlist $views/$block.v
set lef $views/$block.lef
set lib $views/${block}_$corner.lib
set sdc $views/${block}_${mode}_$corner.sdc
set spef $views/${block}_$corner.spef
set scan $views/${block}_scan.txt
foreach file [list $netlist $lef $lib $sdc $spef $scan] {
    if {![file exists $file]} { error "no $file" }
}

# cell views: the kit's, the ports' driving cell, and at the top the tile's
# and the SRAMs'
read_lef $kit(tech_lef)
foreach lef_file $kit(lefs) { read_lef $lef_file }
read_lef $lef
foreach lib_file [kit_libs $corner] { read_liberty $lib_file }
read_liberty $kit(dir)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
if {[info exists setup(srams)]} {
    read_lef $setup(tile_lef)
    foreach sram $setup(srams) { read_lef $kit(dir)/lef/$sram.lef }
    read_liberty $setup(tile_views)/gemm_tile_$corner.lib
    foreach sram $setup(srams) { read_liberty $kit(dir)/lib/NLDM/$sram.lib }
}
read_verilog $netlist
link_design $block

set out [open $::env(READBACK_REPORT) w]
puts $out "$block views read back, mode $mode, corner $corner"
puts $out "  [join [list $netlist $lef $lib $sdc $spef $scan] "\n  "]"
puts $out ""
set faults {}

# the netlist's ports against the LEF's pins and the Liberty model's pins
set netlist_ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
set master [[ord::get_db] findMaster $block]
if {$master eq "NULL"} { error "the LEF holds no $block" }
set lef_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} { continue }
    lappend lef_pins [$mterm getName]
}
set lef_pins [lsort $lef_pins]
set text [read [set in [open $lib]]][close $in]
set lib_pins {}
foreach {match name} [regexp -all -inline {\n\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $text] { lappend lib_pins $name }
set lib_pins [lsort -unique $lib_pins]
foreach {label pins} [list LEF $lef_pins Liberty $lib_pins] {
    set missing [lmap port $netlist_ports { expr {$port in $pins ? [continue] : $port} }]
    set extra [lmap pin $pins { expr {$pin in $netlist_ports ? [continue] : $pin} }]
    puts $out "ports: netlist [llength $netlist_ports], $label [llength $pins], missing [llength $missing], extra [llength $extra]"
    if {[llength $missing] || [llength $extra]} {
        lappend faults "$label pins differ from the netlist's ports: missing {[lrange $missing 0 4]} extra {[lrange $extra 0 4]}"
    }
}

# Cells without a timing view must be physical ones, with no signal pin.
set unmodelled {}
foreach inst [[ord::get_db_block] getInsts] {
    set cell [[$inst getMaster] getName]
    if {[dict exists $unmodelled $cell]} {
        dict incr unmodelled $cell
    } elseif {![llength [get_lib_cells -quiet */$cell]]} {
        dict set unmodelled $cell 1
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { lappend faults "$cell has signal pins and no timing view" }
        }
    }
}
puts $out "instances without a timing view: [join [lmap {cell count} $unmodelled { string cat "$cell $count" }] {, }]"

# constraints, then parasitics: a load set after the SPEF would be timed
# without it
with_output_to_variable sdc_log { read_sdc $sdc }
set sdc_warnings [regexp -all -line {^\[?(WARNING|ERROR)} $sdc_log]
read_spef $spef
puts $out "SDC warnings or errors: $sdc_warnings"
if {$sdc_warnings} { lappend faults "the SDC gave $sdc_warnings warnings or errors" }

# Drivers without parasitics are allowed only on nets without a load, such
# as an unused carry output.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "unread parasitic annotation report"
}
set loaded 0
foreach line [lrange [split [string trim $annotation] \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} { continue }
    set driver [get_pins -quiet $name]
    if {![llength $driver]} { set driver [get_ports -quiet $name] }
    if {![llength $driver]} { error "no driver $name" }
    set net [get_nets -of_objects $driver]
    # a load is a cell's input or an output port, never the driving port
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] ||
        [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        incr loaded
        lappend faults "$name drives a loaded net without parasitics"
    }
}
puts $out "drivers without parasitics: $unannotated, of which $loaded drive a load"

with_output_to_variable setup_text { check_setup -verbose }
puts $out [string trim $setup_text]
puts $out ""

set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts $out [format "worst setup slack %.1f ps, total %.1f ps" $setup_slack [total_negative_slack -max]]
puts $out [format "worst hold slack %.1f ps, total %.1f ps" $hold_slack [total_negative_slack -min]]
puts $out ""
puts $out "faults: [llength $faults]"
foreach fault $faults { puts $out "  $fault" }
close $out
report_checks -path_delay max -format full_clock_expanded -digits 1 >> $::env(READBACK_REPORT)
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $::env(READBACK_REPORT)

puts [format "READBACK %s %s %s setup %.1f hold %.1f faults %d" $block $mode $corner $setup_slack $hold_slack [llength $faults]]
if {[llength $faults]} { exit 1 }
