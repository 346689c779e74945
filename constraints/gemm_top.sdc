# units: ps and fF, as the ASAP7 libraries give them

# mode
# func and shift are the sign-off modes. The layout flow reads this file in
# its own mode, layout, which times the func clocks with scan_en left free,
# so that the shift paths get hold repair in the same run.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SDC_MODE)]} {
    set mode $::env(SDC_MODE)
}
source /opt/signoff/sdc.tcl

# compute clock
if {$mode eq "shift"} {
    set clk_period 10000
} else {
    set clk_period 889
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register clock
if {$mode eq "shift"} {
    set reg_clk_period 10000
} else {
    set reg_clk_period 4000
}
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 27 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, which is used at every corner, so their
# own delays get twice the derate of the other cells.
set srams [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# hold margins of the layout
# The layout mode carries the repair's hold margins as hold uncertainty on
# top of the sign-off's 8 ps: 7 ps at the registers and the tiles and 10 ps
# at the SRAMs, the widest spread between the layout session's hold slack
# and the sign-off's at FF with a guard (the plan's section on hold margins).
if {$mode eq "layout"} {
    set_clock_uncertainty -hold 15 [get_clocks {clk reg_clk}]
    set_clock_uncertainty -hold 18 [get_pins {u_buffer.u_sram_*.u_sram/clk u_normalize.u_sram.u_sram/clk}]
}

# test controls by mode
if {$mode eq "shift"} {
    # the tester holds scan_en and scan_mode high while the chains shift
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports scan_mode]
    # The tester also holds the operand and result ports still while the
    # chains shift, so that no transfer starts and no register takes the
    # operand data, whose functional inputs the shift does not use. Timed
    # from the pin, their hold would need more delay than the func mode's
    # budgets leave.
    set_case_analysis 0 [get_ports {act_valid act_data[*] wgt_valid wgt_data[*] res_ready}]
} else {
    # scan_mode is tied low outside test, so the reset synchronizers are in use
    set_case_analysis 0 [get_ports scan_mode]
}
if {$mode eq "func"} {
    # scan_en is tied low in functional operation
    set_case_analysis 0 [get_ports scan_en]
    # The scan inputs are held low in functional operation too. The scan
    # flops' Liberty times their SI pins whatever SE holds, so the func mode
    # would otherwise time the shift paths, with the hold delay that the
    # shift mode needs, against the compute period.
    set_case_analysis 0 [get_ports {scan_in[*]}]
} elseif {$mode eq "layout"} {
    # The layout mode times the shift paths with the func clocks, so that
    # they get hold repair, but scan_en and the scan inputs have 4 ns of a
    # 10 ns period in the shift mode, which times their setup. Their setup
    # is left out here, so that repair does not chase it at the compute
    # period against the hold delay that the shift mode needs.
    set_false_path -setup -from [get_ports {scan_en scan_in[*]}]
}

# drivers and loads
# The hand-off views are written with SDC_NO_DRIVERS set, because a driving
# cell on a clock port would be counted into every arc of the model.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# port groups
set act_inputs [get_ports {act_valid act_data[*]}]
set wgt_inputs [get_ports {wgt_valid wgt_data[*]}]
set res_inputs [get_ports res_ready]
set act_outputs [get_ports act_ready]
set wgt_outputs [get_ports wgt_ready]
set res_outputs [get_ports {res_valid res_data[*]}]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]

# Chains 0 to 18 hold clk registers and chain 19 the register port's.
set clk_test_inputs [get_ports scan_mode]
set clk_test_outputs {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend clk_test_inputs [get_ports "scan_in\[$chain\]"]
    lappend clk_test_outputs [get_ports "scan_out\[$chain\]"]
}
set reg_test_inputs [get_ports {scan_in[19]}]
set reg_test_outputs [get_ports {scan_out[19]}]

