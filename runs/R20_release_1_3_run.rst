.. ----------------------------------------------------------------------
.. R20_release_1_3_run.rst  Clean build and sign-off of release 1.3
.. ----------------------------------------------------------------------

============================================
R20: clean build and sign-off of release 1.3
============================================

1 Cause
=======

With a byte store merged into L0 and one aligned doubleword load a cycle
reading the same bank column in other sets, release 1.2 held an EVICT of
the store's way until the loads stopped. The drain passes over an entry
whose column an eligible probe reads, and the fill-port guard waits until
no L0 entry targets the command's set and way, so neither wait had a
bound. Commit 8fa40c8 holds the bank-reading probes while the command waits
on such an entry, and after a cycle in which a store short of L0 room saw
no drain (specification, section 20). The bench's ``drain_wait`` case
(de8ca9c) gave the figures below on release 1.2's RTL and on release 1.3's,
counted in cycles from the acceptance of the EVICT or the store.

.. table:: Table 1. The drain_wait case before and after the change

   ====================  ==========  ==========  ==========  ==========  =====
   Item                  1.2, six    1.2, eight  1.3, six    1.3, eight  Bound
   ====================  ==========  ==========  ==========  ==========  =====
   EVICT beat 0          36          44          8           8           16
   EVICT beat 1          39          47          11          11          19
   Store short of room   7           43          7           8           8
   Verdict               FAIL        FAIL        PASS        PASS        \-
   ====================  ==========  ==========  ==========  ==========  =====

With six units a unit that waits leaves five for one load a cycle, so the
store's case cannot starve there, and only the eight-unit run
(``make grade-bench-units8``) shows it. The new draw of mutants left two
control mutants in unit 5's hold of stores for a held command. The same
commit's split-store case, a store from the last doubleword of the line
into the next set that reaches cycle 2 while the EVICT waits, catches both,
and the grade's bench then gave 29 of 30 mutants and 20 of 20 in control
logic (``make grade-bench``).

2 Run
=====

R20 is ``make THREADS=3 grade-synth`` and ``make THREADS=4 RECORD=1
grade-gds`` from a clean clone of commit 8fa40c8 with an empty build
folder, started at 08:28 UTC on 2026-12-25, on the grade's eight pinned
threads. The later commits up to dfcfd59 change the bench patch, the
Makefile's test steps and documents, none of which is an input of
synthesis or the flow. The clone was moved to dfcfd59 once the GDS was
written, where ``make grade-gds`` found nothing to redo, and the views,
``signoff run`` and the project's checks ran there on four threads.

The stages took 18 minutes through placement, 29 for the clock tree, 59
for global route and its two repair rounds, and 64 for detailed route,
the ECO stage and the GDS, 2 h 49 min in all with other runs beside it.
The timing at each stage is listed below, as each stage's log reports it
(worst setup and hold slack, ps).

.. table:: Table 2. Stages of R20

   ===========================  ========  ========  ===============================
   Stage                        Setup     Hold      Note
   ===========================  ========  ========  ===============================
   Clock tree, after repair     0.0       +15.0     placement parasitics
   Global route, before repair  -233.1    0.0       after the tree's repair
   Global route, round 1        -22.6     +12.4     repaired to a 40 ps margin
   Global route, round 2        0.0       +13.2     no overflow
   Routed, extracted            +6.4      -3.0      0 markers at pass 8
   ECO stage                    +6.4      +8.2      6 Vt swaps for hold
   ===========================  ========  ========  ===============================

The detailed route went from 19,613 markers at pass 0 to 2,896, 2,211,
72, 14, 8, 8, 7 and 0 at pass 8 (H7: pass 7). The ECO stage slowed six
cells on two paths from ``rp2_go`` to the units' ``have[2]`` registers,
where hold read -3.0 ps, and its planned-skew step found no setup miss to
mend. The design area is 20,641 um2, 58 % of the core.

3 Sign-off
==========

