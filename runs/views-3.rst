Views 3: the scan output path of the read-back
==============================================

The read-back of runs/views-2.rst timed a tile's scan output to the top's
``scan_out[15]`` at +2.7 ps in the func mode at SS, while the sign-off's
func report named no scan output. The read-back of the func mode at SS
(``make build/gemm_top/readback/func_SS.rpt BLOCK=gemm_top``) on the
rebuilt views of run 115 gives the same figure::

    READBACK gemm_top func SS setup 2.7 hold 40.3 faults 0

The sign-off does time that path. Its fact file of the draw at seed 6
(build/so/top115-s6/timing/func/SS/sta.tsv) holds every output, and the
scan outputs fed by tile 3_3 are its closest ones, though not among the
five paths a group that its report prints::

    slack  max  output setup  1  0.042140  scan_out[15]  u_tile_3_3/scan_out[3]
    slack  max  output setup  1  0.049395  scan_out[12]  u_tile_3_3/scan_out[0]

So the two timers differ by 39.4 ps on that path, with the same tile
Liberty view, the same output budget (445 ps from the mean clock arrival)
and the sign-off's 5% derates on its side. On the worst internal endpoint
of the sign-off (``u_normalize.affine_quotient[1][8]``, +17.1 ps) the
read-back gives +5.4 ps. A scratch copy of the read-back session, in which
the views' SPEF was replaced by the sign-off's own extraction
(build/so/top115-s6/parasitics/SS.spef), gave -3.8 ps on the scan output
path. The gap is therefore not the extraction. It lies between the layout
tool's timer and the sign-off's, about 12 ps on internal paths and more on
paths through the tile's output arcs. The cause inside the timers was not
found.

The path carries no function in the func mode: its start is the last flop
of a tile's scan chain and its end a scan output, which the tester reads
only in the shift mode, where the read-back gives +5102.3 ps. The func
budget on scan outputs is kept so that an integrator's timing of the func
mode has no unconstrained output. Not checked: the sign-off's own report of
that path with its clock, which it does not print.