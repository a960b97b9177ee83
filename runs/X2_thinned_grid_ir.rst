.. ----------------------------------------------------------------------
.. X2_thinned_grid_ir.rst  IR drop with half the rail stacks
.. ----------------------------------------------------------------------

=====================================
X2 IR drop with half the rail stacks
=====================================

1 Run
=====

Run R2c left 1.71 % of static drop against the 3 % limit, and run X1 showed
that the rail via stacks take about 40 % of the router's time. To find what
half the stacks would cost, the supply grid of R2c's final database was
replaced by that of ``flow/pdn.tcl`` with the M7 straps of each net every
10.8 um instead of 5.4 um (``runs/scripts/X2_thinned_grid_ir.tcl``), and
``signoff run --only power,ir`` judged it with the same workload and feed
points.

2 Results
=========

The drop of each rail is given below, at SS with the workload's power
(132.1 mW, of which 114.5 mW is the macros' stated power, so both figures
are estimates).

.. table:: Table 1. Static drop against M7 strap pitch

   ==========================  ===========  ===========
   M7 straps of each net       VDD          VSS
   ==========================  ===========  ===========
   every 5.4 um (R2c)          1.43 %       1.71 %
   every 10.8 um (X2)          2.65 %       2.49 %
   ==========================  ===========  ===========

3 Conclusion
============

Half the stacks pass the 3 % limit with about 0.35 points to spare, so the
drop is set mainly by the stacks from the rails. The next pass can take the
thinner grid, or keep the full grid and thin it over the crossbar spine
alone, where the router's shorts lie.
