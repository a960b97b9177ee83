.. ----------------------------------------------------------------------
.. R24_release_1_4_run.rst  Second clean sign-off of release 1.4
.. ----------------------------------------------------------------------

=====================================================
R24: second clean sign-off of release 1.4 (76d40e4)
=====================================================

1 Purpose
=========

Run R23 was the only clean build of release 1.4, so the build's
repeatability was not shown, and the bench of commit 9b68aeb, with the
three-column narrow-store streams, had been signed off only on R23's
databases (run R23b), not in a whole ``make signoff``. Commit 76d40e4
differs from 9b68aeb only in documents and run records, so R24 answers
both.

2 Run
=====

R24 is ``make signoff THREADS=12 RECORD=1`` from a clean clone of commit
76d40e4 with an empty build folder, started at 00:14 UTC on 2026-12-26,
with nothing else running on the machine. The run's verdicts
(``runs/reports/R24_signoff_verdicts.txt``)::

    SIGNOFF PASS haast_lsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS haast_lsu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS haast_lsu_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    26 passed, 0 failed in 13198 s

Release 1.0's build took 3,603 s, release 1.1's ECO 1,580 s and the
grade's build 7,440 s (R23: 3,534 s, 1,660 s and 7,629 s). Every
project step passed: the views and their read-back, the scan shift, the
reset simulation, the compliance report and the floorplan check, for
each of the three levels, and the comparison of release 1.1's views.

3 Databases
===========

Every database compared below is R23's, byte for byte. The grade's
netlist from synthesis is R23's as well
(``249709d406aa2ed82f264fb52460ef90``).

.. table:: Table 1. Databases of R24 against R23

   =================================  ==================================  =========
   Database                           MD5 sum                             R23's
   =================================  ==================================  =========
   Release 1.0 ``4_place.odb``        5ded0aba13cedfefd32b3258b44b3646    same
   Release 1.0 ``5_cts.odb``          8222ab35ad1be8c725014cdf8b2fad31    same
   Release 1.0 ``6_final.odb``        77acbb5b55b649c26a6175ccb94728a9    same
   Release 1.1 ``6_final.odb``        2e659608263f10e6e9fb38b2bdf13ec8    same
   Release 1.4 ``4_place.odb``        5828313755af5bdc20241ef04f431c97    same
   Release 1.4 ``5_cts.odb``          a6a707da7a063e5bf71be23456a3c0b5    same
   Release 1.4 ``6_1_global.odb``     5547e94737da3c5bd8e85cfdd0d41a0a    same
   Release 1.4 ``6_2_routed.odb``     d33e06ff553abac607b2f5c62d8275d8    same
   Release 1.4 ``6_2_leaves.odb``     d33e06ff553abac607b2f5c62d8275d8    same
   Release 1.4 ``6_final.odb``        532f983f34bad1cfeb7dc0c310c5786e    same
   =================================  ==================================  =========

The grade's stage lines were R23's::

    clock leaves: no flip-flop moved; worst clock-pin slew at TT 48.59 ps
    routed, func             setup WNS      3.2 ps  TNS       0.0 ps  hold WNS      8.1 ps
    ECO: 2 Vt swaps set, no wire changed
    final, func              setup WNS      3.2 ps  TNS       0.0 ps  hold WNS     10.6 ps

4 Sign-off of release 1.4
=========================

With ``RECORD=1`` each level's sign-off wrote its figures into
``runs/signoff.csv`` of the clone. The file came out unchanged against
the committed one, so the 18 figures of each level are R23's (and, for the
grade, R23b's). The grade's excerpt is
``runs/reports/R24_grade_signoff.txt``. Its mutant check caught 29 of 30
mutants (96.7 %), with the column-hold mutant that survived R23 caught by
the three-column streams, and the one survivor is the tag-clear constant
that the README lists as open. Its line and branch coverage
were 100 % (632 of 632) and 99.66 % (293 of 294).

Of the 263 item lines in the grade's sign-off report, with the build
folder's name taken out, two differ from R23's: the mutant score above,
and the share of a run with ``rst_n`` low (0.0924 against 0.0998 %), which
follows the bench's added streams. The grade's compliance report is R23's
byte for byte.

.. table:: Table 2. Sign-off of release 1.4, R24

   ==============================  ===============
   Item                            R24 (as R23)
   ==============================  ===============
   Setup WNS at SS                 +3.218 ps
   Hold WNS at FF                  +10.57 ps
   Clock-pin slew at TT            48.59 ps
   IR drop                         2.59 %
   Power on the workload at SS     140.4 mW
   Wire length                     777,894 um
   Synthesized cells               50,606
   Mixed workload, ops/kcycle      865
   Mutants, full draw              96.7 %
   ==============================  ===============

5 Not done
==========

- Release 1.4's setup margin is still 3.2 ps at SS. R24 repeats the
  build, so it shows that margin again and does not widen it.
- No CI dry run ran beside R24. After it, run P22, ``.ci/run`` from a
  fresh clone of 7078ba5 with an empty ``HOME`` on an otherwise idle
  machine, passed 21 of 21 steps in 1,144 s.
