Top clock branches on extracted wires
=====================================

The clock script balances its branches before routing, and the first routed
tops kept that balance poorly: the sign-off's extraction put the west band's
registers 35 ps ahead of the south band's, whose mean is the reference of the
port budgets, while the placement estimates had them level. The flow's own
check of the final layout read only 318 ps of insertion where the sign-off
read 505: the layout tool's extraction reaches timing only with -for_timing,
which the final stage leaves out, so its timing report and the repair after
routing saw no wires at all::

    [INFO LPN-0014] Timing and power see no wires until write_spef and read_spef
    bring them this extraction; -for_timing brings it at once.

The clock check now reads the sign-off run's parasitics. The clock script
balances on global-route estimates and delays every branch, the tiles' too,
to the latest. The repair after routing extracts for timing, measures the
branches again and puts delay buffers ahead of those still earlier by more
than 10 ps, before its hold and setup round::

    eco: clock branches tiles 464.3, north 479.9, west 441.1, south 484.2,
         south_gates 478.8, target 484.2 ps, 29.8 ps a delay buffer
    eco: 1 delay buffers ahead of the tiles branch
    eco: 1 delay buffers ahead of the west branch

=====================  ========================  ========================
Quick sign-off         run 106                   run 107
=====================  ========================  ========================
func setup, SS         -53.2 ps, 710 endpoints   -47.6 ps, 463 endpoints
func setup, TT and FF  met                       met
hold, both modes       met (11.7 ps)             met (14.6 ps)
cells of the top       58,494                    62,767
=====================  ========================  ========================

The remaining setup misses at the slow corner lie on input ports whose paths
were delayed for hold on estimated wires (eight delay cells, 480 ps, on
wgt_data[13]) and on the scan outputs of tile column 3, whose tile gives a
300 ps clock-to-output and whose wires run 250 um to the west edge. The final
stage's own extraction still reaches no timing; that stage belongs to the
flow library.
