# layout tool settings that the portable flow scripts leave out
# The flow calls hook_NAME at its points NAME, if such a procedure exists.

# The delay cells, freed for hold repair, stay out of setup repair and sizing.
proc hook_constraints {} {
    global kit
    set_hold_only [get_lib_cells $kit(hold_cells)]
    # gemm_top: setup repair after detailed routing stopped 18 ps short with
    # 20,700 um2 of the core free (RSZ-9933, RSZ-0062), judging further steps
    # not worth their area at the default price. The top's core has room, so
    # a period percent is priced at 10% of area there.
    if {$::env(BLOCK) eq "gemm_top"} {
        set_opt_config -area_per_period 10
        # laypnr's repair buffers nets into and over hardened blocks against
        # crosstalk, which neither the sign-off's electrical check nor the
        # views' pin limits ask for (RSZ-9972: 8,067 nets on run 115's
        # global routes). Its noise cures are turned off.
        # PNR_NOISE_CURES=1 keeps them, for a run that measures their cost.
        if {![info exists ::env(PNR_NOISE_CURES)] || $::env(PNR_NOISE_CURES) ne "1"} {
            set_signoff_parts -noise_cures 0
        }
    }
}

# laypnr's hold repair keeps slack in hand beyond the margin at ends that
# meet it narrowly, so that every endpoint carries more than the margin
# (10 ps and more at the top's scan hops on run 116). The flow's hold
# margins are measured against the sign-off and set in the constraints'
# layout mode, so its hold repair gets -hold_missed_only.
if {[info commands ::laypnr_repair_timing] eq ""} {
    rename ::repair_timing ::laypnr_repair_timing
    proc ::repair_timing {args} {
        if {"-hold" in $args} { lappend args -hold_missed_only }
        uplevel 1 [list ::laypnr_repair_timing {*}$args]
    }
}
