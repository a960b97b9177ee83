.. ----------------------------------------------------------------------
.. R8_release_run.rst  Clean-checkout sign-off of release 1.0
.. ----------------------------------------------------------------------

=======================================
R8 Clean-checkout sign-off, release 1.0
=======================================

1 Run
=====

``make signoff THREADS=12`` ran in a fresh clone of commit b3ec5b8 with an
empty build folder. During its global-route stage the clone was moved to
commit 3672360, whose only changes were run R7's record and
``runs/signoff.csv`` with R7's figures, which the record check reads; no
input of the flow changed. 3672360 is the release commit. The whole run
took 87 minutes: 16 to the global-route stage, 15.5 to detailed routing,
6 to the views and their read-back and 11 to ``signoff run``. It shared the
machine with run R7's ``--record`` sign-off during placement and with run
P8 during the global route.

2 Results
=========

The verdict was::

    SIGNOFF PASS haast_lsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and every project step passed::

    8 passed, 0 failed in 5223 s

The router reached zero markers in its seventh pass and stopped there
(``reports/route_iterations.txt``)::

    Pass   Iteration  Markers
    0      0          15083
    1      1          2243
    2      2          1741
    3      3          50
    4      -          6
    5      -          6
    6      -          0

The figures of R7 and R8 are compared below.

.. table:: Table 1. Runs R7 and R8

   ============================  ======================  ======================
   Item                          R7                      R8
   ============================  ======================  ======================
   Global-route estimate, setup  -7.8 ps (35 ps short)   0.0 ps, 40 ps margin
   Router markers, last pass     2                       0 (pass 6)
   Routed setup (ECO stage)      -113.0 ps               -5.2 ps
   Vt swaps, setup and hold      226 and 114             1 and 7
   Setup at SS (sign-off)        -0.2 ps, 1 endpoint     +6.4 ps
   Hold at FF (sign-off)         +4.3 ps                 +10.1 ps
   Slew at SS, worst             336 ps (14 over 320)    300 ps
   Port-register skew, clk, SS   89.9 ps                 48.5 ps (58.8 allowed)
   DRC, LVS                      clean                   clean
   Cell area                     7,735.9 um2             7,764.1 um2
   SLVT share of logic cells     \-                      4.3 % of 60,328
   Static IR drop, VDD and VSS   2.65 %, 2.49 %          2.44 %, 2.37 %
   Power on the workload at SS   132.3 mW                132.6 mW
   ============================  ======================  ======================

The fitted layer values and the restored SRAM setup uncertainty brought the
loss from the global-route estimate to extraction down to about 45 ps,
within the 40 ps repair margin and a single Vt swap. The worst setup path
is from ``gen_unit[4].u_unit.high_columns[0]`` to bank ``w2_c1``'s write
data, and the worst hold path at FF from ``u_fill.bank_data[240]`` to bank
``w1_c3``'s write data (``runs/reports/R8_setup_func_SS.rpt`` and
``R8_hold_func_FF.rpt``). The tag halves 2.16 um apart cleared the two M4
markers of R7.

The scan shift simulation passed through all 9 chains and 5,127
flip-flops, the four-state reset simulation found all 33 control outputs
known, the floorplan check passed 13 of 13 items, the compliance report
found no instance outside the approved list (``runs/reports/R8_compliance.rpt``),
and ``make views`` read every view back (29 items) and ``test-views`` saw
every damaged view fail.

3 Not checked
=============

The port-register skew passed with 10 ps to spare. R7's 89.9 ps came from
one east-edge register behind a long leaf feed that also carried SRAM
clock buffers, and the flow was not changed for it: R8's tree happened to
feed that edge differently. A run with another tree can miss it again.
The SRAM figures rest on typical-only views, as before.
