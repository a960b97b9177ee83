.. ----------------------------------------------------------------------
.. R23_release_1_4_run.rst  Whole sign-off of release 1.4
.. ----------------------------------------------------------------------

==============================================
R23: whole sign-off of release 1.4 (16086ee)
==============================================

1 Cause and change
==================

With eight units a stream of narrow stores ran at 621 to 644 operations
per 1000 cycles, and with seven at 713 to 730, against one a cycle. Stores
that are eligible in cycle 2 and lose the grant keep their bank columns
from the drain, and with seven or eight units several wait at once, so
their columns kept the drain off the oldest L0 entries and L0 filled.
Release 1.3's room hold did not engage, because the drain still retired
an entry in most cycles.

Release 1.4 (commit 772e0d3, ``eco/rate_rtl.patch``) registers, whenever
an eligible store loses the grant while L0 holds four entries or more, the
column of the entry that will be oldest in the next cycle, and holds
stores of that column in that cycle (specification, section 21). The
bench's ``store_rate`` case (``eco/rate_tb.patch``, commits ff211a6 and
16086ee) measures the stream. A first version that held loads as well
failed the eight-unit ``drain_wait`` case (a load of the stream took 10
to 12 cycles against 8), and one that held only after the oldest entry
had been passed over reached 715 and 724 with eight units, so neither
was kept.

.. table:: Table 1. Narrow-store stream, operations per 1000 cycles, seeds 1 and 2

   =====  ===========  ===========
   Units  Release 1.3  Release 1.4
   =====  ===========  ===========
   5      832, 833     832, 833
   6      952, 934     968, 966
   7      718, 716     943, 931
   8      624, 621     956, 959
   =====  ===========  ===========

2 Run
=====

R23 is ``make signoff THREADS=12 RECORD=1`` from a clean clone of commit
16086ee with an empty build folder, started at 19:42 UTC on 2026-12-25.
A first start at 772e0d3 was stopped during release 1.0's placement,
because the grade's bench then listed 13 runs and its design check
allows 12. Beside R23 ran the CI dry run P21 and bench simulations. The
run's verdicts (``runs/reports/R23_signoff_verdicts.txt``)::

    SIGNOFF PASS haast_lsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS haast_lsu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS haast_lsu_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    26 passed, 0 failed in 13155 s

Release 1.0's build took 3,534 s and the grade's 7,629 s. Releases 1.0
and 1.1 gave R12's databases again (``6_final.odb``
77acbb5b55b649c26a6175ccb94728a9 and 2e659608263f10e6e9fb38b2bdf13ec8),
and the rows that R23 wrote for them are the committed ones, byte for
byte. Their scan shift, reset simulation, compliance, floorplan and view
checks passed.

3 Release 1.4
=============

The grade's flow ran from synthesis (50,606 cells). Global route with
repair ended at WNS 0 and hold +14.9 ps, the detailed route cleared its
last marker in its seventh pass (36.5 minutes), and the clock-leaf stage
moved nothing::

    clock leaves: no flip-flop moved; worst clock-pin slew at TT 48.59 ps
    routed, func             setup WNS      3.2 ps  TNS       0.0 ps  hold WNS      8.1 ps
    ECO: 2 Vt swaps set, no wire changed
    final, func              setup WNS      3.2 ps  TNS       0.0 ps  hold WNS     10.6 ps

.. table:: Table 2. Grade databases of R23

   ====================  ==================================
   Database              MD5 sum
   ====================  ==================================
   ``5_cts.odb``         a6a707da7a063e5bf71be23456a3c0b5
   ``6_1_global.odb``    5547e94737da3c5bd8e85cfdd0d41a0a
   ``6_2_routed.odb``    d33e06ff553abac607b2f5c62d8275d8
   ``6_2_leaves.odb``    d33e06ff553abac607b2f5c62d8275d8
   ``6_final.odb``       532f983f34bad1cfeb7dc0c310c5786e
   ====================  ==================================

The sign-off figures are listed below against release 1.3's (run R21),
from ``runs/reports/R23_grade_signoff.txt`` and the report of the step.

.. table:: Table 3. Sign-off of the grade

   ==============================  ===============  ===============
   Item                            Release 1.3 R21  Release 1.4 R23
   ==============================  ===============  ===============
   Setup WNS at SS                 +6.37 ps         +3.22 ps
   Hold WNS at FF, at SS           +8.17, +23.08    +10.57, +21.35
   Clock-pin slew at TT            52.45 ps         48.59 ps
   Port-register skew at SS        44.58 ps         36.27 ps
   IR drop                         2.59 %           2.59 %
   Power on the workload at SS     140.5 mW         140.4 mW
   Wire length                     787,635 um       777,894 um
   Synthesized cells               50,648           50,606
   Mixed workload, ops/kcycle      862              865
   Mutants, full draw              96.7 %           93.3 %
   ==============================  ===============  ===============

The views, scan shift (9 chains, 5,132 flip-flops), reset simulation,
compliance report (SLVT 5.3 % of 60,909 cells, none outside the approved
list) and floorplan check passed.

4 Mutants and the bench at 9b68aeb
==================================

R23's mutant check passed at 93.3 % but left a survivor in the new
logic, bit 3 of ``column_hold`` stuck at 0, because with six units the
four-column stream runs at 968 with the hold and 952 without it. Commit
9b68aeb adds streams over three of the four columns, which every
single-bit mutant of the hold fails with six units (specification,
section 2.2). The RTL is unchanged, so the databases stand. Run R23b is
the grade's whole ``signoff run`` at 9b68aeb on R23's databases, with
``--record``::

    PASS  mutants      2 of 2 items passed, 1446 s
            note: survivor 20 (all): ...lsu_fill.sv:385: bit 2 of a constant inverted ...
    SIGNOFF PASS haast_lsu_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It caught mutant 28 (96.7 %), and the 18 figures it wrote are R23's, byte
for byte (``runs/reports/R23b_grade_signoff_9b68aeb.txt``).

5 Not done
==========

- No second clean build of release 1.4 was run, so its repeatability is
  not shown. Release 1.3's flow repeated byte for byte (runs R20b, R22).
- ``make signoff`` itself was not run again at 9b68aeb. Its grade
  sign-off (R23b) was, on R23's databases. 9b68aeb changes only the
  grade's bench patch, which releases 1.0 and 1.1 do not read, and the
  later commits change only documents and run records.
- The setup margin is 3.2 ps at SS, against 6.4 ps in release 1.3.
- The six-unit bound of the three-column streams has about 1 % of margin
  (specification, section 2.2).
