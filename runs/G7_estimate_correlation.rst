.. ----------------------------------------------------------------------
.. G7_estimate_correlation.rst  Global-route estimate against extraction
.. ----------------------------------------------------------------------

================================================
G7 Global-route estimate against extraction
================================================

1 Run
=====

Run R6 read -2.4 ps of setup slack at SS on the global-route estimate and
-41.5 ps on the routed, extracted database. R6's databases were not at
hand, so the comparison was made on those of run R7 (``make signoff THREADS=8``
on commit fe27053 with the working-tree changes, among them the
global-route stage that repairs outside the incremental session).
Copies of R7's ``6_1_global.odb``, ``6_2_routed.odb`` and
``6_2_routed.spef`` (the SPEF of ``flow/extract.tcl``) were read. R7's
router ended with 2 markers after its whole schedule.

``runs/scripts/G7_correlation_dump.tcl`` ran once on each database, at
SS alone with ``sdc/func.sdc`` and ``scan_en`` at 0. The routed side read
the SPEF and took the worst 100 setup endpoints. The global side ran
``estimate_parasitics -global_routing`` and timed exactly the same pins
with the same edges. ``runs/scripts/G7_correlation_join.py`` joined the
two dumps by arc and by net, and fitted capacitance and resistance per
layer over every net of the block. Each side took under three minutes on
two threads.

2 Results
=========

The block figures of both views are given below, with a third view that
reads the global route with the corrected layer values of section 3.

.. table:: Table 1. Setup at SS, R7 databases

   ===================================  ===========  ===========  ============
   Item                                 Estimate     Corrected    Extracted
   ===================================  ===========  ===========  ============
   Block WNS                            -42.8 ps     -55.5 ps     -113.0 ps
   Block TNS                            -3.29 ns     -8.01 ns     -25.43 ns
   Loss on the 100 paths, mean          57.7 ps      42.6 ps      \-
   Loss on the 100 paths, median        55.9 ps      40.8 ps      \-
   Loss on the 100 paths, 90 %          76.6 ps      57.3 ps      \-
   Loss on the 100 paths, range         33 to 91 ps  23 to 71 ps  \-
   Path net capacitance                 2,820 fF     2,997 fF     3,159 fF
   Path net resistance                  416 kohm     408 kohm     406 kohm
   Path net length                      17,249 um    17,249 um    16,015 um
   ===================================  ===========  ===========  ============

The extracted figures match the ECO stage's own line::

    routed, func             setup WNS   -113.0 ps  TNS  -25429.1 ps  hold WNS      0.8 ps

All 100 endpoints are write-data pins of the data banks (``wd_in``), 85
of them launched from ``gen_unit[3]`` and 15 from ``gen_unit[1]``, through
21 to 24 cells. The ten worst are listed below. The loss is the estimate's
slack less the extracted one, and it is split into the launch clock, the
cell arcs (clock to output included) and the net arcs. The capture clock
moved by less than 1 ps.

.. table:: Table 2. Worst endpoints, slack in ps

   ===================================  ========  =========  =========  =====  ======  =====  =====
   Endpoint                             Estimate  Corrected  Extracted  Loss   Launch  Cells  Nets
   ===================================  ========  =========  =========  =====  ======  =====  =====
   ``u_bank_w2_c1.u_macro/wd_in[16]``   -22.2     -41.8      -113.0     90.7   7.7     43.8   40.1
   ``u_bank_w3_c0.u_macro/wd_in[34]``   -12.5     -35.9      -93.0      80.5   7.7     36.1   39.1
   ``u_bank_w3_c0.u_macro/wd_in[18]``   -14.4     -37.9      -90.6      76.2   7.7     39.5   31.2
   ``u_bank_w3_c1.u_macro/wd_in[34]``   -12.9     -35.6      -89.5      76.6   7.7     31.6   37.0
   ``u_bank_w2_c2.u_macro/wd_in[16]``   -6.3      -32.4      -88.1      81.8   7.7     37.2   33.6
   ``u_bank_w3_c2.u_macro/wd_in[34]``   -15.8     -36.5      -87.8      72.0   7.7     30.7   30.6
   ``u_bank_w3_c1.u_macro/wd_in[18]``   -17.9     -36.2      -85.0      67.1   7.7     30.0   29.2
   ``u_bank_w3_c1.u_macro/wd_in[40]``   -16.7     -40.8      -84.7      68.1   7.7     29.4   30.8
   ``u_bank_w3_c1.u_macro/wd_in[38]``   -31.8     -43.0      -83.5      51.7   7.7     18.3   25.5
   ``u_bank_w3_c0.u_macro/wd_in[8]``    -37.4     -48.7      -83.2      45.8   7.7     17.8   22.6
   ===================================  ========  =========  =========  =====  ======  =====  =====

