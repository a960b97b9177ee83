.. ----------------------------------------------------------------------
.. R12_release_1_1_run.rst  Clean-checkout sign-off of release 1.1
.. ----------------------------------------------------------------------

========================================
R12 Clean-checkout sign-off, release 1.1
========================================

1 Run
=====

``make signoff THREADS=12`` ran in a fresh clone of commit 34a53ff with an
empty build folder, on a replacement machine running Debian 13.6, and the
clone was not touched during the run. It built release 1.0 to GDS, then
ran release 1.0's views, sign-off and checks on six threads beside the ECO
and its views, sign-off and checks on eight. The CI dry run P11 shared the
machine with it during release 1.0's placement. Every step passed::

    17 passed, 0 failed in 7708 s

The verdicts were::

    SIGNOFF PASS haast_lsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS haast_lsu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The steps are listed below.

.. table:: Table 1. Steps of R12

   =========================  ======  ========
   Step                       Result  Time, s
   =========================  ======  ========
   ``gds``                    pass    4,352
   ``views``                  pass    403
   ``test-views``             pass    119
   ``signoff-run``            pass    1,149
   ``scan-sim-final``         pass    58
   ``reset-sim``              pass    1
   ``compliance-final``       pass    7
   ``check-floorplan-final``  pass    8
   ``eco-gds``                pass    1,774
   ``eco-views``              pass    444
   ``eco-test-views``         pass    114
   ``eco-signoff-run``        pass    933
   ``eco-scan-sim``           pass    60
   ``eco-reset-sim``          pass    1
   ``eco-compliance``         pass    7
   ``eco-check-floorplan``    pass    10
   ``eco-views-compare``      pass    13
   =========================  ======  ========

2 Release 1.0
=============

The release 1.0 build repeated run R8's. Its router passes gave the same
marker counts (15,083, 2,243, 1,741, 50, 6, 6, 0), and its sign-off figures
equal R8's: setup +6.4 ps at SS (0.006428 ns), hold +10.1 ps at FF and
+26.7 ps at SS, clock-pin slew 47.2 ps, port-register skew 48.5 ps, IR drop
2.44 %, 132.6 mW, 60,328 placed cells. R8's database is not on this
machine, so the two were compared by their figures only. The MD5 sum of
R12's ``6_final.odb`` is 77acbb5b55b649c26a6175ccb94728a9, for comparison
with later builds.

3 ECO
=====

The ECO ran the script of 34a53ff on that database and gave the same lines
as run R11::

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

The detailed route reached zero markers in pass 7 (8,215, 1,005, 712, 100,
8, 5, 5, 0), so no mending round ran, and the repair stage found nothing
to do. The picture that the ECO drew is the same file, byte for byte, as
``doc/images/eco_r11.png``. The MD5 sum of the ECO's ``6_final.odb`` is
2e659608263f10e6e9fb38b2bdf13ec8.

The figures before and after the ECO are compared below. The timing rows
are sign-off's, and the ECO's own timing is in the lines above. The worst setup
and hold paths of the ECO database are in ``reports/R12_eco_setup_func_SS.rpt``
and ``reports/R12_eco_hold_func_FF.rpt``. The worst setup path is release
1.0's, from ``gen_unit[4].u_unit.high_columns[0]_reg`` into the bank macro
``u_bank_w2_c1.u_macro``, whose neighbourhood the router changed.

.. table:: Table 2. Release 1.0 and release 1.1 in R12

   ===============================  ==============  ==============
   Item                             Release 1.0     Release 1.1
   ===============================  ==============  ==============
   Setup WNS at SS, func            +6.4 ps         +4.2 ps
   Hold WNS at FF, at SS            +10.1, +26.7    +9.65, +27.9
   Clock-pin slew at TT             47.2 ps         47.5 ps
   Port-register skew at SS         48.5 ps         48.2 ps
   IR drop; power at SS             2.44 %; 132.6   2.45 %; 132.7
   Placed cells                     60,328          61,081
   Cells added, removed, resized    \-              1,374, 621, 0
   Cells moved                      \-              0
   Nets routed by the ECO           \-              2,158
   Nets rerouted (sign-off)         \-              3,265
   Router markers, DRC, LVS         0, 0, clean     0, 0, clean
   ===============================  ==============  ==============

Sign-off counts 3,265 rerouted nets against the 2,158 that the ECO routed,
because the router also moved the wires of 1,285 release 1.0 nets out of
the way of the new ones. The frozen check passed 7 of 7 items with the 621
removed cells as its exceptions, read from the list that the ECO wrote for
this build (``-D except=build/eco/flow/frozen_except.toml``). The record
check passed 20 of 20 items against R11a's figures in ``runs/signoff.csv``.

4 Release 1.1 checks
====================

The scan shift simulation shifted 9 chains and 5,127 flip-flops on the ECO
database, the reset simulation of the patched RTL left no output unknown,
the compliance report found every instance approved with the SLVT share
within its cap, and the floorplan check passed 13 of 13 items. The views'
comparison (``make eco-views-compare``, ``reports/R12_eco_views_compare.txt``)
gave::

    View                     Result     Lines that differ (text views)
    haast_lsu.gds            differs    -
    haast_lsu.lef            identical
    haast_lsu.v              differs    8296
    haast_lsu_ff.lib         differs    7142
    haast_lsu_ff.spef        differs    4411367
    haast_lsu_func.sdc       differs    4308
    haast_lsu_shift.sdc      identical
    haast_lsu_ss.lib         differs    7140
    haast_lsu_ss.spef        differs    4411367

This is the same result as the integration notes give from run R11
(section 8.3).

5 Not checked
=============

The run repeats run R8's release 1.0 database, so the ECO script has
still not run on a build like run R9's, whose hold buffers differ. The
tests of the ECO script's three further stops came after 34a53ff and were
not part of this run. The repair stage's reroute branch did not run.
