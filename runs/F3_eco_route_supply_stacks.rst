.. ----------------------------------------------------------------------
.. F3_eco_route_supply_stacks.rst  ECO route: markers at the supply stacks
.. ----------------------------------------------------------------------

=====================================================
F3 and F4 ECO route: markers at the supply via stacks
=====================================================

The commit names f328eed, 74b706f, af40591, 41a24c7, 2b6aced and b27e6ed
in this record belong to a line of commits that was never published: the
machine was shut down while that work was being handed in. The work came
back as uncommitted changes and is in the history as commits dd0b445 (the
ECO script, its tests and the sign-off configuration) and 34a53ff (R11a's
figures and the pending list). The lost commits cannot be checked out, and
the script of af40591 cannot be compared line by line with that of
dd0b445. Run R12 (``R12_release_1_1_run.rst``) is ``make signoff`` from a
clean checkout of 34a53ff.

1 Runs
======

Both runs are the release 1.1 ECO (``make eco THREADS=8``, the ECO on
eight threads) on run R9's release 1.0 database, in the clone of run R9
with the ECO's files of the commit named.

.. table:: Table 1. Runs

   ===  =======  ======================================================
   Run  Commit   Change against run R9's ECO
   ===  =======  ======================================================
   F3   f328eed  the router's passes end at 40; left markers are mended
                 in up to three rounds (named G1 in the message of
                 commit 74b706f)
   F4   74b706f  the new cells are also legalised clear of the M7
                 supply stripes
   ===  =======  ======================================================

Run R10 (``R10_R11_release_runs.rst``) ran F3's script on its own build
of release 1.0, which is identical to R9's, and repeated F3's route pass
for pass until it was stopped.

2 F3
====

The edit stage gave the same cells as run R9's ECO::

    ECO: 974 cells and 974 nets of the new cones created
    ECO: 69 register inputs moved to the new cones
    ECO: 629 cells of the old cones removed
    ECO: 400 leaf nets buffered beside their registers
    ECO: 1374 new cells legalised, mean displacement 2.02 um
    ECO: 2159 nets to route
    ECO: changed registers at global route, setup 340.8 ps, hold 29.5 ps

The changed registers' slack at global route is read here for all 69
registers for the first time; the script of run R9 found only the ones
without brackets in their names.

The detailed route repeated run R9's pass for pass (8,914 markers after
the first pass, 14 at pass 25, 5 at pass 40), which it reached about 36
minutes after it began. The mending rounds then ran as follows::

    ECO: detailed route route, round 0, 5 markers
    ECO: 4 nets of the markers routed again
    ECO: detailed route route, round 1, 7 markers
    ECO: 4 nets of the markers routed again
    ECO: detailed route route, round 2, 7 markers
    ECO: 4 nets of the markers routed again
    ECO: detailed route route, round 3, 8 markers
    Error: apply.tcl, 753 ECO: 8 markers left after detailed route route

Every marker lay between a new net and VDD, on M3, at x 31.72 to 32.00 um
and y 54.25 to 56.45 um::

    violation type: Short
        srcs: net:VDD net:eco_net_35749
        bbox = (31.8960, 54.7930) - (31.9140, 54.8270) on Layer M3
    violation type: Metal Spacing
        srcs: net:VDD net:eco_net_28331
        bbox = (31.9910, 55.3660) - (32.0040, 55.3670) on Layer M3

A query of the database showed the cause. A VDD stripe on M7 runs at x
31.716 to 32.004 um, and the grid stacks vias from the M2 rail up to it
at every VDD rail (every 0.54 um), with a pad on each of M3 to M6 as wide
as the stripe. The new cells of the marked nets (OAI22x1 cells
``eco_79174``, ``eco_79256``, ``eco_79323`` and ``eco_79326``) had been
legalised with their pins under that column, and among the routed wires
of release 1.0 the router found no access to them that cleared the pads.
Routing the same four nets again could not change that, so the count
stayed at 7 to 8. The marker that held run R9 and run F2 from pass 32 or
46 onwards was also an M3 spacing marker.

3 Change
========

``legalize_new`` now puts a placement blockage over each M7 stripe of VDD
and VSS, 0.1 um wider on each side, before the new cells are legalised,
and removes the blockages after. A small test showed the detailed placer
moving cells out of such a blockage and the blockage going away again.

4 F4
====

The edit stage kept every count and moved the new cells a little further::

    ECO: 1374 cells legalised clear of 54 supply stripes
    ECO: 1374 new cells legalised, mean displacement 2.16 um
    ECO: 2159 nets to route
    ECO: changed registers at global route, setup 380.5 ps, hold 30.2 ps

The detailed route went slower than F3's at first and then stalled higher
(8,415 markers after the first pass, 18 at pass 21, 17 from pass 30 to
40)::

    ECO: detailed route route, round 0, 17 markers
    ECO: 17 nets of the markers routed again

F4 was stopped in its first mending round, because the markers showed the
next cause. All 17 lay within x 30.5 to 32.3 um and y 54.2 to 57.0 um:
shorts and end-of-line markers on M2 between new nets and between release
nets, M3 shorts and spacing markers at the same VDD stack, and one cut
spacing marker on V3. A count of the new cells by 5 um square showed why:
the cones' cells, placed at the mean of their pins, heap up on the error
record's registers, with 81, 70, 66 and 62 new cells in four squares of the
column x 30 to 35 um, which the stripe at x 31.7 um crosses. Kept off the
stripe, they packed its two sides tighter.

5 Second change
===============

The new cells now keep two free sites on each side while they are
legalised, in place of one. On R9's database the edit stage then gave a
mean displacement of 2.67 um, with the same slack at global route (release
paths +3.3 ps setup at SS and +8.0 ps hold at FF; changed registers
+348.3 ps setup and +29.0 ps hold).

The global placer was tried first, to spread the new cells with every
other cell fixed. With ``-skip_initial_place -density 0.6`` it diverged
(GPL-0305), since the fixed cells alone fill many bins beyond 0.6, and at a
density of 0.8 its overflow stood at 1.22 after 1,750 iterations. It was
dropped.

This script is the one of run R11 (``R10_R11_release_runs.rst``).
