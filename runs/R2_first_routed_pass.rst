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
below. The first run was stopped with the session after 50 % of iteration
3. The second (R2b, started from the same global-route database with the
same thread count) repeated the first two iterations exactly, and was
killed by the kernel's out-of-memory handler 36 minutes into iteration 1,
at 32.4 GB, when a router experiment beside it (run X1's successor, on
three threads) had grown to 20 GB. No route has since run beside another.

.. table:: Table 1. Detailed route iterations, twelve threads

   =========  ==========  ===========
   Iteration  Minutes     Violations
   =========  ==========  ===========
   0          34          23,911
   1          53          5,864
   2          43          5,681
   3          over 25     4,437 at 50 %
   =========  ==========  ===========

The third run (R2c) bounded the router at iteration 2
(``DROUTE_END_ITER=2``, commit 82eaf33) and wrote ``6_2_routed.odb`` with
the 5,681 violations that were left, so that the rest of the block could be
judged by a whole sign-off run. The ECO stage ran with ``ECO_REPAIR=0``
(fill only) in ``build/flow2a``, and the GDS was streamed from its DEF.

4 Violations left by the router
===============================

The router's report (``reports/route_drc.rpt``) lists the 5,681 markers
below. Shorts and spacing on M3 make half of them, and 1,601 of the 1,654
M3 shorts are between a signal wire and VDD or VSS::

    1654 Short            M3        923 Metal Spacing    M3
     701 EolKeepOut       M4        591 EolKeepOut       M2
     247 EolKeepOut       M3        162 Metal Spacing    M1
     155 Recheck          M2        152 SpacingEndOfLine M2

Each supply short is an 18 by 34 nm overlap of a vertical M3 signal wire
with the M3 landing of a rail via stack (``VIA23_1_4_78_78``, an M3 bar of
252 by 28 nm across seven M3 tracks). The markers lie mostly in the band
from y = 55 to 90 um, the crossbar spine between the two bank rows, with a
smaller band at y = 130 to 150 um along the north edge::

    y (um)   55   60   65   70   75   80   85   90
    shorts   80  192  238  252  198  124   52   23

Global routing had left no overflow there, because it counts the stack
landings as a small loss of M3 capacity. In the spine every vertical M3
wire must cross a rail every 0.27 um, and the seven tracks under each of
the strap columns, one every 2.7 um, are closed at every other rail. With
the spine's demand, the router runs wires over the landings rather than
around them, and later iterations do not clear them.

5 Fixes for the next pass
=========================

The following changes are to be judged at global route and in the first
detailed iteration, ahead of the next whole pass:

- Fewer rail stacks, over the spine at least. R2c left 1.71 % of drop, and
  run X2 read 2.65 % with half the stacks over the whole core, against the
  3 % limit.
- Global-route adjustments of 0.65 on M2, 0.5 on M3, 0.3 on M4 and 0.15
  above. Judged at global route on the C2 database, they moved demand off
  M2 (-35 %) and M3 (-19 %) onto M5 to M7 without overflow, and the first
  detailed iteration reached 10 % about 20 % sooner. Setup on global-route
  parasitics read -333.8 ps before repair, against -164.7 ps with the
  present adjustments, so the repair after global routing must be watched.
- A region adjustment of M3 over the spine, so that global routing sees
  the closed tracks.

6 Whole sign-off run
====================

``signoff run signoff/haast_lsu.toml -D flow=build/flow2a --record`` ran
on twelve threads for 31 minutes. Its first attempt noted that no wire had
a patch: the ECO stage had extracted parasitics in the session that wrote
``6_final.odb``, which drops the router's patches, and 20,125 M2 minimum
areas and 24,028 V1 enclosures were reported on that account, and the GDS
lost two short M2 supply segments. Commit
1d735b9 moved the extraction into a session of its own, the ECO stage and
the GDS were made again, and the run was repeated. Its figures are below.

.. table:: Table 2. Sign-off of R2c, commit 1d735b9

   ===========  ======  =======================================================
   Check        Result  Figure
   ===========  ======  =======================================================
   slack        fail    setup -53.4 ps at SS (428 endpoints, -6.36 ns), hold
                        -24.4 ps at FF (105 endpoints), -9.3 ps at SS (2),
                        two west outputs -8.6 ps against their budget
   clocks       fail    port register 66.5 ps from the mean (58.8 allowed),
                        clock-pin slew 97 ps at TT on 2 pins (60 allowed)
   electrical   fail    167 pins over the 320 ps slew limit at SS (worst
                        405 ps), 1 pin at 23.3 fF against 23.04
   routing      fail    5,355 rule violations (1,647 M3 shorts,
                        897 M3 spacing) and 1,474 shorts between nets
   drc          fail    233 markers in 12 rules on 80 of the 400
                        windows (M4 spacing 136, V4 27, M5 20)
   lvs          fail    174 shorts, VDD to VSS among them, through the
                        router's M3 shorts
   ir           pass    VDD 1.43 %, VSS 1.71 % (10.8 mV), limit 3 %
   power        pass    132.1 mW on the workload, 114.5 mW of it in macros
   ===========  ======  =======================================================

The remaining checks pass: lock, size, structure, placement, design, bench,
crossings, coverage, equiv, rtl, gatesim, grid, macros, parasitics,
corners, mutants, constrained, exceptions, sdc and goals. The verdict is
SIGNOFF FAIL.

The worst setup path runs inside unit 1, from ``operand_a[14]`` through the
address adder to the split-access register ``second_dw[40]``. The worst
hold paths at FF run from the fill beat registers ``u_fill.bank_data[*]``
to the write-data pins of data bank ``u_bank_w2_c0``, which the typical-only
SRAM view times with an estimate. Excerpts of both are in
``runs/reports/``.

7 Not checked
=============

The ECO stage's repair was not run on R2c, because its detailed route
would have had to clear the router's markers too. The timing figures are
therefore those of the router's database.
