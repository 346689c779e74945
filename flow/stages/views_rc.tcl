source [file dirname [info script]]/../lib/common.tcl
flow_init views_rc

# The parasitics that a level's hand-off views carry, extracted from its
# final DEF as the sign-off extracts the layout: OpenROAD's extraction with
# the kit's rules file and the kit's via resistances. The layout tool's own
# extraction reads the same layout and rules differently net by net (runs
# views-6 and views-7), and a timing model written from it missed flat
# timing by up to 23 ps at the top's activation inputs. This script runs in
# the open OpenROAD, which cannot read the layout tool's database, so the
# layout comes in as DEF with the LEFs that the level was laid out with.
if {![info exists ::env(VIEW_RC_SPEF)] || $::env(VIEW_RC_SPEF) eq ""} { error "VIEW_RC_SPEF is not set" }
set def $build/6_final.def
if {![file exists $def]} { error "no $def" }

read_lef $kit(tech_lef)
foreach lef $kit(lefs) { read_lef $lef }
if {[info exists setup(srams)]} {
    foreach sram $setup(srams) { read_lef $kit(dir)/lef/$sram.lef }
}
if {[info exists setup(tile_lef)]} { read_lef $setup(tile_lef) }
read_def $def

# The rules file holds no via resistance and the kit's LEF gives none. The
# kit's setRC.tcl gives each cut's resistance in kilohms, the unit of its
# Liberty files; the database takes ohms.
set vias 0
set in [open $kit(dir)/setRC.tcl]
foreach line [split [read $in] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
        set layer [[ord::get_db_tech] findLayer $via]
        if {$layer eq "NULL"} { error "no cut layer $via for the resistance in setRC.tcl" }
        $layer setResistance [expr {1000.0 * $kilohms}]
        incr vias
    }
}
close $in
if {$vias == 0} { error "no via resistance read from $kit(dir)/setRC.tcl" }
puts "views_rc: $vias via resistances from setRC.tcl"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit(rc_rules)
file mkdir [file dirname $::env(VIEW_RC_SPEF)]
write_spef $::env(VIEW_RC_SPEF)
puts "views_rc: wrote $::env(VIEW_RC_SPEF) after [expr {[clock seconds] - $::stage_start}] s"
