.. ----------------------------------------------------------------------
.. H13_planned_skew.rst  Runs H13 to H15
.. ----------------------------------------------------------------------

============================================================
H13 to H15: planned skew at the last setup miss of the grade
============================================================

1 Runs
======

.. table:: Table 1. Runs

   =====  =======  ==========================================================
   Run    Commit   What ran
   =====  =======  ==========================================================
   H13    3383a5b  the ECO stage (``flow/eco.tcl``, swap and final steps,
                   with ``grade/eco_skew.tcl``) by hand on a copy of run
                   H7's ``6_2_routed.odb`` and its SPEF, on four threads;
                   the GDS streamed by hand as ``flow/pnr.mk`` does; then
                   ``signoff run signoff/haast_lsu_900.toml -D flow=... -j 8``
   H14    3383a5b  ``make grade-gds THREADS=8`` from a clean clone, beside
                   run R17; then, at 3ba45fb (which changes only
                   ``signoff/pending``), ``grade-views``, ``grade-test-views``,
                   ``grade-signoff-run RECORD=1``, ``grade-scan-sim``,
                   ``grade-reset-sim``, ``grade-compliance`` and
                   ``grade-check-floorplan``, each with ``THREADS=4``
   H15    3383a5b  ``make grade-gds THREADS=8`` in a clone whose build folder
                   is a copy of run R17's grade folder up to its routed
                   database (R17 is a clean build of c3eeb62, whose grade
                   stages up to there are those of 3383a5b), so that make
                   ran the ECO stage and the GDS alone
   =====  =======  ==========================================================

H7 is a clean build of 3011c3a, whose stages up to the routed database are
those of 3383a5b apart from the header keepers of the repairs after global
route, which change no figure of H7 at global route (run H9). H13 is
therefore the fourth attempt on the grade's setup miss, judged on H7's
wires, and not a clean build of 3383a5b.

2 Cause
=======

The grade's one setup miss in H7 (-4.2 ps at SS) is the address-error
path of unit 4, from ``operand_a[11]_reg`` to ``address_fault_reg``::

   launch   clk (in) 63.6 ... operand_a gate ... operand_a[11]_reg/CLK  389.3
   capture  clk (in) 45.3 ... clkbuf_leaf_22_clk_regs ... /CLK          340.5
            data path all SLVT; clock reconvergence pessimism 0.0

The launch register hangs on the operand gate's branch and the capture
register on an ungated leaf, the two trees part at the clock port, and
every cell of the data path is SLVT already, so the ECO stage's Vt swaps
cannot mend it (run H7). The shared root that would have given the path
reconvergence credit missed by 43.6 ps after routing (runs H11 and H12).
What is left is to take the capture edge later on the capture register's
own leaf, where the other registers have the slack to bear it.

The leaf ``clkbuf_leaf_22_clk_regs`` (BUFx12, LVT) drives eight
flip-flops. A probe on H7's final database and routed SPEF swapped it to
RVT, the same layout, and timed the block again:

.. table:: Table 2. The leaf's flip-flops with the leaf in LVT and in RVT (probe, ps)

   ==========================================  ============  ============  ===========
   Flip-flop                                   Clock pin     Setup at Q    Setup at D
   ==========================================  ============  ============  ===========
   ``gen_unit[4].u_unit.address_fault_reg``    392.7, 401.0  29.5, 20.6    -4.2, 3.5
   ``gen_unit[1].u_unit.address_fault_reg``    392.6, 400.9  17.7, 8.8     33.7, 41.4
   ``gen_unit[5].u_unit.address_fault_reg``    392.9, 401.2  32.7, 23.8    28.5, 36.2
   ``gen_unit[1].u_unit.operation[21]_reg``    392.5, 400.8  21.8, 12.9    162.2, 169.9
   ``gen_unit[4].u_unit.operation[21]_reg``    392.6, 400.9  50.8, 41.9    222.9, 230.5
   ``gen_unit[1].u_unit.state[0]_reg``         392.6, 400.9  43.4, 34.4    71.8, 79.6
   ``gen_unit[1].u_unit.state[2]_reg``         392.6, 400.9  34.6, 25.5    90.5, 98.2
   ``gen_unit[2].u_unit.state[0]_reg``         392.8, 401.1  73.2, 64.1    78.6, 86.3
   ==========================================  ============  ============  ===========

The clock pins are the late arrivals at SS. The block's worst setup went
from -4.2 to +3.1 ps and its worst hold stayed at +10.4 ps; the hold of
the eight D pins fell by 3.4 ps to no less than 29.2 ps.

3 The step
==========

``grade/eco_skew.tcl`` runs in the ECO stage's swap step, after the data
paths' Vt swaps and the hold rounds, and only for the grade
(``GRADE_ECO_SCRIPTS``, which release 1.0 leaves empty). Each register that
still misses setup takes the buffer that drives its clock pin one flavour
slower, SLVT to LVT or LVT to RVT. A swap stays only when the block's
worst setup slack improves and its worst hold slack stays at or above the
lower of its value before and the hold target of 10 ps; otherwise it is
undone. Like every swap of the stage, it changes no wire, and the final
step sets it on a fresh copy of the routed database from the swap file.

