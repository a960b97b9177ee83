.. ----------------------------------------------------------------------
.. R9_release_1_1_run.rst  Whole sign-off of releases 1.0 and 1.1
.. ----------------------------------------------------------------------

==========================================
R9 Whole sign-off of releases 1.0 and 1.1
==========================================

1 Run
=====

``make signoff THREADS=12`` ran from a clean clone of commit af4df4d. Before
its release 1.1 steps began, the clone was moved to commit 28ca70a and then
30030af. Those commits change only ``eco/``, the release 1.1 sign-off
configuration and run records, none of which the release 1.0 build reads.
The release 1.0 build and its checks ran first, and the ECO ran beside the
release 1.0 checks on eight threads. The ECO run F2, on run R8's database
with the same script, ran beside it.

2 Release 1.0
=============

The release 1.0 steps all passed.

.. table:: Table 1. Release 1.0 steps of R9

   =========================  ======  ========
   Step                       Result  Time, s
   =========================  ======  ========
   ``gds``                    pass    5,144
   ``views``                  pass    455
   ``test-views``             pass    127
   ``signoff-run``            pass    1,420
   ``scan-sim-final``         pass    59
   ``reset-sim``              pass    1
   ``compliance-final``       pass    8
   ``check-floorplan-final``  pass    10
   =========================  ======  ========

The sign-off ended with::

    SIGNOFF PASS haast_lsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

R9's database differs from R8's, although both ran the same commands on
the same netlist and placement (the placed DEF files are identical). The
global route already starts from another state (WNS -88.2 ps in R9 against
-92.6 ps in R8, before its repair), so the builds part in the clock-tree
stage, and the final database has 231 more components. The figures that moved are listed below.

.. table:: Table 2. Release 1.0 in R8 and R9

   ===============================  ============  ============  ==========
   Item                             R8            R9            Limit
   ===============================  ============  ============  ==========
   Setup WNS at SS                  +6.4 ps       +3.3 ps       0
   Hold WNS at FF                   +10.1 ps      +8.2 ps       0
   Clock-pin slew at TT             47.2 ps       59.8 ps       60 ps
   Port-register skew at SS, clk    48.5 ps       48.3 ps       58.8 ps
   IR drop, VDD and VSS             2.44, 2.37 %  2.44, 2.37 %  3 %
   Power on the workload at SS      132.6 mW      132.5 mW      none
   Design area                      20,611 um2    20,606 um2    \-
   ===============================  ============  ============  ==========

The clock-pin slew has 0.2 ps to spare in R9, so a further build of release
1.0 can miss it.

3 ECO run F2
============

F2 ran ``make eco`` with commit 28ca70a's script on run R8's database, on
eight threads. It buffered the leaf registers of the new cones::

    ECO: 974 cells and 974 nets of the new cones created
    ECO: 69 register inputs moved to the new cones
    ECO: 621 cells of the old cones removed
    ECO: 400 leaf nets buffered beside their registers
    ECO: 1374 new cells legalised, mean displacement 2.01 um
    ECO: 2158 nets to route
    ECO: changed registers at global route, setup 448.7 ps, hold 75.4 ps

Its detailed route fell from 8,933 markers to one M3 spacing marker in
pass 32 and kept it to pass 53, in which one worker ran for more than 30
minutes. F2 was stopped there, so its timing after routing was not read.

4 Release 1.1
=============

The ECO on R9's own release 1.0 database removed 629 cells, the same 611
synthesized gates as on R8's and 18 hold buffers where R8's had 8 and two
wire buffers::

    ECO: 974 cells and 974 nets of the new cones created
    ECO: 69 register inputs moved to the new cones
    ECO: 629 cells of the old cones removed
    ECO: 400 leaf nets buffered beside their registers
    ECO: 1374 new cells legalised, mean displacement 2.02 um
    ECO: 2159 nets to route

At global route, with the release's extracted parasitics on every other
net, setup at SS read +3.3 ps and hold at FF +8.0 ps, the release's own
figures, and the changed registers had 464.7 ps of setup and 77.0 ps of
hold. The detailed route fell from 8,914 markers to 9 by pass 36 and to one
by pass 49. It then held that marker, and pass 53, a stubborn-tiles pass,
had run for more than 15 minutes at 08:44, as F2's had on R8's database.
The ECO's later stages, views and sign-off had not started then.

5 Diagnosis
===========

The ECO's new cells are legalized into rows whose wires are already
routed, so nearly every new pin meets a neighbour's wire, and the first
pass has about 8,900 markers for some 2,200 changed nets. The router clears
most of them in 15 passes, and then a few markers where new cells stand
close together take the rest of its schedule. Spacing the new cells apart
(placement padding) and placing them in the emptiest rows near their pins
are the fixes to try next, judged by the first passes' marker counts.
