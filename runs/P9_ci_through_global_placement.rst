.. ----------------------------------------------------------------------
.. P9_ci_through_global_placement.rst  CI stopped at global placement
.. ----------------------------------------------------------------------

=============================================
P9 and P10 CI through global placement
=============================================

1 Runs
======

Both runs cloned the commit into an empty folder with an empty build folder
and started ``.ci/run`` there with an empty ``HOME``, with nothing else
running on the machine. P9 ran commit 28959a7, in which the test command
stops at the stitched global placement and runs the checks of the placed
design on a legal copy of it (run P8 had the placement repair on its
critical path). P10 ran commit e41bb5b, which gives the early sign-off six
of the last stage's threads, because it was the longest check there in P9.

2 Results
=========

Both ended with every step passing::

    P9   15 passed, 0 failed in 920 s    CI rc=0 elapsed 924 s
    P10  15 passed, 0 failed in 927 s    CI rc=0 elapsed 931 s

The step times are listed below.

.. table:: Table 1. Steps of the test command, P9 and P10

   =======================================  ========  =======  ========
   Step                                     Stage     P9, s    P10, s
   =======================================  ========  =======  ========
   ``cells``                                1         5        4
   ``place-global`` (synthesis to legal)    2         832      877
   of which timing-driven global placement  2         689      743
   ``bench`` with coverage and mutants      2         158      156
   ``compliance``, ``check-floorplan``      3         36       38
   ``test-floorplan-check``                 3         24       27
   ``scan-sim``, ``test-scan-sim``          3         42, 37   42, 42
   ``early``                                3         83       46
   =======================================  ========  =======  ========

P9 took 15 min 24 s and P10 15 min 31 s, both within the 20 minutes that
CI aims at and both over the 15 minutes that the closure milestone asks
for. The early sign-off on six threads took 37 s off the last stage, but
global placement took 54 s longer in P10 than in P9. Global placement ran
the same 471 iterations in P8, P9 and P10 and took 605, 689 and 743 s, so
its time varies with the state of the machine by a fifth, and it is most of
the critical path. Synthesis, floorplan and power grid take about 130 s
before it.

3 Not done
==========

With three attempts (P8, P9 and P10) CI stays about half a minute over 15
minutes and is listed as open. Shortening it further needs a faster global
placement, which would change the placement of the block, and was not
tried here.
