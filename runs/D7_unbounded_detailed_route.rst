.. ----------------------------------------------------------------------
.. D7_unbounded_detailed_route.rst  R6 global route, router unbounded
.. ----------------------------------------------------------------------

===============================================
D7 Detailed route of R6 with its whole schedule
===============================================

1 Run
=====

Run R6 bounded the detailed router at its third iteration
(``DROUTE_END_ITER`` = 2) and left 1,617 markers, so routing could not
converge by construction. D7 routed R6's own global-route database
(``6_1_global.odb`` and ``route.guide`` of the R6 build at commit 4c0b593)
again with ``-droute_end_iter 64``, the router's own schedule, on eight
threads and in a folder of its own. Nothing else changed. The database and
its log were kept in the build cache and were lost when the machine was
replaced, so the figures below are those read from the log during the run.

2 Results
=========

The marker count of each iteration is given below. The count falls steeply
until the sixth iteration and then stays at two through iteration 63,
which is the plateau.

.. table:: Table 1. Router markers by iteration, D7

   =========  =======
   Iteration  Markers
   =========  =======
   0          15,043
   1          2,158
   2          1,617
   3          32
   4          5
   5          5
   6 to 63    2
   =========  =======

The whole route took 23 min 37 s on eight threads and at most 13.9 GB,
against 11 minutes on twelve threads for R6's three iterations. Most of
R6's markers, M3 shorts and spacing against the rail via stacks in the
crossbar spine (y 50 to 90 um) and the north band (y 130 to 150 um), were
cleared by iterations 3 to 5, so they came from the bound and not from the
density of those bands.

The two markers that remain are M4 metal spacing at the tag macros' pins,
one on each pipe: ``u_tag_p1_h1.u_macro`` with the net of
``gen_pipe[1].u_pipe.tag_field[0]`` at (37.42, 34.56) and
``u_tag_p0_h1.u_macro`` with ``gen_pipe[0].u_pipe.tag_field[0]`` at
(37.42, 110.16). They are the same pin of the same macro in both pipes,
so they point at the access to that pin rather than at congestion.

3 Changes
=========

The bound is removed from the flow (``flow/route.tcl``, ``flow/eco.tcl``
and ``flow/pnr.mk``), so the router runs its whole schedule and stops
earlier only at zero markers. ``scripts/route_iterations.sh`` writes the
marker count of every iteration to ``reports/route_iterations.txt`` of
the flow folder, and fails on a log in which an iteration did not finish.

D7 was not judged by ``signoff run``, because its database was not carried
through the ECO stage. Timing, DRC and LVS of an unbounded route are those
of the next whole run.
