.. ----------------------------------------------------------------------
.. R19_release_run.rst  Whole sign-off of commit 1171f87
.. ----------------------------------------------------------------------

==========================================
R19: whole sign-off of commit 1171f87
==========================================

1 Run
=====

R19 is ``make signoff THREADS=12 RECORD=1`` from a clean clone of commit
1171f87 with an empty build folder, started at 21:11 UTC on 2026-12-24.
1171f87 mirrors release 1.0's cells after the clock-tree repair in a
session of their own (run Q2), and holds the grade's planned skew
(3383a5b). Beside it ran only the last three minutes of Q2's global
route and, for 17 minutes near the end of its first stage, the CI dry run
P18 at the lowest priority. The run's verdict::

    SIGNOFF PASS haast_lsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS haast_lsu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS haast_lsu_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    26 passed, 0 failed in 17271 s

The verdicts are kept in ``runs/reports/R19_signoff_verdicts.txt``.

2 Release 1.0
=============

The clock-tree stage gave the databases of Q2, and every later stage
those of R17::

    5_3_repaired.odb    4f26d852b68a484daefa70e7cb54f90e   (Q1's C1 and C2, Q2)
    [INFO DPL-0020] Mirrored 21845 instances
    5_cts.odb           8222ab35ad1be8c725014cdf8b2fad31   (Q2)
    wns max -92.640                                        (global route before repair, R12's path)
    6_1_global.odb      8bd07a778c3cd34b87a8691f87ffff4f   (R17, Q2)
    6_final.odb         77acbb5b55b649c26a6175ccb94728a9   (R12, R13, R16, R17)

Its sign-off and checks passed::

    SIGNOFF PASS haast_lsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

3 Release 1.1
=============

The ECO started from R12's release 1.0 database and wrote R12's ECO
database again (``6_final.odb`` 2e659608263f10e6e9fb38b2bdf13ec8), and
its sign-off and checks passed::

    SIGNOFF PASS haast_lsu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The rows that R19 wrote for releases 1.0 and 1.1 are those of the
committed ``runs/signoff.csv``, byte for byte.

4 The grade
===========

The grade's build gave H14's databases stage by stage, so the new
mirroring step, which does nothing under the grade's settings, left its
path unchanged. The MD5 sums are listed below.

.. table:: Table 1. Grade databases of R19

   ====================  ==================================  =====================
   Database              MD5 sum                             Same as
   ====================  ==================================  =====================
   ``5_cts.odb``         110f86a3a08380f75bc81f95db63904f    H14, R17
   ``6_1_global.odb``    2e570b72a6fd24363b71c272aeb7dfa0    H9, H14, R17
   ``6_2_routed.odb``    59909cce9d2b8aaf9be6b33e38774b8f    H14, R17
   ``6_final.odb``       51923b678dcde8dbf90371283c354b4b    H14, H15
   ====================  ==================================  =====================

Its sign-off passed with H14's figures (setup +1.984 ps at SS, hold
+10.36 ps at FF, 140.07 mW), and its views, scan shift, reset simulation,
compliance report and floorplan check passed. The rows that R19 wrote for
the grade are H14's committed rows, byte for byte. Its LEF, netlist,
Liberty and SDC views are H14's byte for byte, and its SPEF and GDS differ
from H14's only in their date fields.

5 Time
======

The step times are listed below.

.. table:: Table 2. Step times of R19

   ==========================  ========  ===========================
   Step                        Time, s   Group
   ==========================  ========  ===========================
   gds (release 1.0)           4,932     stage 1, twelve threads
   grade-synth                 98        stage 1, three threads
   views, test-views           405, 120  release 1.0
   signoff-run                 1,621     release 1.0
   eco-gds                     1,948     release 1.1, eight threads
   eco-views, eco-test-views   446, 138  release 1.1
   eco-signoff-run             1,689     release 1.1
   grade-gds                   9,877     grade, eight threads
   grade-views, -test-views    451, 123  grade
   grade-signoff-run           1,815     grade
   other checks of each level  under 70  each level
   ==========================  ========  ===========================

The whole run took 17,271 s, 4 h 48 min. The grade's group sets its
length, and it starts only once release 1.0's GDS is written, although it
does not read it. Starting it beside release 1.0's build could shorten
the run by up to the 82 minutes of the first stage. That was not tried.
