# gemm_top's own versions of flow library procedures

# The top's sequential cells also include the SRAMs and the tiles, which are
# blocks, and the asynchronous stages of the two reset synchronizers, which
# stay off the chains because no scan flop has an asynchronous reset.
proc plain_flops {} {
    global kit
    set twins [dict values $kit(scan_twins)]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock]} { continue }
        set name [$master getName]
        if {$name in $twins || [string match ICG* $name] || [string match DFFASRHQN* $name]} { continue }
        lappend found [$inst getName]
    }
    return $found
}
