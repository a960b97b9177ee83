.. ----------------------------------------------------------------------
.. P7_ci_dry_run.rst  Test command from a fresh clone, replacement machine
.. ----------------------------------------------------------------------

=======================================================
P7 Test command from a fresh clone, replacement machine
=======================================================

Commit acffe2d was cloned into an empty folder with an empty build folder,
and ``.ci/run`` was started there with an empty ``HOME``, on the
replacement machine of runs R4 to R6. It ran alone, with the pinned eight
threads for the flow. The test command ended with::

    13 passed, 0 failed

The whole run, package steps included, took 19 min 59 s, within the 20
minutes that CI aims at (run P4 took about 44 minutes on the earlier
machine). The steps are listed below.

.. table:: Table 1. Steps of the test command

   ========================  =========
   Step                      Time, s
   ========================  =========
   ``test-cells``            6
   ``test-compliance``       7
   ``test-model``            1
   ``bench`` with mutants    155
   ``reset-sim``             2
   ``test-reset-sim``        2
   ``place``                 891
   ``compliance``            0
   ``check-floorplan``       9
   ``test-floorplan-check``  9
   ``scan-sim``              35
   ``test-scan-sim``         34
   ``early``                 42
   ========================  =========

The margin is one second, so a slower CI machine will exceed the aim.
Synthesis and the timing-driven global placement inside ``place`` take
most of the time. The apt and pip steps found their packages present, so a
machine without them was not tried.
