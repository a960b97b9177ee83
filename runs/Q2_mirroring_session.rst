.. ----------------------------------------------------------------------
.. Q2_mirroring_session.rst  Release 1.0's mirroring in a session of its own
.. ----------------------------------------------------------------------

==================================================
Q2 Release 1.0's mirroring in a session of its own
==================================================

Run Q1 found that ``optimize_mirroring`` at the end of release 1.0's
clock-tree repair gives a different result from one database from run to
run, and that clean builds of release 1.0 part there into R12's path and
R9's path. Q2 finds why the step does not repeat, and moves it into a
session of its own (commit 1171f87), where it repeats and leads to R12's
database.

1 Cause
=======

In the public OpenROAD source of the detailed placer (class
``OptimizeMirroring``), the step keeps one bounding box for each net in an
``std::unordered_map`` keyed by the net's ``dbNet`` pointer. It copies the
boxes out of that table in the table's own order, sorts them by their
half-perimeter with a sort that is not stable, and visits the cells on
their edges in that order, mirroring each one that does not lengthen its
nets. Nets of equal length therefore come in the order of their addresses
in the table, and each mirror changes the boxes that later cells are
judged against. The version read is a stored copy of the source, not
necessarily that of the installed OpenROAD (26Q2).

In a session that has only read the database, the addresses follow the
order of reading and the result repeats. In the repair's session the
nets of new buffers are created while several threads allocate memory,
so their addresses, and the order of the table, change from run to run.
Q1 saw this with address randomization off and with one thread set just
before the step, since the repairs had run on twelve threads by then.

2 Runs
======

The first run of this session, R18, was ``make signoff THREADS=12
RECORD=1`` from a clean clone of 6f3676d. Its release 1.0 build took
R9's path in the clock-tree repair and was stopped at global route::

    [INFO DPL-0020] Mirrored 21846 instances
    5_cts.odb       5bfbf9f18d96c9b25100016f12e03670
    wns max -88.179                                  (global route, before repair)

Q2 then worked on copies of run R17's release 1.0 folder, which holds R13's
placed and restitched databases (``4_place.odb`` 5ded0aba...,
``5_2_restitched.odb`` 44d2dc74...). The steps and their results are
listed below.

.. table:: Table 1. Steps of Q2

   ====  =========================================================  ==================================  ============================
   Step  Work                                                       Result                              Compared with
   ====  =========================================================  ==================================  ============================
   1     ``optimize_mirroring`` on R17's ``5_cts.odb``, four fresh  3,632 cells mirrored, the same      each other
         sessions, two of them under ``setarch -R``                 orientation of every cell in all
   2     clock-tree repair without mirroring, four threads          ``4f26d852...``                     Q1's C1 and C2 (twelve
                                                                                                        threads), the same
   3     ``optimize_mirroring`` on step 2's database, three fresh   21,845 cells, ``8222ab35...`` in    each other
         sessions                                                   all three
   4     ``CTS_STEP=mirror`` of commit 1171f87 on step 2's          ``8222ab35...``                     step 3, the same
         database
   5     global route and its repair (``ROUTE_STEP=global``) on     ``6_1_global.odb`` ``8bd07a77...``  R17's (twelve threads),
         step 3's database, four threads                                                                byte for byte
   ====  =========================================================  ==================================  ============================

Step 5's global route started on R12's path, not on R9's::

    wns max -92.640        (before repair; R12, R13, R17 -92.6; R9, R14, R18 -88.2)
    wns max -41.139        (after the first repair round, as in R17)
    wns max 0.000

R17 went on from this ``6_1_global.odb`` to R12's release 1.0 database
(77acbb5b55b649c26a6175ccb94728a9) on twelve threads, so a build that
reaches it is expected to end there too. The later stages were not run
in Q2.

3 Change
========

Commit 1171f87 ends the repair step with ``5_3_repaired.odb`` when the
settings mirror cells, and a new step (``CTS_STEP=mirror`` in
``flow/cts.tcl``, ``5_4_mirror.log``) reads it in a fresh session,
mirrors, checks the placement and writes ``5_cts.odb``. A missing
repaired database stops the step (ORD-0007, exit code 1). The grade's
settings mirror no cells, so its repair step writes ``5_cts.odb`` as
before and the new step does nothing.

The placement stage mirrors cells in the session of its repair as well.
That step has repeated in every clean build so far (the same
``4_place.odb`` in R13, R17 and R18), but it can change for the same cause.
Moving it would change release 1.0's placement and every database after
it, so it stays.

4 Open
======

Q2 ran the new step only from R13's restitched tree. The clean build of
1171f87 in run R19 then gave the same clock-tree and global-route
databases and R12's final database (``runs/R19_release_run.rst``). One
clean build with the change has run, so that every build gives R12's
database rests on it and on the repeat of each step shown here.
