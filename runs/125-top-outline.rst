Runs 123 to 126 and tile run 019: the top on the outline of 54% utilization
===========================================================================

Release 1.2 left the top at 52.8% utilization counted flat on a die of
319.25 x 413.64 um, because the repair cells that it took out left about
2,940 um2 spare. The locked die-area goal is now 129,400 um2. These runs
lay the top out on a smaller outline, with the tile's views on the
sign-off's extraction, a step that takes spare delay cells out of both
routed databases, and a wider hold margin at the operand inputs. The RTL
is unchanged (commit d2c3a8b) and the testbenches are locked.

The south band
--------------

The band under the tile array held the SRAM row, 84 um tall, and a gap of
13.5 um between the SRAMs and the array. On run 122 the gap held 403 cells
of the drain select (147 um2), 176 of the statistics, 66 of the buffer
and 61 of the sequencer, a few hundred um2 over 4,250 um2 of rows. The
drain select's values leave the bottom tiles at each column's position, and
the mux that picks the active pair already stood at the east end of the
gap and in the logic between the SRAM groups, where the epilogue reads it.

The SRAMs cannot give up height: each is 84 um tall, its pins are all on
its west edge on M4, and a turn by 90 degrees would put them across the
layer's direction. Their order was kept. Each buffer's four SRAMs stand
as a group beside the logic that reads them, mirrored in pairs so that a
pair's pins face a shared channel of 13.09 um that holds its registers,
and the gamma and beta SRAM stands at the east end of the logic, beside
normalize, with the result pins under the logic's centre. The gap is now
one channel wide, 4.32 um (16 rows): it carries the bottom tiles' clock
pins, the H-tree's branch to them and the drain wires east and west. The
drain select stays in the logic between the groups and at the east end of
the gap. The die is 319.25 x 404.46 um (129,123 um2), with a core of
314.93 x 400.14 um.