``signoff run`` of the grade's configuration on R20's final database
(``make grade-signoff-run RECORD=1``, 35 minutes on four threads) passed
every check but one (``runs/reports/R20_grade_signoff.txt``)::

    FAIL  clocks       14 of 16 items passed, 1689 s
            fail slew/func/TT: 63.375 ps (at most 60), u_fill.gen_dirty_set[55].gen_dirty_way[0].dirty_bit_reg/CLK; 3 of 5128 pins over
            fail slew/shift/TT: 63.375 ps (at most 60), u_fill.gen_dirty_set[55].gen_dirty_way[0].dirty_bit_reg/CLK; 3 of 5128 pins over
    SIGNOFF FAIL haast_lsu_900 (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures, with release 1.2's (run H14) beside them, are listed below.

.. table:: Table 3. Sign-off figures of R20

   ==============================  ===============  ===============
   Figure                          R20              H14
   ==============================  ===============  ===============
   Setup WNS at SS                 +6.36 ps         +1.98 ps
   Hold WNS at FF                  +8.69 ps         +10.36 ps
   Clock-pin slew at TT            63.4 ps          51.0 ps
   Port-register skew at SS        44.6 ps          38.1 ps
   IR drop at SS                   2.59 %           2.58 %
   Power on the workload at SS     140.5 mW         140.1 mW
   Synthesized cells               50,648           50,325
   Wire length                     787,688 um       771,263 um
   Router markers, DRC             0, 0             0, 0
   Mutants (full, control draw)    96.7 %, 100 %    96.7 %, 100 %
   ==============================  ===============  ===============

The three pins over the limit are flip-flops of the dirty bits at the far
end of one leaf net, ``clknet_leaf_121_clk_regs``, whose BUFx12 (LVT) at
(102.4, 135.3) um drives 18 flip-flops, the farthest 45 um east and, for
three of the load pipe's ``finish_dw`` registers, 54 um south. Timed on
sign-off's own parasitics at TT, the buffer at SLVT gave 61.7 ps, with
its flip-flops at RVT 61.3 ps, and with its parent buffer at SLVT as well
61.3 ps, so Vt swaps, which keep every wire, cannot mend it. The wire of
the net sets the slew. The clock balance (``grade/clock_balance.tcl``)
caps a leaf by its count and by its slew on the placement estimate, not by
its span, so the mend is a wire change: a split of the leaf's far
flip-flops onto a neighbouring leaf in an ECO that routes the two nets
again, or a span cap in the balance and a new build. Neither was run.
The miss stands in ``signoff/pending``.

For the first of these, the same timing on sign-off's parasitics gave the
figures below. The three far flip-flops are clocked at about 406 ps at SS,
and the leaves within 25 um of them arrive at 355 to 387 ps, so a move
makes their clock 19 to 51 ps earlier. Setup into them has 113 to 185 ps
to spare and hold into them 36 to 44 ps, but hold from the flip-flop of
set 69, way 2 has only 18.2 ps, which a move of more than about 18 ps
would use up::

    dirty_bit of set 55, way 0   D setup 135.9  hold 43.5   QN setup 439.0  hold 33.8
    dirty_bit of set 69, way 2   D setup 113.6  hold 43.1   QN setup 495.0  hold 18.2
    dirty_bit of set 6, way 0    D setup 184.9  hold 36.4   QN setup 467.2  hold 33.2
    clknet_leaf_118_clk_regs     22 flip-flops, 386.7 ps, 23 um away
    clknet_leaf_126_clk_regs     22 flip-flops, 378.2 ps, 15 um away
    clknet_leaf_124_clk_regs      2 flip-flops, 356.6 ps,  1 um away

A probe on a copy of R20's routed database moved the flip-flops of sets
55 and 6 to ``clknet_leaf_126_clk_regs`` (and, in a second copy, that of
set 69 to ``clknet_leaf_118_clk_regs``), removed the wires of the nets
concerned and routed again incrementally. The detailed route started its
schedule from pass 0 over the whole block, at 13 GB for each copy, so the
move costs a whole detailed route. Both copies were stopped in pass 0,
after 8 minutes, to leave memory for run R20b, and gave no figure.

The project's checks passed on R20's database: the views and their
read-back with the damaged copies (``make grade-views``,
``grade-test-views``), the scan shift through 9 chains and 5,128
flip-flops, the four-state reset simulation of the patched RTL, the
compliance report (no instance outside the approved list, SLVT 7.4 % of
cells) and the floorplan and scan check. ``make grade-bench-units8`` passed
on the clone as well. The record check wrote the grade's 18 figures to
``runs/signoff.csv``, which are now R20's.

4 Repeat
========

R20b is the same build from a clean clone of a6c1b50 on eight threads,
started at 10:21 beside R20 and ended at 13:23. Its netlist and every
database, through the final one and its DEF, are R20's byte for byte, so
the flow repeats for release 1.3's RTL. The GDS files differ, and were not
compared beyond their MD5 sums (earlier builds differed in their date
fields alone)::

    haast_lsu.v        f7572665af0ee12ddc544d46cfd71a46   R20, R20b
    4_place.odb        ce636a723466e252c2aa2a69a70fe56f   R20, R20b
    5_cts.odb          ce4b646dd213ece0d208822cc59f46a3   R20, R20b
    6_1_global.odb     32f7d73c43425d926b692d1d0523329e   R20, R20b
    6_2_routed.odb     9174d2831661a267718b892698d3e243   R20, R20b
    6_final.odb        755706758e5304c66eb97962c5d1ee9a   R20, R20b
    6_final.def        dce827eee85313fb532be0f3301f96dd   R20, R20b

5 Not run
=========

Releases 1.0 and 1.1 were not built again: their RTL, flow and sign-off
inputs are those of run R19 (1171f87), whose whole ``make signoff`` signed
them off. No whole ``make signoff`` of dfcfd59 has run, so the three
levels have not been signed off together in one run of this commit.
