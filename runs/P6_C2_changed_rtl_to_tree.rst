.. ----------------------------------------------------------------------
.. P6_C2_changed_rtl_to_tree.rst  Placement and clock tree of the new enables
.. ----------------------------------------------------------------------

=====================================================
P6 and C2 Placement and clock tree of the new enables
=====================================================

1 Run
=====

The RTL of commit 72d020c, in which the immediate and fill beat registers
no longer load on the late valid inputs, was synthesized and placed by
``make place FLOW_DIR=build/flow2 THREADS=6`` with the placement of commit
563a146, which gives the gate clock pins -120 ps of latency. The clock tree
and its repair followed with ``make cts`` of the same commit on six
threads. The scan chains are those of placement (the restitch step came
later, in commit 58cb150). The committed stitch step, run again on this
global placement, writes a chains file identical to the one used.

A mistaken ``make cts`` started placement again for a minute before it was
stopped, and wrote over the logs of the scan swap and global placement, so
those two logs are lost. The databases were not touched.

2 Results
=========

Placement met setup at SS with ideal clocks. The repair after the tree met
setup again, and hold after 575 buffers. The main figures are listed in
Table 1, with run C1 on the earlier RTL for comparison.

.. table:: Table 1. Placement and clock tree, SS setup and FF hold

   =====================================  ============  ============
   Figure                                 C1            P6 and C2
   =====================================  ============  ============
   Placed WNS, TNS (ideal clocks)         0.0, 0.0      0.0, 0.0
   Placed area, um2                       19,906        19,942
   Setup WNS after the tree, ps           -125.6        -147.4
   Failing setup endpoints, tree          813           648
   Hold WNS at FF after the tree, ps      -80.7         -81.6
   Failing hold endpoints, repair start   4,642         4,709
   Setup WNS after repair, ps             +0.007        0.000
   Hold WNS at FF after repair, ps        +15.0         +9.0
   Hold buffers                           368           575
   Area after repair, um2                 \-            20,731
   =====================================  ============  ============

The worst setup endpoint after the tree moved from the fill beat gate to
the issue register ``u_issue.named``, and the gating checks no longer lead
the list. Over both corners ``report_clock_latency`` gave 182 to 484 ps,
the latest pin being a tag macro. The sign-off checks gatesim, size, equiv, rtl, structure and crossings
pass on this database (``signoff run --only``, 22 of 22 gate simulations).

3 Not checked
=============

Timing rests on placement parasitics. Hold repair again took about 35
minutes, most of it on scan inputs.
