Views 8: both levels' views on the sign-off's extraction, read back
===================================================================

Release 1.3 gives the tile's hand-off views the extraction that the top's
have carried since runs/views-7.rst: OpenROAD's extraction of the final
DEF with the kit's via resistances, as the sign-off extracts the layout.
The top is laid out on them (run 125). The views of tile run 019 and top
run 125 were written by ``make views`` in the clean clone of commit
1263365 (runs/release-5.rst); the top's LEF has its new size,
``SIZE 319.248 BY 404.46``. Excerpts are in
runs/excerpts/gemm_top-views-8.txt.

The tile's Liberty against flat timing
--------------------------------------

``make tile-arcs`` times the top twice at one corner a session, in the func
mode: once with the tiles as their Liberty model, on the top's routed
netlist and its sign-off SPEF, and once flat, on both levels' netlists and
sign-off SPEFs. At each of the 16 tiles' pins it compares the worst slack
of paths ending at an input pin (in the flat design, at the registers that
the pin feeds) or starting through an output pin. Widest difference, model
less flat, in ps:

============ ======== ======= ======== =======
Pin group    SS setup SS hold FF setup FF hold
============ ======== ======= ======== =======
step             +0.3    -0.4     +0.1    -0.2
drain_shift      +0.3    -0.4     -0.3    -0.2
act_in           -0.3    -0.4     -0.3    -0.2
act_tag_in       -0.5    -0.4     -0.3    -0.2
wgt_in           -0.9    -0.4     -0.3    -0.3
drain_in         -0.7    -0.3     -0.5    -0.2
rst_n            -6.1    -0.4     -0.8    -0.2
scan_in          -0.4    -0.3     -0.2    -0.2
act_out          -0.3    -0.3     -0.3    -0.2
act_tag_out      -0.5    -0.3     -0.3    -0.2
wgt_out          -0.6    -0.4     -0.3    -0.3
drain_out        -1.3    +0.8     -0.9    +0.6
scan_out         -2.6   -17.5     +2.2    -5.8
============ ======== ======= ======== =======

Every data pin agrees within 1.3 ps. Two groups differ more:

* ``rst_n`` at SS: the model reads setup 6.1, 6.0 and 5.8 ps worse than
  flat timing at tiles 0_0, 0_1 and 0_3, where a falling reset reaches the
  tile's ``rst_q`` register; the other 13 tiles agree within 0.4 ps. The
  model's falling setup table for ``rst_n`` gives -99.6 ps at those slews
  where flat timing gives the equivalent of -105.8 ps. The model is
  pessimistic there, and the cause within the table was not found.
* ``scan_out``: these paths end at the top's ``scan_out`` ports, whose
  budget counts from the register nearest the mean clock arrival, and the
  two sides pick that register from different sets of registers (the
  model side from the top's own). The difference is the comparison's; the
  report counts these 32 checks apart.

Some pins are untimed on both sides and are accepted as such: row 0's
``drain_in`` (tied off), row 0's ``scan_in`` (held in the func mode) and
the open ``act_out``, ``act_tag_out`` and ``wgt_out`` at the array's east
and south edges. A pin timed on one side alone fails the comparison. The
flat figure at a pin was checked against ``find_timing_paths -through``
only for the pins listed in each report, about 44 a corner.

The top's Liberty against flat timing
-------------------------------------

``make port-arcs`` on the top's views of run 125: every operand and result
port group agrees with flat timing within 0.8 ps of slack at SS and FF, in
setup and hold (0.7 ps on run 122).

Read-back
---------

``make readback`` for both levels, each mode at each corner, in fresh
sessions on the views alone:

========= ====== ============= ============== ==============
Level     mode   SS            TT             FF
========= ====== ============= ============== ==============
gemm_tile func   +38.0 / +7.8  +116.6 / +9.0  +160.0 / +4.5
gemm_top  func   +7.2 / +19.5  +120.7 / +12.2 +178.7 / +6.4
========= ====== ============= ============== ==============

(setup / hold in ps; the shift mode reads the same hold and thousands of
ps of setup.) The top's worst setup at SS in the read-back, +7.2 ps, is
an output of the register port, whose budget counts from a reference
register that the read-back's timer takes differently from the sign-off
(runs/views-4.rst), and a path from ``res_ready`` at the same slack; the
sign-off reads +11.5 ps. No read-back reported a fault.
