.. ----------------------------------------------------------------------
.. X1_grid_and_router_time.rst  Router time against the supply grid
.. ----------------------------------------------------------------------

=========================================
X1 Router time against the supply grid
=========================================

1 Run
=====

Detailed routing of run R2 took 34 minutes for its first iteration on
twelve threads (6 h 15 min of processor time) and 53 minutes for the
second, several times the time that a flat block of this size is known to
take on this flow. The grid of ``flow/pdn.tcl`` joins every M2 rail to an
M7 strap 0.288 um wide every 2.7 um, so every rail carries a via stack
through M3 to M6 at that spacing, with landing pads that block about eight
M3 tracks and six M5 tracks under each strap and cross every M4 and M6
track that lines up with a rail.

To measure that cost, the global-routed database of run G2 was routed for
one iteration three times side by side, each on four threads, with the
script ``runs/scripts/X1_grid_router_time.tcl`` (commit of this record).
The runs were stopped once each had passed 10 % of its first iteration,
because the rate up to that point is enough to compare them.

2 Results
=========

The time from the start of the first iteration to its 10 % mark is given
below. Pin access took 12 minutes in each of the first three runs. Variant
v3 ran later, alone beside a synthesis job, and took 9.6 minutes for pin
access.

.. table:: Table 1. First-iteration rate against the grid, four threads

   =======  ===========================================  ====================
   Variant  Grid                                         Minutes to 10 %
   =======  ===========================================  ====================
   v0       as built (M7 pairs every 5.4 um from M2)     7.2
   v1       M1 and M2 rails only, no stack               4.1
   v2       platform's M5 and M6 straps, M7 every 10.8   8.4
   v3       M7 pairs every 10.8 um from M2               4.4
   =======  ===========================================  ====================

3 Conclusion
============

The via stacks from the rails cost about 40 % of the router's time, and
the platform's own grid, whose M2 to M5 stacks repeat at the same pitch,
is no faster. The rest of the time is the router's own at this wire
length (760 mm and about 800,000 vias). A sparser set of stacks would save
part of the 40 % at the price of IR drop, so the grid is kept as it is
until the whole sign-off run of R2 gives the drop that it leaves, against
the 3 % limit.

4 Thinned grid
==============

Run X2 then read 2.65 % of static drop with the M7 straps of each net every
10.8 um, within the 3 % limit. Variant v3 routes that grid, with the macro
grid as built, and reached 10 % of its first iteration in 4.4 minutes,
close to the 4.1 minutes of rails alone. Commit 3cad472 took this grid into
``flow/pdn.tcl``.
