.. ----------------------------------------------------------------------
.. R17_release_run.rst  Whole sign-off of commit c3eeb62
.. ----------------------------------------------------------------------

==========================================
R17: whole sign-off of commit c3eeb62
==========================================

1 Run
=====

R17 is ``make signoff THREADS=12 RECORD=1`` from a clean clone of commit
c3eeb62 with an empty build folder, started at 14:53 UTC on 2026-12-24.
It is the first whole sign-off whose grade group ran to its end. Its first
stage built release 1.0 to GDS on twelve threads beside the grade's
synthesis, and its second stage ran release 1.0's checks, release 1.1's
ECO with its checks, and the grade's build with its checks, side by side.
Runs H14 and H15 and a copy of run H7's routed database (H13) ran beside
it at lower priority.

c3eeb62 holds the grade's header keepers (036dec8) but not the planned
skew of the ECO stage (3383a5b, committed while R17 ran), so its grade
group repeats H7's setup miss. The run's verdict::

    failed steps: grade-signoff-run
    25 passed, 1 failed in 17089 s
    make: *** [Makefile:223: signoff] Error 1

2 Releases 1.0 and 1.1
======================

Every step of releases 1.0 and 1.1 passed::

    SIGNOFF PASS haast_lsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS haast_lsu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The rows that R17 wrote for both levels are those of the committed
``runs/signoff.csv``, byte for byte.

.. table:: Table 1. Final databases of R17

   ===========  ==================================  ==================================
   Level        ``6_final.odb`` MD5 sum             Same as
   ===========  ==================================  ==================================
   release 1.0  77acbb5b55b649c26a6175ccb94728a9    R12, R13 and R16
   release 1.1  2e659608263f10e6e9fb38b2bdf13ec8    R12, R13, R15b and R16
   grade        1fccd7ad06b0bb9c6596dba8b6c12f27    \- (routed database that of H14)
   ===========  ==================================  ==================================

This is the first release 1.0 build with the grade's repair hooks in
``flow/route.tcl`` (036dec8), which release 1.0 leaves empty: it wrote
R12's database, so the hooks do not change release 1.0's build. The
later change to ``flow/eco.tcl`` (3383a5b), whose hook is empty for
release 1.0 as well, was run on a copy of R17's release 1.0 folder up to
the routed database (``make gds THREADS=12`` in a clone of 3383a5b, run
V14): its ECO stage and GDS ran again and wrote R12's database too
(``77acbb5b55b649c26a6175ccb94728a9``). Release 1.1 starts from release
1.0's final database, so it is unchanged as well.

3 The grade
===========

The grade's group built c3eeb62's grade. Its global-route and routed
databases are those of H14 (``2e570b72...`` and ``59909cce...``), and its
ECO stage, without the planned skew, left the address-error miss of H7::

    swapped, scan_en free    setup WNS     -4.1 ps  TNS      -4.1 ps  hold WNS     10.4 ps

Its sign-off failed as expected for that commit::

    OPEN  slack        35 of 36 items passed, 634 s
            fail setup/func/SS: -0.004086 ns (at least 0), gen_unit[4].u_unit.operand_a[11]_reg/QN to gen_unit[4].u_unit.address_fault_reg/D; 1 of 11774 endpoints miss
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row haast_lsu_900:record: remove the row
    SIGNOFF FAIL haast_lsu_900 (not signed off): 27 passed; failed: record; open: slack; ...

With ``--record`` the record check writes instead of comparing, so the
pending row of the record had nothing under it. The grade's rows that R17
wrote are those of a database that misses setup and were not committed;
the committed rows are H14's. The grade's views, scan shift, reset
simulation, compliance report and floorplan check passed.

.. table:: Table 2. Step times of R17

   ==========================  ========  ===========================
   Step                        Time, s   Group
   ==========================  ========  ===========================
   gds (release 1.0)           4,442     stage 1, twelve threads
   grade-synth                 99        stage 1, three threads
   views, test-views           384, 131  release 1.0
   signoff-run                 1,709     release 1.0
   eco-gds                     2,037     release 1.1, eight threads
   eco-views, eco-test-views   404, 110  release 1.1
   eco-signoff-run             1,599     release 1.1
   grade-gds                   10,358    grade, eight threads
   grade-views, -test-views    427, 140  grade
   grade-signoff-run           1,647     grade
   other checks of each level  under 80  each level
   ==========================  ========  ===========================

The whole run took 17,089 s, 4 h 45 min, beside H13, H14 and H15. The
grade's group sets its length: the grade's build took 2 h 53 min of it.

4 Open
======

No whole ``make signoff`` of one commit has yet given SIGNOFF PASS for
all three levels. A run of 3383a5b or later would build the grade of H14
and H15, whose final database signed off (run H14).
