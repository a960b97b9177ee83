.. ----------------------------------------------------------------------
.. R3_release_pass.rst  First make signoff from a clean checkout
.. ----------------------------------------------------------------------

===========================================
R3 First make signoff from a clean checkout
===========================================

1 Run
=====

``make signoff THREADS=12`` ran in a fresh clone of commit 3cad472 with an
empty build folder, and nothing heavy ran beside its detailed route. The
ECO stage was the last flow stage to read its script, and two fixes to
``flow/eco.tcl`` reached the clone by fast-forward before it did: f81efcb
during the clock-tree stage and 2238526 during detailed routing. No other
file that the flow reads changed in those commits. The run took 3 h 40
min, and its stages are listed below.

.. table:: Table 1. Stages of run R3, twelve threads

   ==========================  ==========  ===========================================
   Stage                       Minutes     Result
   ==========================  ==========  ===========================================
   Synthesis                   3           50,679 cells (``stat.txt``)
   Floorplan and power grid    2           grid connected, M7 pairs every 10.8 um
   Placement and repair        27          19,942 um2, 56 %, setup met on placement
   Clock tree and repair       18          setup met, hold +10.6 ps, 20,450 um2
   Global route and repair     18          no overflow, setup -32.9 ps, hold +2.7 ps
   Detailed route              111         3,225 router markers after iteration 2
   Extraction and ECO          6           290 Vt swaps, see section 3
   GDS, views                  4           pass
   Sign-off and own checks     36          SIGNOFF FAIL, own checks pass
   ==========================  ==========  ===========================================

2 Detailed route
================

Pin access took 3.4 minutes. The iterations are compared with those of run
R2, whose grid had the M7 pairs every 5.4 um, below.

.. table:: Table 2. Detailed-route iterations, twelve threads

   =========  ===============  ================  ===============  ================
   Iteration  R2 minutes       R2 violations     R3 minutes       R3 violations
   =========  ===============  ================  ===============  ================
   0          34               23,911            34               18,865
   1          53               5,864             43               3,805
   2          43               5,681             31               3,225
   =========  ===============  ================  ===============  ================

The thinner grid took 19 % off the route's time and 43 % off its final
markers. Of the 3,225 markers, 759 are M3 shorts, and 728 of those are
signal wires against the supply nets, still mostly in the crossbar spine
(y from 55 to 90 um) and the north band (y from 130 to 150 um). Global
routing puts 5 % of M7's resources to use against 42 to 46 % of M2 to M4.

3 ECO stage and its fault
=========================

The routed database read -62.8 ps of setup (TNS -2.42 ns) and no hold miss
on the router's extracted parasitics. The ECO stage swapped 290 cells to a
faster Vt and ended at -16.5 ps (9 endpoints, TNS -0.10 ns), with no swap
undone for hold.

Sign-off then found 813 of 61,253 nets open, among them every net that
touched a swapped cell::

    fail opens: 813 of 61253 nets open: _07407_ (_74463_/A on M1 at
    20.223 109.430 um does not reach _48126_/A) ...

Net ``_07407_`` has no routing at all in ``6_final.def``, and ``_74463_``
is one of the swapped cells (now ``NAND2x1_ASAP7_75t_SL``). The stage had
been exercised on R2c's database without a sign-off run of its result, so
the loss was not seen there. Section 5 gives the cause, the fix and the run
that followed it.

4 Sign-off verdict
==================

The verdict was SIGNOFF FAIL: 21 checks pass, lvs, parasitics, slack,
clocks, electrical and record fail, and routing and drc stay open under
their pending rows. The 813 open nets also leave their parasitics out, so
R3's setup figures are optimistic and stand only as a record of the run.
The figures of the checks that do not depend on those nets are listed
below.

.. table:: Table 3. Sign-off figures of run R3

   ============================  =============================================
   Item                          R3
   ============================  =============================================
   Hold at FF                    -55.5 ps, 86 endpoints, fill beat registers
                                 to bank w3 c1's write data
   Hold at SS, TT                -45.4 ps (3 endpoints), -51.9 ps (6)
   Clock-pin slew at TT          69.3 ps at 1 of 5,121 pins (60 allowed)
   Port-register skew            within the limit
   Slew at SS                    33 pins over 320 ps, worst 380 ps
   Capacitance                   within the limits
   Static IR drop                VDD 2.65 %, VSS 2.49 % (limit 3 %)
   Power on the workload at SS   131.7 mW, 114.5 mW of it the macros' (estimate)
   DRC                           129 markers in 9 rules on 80 windows
   LVS shorts                    119
   ============================  =============================================

The own checks passed on the final database: scan shift through all 9
chains and 5,121 flip-flops, the four-state reset simulation, the
compliance report (no instance outside the list, SLVT 3.3 % of logic
cells) and the floorplan and scan check.

The hold misses at FF end on the data banks' write-data pins. Their clock
pins hang on register leaves up to 53 um from the leaf buffer
(``5_1_tree.log``), so the bank clock arrives about 110 ps after the launch
clock of the fill beat registers, and the typical-only view asks 50 ps of
hold time.

5 Cause, fix and rerun
======================

Two test sessions on a copy of R2c's routed database found the cause. The
resizer's cell replacement inside ``repair_timing`` removes the routing of
every net on the cell that it swaps, whether or not the incremental global
route is closed afterwards. A wire check added to the stage (each net that
had routing before the edits must still have it) failed both sessions,
with 765 nets left without wires.

A plain OpenDB ``swapMaster`` of the same cell, with the incremental global
route open so that the router's callbacks stay consistent, kept every wire
(tried on ``_74463_``). Commit dbb490a therefore splits the stage in two
sessions. The first (``ECO_STEP=swaps``) lets ``repair_timing -sequence
vt_swap`` choose the swaps, undoes those that break hold, and writes the
list. The second (``ECO_STEP=final``) reads the routed database afresh,
applies the list by ``swapMaster`` with the footprint check, fails on any
routed net without wires, and then adds fill and writes ``6_final.odb``.

The rerun of R3's checkout from its ECO stage at dbb490a was cut off when
the machine was replaced, and its build folder was lost with it. Run R4
rebuilt the block from a clean checkout of dbb490a.
