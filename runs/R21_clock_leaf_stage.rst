.. ----------------------------------------------------------------------
.. R21_clock_leaf_stage.rst  Clock-leaf stage and sign-off of release 1.3
.. ----------------------------------------------------------------------

======================================================================
R21, R22 and V15: the clock-leaf stage and the sign-off of release 1.3
======================================================================

1 Cause
=======

Run R20, the first clean build of release 1.3, failed one item of
sign-off: the clock-pin slew at TT was 63.375 ps against 60 on three of
5,128 pins. They are three dirty-bit flip-flops of the fill sequencer at
the far end of ``clknet_leaf_121_clk_regs``. The clock balance
(``grade/clock_balance.tcl``) had moved six flip-flops onto that leaf, in
two rounds of three, on the placement estimate: the three dirty bits from
leaves that arrived 30 to 37 ps early, and three of the load pipe's
``finish_dw`` registers from a leaf 26 ps early. Once routed, the six
pins, 50 to 59 um from the leaf's buffer, read 59.0 to 63.4 ps at TT,
and no other clock pin of the block read more than 52.5 ps. Vt swaps,
which keep every wire, reached 61.3 ps (R20's record), so the mend moves
wires.

The flow's own extraction of R20's routed database (``flow/extract.tcl``)
timed at TT gave 63.37 ps on the same pin as sign-off, so the flow can
judge this limit itself before sign-off.

2 Change
========

Commit a3aa2d0 adds a stage to the grade's flow between the detailed route
and the ECO stage, ``grade/clock_leaves.tcl`` (specification, sections
19.3 and 20.2). It times every register clock pin at TT on the extracted
routed database and moves each flip-flop over 55 ps to another leaf of its
branch: a leaf whose buffer stands within 35 um of the flip-flop, whose
slowest pin is under 45 ps, which holds fewer than 24 flip-flops and has
taken fewer than 3 here, and whose mean arrival at SS lies within 25 ps
of the mean of ``clk``, the port registers' window of the balance. Among
those it takes the one that keeps the flip-flop's arrival nearest, with
each micron from the buffer counted as a picosecond. The nets that lost or
gained a pin lose their wires and are routed again, by the global router
in its incremental mode and then the detailed router. The result is
extracted and timed at TT, and the stage stops if a clock pin is still
over 60 ps. With no pin over the target the routed database is kept as it
is.

The ECO stage, its extraction and the grade's planned-skew step now read
the database that ``ECO_INPUT`` names: ``6_2_leaves`` in the grade,
``6_2_routed`` in releases 1.0 and 1.1, whose stages change only in that
name. Commit c9a8407 moves the routing settings and the detailed route
that the ECO stage and the new stage share into ``flow/reroute.tcl``.
Three procedures of the new stage stay copies of ones in
``grade/clock_balance.tcl`` and ``eco/apply.tcl``, because a shared file
would change the inputs of the grade's clock-tree stage and of release
1.1's ECO (both listed by ``duplicates``).

The stage's stop was seen to fire once: on R20's routed database, with a
copy of the stage whose reach was set to 0 um so that no leaf qualifies,
it wrote ``clock leaves: no flip-flop moved; worst clock-pin slew at TT
63.37 ps`` and stopped with ``clock-pin slew 63.37 ps at TT is over the
60 ps limit with no leaf in reach`` (exit status 1), on both a3aa2d0's and
c9a8407's script.

3 Run R21
=========

R21 is ``make THREADS=4 grade-gds`` at a3aa2d0 in the project's build
folder, which held R20's databases (a copy of R20's build folder), on the
grade's eight pinned threads, started at 14:04 UTC on 2026-12-25. The
stamps of every stage through the detailed route matched, so make began
at the new stage, from R20's ``6_2_routed.odb``
(9174d2831661a267718b892698d3e243, the database of R20 and R20b).

