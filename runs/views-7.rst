Views 7: the top's Liberty model against flat timing, both causes found
======================================================================

``make port-arcs`` on the views of run 122 found the top's Liberty model
pessimistic in setup and optimistic in hold at its inputs by up to 23.3 ps
(``act_data[5]``, SS), and up to 40.8 ps optimistic in setup and 33.3 ps in
hold at its outputs (runs/views-5.rst). Records views-6 placed the inputs'
difference in the extraction that the views carry. This record finds the
cause of each difference, changes the flow at both, and rebuilds the top's
views of run 122 with the change.

Inputs: the two extraction programs
-----------------------------------

The views carry the layout tool's extraction. The sign-off extracts the
same final DEF, with the kit's one rules file and the kit's via
resistances, in the open OpenROAD, whose database revision the layout tool
no longer reads (0.129 against 0.139). Run 122's DEF was extracted in the
layout tool exactly as the sign-off extracts it (the same LEFs, via
resistances, process corner and rules), with the layout tool's current
engine and each of the three older engines that it offers. Capacitance per
net, the sign-off's SPEF of run 122 over each extraction, over the 45,322
nets that both hold:

====================  ===========  ======  ======  ======  ======  ======
Extraction            total (pF)   median  5%      95%     least   most
====================  ===========  ======  ======  ======  ======  ======
layout tool, current  69.57        0.871   0.687   0.985   0.339   1.346
layout tool, older    68.62        0.914   0.762   1.020   0.348   1.358
sign-off              64.38        1       1       1       1       1
====================  ===========  ======  ======  ======  ======  ======

The three older engines gave the same figures. The layout tool's current
engine reads the top's nets 13% heavier than the sign-off at the median,
and the two differ net by net from a third to 1.35 times. The
lower nets of the clock's west branch are among those that the sign-off
reads heavier (1.13 to 1.17 times, runs/views-6.rst), and that is where
the 21 ps of clock arrival at ``act_data[5]``'s register came from. None of
the layout tool's engines is the sign-off's, so no setting of the layout
tool's extraction makes the views agree with it.

The views' session was then run on the sign-off's own SPEF of run 122 in
place of its own extraction, and the model written from it was timed by
``flow/stages/port_arcs.tcl`` at SS: every input group agreed with flat
timing within 0.3 ps in setup and hold (table below).

Outputs: the derates
--------------------

``port_arcs.tcl`` timed the model with no derate and the flat design with
the sign-off modes' 5% derates. With no derate on either side, the model
from the sign-off's extraction agreed with flat timing at the outputs
within 0.7 ps and was 30 to 41 ps off at the inputs. The model's delay arcs
(clock to output) are written without derate, and its setup and hold arcs
at the inputs carry the derates of the session that writes them. An
integrator's timing applies its derates to every cell's delay arcs, the
model's too, and to no check arc, so the comparison must time the model
under the same derates as the flat side. The outputs' difference was the
comparison's, not the model's.

Model less flat, widest difference of each group in ps of slack, on run
122 at SS (first four columns) and FF (last four):

=====================  =====  =====  =====  =====  =====  =====  =====  =====
Model and comparison   act    wgt    ready  res    act    wgt    ready  res
                       hold   hold   setup  setup  hold   hold   setup  setup
=====================  =====  =====  =====  =====  =====  =====  =====  =====
layout tool's RC,      +23.3  +10.1  +40.8  +32.8  +17.2  +7.0   +28.5  +22.6
model not derated
layout tool's RC,      +23.3  +10.1  +2.2   +2.7   +17.2  +7.0   +4.6   +4.2
both derated
sign-off's RC,         -0.0   -0.3   -0.7   -0.5   -0.0   +0.0   -0.1   -0.3
both derated
=====================  =====  =====  =====  =====  =====  =====  =====  =====

"ready" is act_ready and wgt_ready, "res" the result outputs. The first
row is views-5's. Across all five groups and both kinds of check, the last
row's widest difference is 0.7 ps at SS and 0.3 ps at FF.

What changed
------------

