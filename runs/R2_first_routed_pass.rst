.. ----------------------------------------------------------------------
.. R2_first_routed_pass.rst  Global and detailed route of the first pass
.. ----------------------------------------------------------------------

==============================================
R2 Global and detailed route of the first pass
==============================================

1 Run
=====

The clock-tree database of run C2 was routed by ``make global-route`` and
``make route`` with ``FLOW_DIR=build/flow2``, on eight threads for global
routing and twelve for detailed routing, with the routing stage of commit
3f765d3. Nothing else ran beside detailed routing.

2 Global route and repair (G2)
==============================

Global routing ended without overflow, at 31.9 % of the derated M2 to M7
resources (M2 46 %, M7 7 %). On global-route parasitics setup read -164.7
ps and hold at FF -24.4 ps, against 0.0 and +9.0 ps on placement
parasitics after the tree. Repair then went as follows::

    repair_design   Inserted 63 buffers in 36 nets, resized 5
    repair_timing   436 failing endpoints, final WNS +0.003 ps
                    (322 Vt swaps, 174 upsizes, 52 buffers)
    repair_timing   323 hold endpoints, 359 hold buffers, final +10.0 ps

After detailed placement and the incremental route of the changed nets the
stage reported::

    wns max -47.044
    tns max -666.892
    worst slack min -20.484

The worst setup path runs from pipe 1's probe register
(``gen_pipe[1].u_pipe.probe_dw[27]``) to the pending flags of the units,
the cycle-3 hit-or-miss decision. The legalization and rerouting after the
hold buffers undid part of the repair, and the stage has no second round.

3 Detailed route
================

Pin access took about 5 minutes. The iterations of the router are listed
below.

.. table:: Table 1. Detailed route iterations, twelve threads

   =========  ==========  ===========
   Iteration  Minutes     Violations
   =========  ==========  ===========
   0          34          23,911
   1          53          5,864
   2          43          5,681
   =========  ==========  ===========

The first iteration left mostly end-of-line keep-outs and shorts on M2 and
M3 and spacing on M3 and M6, much as in run R1. The third iteration had
started when this record was written, and the route had not ended.

4 Not checked
=============

Slack on extracted parasitics, DRC, LVS, antennas, power and IR drop wait
for the end of the route. The peak memory of detailed routing was 31.9 GB.