The stage found six flip-flops over 55 ps, all on leaf 121. It moved the
three dirty bits and left the three ``finish_dw`` registers, for which
the only leaves in reach arrive about 30 ps before the mean (402.2 ps at
SS)::

    u_fill.gen_dirty_set[55].gen_dirty_way[0].dirty_bit_reg  63.37 ps  406.6 ps  -> clknet_leaf_116_clk_regs (384.8 ps, 33.2 um)
    u_fill.gen_dirty_set[69].gen_dirty_way[2].dirty_bit_reg  61.45 ps  405.8 ps  -> clknet_leaf_119_clk_regs (385.4 ps, 19.4 um)
    u_fill.gen_dirty_set[6].gen_dirty_way[0].dirty_bit_reg   61.84 ps  405.9 ps  -> clknet_leaf_119_clk_regs (385.4 ps, 20.3 um)
    gen_pipe[1].u_pipe.finish_dw[15], [22], [23]             59.0 to 59.2 ps      no leaf in reach

The detailed route of the three nets ran its schedule over the whole
block: 38 markers after pass 0 and none after pass 1, 16.5 minutes and
17.2 GB at its peak. The stage took 22 minutes in all, the ECO stage 8
and the GDS 1. After the reroute the three nets read, at TT:

.. table:: Table 1. The changed leaves, flow extraction at TT

   ============================  ==============  ==============  =================
   Net                           Before          After           Flip-flops
   ============================  ==============  ==============  =================
   ``clknet_leaf_121_clk_regs``  63.37 ps        28.71 ps        18, then 15
   ``clknet_leaf_119_clk_regs``  41.7 ps         34.84 ps        12, then 14
   ``clknet_leaf_116_clk_regs``  39.9 ps         44.59 ps        22, then 23
   Block, slowest clock pin      63.37 ps        52.45 ps        \-
   ============================  ==============  ==============  =================

The slowest pin after the stage is the dirty bit of set 69, way 3, on leaf
91, which the stage did not touch and which read 52.47 ps in R20 as well.
Leaf 121's own routing was replaced, so its three ``finish_dw`` registers
fell from 59 ps to under 29 ps with no move.

The ECO stage read setup +6.4 ps and hold -3.1 ps on the new database and
found the same two endpoints under its 10 ps hold target as in R20. It
took the same six Vt swaps, which brought hold to +8.1 ps. The moved
flip-flops are clocked about 21 ps earlier than before, and none of their
paths came under that target, the output of set 69, way 2 (18.2 ps of
hold in R20) included.

4 Sign-off of R21
=================

``make THREADS=4 RECORD=1 grade-signoff-run`` on R21's final database,
with the pending row still in place, passed every item of ``clocks``,
the slew at 52.453 ps, and failed that check only because
``signoff/pending`` listed a row under which nothing failed (``remove the
row``). Commit 0104590 removed it, and the second run at that commit, 30
minutes on four threads, gave (``runs/reports/R21_grade_signoff.txt``)::

    PASS  slack        36 of 36 items passed, 693 s
    PASS  clocks       16 of 16 items passed, 1590 s
    SIGNOFF PASS haast_lsu_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures, with R20's beside them, are listed below.

.. table:: Table 2. Sign-off figures of R21

   ==============================  ===============  ===============
   Figure                          R21              R20
   ==============================  ===============  ===============
   Setup WNS at SS                 +6.37 ps         +6.36 ps
   Hold WNS at FF                  +8.17 ps         +8.69 ps
   Clock-pin slew at TT            52.5 ps          63.4 ps
   Port-register skew at SS        44.6 ps          44.6 ps
   IR drop at SS                   2.59 %           2.59 %
   Power on the workload at SS     140.5 mW         140.5 mW
   Wire length                     787,635 um       787,688 um
   Router markers, DRC             0, 0             0, 0
   ==============================  ===============  ===============