H13's ECO log::

   routed, scan_en free     setup WNS     -7.4 ps  TNS     -11.6 ps  hold WNS      7.7 ps
   ECO: 3 Vt swaps for setup, 0 of them undone for hold
   ECO: hold round 1, 4 endpoints under 10 ps, 4 cells slowed
   ECO: skew round 1, clkbuf_leaf_22_clk_regs BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R: setup -4.2 to 3.1 ps, hold 10.4 to 10.4 ps, kept
   ECO: 1 clock buffers tried for planned skew, 1 kept
   ECO: 8 Vt swaps set, no wire changed
   final, func              setup WNS      3.1 ps  TNS       0.0 ps  hold WNS     10.4 ps

The swap step took 6 minutes and the final step 4 on four threads.

4 Sign-off
==========

The sign-off of H13's database passed every check but two, each for a
reason of the pending file, not of the design::

   FAIL  slack        36 of 37 items passed, 255 s
           fail pending/*: nothing fails under the pending row haast_lsu_900:slack: remove the row
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL haast_lsu_900 (not signed off): 27 passed; failed: slack; open: record; ...

.. table:: Table 3. H7 against H13 at sign-off

   ===========================  ===========  ===========  ==========
   Figure                       H7           H13          Limit
   ===========================  ===========  ===========  ==========
   Setup, func SS               -4.2 ps      +2.5 ps      0
   Failing setup endpoints      1            0            0
   Hold, func FF                +10.0 ps     +10.4 ps     0
   Port-register skew           38.0 ps      38.0 ps      55.6 ps
   Clock-pin slew (TT)          51.0 ps      51.0 ps      60 ps
   ===========================  ===========  ===========  ==========

The worst setup path is now the clock-gate check of ``u_align.u_wp1_gate``
from the input ``cancel[1]`` (+2.5 ps); the address-error path has +3.5 ps.
H13's IR drop is 2.58 % against 3 %, its power 140.1 mW.
The pending row of the setup miss was removed in 3383a5b.

5 Open items and weaknesses
===========================

- The margin is small: +2.5 ps of setup at SS after the stage's estimate
  of +3.1 ps. The step can only slow a whole leaf, so a miss whose leaf
  also launches paths with less slack than the miss's stays.
- H13 ran on four threads, where the grade's flow runs on eight, on H7's
  routed database, which has no header keepers. Its figures are those of
  the step on H7's wires; H14 below gives the grade's own.
- The grade's signed-off database has not yet come from a whole
  ``make signoff`` of one commit: R17, the release run of this session,
  was started from c3eeb62, before the step (section 8).

6 Clean builds H14 and H15
==========================

H14's stages repeated the earlier builds up to global route: its placed
database is H7's (``2da1accb981ddf0814b73cbc69295baf``) and its
global-route database is H9's (``2e570b72a6fd24363b71c272aeb7dfa0``), as is
R17's. Its routed database is R17's as well
(``59909cce9d2b8aaf9be6b33e38774b8f``), while its final DEF differs from
H13's, so H7's and H14's detailed routes are not the same wire for wire
(routed TNS -11.5 ps against -11.6). The ECO stage chose the same eight
swaps as in H13::

   routed, scan_en free     setup WNS     -7.4 ps  TNS     -11.5 ps  hold WNS      7.7 ps
   ECO: skew round 1, clkbuf_leaf_22_clk_regs BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R: setup -4.1 to 3.1 ps, hold 10.4 to 10.4 ps, kept
   final, func              setup WNS      3.1 ps  TNS       0.0 ps  hold WNS     10.4 ps

.. table:: Table 4. Final databases of H14 and H15

   =====  ==================================  ==================================
   Run    ``6_final.odb`` MD5 sum             ``6_final.def`` MD5 sum
   =====  ==================================  ==================================
   H14    51923b678dcde8dbf90371283c354b4b    7010778f801aa3eda24cf4584206c2a1
   H15    51923b678dcde8dbf90371283c354b4b    7010778f801aa3eda24cf4584206c2a1
   =====  ==================================  ==================================

The two final databases are the same file. H14 is a clean build and H15
shares R17's clean build up to the routed database, so the target of two
clean builds with the same ``6_final.odb`` is met for 3383a5b with one
build that is clean from the start and one that is clean up to the ECO
stage. H14's ``make grade-gds`` took 2 h 50 min on eight threads beside
R17.

7 Sign-off of H14
=================

``make grade-signoff-run RECORD=1`` on H14's final database gave::

   PASS  slack        36 of 36 items passed, 424 s
   PASS  clocks       16 of 16 items passed, 1175 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS haast_lsu_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

(``runs/reports/H14_grade_signoff.txt``). Setup is +2.0 ps at SS on the
clock-gate check of ``u_align.u_wp1_gate`` from ``cancel[1]``, with the
address-error path at +3.6 ps and a bank write-data input at +3.3 ps; hold
is +10.4 ps at FF and +20.6 ps at SS. Port-register skew is 38.1 ps at SS
against 55.6 ps, and clock-pin slew 51.0 ps at TT against 60 ps. The
project's checks on the same database passed: the views with their
read-back and the bad-input test, scan shift through 9 chains of 5,127
flip-flops, the four-state reset simulation, the compliance report (every
instance approved, SLVT 5.7 % of 59,621 cells) and the floorplan check.
The 18 figures that the run wrote are the grade's rows of
``runs/signoff.csv``, and the pending row of the record went in 3ba45fb.

8 Release run R17
=================

Run R17 (``runs/R17_release_run.rst``) is ``make signoff`` of c3eeb62,
started before the step. Its grade group built the grade without the
planned skew, to the routed database of H14 and H15, and its ECO stage
left H7's miss (-4.1 ps on the stage's estimate).
