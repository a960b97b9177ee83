.. ----------------------------------------------------------------------
.. R10_R11_release_runs.rst  Whole sign-off runs of releases 1.0 and 1.1
.. ----------------------------------------------------------------------

==================================================
R10 and R11 Whole sign-off of releases 1.0 and 1.1
==================================================

The commit names f328eed, 74b706f, af40591, 41a24c7, 2b6aced and b27e6ed
in this record belong to a line of commits that was never published: the
machine was shut down while that work was being handed in. The work came
back as uncommitted changes and is in the history as commits dd0b445 (the
ECO script, its tests and the sign-off configuration) and 34a53ff (R11a's
figures and the pending list). The lost commits cannot be checked out, and
the script of af40591 cannot be compared line by line with that of
dd0b445. Run R12 (``R12_release_1_1_run.rst``) is ``make signoff`` from a
clean checkout of 34a53ff.

1 R10
=====

``make signoff THREADS=12`` ran from a clean clone of commit f328eed. Its
release 1.0 steps all passed:

.. table:: Table 1. Release 1.0 steps of R10

   =========================  ======  ========
   Step                       Result  Time, s
   =========================  ======  ========
   ``gds``                    pass    4,016
   ``views``                  pass    327
   ``test-views``             pass    108
   ``signoff-run``            pass    1,078
   ``scan-sim-final``         pass    46
   ``reset-sim``              pass    1
   ``compliance-final``       pass    7
   ``check-floorplan-final``  pass    8
   =========================  ======  ========

::

    SIGNOFF PASS haast_lsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

R10's final database (``6_final.odb``) is identical, byte for byte, to run
R9's, so its figures are R9's: setup +3.3 ps at SS, hold +8.2 ps at FF,
clock-pin slew 59.8 ps at TT against 60, port-register skew 48.3 ps, IR
drop 2.44 %, 132.5 mW. Its clock-tree database (``5_cts.odb``) differs from
R9's, and the detailed placer there mirrored 21,844 cells, as in R8,
against 21,845 in R9; the builds meet again later. Three builds of release
1.0 from the same commands thus gave two different final databases (R8 and
R9 = R10), and R11 gave R8's again.

Its ECO ran the script of run F3 on the same database as F3 and repeated
F3's route pass for pass. It was stopped in its second mending round,
once F3 had shown where that script ends (``F3_eco_route_supply_stacks.rst``),
so that the machine was free for R11.

2 R11
=====

``make signoff THREADS=12`` ran from a clean clone of commit 74b706f.
During its release 1.0 detailed route, the clone was moved to af40591,
which changes only ``eco/apply.tcl`` (two free sites beside each new cell),
so the ECO steps ran the script of af40591.

2.1 Release 1.0
---------------

.. table:: Table 2. Release 1.0 steps of R11

   =========================  ======  ========
   Step                       Result  Time, s
   =========================  ======  ========
   ``gds``                    pass    3,892
   ``views``                  pass    345
   ``test-views``             pass    120
   ``signoff-run``            pass    1,008
   ``scan-sim-final``         pass    48
   ``reset-sim``              pass    1
   ``compliance-final``       pass    7
   ``check-floorplan-final``  pass    9
   =========================  ======  ========

::

    SIGNOFF PASS haast_lsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

R11's final database is identical, byte for byte, to run R8's, not to
R9's and R10's: its ECO found 10 hold buffers on the old cones' nets, where
R9's database had 18, and its figures are R8's (setup +6.4 ps at SS, hold
+10.1 ps at FF, clock-pin slew 47.2 ps).

2.2 ECO
-------

The ECO (``eco-gds``, 1,521 s on eight threads beside the release 1.0
checks) gave::

    ECO: 974 cells and 974 nets of the new cones created
    ECO: 69 register inputs moved to the new cones
    ECO: 621 cells of the old cones removed
    ECO: 400 leaf nets buffered beside their registers
    ECO: 1374 cells legalised clear of 54 supply stripes
    ECO: 1374 new cells legalised, mean displacement 2.65 um
    ECO: 2158 nets to route
    ECO: changed registers at global route, setup 359.5 ps, hold 28.5 ps
    ECO: detailed route route, round 0, 0 markers
    ECO: no repair, setup 4.2 ps and hold 9.4 ps meet the targets
    ECO: 398735 fillers restored, 4502 left out under new cells