Over the 100 paths, wire delay makes up 29.0 ps of the mean loss, cell
delay 19.7 ps and the launch clock 8.1 ps. A least-squares fit over the
2,164 cell arcs puts the cell part on slower input slews and larger loads
in roughly equal shares, so it follows from the same wires. Of the wire
part, 21.4 ps comes from nets routed mainly on M6, 4.7 ps from M4 and
3.4 ps from M5. The worst path shows the pattern. Its 163 um net, 118 um
of it on M6, rose from 27.6 to 35.8 fF and from 3.06 to 3.60 kohm, its wire delay from
32.7 to 52.3 ps, and the slew at the next gate from 226 to 299 ps, which
added 22.7 ps to that gate.

3 Cause
=======

Detours are not the cause. Of the 292 path nets longer than 5 um, none
is routed more than 2 % longer than its global route, and the routed
length is 0.91 of the global-route length on average. Layer assignment is
not the cause either. Each layer's share of the path wires moved by one
point at most, and at the estimate's rates the routed layer mix would
have lowered the capacitance.

The cause is the capacitance per um. The path nets carry 12 % more
capacitance after extraction on 7 % less wire, 0.197 fF/um against
0.163. Resistance fell by 2 %. Split by net geometry and the block-wide
fits, the 339 fF rise is +519 fF from the layer rates, -213 fF from
shorter wires, -150 fF from the layer mix and +182 fF that the block-wide
rates miss, because the crossbar nets sit in denser wiring than the block
average. Nets that run mostly over the SRAM macros are no worse than the
others (1.17 against 1.23 times the estimate's capacitance per um).

Nets with at least 80 % of their length on one layer (over 10 um) give
the rates per layer below, in fF/um and kohm/um. The correction factor is
a fit of the extracted values on the global route's own lengths, over
nets from 20 um, so it also takes in the shorter routed wires and the
vias.

.. table:: Table 3. Rates per layer, estimate against extraction

   =====  ==========  ==========  ==========  ==========  ==========  ==========
   Layer  C estimate  C extract   C factor    R estimate  R extract   R factor
   =====  ==========  ==========  ==========  ==========  ==========  ==========
   M2     0.168       0.152       0.79        0.0521      0.0362      0.75
   M3     0.151       0.140       0.88        0.0407      0.0376      0.92
   M4     0.178       0.194       1.14        0.0291      0.0296      1.02
   M5     0.168       0.171       0.96        0.0237      0.0237      0.96
   M6     0.171       0.202       1.16        0.0173      0.0191      1.16
   M7     0.147       0.184       1.22        0.0162      0.0159      0.95
   =====  ==========  ==========  ==========  ==========  ==========  ==========

The global-route stage's own report read -7.8 ps, not -42.8 ps, on the
same database and parasitics. The difference is exactly 35 ps on the
SRAM endpoints, and the report's path has no clock uncertainty line.
``set_sram_hold_margin`` sets a pin uncertainty for hold alone at the 20
SRAM clock pins, and that replaces the clock's 35 ps setup uncertainty
there, so the stage repairs those paths against 35 ps less than sign-off.
The data arrival (1,517.438 ps) is the same in both reports, and calling
``set_sram_hold_margin`` in the fresh session turns -42.839 ps into
-7.839 ps. Run R6's route stage (commit 4c0b593) set no such pin
uncertainty, so this part is new in R7.

4 Fix
=====

The setup uncertainty must be set again at the SRAM clock pins whenever
their hold uncertainty is set, so that the global-route repair works
against the constraints' 35 ps.

The estimate should take the scaled layer values below after the
platform's ``setRC.tcl``. The file ``layer_rc.tcl`` of the join holds
them.

.. table:: Table 4. Layer values for the global-route estimate

   =====  ===============  ==============
   Layer  R, kohm/um       C, fF/um
   =====  ===============  ==============
   M2     0.0345           0.145
   M3     0.0333           0.135
   M4     0.0207           0.216
   M5     0.0186           0.165
   M6     0.0137           0.205
   M7     0.0118           0.180
   =====  ===============  ==============

With these values the worst 100 paths still lose 40.8 ps at the median
and 57.3 ps at the 90th percentile, because the crossbar nets keep about
5 % more capacitance than the corrected rates give. A setup margin of
40 ps in the global-route repair is justified on the corrected estimate
(56 ps on the platform's values), and the ECO stage's Vt swaps must
take the spread above it. The margin was not tried in a repair.

5 Not checked
=============

R6's own databases were not read, so R6's -2.4 to -41.5 ps gap and its
router markers (1,617 after three iterations) were not measured. The
corrected values rest on one database, where the worst 100 endpoints are
all SRAM write data. The per-layer rates of the routed wires depend on
their neighbours, and a fit on other paths may differ. The estimate's
``-spef_file`` output omits some node capacitances, so the join reads its
net totals, which match the timer. Hold and the FF corner were not
compared.
