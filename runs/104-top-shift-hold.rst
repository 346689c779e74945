Top ports in the shift mode
===========================

The first quick sign-off of the routed top (run 104) failed hold in the shift
mode only, at every corner::

    fail hold/shift/SS: -0.35758 ns (at least 0), scan_in[5] to u_tile_0_1/scan_in[1];
         1859 of 22094 endpoints miss, by 498.9 ns in all

The shift mode times every port from the pin with a minimum delay of 0, so an
input may change at the pin's clock edge, while the registers behind it are
clocked after the whole tree, 310 ps later at the fast corner. Each input
path therefore needs about that much delay. The scan inputs and the register
port can carry it: the func mode does not time the scan inputs' shift paths,
and the register port has 2 ns. The operand and result ports cannot: at the
fast corner the delay cells give 29 ps where they give 78 at the slow one, so
310 ps of hold delay would cost about 830 ps at the slow corner, where the
func mode leaves these paths about 440 ps.

The shift mode now holds act_valid, wgt_valid and res_ready low, as the
tester does while the chains shift, so the operand data reach no register and
the result ready changes nothing. The layout mode times the scan inputs from
the pin, as the shift mode does, so that the flow delays them for hold, and
leaves their setup to the shift mode. The next quick sign-off (run 105) then
failed func setup by 504 ps on the scan inputs' paths: the scan flops' Liberty
times SI whatever SE holds, so the func mode timed the shift delay against the
compute period. The func mode now holds the scan inputs low as well.

==================  =========================  =========================
Quick sign-off      run 104                    run 105
==================  =========================  =========================
func setup, SS      -32 ps, 337 endpoints      -504 ps, 635 endpoints
func hold, FF       met                        -6 ps, 2 endpoints
shift hold, SS      -358 ps, 1859 endpoints    met
shift hold, FF      -252 ps, 1859 endpoints    -19 ps, 13 endpoints
==================  =========================  =========================

Run 105's func setup misses were the scan paths, which the func mode no longer
times; with them out, the own analysis of the same layout on the sign-off
parasitics read -25 ps (the buffer's read data into the normalize unit),
-16 ps (act_valid into the sequencer) and -7 ps (wgt_valid into its queue).
