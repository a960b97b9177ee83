.. ----------------------------------------------------------------------
.. R7_closure_pass.rst  Address-error RTL change and unbounded router
.. ----------------------------------------------------------------------

==============================================
R7 Address-error change with the whole router
==============================================

1 Run
=====

``make signoff THREADS=8`` ran on a copy of the working tree of commit
fe27053 with the changes that commits f134041 to 3f6168e then landed: the
fixed outline, the address error acted on from a register in cycle 2, the
router without its iteration bound, and the SRAM hold margin at the clock
tree and global-route repair. Its first global route stopped in the first
repair round with GRT-0228 (an edge usage wrapped to 65535), with the
repair inside the incremental session. The stage was run again with each
session holding only the legalisation (commit 3f6168e), and the flow then
went on to GDS (``make gds``, 44 minutes from the global route). Sign-off
ran on the result with the pending rows of run R6 still listed, so the
checks that passed under those rows report them as stale.

2 Results
=========

The router's marker count fell to 2 by its seventh pass and stayed there
for the 41 passes that followed; the whole schedule took 35 minutes on
eight threads. The two markers are M4 spacing at the lowest pin of each
upper tag macro (``rd_out[0]`` of ``u_tag_p0_h0`` and ``u_tag_p1_h0``),
48 nm above the M4 edge of the abutted lower half::

    violation type: Metal Spacing
        srcs: inst:u_tag_p1_h1.u_macro net:gen_pipe\[1\].u_pipe.tag_field\[0\]
        bbox = (37.4220, 34.5600) - (37.4460, 34.6080) on Layer M4

.. table:: Table 1. Runs R6 and R7

   ============================  ======================  ======================
   Item                          R6                      R7
   ============================  ======================  ======================
   Synthesized cells             50,659                  50,101
   Global-route estimate, setup  -2.4 ps                 -7.8 ps
   Router markers, last pass     1,617 (pass 2)          2 (pass 47)
   Routed setup (ECO stage)      -41.5 ps                -113.0 ps
   Vt swaps, setup and hold      185 and 131             226 and 114
   Setup at SS (sign-off)        -33.4 ps, 15 endpoints  -0.2 ps, 1 endpoint
   Hold at FF (sign-off)         -0.9 ps                 +4.3 ps
   Slew at SS over 320 ps        none                    14 pins, worst 336 ps
   Port-register skew, clk, SS   40.6 ps                 89.9 ps (58.8 allowed)
   Routing markers (sign-off)    1,767                   2
   DRC, LVS                      104 markers, 35 shorts  clean, clean
   Cell area                     7,708.4 um2             7,735.9 um2
   Static IR drop, VDD           2.65 %                  2.65 %
   Power on the workload at SS   132.2 mW                132.3 mW
   ============================  ======================  ======================

The verdict was SIGNOFF FAIL: 21 checks passed, routing was open on its
stale row with the two markers, and drc, lvs, slack, clocks, electrical
and record failed. DRC and LVS failed only on their stale rows. The setup
miss of 0.2 ps is from ``gen_unit[0].u_unit.low_columns[3]`` to
``u_l0.store_match[12]``; R6's path through the address check is gone.

3 Diagnosis
===========

The global-route estimate read -7.8 ps and extraction -113.0 ps, all on
SRAM write-data paths. Run G7 traced the 105 ps: the pin uncertainty set
for SRAM hold replaced the 35 ps setup uncertainty at the SRAM clock pins,
so repair worked to a 35 ps easier target on those paths, and the platform
puts M4, M6 and M7 capacitance up to 22 % under extraction. The Vt swaps
of the ECO stage then took back 112.8 ps, with 14 of the long crossbar nets
left over the slew limit: synthesized BUFx2 drivers with about 37 fF of
wire each, which the low estimate had kept under the repair's 300 ps.

The skew miss is ``u_align.wp1_valid_reg`` on the east edge. Its leaf is
fed by ``clknet_4_11__leaf_clk_regs``, which drives five leaves at the
east edge 90 um from its buffer and, after the tree, the clock buffers of
the four SRAMs of column 3. That net carries 255 um of wire and 62.5 fF,
and its leaf stage takes 152 ps at SS against about 35 ps elsewhere.

4 Changes
=========

Commit 5b9cda4 keeps the 35 ps setup uncertainty at the SRAM pins, reads
the fitted layer values at global route and repairs setup there to a 40
ps margin, and stands the two tag halves of each pipe 2.16 um apart. The
skew of the SRAM clock feed was not changed before run R8.
