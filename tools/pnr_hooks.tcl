# layout tool settings that the portable flow scripts leave out
# The flow calls hook_NAME at its points NAME, if such a procedure exists.

# The delay cells, freed for hold repair, stay out of setup repair and sizing.
proc hook_constraints {} {
    global kit
    set_hold_only [get_lib_cells $kit(hold_cells)]
}