The project's checks passed on R21's database at a3aa2d0, on two threads
beside the sign-off: the views and their read-back (``make grade-views``,
439 s) with the damaged copies failing it (``grade-test-views``), the scan
shift through 9 chains and 5,128 flip-flops (``grade-scan-sim``), the
four-state reset simulation of the patched RTL (``grade-reset-sim``, up
to date from R20's RTL), the compliance report (``grade-compliance``) and
the floorplan and scan check (``grade-check-floorplan``). The views'
abstract LEF is R20's byte for byte, and the read-back gives the same port
timing and clock latencies as R20's to 0.1 ps; the Liberty, netlist and
SDC files differ. ``make grade-bench-units8`` was not run again, since the
RTL and bench are those of R20.

The final database is ``6_final.odb`` 219a307d449d81e62b7e8cbe29147713,
``6_final.def`` 073afae611f0d1e3e358868cff252b03, and the stage's
``6_2_leaves.odb`` a6627b1316cae03c889f457305bdca26.

5 Run R22
=========

R22 is a clean build of release 1.3 in a clone of a23fe24 with an empty
build folder, started at 13:55 beside R21: ``make THREADS=3 grade-synth``
and then the grade's stages through the detailed route, by make with the
grade's variables on its eight threads, to 16:23. The clone then moved to
eba0af5, whose commits change the flow only from the clock-leaf stage on,
and ``make THREADS=4 RECORD=1 grade-gds`` found the earlier stages' stamps
unchanged and ran the clock-leaf stage of c9a8407, the ECO stage and the
GDS, in 33 minutes. Every database is R20's through the detailed route and
R21's from the clock-leaf stage on, byte for byte, so c9a8407's script
does what a3aa2d0's did, and the committed files rebuild the signed-off
release 1.3 from an empty build folder::

    haast_lsu.v        f7572665af0ee12ddc544d46cfd71a46   R20, R22
    4_place.odb        ce636a723466e252c2aa2a69a70fe56f   R20, R22
    5_cts.odb          ce4b646dd213ece0d208822cc59f46a3   R20, R22
    6_1_global.odb     32f7d73c43425d926b692d1d0523329e   R20, R22
    6_2_routed.odb     9174d2831661a267718b892698d3e243   R20, R22
    6_2_leaves.odb     a6627b1316cae03c889f457305bdca26   R21, R22
    6_final.odb        219a307d449d81e62b7e8cbe29147713   R21, R22
    6_final.def        073afae611f0d1e3e358868cff252b03   R21, R22

Its sign-off (``make THREADS=4 RECORD=1 grade-signoff-run``, 28 minutes)
and checks ran at eba0af5 in the clone::

    PASS  slack        36 of 36 items passed, 492 s
    PASS  clocks       16 of 16 items passed, 1313 s
    SIGNOFF PASS haast_lsu_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with R21's figures (setup +6.371 ps, hold +8.165 ps, clock-pin slew
52.453 ps, port skew 44.6 ps); the 18 figures it recorded left the
clone's ``runs/signoff.csv`` unchanged. The views (with the same LEF,
Liberty, netlist and SDC files as R21's, byte for byte), their read-back
and the damaged copies' failure, the scan shift through 9 chains and
5,128 flip-flops, the reset simulation, the compliance report (SLVT
7.4 %) and the floorplan check passed.

6 Run V15
=========

The clock-leaf change touches two files of release 1.0's ECO stage
(``flow/eco.tcl`` and ``flow/extract.tcl``, which now read the database
that ``ECO_INPUT`` names, and ``flow/reroute.tcl``). V15 is ``make
THREADS=12 gds``, release 1.0's first step of ``make signoff``, in a clean
clone of fae0c7a with an empty build folder, from 15:37 to 16:57 beside
R22 and the CI dry run P20. Its ``6_final.odb`` is R12's,
77acbb5b55b649c26a6175ccb94728a9, the database of every release 1.0 build
since 1171f87, after 8 Vt swaps in the ECO stage (setup -5.2 to +6.4 ps,
hold +10.1 ps).

The clone then ran ``make signoff``'s second stage for releases 1.0 and
1.1 side by side (``scripts/run_steps.sh`` with the two groups of
``SIGNOFF_STEPS``, four threads each, the ECO's routing on its own eight),
from 17:02 to 18:04 beside R22's sign-off: 16 of 16 steps passed. The
release 1.1 ECO wrote R12's database, 2e659608263f10e6e9fb38b2bdf13ec8, and
both sign-offs compared their figures with the committed records::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS haast_lsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  frozen       7 of 7 items passed, 151 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS haast_lsu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The views of both releases with their read-back and damaged copies, the
scan shift, reset simulation, compliance report and floorplan check of
each, and the comparison of release 1.1's views with release 1.0's
passed.

7 Not run
=========

No whole ``make signoff`` ran. At fae0c7a and eba0af5, whose later commits
change documents alone, the three levels were built from empty build
folders and signed off in two runs side by side (V15 for releases 1.0 and
1.1, R22 for the grade), with the steps that ``make signoff`` runs but
with release 1.0's first step beside the grade's flow rather than before
it. ``make grade-bench-units8`` was not run again for release 1.3, whose
RTL and bench are R20's; CI runs it (run P20).