if {$mode ne "shift"} {
    # operand and result interfaces
    # The feeders and the result sink are clocked with the same insertion
    # delay as the port registers, so these budgets count from the mean clock
    # arrival at the registers.
    set compute [at_mean_arrival clk]
    # The layout session read hold at the operand inputs up to 11.7 ps
    # better than the sign-off at FF on run 122, wider than the clocks'
    # 7 ps margin of the layout mode, so the layout mode asks 7 ps more of
    # them: 14 ps in all, the spread and a guard (the plan's section on
    # repair margins).
    set operand_hold 0
    if {$mode eq "layout"} { set operand_hold -7 }
    set_input_delay {*}$compute -max 400 $act_inputs
    set_input_delay {*}$compute -min $operand_hold $act_inputs
    set_output_delay {*}$compute -max 400 $act_outputs
    set_output_delay {*}$compute -min 0 $act_outputs

    set_input_delay {*}$compute -max 356 $wgt_inputs
    set_input_delay {*}$compute -min $operand_hold $wgt_inputs
    set_output_delay {*}$compute -max 356 $wgt_outputs
    set_output_delay {*}$compute -min 0 $wgt_outputs

    set_input_delay {*}$compute -max 445 $res_inputs
    set_input_delay {*}$compute -min 0 $res_inputs
    set_output_delay {*}$compute -max 445 $res_outputs
    set_output_delay {*}$compute -min 0 $res_outputs

    # register port, from the pin
    set_input_delay -clock reg_clk -max 2000 $reg_inputs
    set_input_delay -clock reg_clk -min 0 $reg_inputs
    set_output_delay -clock reg_clk -max 2000 $reg_outputs
    set_output_delay -clock reg_clk -min 0 $reg_outputs

    # test ports outside shift, half of each clock's period
    set register [at_mean_arrival reg_clk]
    set compute_in $compute
    set register_in $register
    # The shift mode times the scan inputs from the pin, so the layout mode
    # does too, and their hold is repaired for it. The sign-off's shift mode
    # read their hold up to 12.6 ps worse than the layout session at FF, so
    # the layout mode asks 8 ps more of them than the clocks' hold margin
    # (the plan's section on hold margins).
    set test_hold 0
    if {$mode eq "layout"} {
        set compute_in [list -clock clk]
        set register_in [list -clock reg_clk]
        set test_hold -8
    }
    set_input_delay {*}$compute_in -max 445 $clk_test_inputs
    set_input_delay {*}$compute_in -min $test_hold $clk_test_inputs
    set_input_delay {*}$compute_in -max 445 [get_ports scan_en]
    set_input_delay {*}$compute_in -min $test_hold [get_ports scan_en]
    set_output_delay {*}$compute -max 445 $clk_test_outputs
    set_output_delay {*}$compute -min 0 $clk_test_outputs
    set_input_delay {*}$register_in -max 2000 $reg_test_inputs
    set_input_delay {*}$register_in -min $test_hold $reg_test_inputs
    set_output_delay {*}$register -max 2000 $reg_test_outputs
    set_output_delay {*}$register -min 0 $reg_test_outputs
} else {
    # every port in shift, from the pin
    set clk_inputs [concat $act_inputs $wgt_inputs $res_inputs $clk_test_inputs [get_ports scan_en]]
    set clk_outputs [concat $act_outputs $wgt_outputs $res_outputs $clk_test_outputs]
    set reg_clk_inputs [concat $reg_inputs $reg_test_inputs]
    set reg_clk_outputs [concat $reg_outputs $reg_test_outputs]

    set_input_delay -clock clk -max 4000 $clk_inputs
    set_input_delay -clock clk -min 0 $clk_inputs
    set_output_delay -clock clk -max 4000 $clk_outputs
    set_output_delay -clock clk -min 0 $clk_outputs
    set_input_delay -clock reg_clk -max 4000 $reg_clk_inputs
    set_input_delay -clock reg_clk -min 0 $reg_clk_inputs
    set_output_delay -clock reg_clk -max 4000 $reg_clk_outputs
    set_output_delay -clock reg_clk -min 0 $reg_clk_outputs
}

# asynchronous resets
# rst_n and reg_rst_n are asserted without regard to either clock and reach
# the logic only through their reset synchronizers (or, in scan_mode, as the
# tester's reset), so only their arrival is bounded, to one period of the
# clock that they reset, and hold has no meaning for them.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $reg_clk_period -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# register port crossing
# The request reaches clk, and the acknowledge and the compute reset state
# reach reg_clk, through two-flop synchronizers. The held address, write data
# and read data are sampled only after the handshake signal that qualifies
# them has passed its synchronizer, two or more cycles of the receiving clock
# later, so one clk period bounds every path between the two clocks, and hold
# between them has no meaning.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
