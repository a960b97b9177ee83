.. ----------------------------------------------------------------------
.. P11_ci_dry_run.rst  Test command from a fresh clone on Debian 13
.. ----------------------------------------------------------------------

==============================================
P11 Test command from a fresh clone, Debian 13
==============================================

Commit 34a53ff was cloned into an empty folder, and ``.ci/run`` was
started there with an empty ``HOME`` on a replacement machine running
Debian 13.6. It installed its packages (``tcl`` among them, for the ECO
script's tests) and ran the test command on eight threads at a lower
priority beside run R12, which held twelve threads for its release build.
The test command ended with ``18 passed, 0 failed in 822 s``, and the
whole run, package steps included, took 13 min 46 s (826 s). The steps
are listed below.

.. table:: Table 1. Steps of the test command

   ========================  =========
   Step                      Time, s
   ========================  =========
   ``cells``                 6
   ``test-cells``            6
   ``test-compliance``       7
   ``test-eco-check``        11
   ``test-model``            1
   ``reset-sim``             1
   ``test-reset-sim``        1
   ``bench``                 154
   ``eco-bench``             174
   ``test-eco-markers``      0
   ``test-eco-stops``        65
   ``place-global``          765
   ``compliance``            17
   ``test-floorplan-check``  28
   ``test-scan-sim``         42
   ``check-floorplan``       26
   ``scan-sim``              44
   ``early``                 51
   ========================  =========

The function group (from ``test-cells`` to ``test-eco-stops``) ran beside
``place-global`` and ended well before it. The tests of the ECO script's
three further stops, added after 34a53ff, were not part of this run. They
took about 1.5 minutes on two threads on their own, inside the function
group's slack.