The detailed route cleared its last marker at pass 7, where runs F1 to F4
needed 40 or more passes (``reports/route_iterations.txt``)::

    Pass   Iteration  Markers
    0      0          8215
    1      1          1005
    2      2          712
    3      3          100
    4      -          8
    5      -          5
    6      -          5
    7      -          0

No mending round ran, and repair found nothing to do. The figures before
and after, from the ECO's own timing on extracted parasitics:

.. table:: Table 3. The ECO's figures (R11)

   ===============================  ===============  ===============
   Item                             Release 1.0      Release 1.1
   ===============================  ===============  ===============
   Setup WNS at SS, func            +6.4 ps          +4.2 ps
   Hold WNS at FF, func             +10.1 ps         +9.4 ps
   Hold WNS at SS, func             +26.9 ps         +27.5 ps
   Cells added                      \-               1,374
   Cells removed                    \-               621
   Cells resized                    \-               0
   Nets routed by the ECO           \-               2,158
   Release 1.0 nets rewired         \-               1,285
   Router markers                   0                0
   ===============================  ===============  ===============

The worst setup path after the ECO runs from
``gen_unit[4].u_unit.high_columns[0]_reg`` into the bank macro
``u_bank_w2_c1.u_macro``, a release path whose neighbourhood the router
changed. The picture ``doc/images/eco_r11.png`` (drawn by
``eco/picture.py`` in the ECO's final stage) shows the added cells in
magenta, each with a 1 um ring: the new cones lie west of the first tag
macros, where the unit column and the error record's registers are.

2.3 Release 1.1 checks
----------------------

.. table:: Table 4. Release 1.1 steps of R11

   =======================  ======  ========
   Step                     Result  Time, s
   =======================  ======  ========
   ``eco-gds``              pass    1,521
   ``eco-views``            pass    320
   ``eco-test-views``       pass    90
   ``eco-signoff-run``      pass    856
   ``eco-scan-sim``         pass    42
   ``eco-reset-sim``        pass    1
   ``eco-compliance``       pass    6
   ``eco-check-floorplan``  pass    8
   ``eco-views-compare``    pass    11
   =======================  ======  ========

``make signoff`` ended with ``17 passed, 0 failed in 6747 s``. The
``eco-signoff-run`` step passes on a verdict of SIGNOFF OPEN, which was::

    SIGNOFF OPEN haast_lsu_eco (not signed off): 29 passed; open: record; not applicable: antenna, rebuilt, levels, faults

The record check had no release 1.1 figures in ``runs/signoff.csv`` to
compare with, and the pending row ``haast_lsu_eco:record`` held it open.
The scan shift simulation shifted 9 chains and 5,127 flip-flops, the reset
simulation of the patched RTL left no output unknown, the compliance report
found every instance approved (SLVT 4.3 % of cells), and the floorplan check
passed 13 of 13 items.

3 R11a and R11b
===============

R11a is ``signoff run signoff/haast_lsu_eco.toml -D flow=build/eco/flow
-D base=build/flow -D except=... -j 6 --record`` on R11's databases, from a
checkout of 41a24c7 beside R11, with the except list made from R11's
removed cells as ``make`` makes it. It ended with::

    SIGNOFF FAIL haast_lsu_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

and the record check said ``nothing fails under the pending row
haast_lsu_eco:record: remove the row``, having written 18 figures to
``runs/signoff.csv``. Its goals were: 1,374 cells added (at most 1,500),
621 removed (650), 0 resized, 0 moved, 3,265 nets rerouted (4,000); the
frozen check passed 7 of 7 items with 621 placement exceptions.

Commit 2b6aced holds R11a's figures and an empty pending list. R11b is the
same ``signoff run`` without ``--record`` from a checkout of 2b6aced, on
R11's databases. It ended with::

    SIGNOFF PASS haast_lsu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.1 is signed off on R11's ECO database at commit 2b6aced. No
``make signoff`` from a clean checkout of 2b6aced itself has been run.
