.. ----------------------------------------------------------------------
.. C1_first_clock_tree.rst  First clock tree and repair at SS and FF
.. ----------------------------------------------------------------------

===========================================
C1 First clock tree and repair at SS and FF
===========================================

1 Run
=====

The placed database of run P5 (commit 3b96914 with the power grid of commit
6c31c95, 54,380 placed cells) was given a clock tree by ``flow/cts.tcl``
(``CTS_STEP=tree``, then ``CTS_STEP=repair``, eight threads). The tree uses
BUFx12 in LVT with a BUFx24 root, clock wires estimated on M5, and the 20
SRAM clock pins taken off the clock before the tree and joined to the
nearest register leaf after it.

2 Tree
======

A first attempt joined each SRAM to the nearest tree net of any level and
put 12 of them on nets two levels above the leaves, 145 ps ahead of the
registers. The leaf search now passes through tree buffers only and takes a
net that drives flip-flops, which put every SRAM within 6 to 51 um of its
leaf buffer. Clock arrivals at SS, read pin by pin after the tree, are given
in Table 1.

.. table:: Table 1. Clock arrival at SS after the tree (ps)

   ==============================  =======  =======  =======  =======
   Pins                            Minimum  Median   90 %     Maximum
   ==============================  =======  =======  =======  =======
   clk registers (5,059)           375      412      433      475
   Clock gate inputs (44)          244      300      \-       325
   pclk registers (62)             107      \-       \-       112
   ==============================  =======  =======  =======  =======

3 Gating checks
===============

The tree clocks each of the 44 gates a level or two above the registers
behind it, 90 to 160 ps earlier. Placement had timed the enables with ideal
clocks, so after the tree the gating checks from late inputs failed
first::

    Startpoint: fill_valid (input port clocked by clk)
    Endpoint: u_fill.u_fill_data_gate.u_icg
    ...
      8.9 1394.0 ^ u_fill.u_fill_data_gate.u_icg/CLK (ICGx1_ASAP7_75t_L)
    -67.7 1291.3   library setup time
         -125.6   slack (VIOLATED)

    Startpoint: iss_valid (input port clocked by clk)
    Endpoint: gen_unit[3].u_unit.u_operand_b_gate.u_icg
         -119.1   slack (VIOLATED)

Before repair the setup WNS was -125.6 ps over 813 endpoints and the hold
WNS at FF -80.7 ps. Setup repair met every endpoint (WNS +0.007 ps) with
261 Vt swaps, 131 upsizes and 42 buffers, so the gating checks were within
reach of the sizer this time. Two changes still followed, because each
gate enable that a late input reaches starts about 120 ps behind its
registers:

- The operand B gate of each unit and the fill beat gate no longer take
  ``iss_valid`` and ``fill_valid``. An idle unit loads the immediate in
  every cycle, and the beat register loads whenever ``fill_ready`` is high
  (commit 72d020c). The bench passes all runs.
- Placement gives the gate clock pins a latency of -120 ps, so that the
  enables are placed and repaired against the tree that follows.

4 Hold
======

Hold repair ran at SS and FF together with ``scan_en`` free, so that shift
paths were repaired too. It started from 4,642 failing endpoints (worst
-78.6 ps, on a scan input) and took about 40 minutes, most of it in full
timing updates after each inserted buffer. The endpoint kinds before repair
are listed in Table 2.

.. table:: Table 2. Hold misses at FF before repair, func mode

   ==============================  =========  ==========
   Endpoint                        Count      Worst, ps
   ==============================  =========  ==========
   Scan inputs (SI)                952        -64.6
   Flip-flop data inputs (D)       845        -52.9
   SRAM inputs                     767        -70.6
   ==============================  =========  ==========

The SRAM misses come from the kit's 50 ps hold time at the macro pins
against registers clocked 80 ps earlier, such as the fill beat register,
which sits behind its gate. The scan misses come from chain neighbours on
different leaves and on both sides of gates. The second repair round ended
with hold met (+15.0 ps) after 368 hold buffers in all.

The stage then stopped at a report command that this OpenROAD does not
accept (``report_wns -corner``), before writing its database, so the
repaired database was lost. The reports now use ``report_checks`` over both
corners, and every stage writes its database before its reports.

5 Not checked
=============

Timing here rests on placement parasitics and the typical-only SRAM
Liberty. Shift mode was repaired but not reported separately.
