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
    }
}
