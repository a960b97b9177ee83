.. ----------------------------------------------------------------------
.. P11_ci_dry_run.rst  Test command from fresh clones on Debian 13
.. ----------------------------------------------------------------------

=====================================================
P11 and P12 Test command from fresh clones, Debian 13
=====================================================

1 P11
=====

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

2 P12
=====

Commit 19e68e7, which adds the tests of eight more stops of the ECO
script, was run in the same way with nothing else on the machine apart
from a two-thread run of those tests in its first three minutes. It ended
with ``18 passed, 0 failed in 1202 s``, and the whole run took 20 min 8 s,
8 s over the 20 minutes that CI aims at. The steps are compared below.

.. table:: Table 2. Step times of P11 and P12

   ========================  ==========  ==========
   Step                      P11, s      P12, s
   ========================  ==========  ==========
   ``bench``                 154         188
   ``eco-bench``             174         223
   ``test-eco-stops``        65          140
   ``place-global``          765         1,127
   ``early``                 51          67
   Test command              822         1,202
   ========================  ==========  ==========

``test-eco-stops`` has more cases in P12. The other steps ran the same
work: the global placement wrote the same database as in P11, byte for
byte, after the same 337 iterations. Every step was 20 to 50 % slower, the
single-threaded ones too, so the machine itself ran slower in that hour.
The cause was not found. CI time on this machine thus ranges from 13.7 to
20.1 minutes for the same work.
