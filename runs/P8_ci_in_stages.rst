.. ----------------------------------------------------------------------
.. P8_ci_in_stages.rst  Test command in stages from a fresh clone
.. ----------------------------------------------------------------------

============================================
P8 Test command in stages from a fresh clone
============================================

Commit 3672360 was cloned into an empty folder with an empty build folder,
and ``.ci/run`` was started there with an empty ``HOME``. The test command
now runs in three stages: the approved cell list; placement on eight
threads beside the function group (cell-list, compliance, ECO pin-check
and model tests, reset simulation and ``bench`` with coverage and mutants)
on six; and the checks of the placed design side by side. The run shared
the machine with run R8's global-route repair, which held one to two
cores. The test command ended with::

    15 passed, 0 failed in 1288 s
    CI rc=0 elapsed 1295 s

The whole run took 21 min 35 s, against 19 min 59 s for P7, and misses both
the 15 minutes that the closure milestone asks for and the 20 minutes that
CI aims at. The step times are listed below.

.. table:: Table 1. Steps of the test command, P8

   ========================================  ========  =========
   Step                                      Stage     Time, s
   ========================================  ========  =========
   ``cells``                                 1         5
   ``place`` (synthesis to ``4_place.odb``)  2         1,184
   ``bench`` with coverage and mutants       2         150
   Other function-group steps                2         27
   ``compliance``                            3         13
   ``check-floorplan``                       3         11
   ``test-floorplan-check``                  3         19
   ``scan-sim``, ``test-scan-sim``           3         46 each
   ``early``                                 3         99
   ========================================  ========  =========

The function group now finishes inside placement, so the run is placement
and the slowest check after it. Of the 1,184 s of ``place``, synthesis took
80 s, the floorplan 10 s, the power grid 43 s, timing-driven global
placement 605 s and the placement repair 447 s. Global placement runs on
one core for most of its 496 iterations, so more threads do not shorten
it, and the repair took 338 s in P7 and 447 s here with the machine
shared.

Stopping CI at global placement, as the requirements allow, would take
the repair off the path, but the checks of the placed design would then
read an unlegalized placement: the floorplan check of the globally placed
database of this run failed on one cell inside a tag macro's halo. That
change was not made, and CI stays over its time.