The bump sites follow the core: eleven rows 38.41 um apart, where the
taller core held twelve 35.76 um apart (the rows stand no further apart
than the columns' 38.88 um). The clock trunk still runs north from the
south-west pin along the west band.

Runs
----

* Tile run 019: the tile of run 015 with the new delay-cell step, which
  took 1 of its 525 delay cells, and views that carry the sign-off's
  extraction. 20,388 cells, 3,040.0 um2, setup +45.7 ps and hold +4.5 ps
  at sign-off, the same as run 015; 15.49 mW.
* Run 123: the first layout on the new outline. Setup -9.2 ps in the
  layout session after the routed round. The clock stage had rounded the
  south gates' branch up from 3.5 delay buffers to 4, so on extracted
  wires that branch stood 22.6 ps after the tiles and the routed round
  delayed every other branch to it. Hold repair then put a delay cell on
  ``res_ready``'s port buffer, which also feeds a clock gate's enable.
* Run 124: the clock stage rounds its balance chains down, since the
  routed round can add delay buffers ahead of early branches but cannot
  take them out of late ones. Setup +7.2 ps and hold +0.1 ps in the layout
  session; the quick sign-off failed its electrical check, because the new
  delay-cell step had taken out two port buffers that hold repair had
  resized into delay cells (``reg_addr[20]``, ``reg_addr[24]``).
* Run 125: port buffers stay. Quick sign-off setup +11.5 ps and hold
  +6.4 ps, electrical passing; this is the release's layout
  (``6_final.def`` md5 9f3d17ccf9b50716ad51000fd3350bd5).
* Run 126: run 125 with the layout tool's noise cures on (below).

Run 125 against run 122
-----------------------

==================================================== ========= =========
Figure                                               Run 122   Run 125
==================================================== ========= =========
die (um)                                             319.25 x  319.25 x
                                                     413.64    404.46
utilization counted flat                             52.8%     54.0%
standard cells, the flow's count                     36,802    36,661
cell area (um2)                                      5,729.9   5,734.7
synthesized cells                                    29,355    29,161
combinational logic, synthesized                     21,234    20,922
hold delay cells                                     3,365     2,978
port and repair buffers resized to delay cells       293       31
port buffers                                         269       530
slew, capacitance and long-wire buffers              1,048     1,119
setup repair buffers and rebuilt logic               1,297     1,819
clock tree buffers, tree builder                     341       305
top cells' power, internal / switching / leakage     11.22 /   11.29 /
(mW, TT)                                             5.99 /    5.97 /
                                                     0.052     0.052
power, tiles and SRAMs included (mW)                 328.62    328.66
setup at sign-off, SS                                +15.1 ps  +11.5 ps
hold at sign-off, FF                                 +5.5 ps   +6.4 ps
flat timing setup (SS) / hold (FF)                   +20.7 /   +19.2 /
                                                     +0.6 ps   +4.5 ps
accumulate loop, flat, setup SS / hold FF            +84.1 /   +84.1 /
                                                     +41.7 ps  +41.7 ps
insertion delay / skew, flat, SS                     546.8 /   538.9 /
                                                     57.2 ps   55.3 ps
neighbouring tiles' mean arrivals, flat, SS          11.6 ps   16.6 ps
static IR drop, VDD / VSS                            1.66% /   1.66% /
                                                     1.06%     1.10%
SLVT                                                 2.6%      2.7%
global-route overflow after repair (tracks)          78        78
==================================================== ========= =========

The port buffers and the port buffers resized to delay cells add up to
the same 562 cells in both runs; fewer are resized on run 125. Synthesis
read the tile's new Liberty views and gave 194 fewer cells. The setup
repair cells rose by 522, on the paths that the shorter band moved. The
power of run 122 was read again on its database with the tile of run 019
(``signoff run --only power -D layout_dir=...``), 328.62 mW as recorded.

Hold by margin group at sign-off, FF (``make hold-spread``; scan inputs
in the shift mode):

==================== ========= ========= ==================
Group                Run 122   Run 125   spread on run 125
==================== ========= ========= ==================
scan hops            5.9 ps    6.4 ps    5.5 ps
operand ports        5.9 ps    19.5 ps   3.7 ps
register port        5.5 ps    10.8 ps   4.2 ps
other registers      8.4 ps    6.4 ps    9.3 ps (3.1 ps under 30 ps)
SRAM inputs          9.6 ps    9.1 ps    6.4 ps
tile pins            12.7 ps   10.9 ps   8.1 ps (2.4 ps under 30 ps)
result port          18.8 ps   11.4 ps   0.6 ps
scan inputs (shift)  7.8 ps    7.9 ps
==================== ========= ========= ==================

The spread is the widest difference, endpoint by endpoint, between the
layout session's hold slack on its own extraction and the sign-off's. The
widest spreads of run 125 lie at endpoints with tens of ps of slack; among
endpoints within 30 ps of sign-off slack no group spreads wider than
6.4 ps.

Hold margin at the operand inputs
---------------------------------

On run 122 the layout session read some operand inputs up to 11.7 ps
better than the sign-off at FF, against a margin of 7 ps. The layout mode
now asks 7 ps more of the operand inputs, 14 ps in all: the spread of run
122 and a guard of 2.3 ps. On run 125 the spread there is 3.7 ps at FF and
4.7 ps at SS, since the tile's views now carry the sign-off's extraction,
and sign-off keeps 19.5 ps at the operand ports.

Delay cells
-----------

The new step runs after each level's routed round, on extracted wires. A
delay cell is spare where the hold slack through its output, less its own
delay at that corner, stays at or above a 2 ps guard at both corners in the
layout mode, which carries each group's margin. Candidates are taken best
first and judged again one at a time on the timing that the earlier
removals left; port buffers resized into delay cells stay. The level is
then routed again, extracted, and any endpoint that misses is repaired.

========= ================= ========= ============ ====================
Level     delay cells       judged    taken out    repaired after
========= ================= ========= ============ ====================
gemm_tile 525               1         1            none
gemm_top  3,606             949       599          2 cells on 1 endpoint
========= ================= ========= ============ ====================

On run 122's routed database the same step took 487 of 3,658. Of run
125's delay cells, ``make hold-paths`` finds 2,821 on paths timed in the
func mode at FF; the others serve the shift paths.

Noise cures
-----------

The layout tool's timing carries no crosstalk terms: they need its
sign-off aim, which the flow does not set (the database holds no aim, and
the only part set apart from it is the noise cures' 0). The sign-off has
no crosstalk analysis. With the cures off, the nets that the tool's help
names lose them: resets, inputs of hardened blocks and wires over them.
``make noise-nets`` counts them on run 125 (lengths in um):

======================= ====== ======= ============ ============= ===========
Kind                    nets   routed  over blocks  also inputs   also over
                                                    of blocks     blocks
======================= ====== ======= ============ ============= ===========
resets                  21     660.7   0.0          15            0
scan enables            230    8,986.7 196.8        13            5
clock-gate enables      95     108.6   0.0          0             0
SRAM controls           88     150.7   5.9          88            1
SRAM write data         441    34,561  13,665       441           181
inputs of blocks        6,506  65,852  13,804       6,506         185
wires over blocks       1,200  137,309 57,924       185           1,200
======================= ====== ======= ============ ============= ===========

The resets are the asynchronous set and reset pins of the two reset
synchronizers and the tiles' reset inputs, which each tile registers at
its boundary. A glitch changes state at any time only on the first kind;
on the others it counts only where it meets a capture edge, which is the
timing window that crosstalk delay analysis would judge.

Run 126 is run 125 with the cures on (``PNR_NOISE_CURES=1``). The route
stage found 8,291 nets into or over blocks that it wanted to cure and
inserted 9,760 buffers in 8,189 of them. The layout ends with 47,819
cells and 6,743.7 um2 of cell area, against 36,661 and 5,734.7 um2, and
the top's own cells draw 18.32 mW against 17.31 mW (329.6 mW in all,
against 328.7 mW); setup in the layout session was +14.7 ps. The cures
cannot be limited to nets of a kind, so keeping them would break the
cell-area target of 6,400 um2 and leave 181 cells under the target of
48,000. The state-changing nets are short and almost never cross a block:
the 21 reset nets run 661 um with none over a block, the clock-gate
enables 109 um, the SRAM controls 151 um with 5.9 um over a block, and
the scan enables, which are held still in either mode, 197 um of their
8,987 um over blocks. The cures stay off. Crosstalk noise is not signed
off.

The clock tree
--------------

The H-tree's branch to the bottom tile row runs in the 4.32 um gap beside
the drain wires. Its channel net carries 24.5 fF of wire against 18.7 fF
in the channel above, and the pair nets 12.5 fF against 7.8 fF, so the
bottom row's tile clock pins are reached 9 ps later than row 2's and its
registers, in flat timing, up to 16.6 ps later on the mean (11.6 ps
between any neighbours on run 122). The skew across the block is 55.3 ps
and the insertion delay 538.9 ps, within 100 ps and 595 ps; flat hold
through the tiles' ports keeps 52.1 ps at SS. This is listed as a
weakness of the outline.

Power
-----

At the workload (TT), run 125 draws 328.7 mW with the tiles of run 019
(16 x 15.49 mW) and the SRAMs at their Liberty power and the plan's
4 and 3 mW each: the top's own cells 17.31 mW (11.29 internal, 5.97
switching, 0.052 leakage) and the SRAMs 28.53 mW at Liberty.

What failed or was not checked
------------------------------

* Runs 123 and 124 failed as above and were not signed off.
* Run 126 was taken to global route, detailed route and the power check
  only; it was not signed off.
* The spread of run 122 was not measured again here; its 11.7 ps comes
  from the plan's record of it.
* Crosstalk noise and delay are not analyzed by any step of the project.
