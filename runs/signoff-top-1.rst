Top sign-off, first whole run on run 112
========================================

The whole sign-off command ran on the layout of run 112 (commit d7c5a85)
with eight cores and ``--record``, in 35 minutes, after the tile's whole run
on its rebuilt layout had passed. Every check but DRC passed, crossings
among them, which had failed on the previous layout because the raw reset
reached 770 registers; the reset now reaches only the synchronizers'
asynchronous stages. Verdict::

    PASS  slack        42 of 42 items passed
    PASS  crossings    6 of 6 items passed
    PASS  ir           2 of 2 items passed   (VDD 1.711 %, VSS 1.090 %, at most 2)
    PASS  mutants      2 of 2 items passed
    FAIL  drc          3 of 5 items passed
            fail rule/M6.W.2: 2213 of 'Max. vertical width of M6 : 640nm' at (171.14, 20.41)
                 in gemm_top and 2210 more; stock blocks have none
            fail rule/V7.M7.EN.1: 537 of 'Min. enclosure of V7 by M7 on at least two opposite
                 sides : 11nm' at (88.26, 9.85) in gemm_top and 536 more; stock blocks have none
            note: the deck ran on 269 of the die's 1344 windows; --seed draws others
    SIGNOFF FAIL gemm_top (not signed off): 28 passed; failed: drc

Both markers sit on the supply stacks from the top's M5 straps to its 2 um
M8 straps. The database held, at (171.14, 20.41), a VIA56 array of 25 rows
and one column and an M6 pad 0.054 x 1.926 um; the M7 pad of the V7 array
ended 9 nm beyond its last cut. The stacks now hold six rows of cuts
(commit 5222f6f, run 113), which gives pads 0.44 um tall. The earlier
whole runs of the top had not reached DRC, and the deck samples windows,
so this class had not been seen.

==========================  ===================  ==============================
Figure                      run 112              target
==========================  ===================  ==============================
setup slack, SS             +7.4 ps              0
hold slack, FF              +15.1 ps             0
IR drop, VDD / VSS          1.71% / 1.09%        at most 2% (top share)
power, workload at TT       337.8 mW             none
DRC markers judged          2,750                0
==========================  ===================  ==============================
