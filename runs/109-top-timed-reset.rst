Run 109: top layout from the RTL with timed reset assertion
===========================================================

The top was synthesized again after the reset synchronizers got their two
plain assertion flops (commit d2c3a8b) and taken through the whole flow by
make on four threads, with the tile's views of run 008 rebuilt byte for
byte. Synthesis: 29,332 cells, 7,776 of them registers. The quick sign-off
(slack and electrical, build/so_quick_top1) failed by a few picoseconds at
two endpoints::

    fail setup/func/SS: -0.003997 ns, u_statistics.square_first$_DFF_P_/QN to
         u_statistics.latest_sum[23]$_DFF_P_/D; 1 of 21947 endpoints miss
    fail hold/func/FF: -0.001035 ns, res_ready to u_normalize.reserved[1]$_SDFF_PP0_/D;
         1 of 21943 endpoints miss

The route log gave the causes. Setup repair after detailed routing stopped
18 ps short with 20,700 um2 of the core free, judging further steps not
worth their area (RSZ-9933, RSZ-0062). The hold miss is a port budget: the
sign-off takes the mean-arrival register of each corner in a session of its
own, and at FF its choice for res_ready gave 16 ps less hold than the layout
session's single choice (+15 ps there). Both went into run 110.