* The top's views take their parasitics from an extraction of the final
  DEF made as the sign-off makes it, in the open OpenROAD
  (``flow/stages/views_rc.tcl``, the make variable ``VIEW_RC_gemm_top``);
  the views' session reads it back and the SPEF view is that extraction
  as written. On run 122 it gave 45,800 nets, 386,905 resistors and
  486,438 couplings, the sign-off's counts, and a SPEF whose body equals
  the sign-off's SS.spef line for line.
* ``port_arcs.tcl`` times the model under the sign-off modes' 5% derates,
  as the flat side.
* The read-back counted the driving port of a net as its load, so the
  unread ``reg_addr[1:0]`` inputs, whose nets have no wire that the
  sign-off's extraction keeps, failed it as "drives a loaded net without
  parasitics". A load is now a cell's input or an output port. Seen to fail
  on a bad input: with the nets of ``act_data[5]`` and ``wgt_valid`` cut
  from the SS SPEF view, the read-back gave "faults: 2", one line for each,
  and exited 1.

The tile's views keep the layout tool's extraction: they feed the top's
synthesis, layout and sign-off, and a change to them moves the top's
layout. They change with the top's next layout. Until then flat timing,
which reads the tile through the sign-off's extraction, is the check on
them at the top.

The tile's views on the sign-off's extraction: a trial
-------------------------------------------------------

To see what the change costs at the tile, a scratch clone built the tile's
views of run 015 from the sign-off's extraction as well (the same make
variable for gemm_tile) and laid the top out again on them, with nothing
else changed. The tile's layout stayed that of run 015; the top's layout
moved, as its synthesis, layout and timing read the tile's Liberty:

================================  ===========  ==============
Figure                            run 122      trial
================================  ===========  ==============
placed cells                      36,802       36,978
cell area (layout session)        6,219.6 um2  6,237.4 um2
SLVT share                        2.6%         3.0%
layout session setup / hold       +8.4 / +0.1  +7.9 / +0.1 ps
sign-off setup / hold (quick)     +15.1 / +5.5 +1.3 / +5.5 ps
================================  ===========  ==============

The quick sign-off (``--only slack,electrical``) read the trial's worst
setup at +1.3 ps from ``act_valid`` into ``u_sequencer.blocks_left[9]``,
whose input budget now counts from a register of the normalizer's gated
branch. The tile's views therefore change only with a top layout that is
closed again on them; the trial was not kept.

The top's views of run 122, rebuilt
-----------------------------------

In a fresh clone with an empty build folder, ``make views`` rebuilt both
levels from the committed flow (the final DEFs equal those of tile run 015
and top run 122, md5 06088f5f... and bfd798f4...), then ``make port-arcs``
against the release sign-off runs of both levels, and ``make readback
BLOCK=gemm_top``::

    port-arcs SS: act +0.0/-0.0, wgt -0.0/-0.3, res_ready +0.0/-0.0,
                  act/wgt_ready -0.7/-0.6, res outputs -0.5/-0.3 (setup/hold)
    port-arcs FF: act -0.0/-0.0, wgt +0.0/+0.0, res_ready -0.0/-0.0,
                  act/wgt_ready -0.1/-0.3, res outputs -0.3/-0.0
    READBACK gemm_top func SS setup 8.1 hold 17.8 faults 0
    READBACK gemm_top func TT setup 129.1 hold 8.1 faults 0
    READBACK gemm_top func FF setup 190.0 hold 0.6 faults 0
    READBACK gemm_top shift SS setup 5116.2 hold 22.1 faults 0
    READBACK gemm_top shift TT setup 5329.8 hold 12.0 faults 0
    READBACK gemm_top shift FF setup 5451.1 hold 5.4 faults 0

The excerpts are in runs/excerpts/gemm_top-views-7.txt. The read-back's
func SS setup, +8.1 ps from ``wgt_valid`` into the sequencer, stays below
the sign-off's +15.1 ps: that path's input budget counts from a reference
register, whose clock the layout tool times as a capture clock and OpenSTA
does not (runs/views-4.rst), and the extraction has no part in it.

Not run: the top's sign-off, which does not read the top's own views, so
its verdict and figures of run 122 stand; TT in port-arcs, which has no
flat run at TT.
