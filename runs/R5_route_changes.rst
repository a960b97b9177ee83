.. ----------------------------------------------------------------------
.. R5_route_changes.rst  Clean-checkout pass with the routing and ECO changes
.. ----------------------------------------------------------------------

=========================================================
R5 Clean-checkout pass with the routing and ECO changes
=========================================================

1 Run
=====

``make signoff THREADS=12`` ran in a fresh clone of commit 88120bc with an
empty build folder. It carried the four changes that run R4 led to: a
clock buffer for each SRAM, no root non-default rule in the tree, raised
global-route adjustments on M2 to M4 with slew and load margins in repair,
and the ECO stage's hold rounds. During its clock-tree stage the clone was
moved to 665e16e, which reads the constraints again on routed parasitics
before global-route repair and in the ECO stage, and raises the global
route's hold margin from 10 to 15 ps. No file read by the stages before
global routing changed. Run G6 and commit 4c0b593 followed from it.

The stages are compared with run R4's below. R5 shared the machine with
test runs during its global route, which took twice R4's time.

.. table:: Table 1. Stages of runs R4 and R5, twelve threads

   ==========================  ==========  ==========  ========================================
   Stage                       R4, min     R5, min     R5 result
   ==========================  ==========  ==========  ========================================
   Synthesis, floorplan, grid  2           2           50,659 cells
   Placement and repair        14          12          19,942 um2, setup met
   Clock tree and repair       8           7           -2.2 ps, hold +12.6 ps, 20,422 um2
   Global route and repair     7           15          no overflow, -85.6 ps, hold -5.1 ps
   Detailed route              36          12          15,196, 2,130 and 1,778 markers
   ECO stage                   7           11          660 Vt swaps
   ==========================  ==========  ==========  ========================================

2 Detailed route
================

The raised adjustments moved wire from M2 and M3 to the upper layers
(global-route demand on M2 153,633 against R4's 221,592, on M3 244,684
against 322,295, and on M7 74,017 against 37,440). The router's peak
memory fell from 30.4 GB to 14.7 GB, and its markers after each
iteration are listed below.

.. table:: Table 2. Detailed-route markers after each iteration

   =========  ==========  ==========
   Iteration  R4          R5
   =========  ==========  ==========
   0          18,865      15,196
   1          3,805       2,130
   2          3,225       1,778
   =========  ==========  ==========

Of R5's 1,778 markers, 410 are M3 shorts (406 of them against the supply)
and 240 are M3 spacing, against R4's 759 and 371. They still gather in the
crossbar spine (y from 50 to 90 um, 296 of the M3 shorts) and the north
band.

3 Timing
========

Global-route repair reached +0.02 ps in its own estimate, and the estimate
after the incremental route of the repaired nets read -85.6 ps on
``gen_unit[4].u_unit.high_columns[3]`` to ``u_l0.store_match[5]``, where a
BUFx2 drove ten loads with 215 ps of slew. The same repair on R4's tree
(run G5) had read -44.6 ps, and R4's own -32.9 ps. The routed database
read -108.4 ps (TNS -8.15 ns) and hold -6.8 ps at FF. The ECO stage then
made 414 Vt swaps for setup and 247 one-step slower swaps for hold over
five rounds, which left -37.5 ps (TNS -0.31 ns, 16 endpoints) and hold
-1.4 ps, with 72 endpoints under its 10 ps target and no cell left to slow
on them.

Run G6 repeated R5's global-route stage on R5's clock-tree database with a
second round of the same repair on the estimate after the incremental
route. It ended at -2.4 ps (TNS -4.7 ps) and hold +15.0 ps, with 20,554
um2 of cells. Commit 4c0b593 makes that second round part of the stage,
and run R6 takes it through a whole pass.

4 Sign-off verdict
==================

The verdict was SIGNOFF FAIL: 22 checks pass, slack, clocks and record
fail, and routing, drc, lvs and electrical stay open under their pending
rows. Slack and clocks fail only because two rows of R4 had nothing under
them (the west output budget and the clock-pin slew), and record because
``runs/signoff.csv`` holds R2c's cell area. The whole ``make signoff`` took
78 minutes. The figures are compared with R4's below.

.. table:: Table 3. Sign-off figures of runs R4 and R5

   ============================  ======================  ======================
   Item                          R4                      R5
   ============================  ======================  ======================
   Setup at SS                   -16.5 ps, 9 endpoints   -37.5 ps, 16 endpoints
   Setup TNS at SS               -0.104 ns               -0.309 ns
   West output budget at SS      -5.0 ps                 met
   Hold at FF                    -6.2 ps, 66 endpoints   -1.4 ps, 2 endpoints
   Clock-pin slew at TT          70.1 ps                 47.4 ps (60 allowed)
   Port-register skew            45.1 ps                 40.7 ps
   Slew at SS over 320 ps        58 pins, worst 383.5    35 pins, worst 375.3
   Routing shorts                746                     370
   Routing rule violations       3,002                   1,614
   DRC markers                   149 in 10 rules         96 in 9 rules
   LVS shorts                    131                     43
   Static IR drop, VDD           2.65 %                  2.65 %
   Power on the workload at SS   131.9 mW                132.1 mW
   Cell area                     7,636.5 um2             7,679.1 um2
   ============================  ======================  ======================

The own checks passed on the final database: scan shift through all 9
chains, the four-state reset simulation, the compliance report (no
instance outside the list; LVT 88.0 %, RVT 8.7 %, SLVT 3.4 % of 59,650
logic cells) and the floorplan and scan check.

5 Not checked
=============

The SRAM clock buffers were judged by sign-off's clock checks only; their
effect on the banks' setup and hold was not separated from the other
changes. The M3 shorts that remain were not traced to particular via
stacks.
