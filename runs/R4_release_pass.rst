.. ----------------------------------------------------------------------
.. R4_release_pass.rst  Clean-checkout make signoff with the two-session ECO
.. ----------------------------------------------------------------------

=======================================================
R4 Clean-checkout make signoff with the two-session ECO
=======================================================

1 Run
=====

``make signoff THREADS=12`` ran in a fresh clone of commit dbb490a with an
empty build folder, on a replacement machine of the same kind (15 cores,
48 GB). The flow stages up to the routed database read the same scripts as
run R3, and gave the same figures at every stage, down to the router's
marker counts. Their times are listed below.

.. table:: Table 1. Stages of run R4, twelve threads

   ==========================  ==========  ===========================================
   Stage                       Minutes     Result
   ==========================  ==========  ===========================================
   Synthesis                   1           50,659 cells
   Floorplan and power grid    1           grid connected
   Placement and repair        14          19,942 um2, 56 %, setup met on placement
   Clock tree and repair       8           setup met, hold +10.6 ps, 20,450 um2
   Global route and repair     7           no overflow, setup -32.9 ps, hold +2.7 ps
   Detailed route              36          18,865, 3,805 and 3,225 markers
   ECO stage                   7           stopped, see section 2; 7 min in the rerun
   GDS, views                  3           pass
   ``signoff run``             14          SIGNOFF FAIL, see section 3
   Own checks                  1           pass
   ==========================  ==========  ===========================================

2 ECO stage
===========

The swap session chose 290 Vt swaps, as in R3, and the final session
stopped on its first line::

    Error: eco.tcl, 316 invalid command name "NULL"

The swap list held each instance name as OpenDB gives it, with escaped
brackets (``gen_pipe\[1\]...``), and the final session read each line back
as a Tcl list, which drops the escapes, so ``findInst`` found nothing.
Commit 3899ebb writes each line as a Tcl list. It also reads the routed
SPEF again after every round of swaps, because a change of master drops
the timer's parasitics of the cell's nets although the wires stay. A test
on a copy of the routed database showed the effect: a swapped cell's input
net read 1.45 fF instead of 9.34 fF until the parasitics were read again.

The build folder was kept, the clone was moved to 3899ebb, and
``make signoff THREADS=12`` was started again. Only the ECO stage and what
follows it ran. The stage's own figures, on the router's extracted
parasitics, are listed below.

.. table:: Table 2. ECO stage of run R4

   ===================  ===================  ===================
   Item                 Routed               After 290 Vt swaps
   ===================  ===================  ===================
   Setup WNS at SS      -62.8 ps             -16.5 ps
   Setup TNS at SS      -2.42 ns             -0.10 ns
   Hold WNS at FF       +0.003 ps            +0.003 ps
   Nets that lost wire  \-                   0
   ===================  ===================  ===================

3 Sign-off verdict
==================

The verdict was SIGNOFF FAIL: 22 checks pass, slack, clocks, electrical
and record fail, and routing, drc and lvs stay open under their pending
rows. No net is open, and the parasitics check passes. The figures are
listed below.

.. table:: Table 3. Sign-off figures of run R4

   ============================  =============================================
   Item                          R4
   ============================  =============================================
   Setup at SS                   -16.5 ps, 9 endpoints, -0.104 ns in all
   West output budget at SS      -5.0 ps at rp2_reg[1]
   Hold at FF                    -6.2 ps, 66 endpoints, -0.144 ns in all,
                                 input-port paths (rp2_data[62])
   Hold at SS, TT                met
   Clock-pin slew at TT          70.1 ps at 1 of 5,121 pins (60 allowed)
   Port-register skew            45.1 ps, within the limit
   Slew at SS                    58 pins over 320 ps, worst 383.5 ps
   Capacitance                   within the limits
   Static IR drop                VDD 2.65 %, VSS 2.49 % (limit 3 %)
   Power on the workload at SS   131.9 mW, 114.5 mW of it the macros'
                                 (estimate)
   Routing                       746 shorts, 3,002 rule violations
                                 (755 M3 shorts)
   DRC                           149 markers in 10 rules
   LVS shorts                    131
   ============================  =============================================

The record check fails because ``runs/signoff.csv`` still holds R2c's
figures (cell area 7,935 um2 and setup -53.4 ps against 7,636.5 um2 and
-16.5 ps here).

The own checks passed on the final database: scan shift through all 9
chains and 5,121 flip-flops, the four-state reset simulation, the
compliance report (no instance outside the list; LVT 88.8 %, RVT 7.9 %,
SLVT 3.3 % of 59,369 logic cells) and the floorplan and scan check.

The hold miss of -55.5 ps at FF on the banks' write data in run R3 does
not appear here: with every net routed, the write-data paths meet hold,
and the worst misses are a few picoseconds on input-port paths that the
flow read at +0.003 ps. R3's figure came from the 813 nets that had lost
their wires.

4 Decisions
===========

The record led to four changes, judged before run R5:

- A clock buffer for each SRAM at the leaf level (commit 4992f35), for the
  clock-pin slew on the leaf that also drove two bank clock pins.
- Raised global-route adjustments on M2 to M4 (commit fbc8c6a), for the
  M3 shorts, which stay the largest group of router markers (run G5).
- Slew and load margins in the repair after global routing, for the 58
  slew misses.
- Hold rounds with slower flavours in the ECO stage, aiming at 10 ps
  (commit 88120bc), for the 66 hold misses on input-port paths.

5 Not checked
=============

The hand-off views were written but not read back by another tool. The
ECO stage's hold rounds did not run here, since the stage found no hold
miss under its target of that commit (0 ps).
