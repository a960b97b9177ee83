.. ----------------------------------------------------------------------
.. runs.rst  Table of flow runs
.. ----------------------------------------------------------------------

==========
Flow runs
==========

Every run of the flow that decided something is listed below, failed ones
too. Timing is at the SS corner with ``sdc/func.sdc``: after placement with
ideal clocks and placement parasitics, after routing with extracted
parasitics. A dash means that the stage was not reached, so the figure does
not exist. The record of each run is in the file named in its first column.

.. table:: Table 1. Runs

   ===================================  =======  =============  =======  =======  ========  ========  ======  =========
   Run                                  Commit   Stage reached  WNS, ps  TNS, ns  Hold, ps  Overflow  DRC     Area, um2
   ===================================  =======  =============  =======  =======  ========  ========  ======  =========
   ``trial_synthesis.rst`` (S1)         6d35b5d  synthesis      -1.7     \-       \-        \-        \-      5,854
   ``P1_first_placement.rst`` (P1)      8fd2080  placement      -85.3    -20.3    \-        \-        \-      19,553
   P2 (in ``P3_placement...``)          fa519f0  global place.  stopped  \-       \-        \-        \-      \-
   ``P3_placement_after_...`` (P3)      622bbbd  placement      -9.1     -0.12    \-        \-        \-      19,904
   ``P4_ci_dry_run.rst`` (P4)           5d9cdce  placement      0.0      0.0      \-        \-        \-      19,906
   P5 (in ``C1_first_clock_tree.rst``)  6c31c95  placement      0.0      0.0      \-        \-        \-      19,906
   ``C1_first_clock_tree.rst`` (C1)     563a146  clock tree     +0.007   0.0      +15.0     \-        \-      lost
   ``R1_route_trial.rst`` (R1)          3f765d3  detail route   -178.1   -99.0    -81.0     0         23,874  20,125
   ``P6_C2_changed_rtl...`` (P6)        563a146  placement      0.0      0.0      \-        \-        \-      19,942
   ``P6_C2_changed_rtl...`` (C2)        563a146  clock tree     0.0      0.0      +9.0      \-        \-      20,731
   ``R2_first_routed_pass.rst`` (G2)    3f765d3  global route   -47.0    -0.67    -20.5     0         \-      20,781
   ``R2_first_routed_pass.rst`` (R2)    3f765d3  detail route   \-       \-       \-        0         5,681   \-
   ``X1_grid_and_router_time.rst``      3ef63b0  detail route   \-       \-       \-        \-        \-      \-
   ``R2_first_routed_pass.rst`` (R2b)   35d5614  detail route   \-       \-       \-        0         23,911  \-
   ``R2_first_routed_pass.rst`` (R2c)   1d735b9  sign-off       -53.4    -6.36    -24.4     0         5,681   20,781
   ``X2_thinned_grid_ir.rst``           4c7b39b  sign-off (ir)  \-       \-       \-        \-        \-      \-
   ``E1_eco_on_routed_database.rst``    f81efcb  ECO edits      +0.06    0.0      -6.3      \-        \-      \-
   ``E1_eco_on_routed_database.rst``    2238526  ECO Vt swaps   -32.2    -0.24    -24.4     \-        \-      20,781
   ``R3_release_pass.rst`` (R3)         3cad472  sign-off       -5.6     \-       -55.5     0         3,225   20,482
   ``R4_release_pass.rst`` (R4)         dbb490a  sign-off       -16.5    -0.104   -6.2      0         3,225   20,482
   C5 (in ``R4_release_pass.rst``)      4992f35  clock tree     -147.4   -24.8    -75.7     \-        \-      \-
   G5 (in ``R4_release_pass.rst``)      fbc8c6a  detail route   -44.6    -1.59    -2.9      0         15,092  20,529
   ``R5_route_changes.rst`` (R5)        88120bc  sign-off       -37.5    -0.309   -1.4      0         1,778   20,525
   G6 (in ``R5_route_changes.rst``)     665e16e  global route   -2.4     -0.005   +15.0     0         \-      20,554
   ``R6_second_repair_round.rst`` (R6)  4c0b593  sign-off       -33.4    -0.261   -0.9      0         1,617   20,554
   ``P7_ci_dry_run.rst`` (P7)           acffe2d  placement      0.0      0.0      \-        \-        \-      19,942
   ``D7_unbounded_detailed...`` (D7)    4c0b593  detail route   \-       \-       \-        0         2       \-
   ``R7_closure_pass.rst`` (R7)         fe27053  sign-off       -0.2     -0.0002  +4.3      0         2       20,582
   ``G7_estimate_correlation.rst``      fe27053  global route   -55.5    -8.01    \-        0         \-      20,582
   ``P8_ci_in_stages.rst`` (P8)         3672360  placement      \-       \-       \-        \-        \-      \-
   ``R8_release_run.rst`` (R8)          3672360  sign-off       +6.4     0.0      +10.1     0         0       20,611
   ``P9_ci_through_global...`` (P9)     28959a7  global place.  \-       \-       \-        \-        \-      \-
   ``P9_ci_through_global...`` (P10)    e41bb5b  global place.  \-       \-       \-        \-        \-      \-
   ``F1_functional_eco_first...`` (F1)  af4df4d  ECO route      -14.9    -0.073   +9.7      \-        0       \-
   F2 (in ``R9_release_1_1_run.rst``)   28ca70a  ECO route      stopped  \-       \-        \-        1       \-
   ``R9_release_1_1_run.rst`` (R9)      28ca70a  sign-off       +3.3     0.0      +8.2      0         0       20,606
   ``F3_eco_route_supply...`` (F3)      f328eed  ECO route      stopped  \-       \-        \-        8       \-
   ``F3_eco_route_supply...`` (F4)      74b706f  ECO route      stopped  \-       \-        \-        17      \-
   ``R10_R11_release_runs.rst`` (R10)   f328eed  sign-off       +3.3     0.0      +8.2      0         0       20,606
   ``R10_R11_release_runs.rst`` (R11)   af40591  ECO sign-off   +4.2     0.0      +9.65     0         0       \-
   ``P11_ci_dry_run.rst`` (P11)         34a53ff  global place.  \-       \-       \-        \-        \-      \-
   ``R13_record_run.rst`` (R13)         f7af795  sign-off       +6.4     0.0      +10.1     0         0       20,611
   ``Q1_clock_tree_repeat.rst`` (Q1)    f7af795  clock tree     \-       \-       \-        \-        \-      \-
   ``H1_grade_first_runs.rst`` (H1)     6967d35  global route   -409.1   -238.5   stopped   0         \-      \-
   ``H1_grade_first_runs.rst`` (H2)     7cde635  sign-off       -15.7    -0.016   +10.0     0         0       20,645
   ``H1_grade_first_runs.rst`` (H3)     7cde635  global route   -206.8   -52.9    \-        \-        \-      \-
   ``H1_grade_first_runs.rst`` (H4)     8c581b3  clock tree     \-       \-       \-        \-        \-      \-
   ``H1_grade_first_runs.rst`` (H5)     e7da153  clock tree     0.0      0.0      +15.0     \-        \-      \-
   ``P13_ci_grade_dry_run.rst`` (P13)   6967d35  global place.  \-       \-       \-        \-        \-      \-
   ``P13_ci_grade_dry_run.rst`` (P14)   afccf18  global place.  \-       \-       \-        \-        \-      \-
   ``R14_eco_on_r9_build.rst`` (R14)    f7af795  ECO sign-off   -2.2     -0.002   +9.1      0         0       \-
   ``P11_ci_dry_run.rst`` (P12)         19e68e7  global place.  \-       \-       \-        \-        \-      \-
   ``R12_release_1_1_run.rst`` (R12)    34a53ff  ECO sign-off   +4.2     0.0      +9.65     0         0       \-
   ``H6_balance_long_nets.rst`` (H6a)   3011c3a  clock tree     -136.8   -53.8    \-        \-        \-      \-
   ``H6_balance_long_nets.rst`` (H6b)   3011c3a  global route   -157.9   -24.3    \-        \-        \-      \-
   ``H6_balance_long_nets.rst`` (H7)    3011c3a  sign-off       -4.2     -0.004   +10.0     0         0       20,577
   ``H6_balance_long_nets.rst`` (H8)    3011c3a  ECO            -4.2     -0.004   +10.4     0         0       20,577
   ``R15_closing_step.rst`` (R15a)      5408ce9  ECO sign-off   +3.5     0.0      +9.1      0         0       \-
   ``R15_closing_step.rst`` (R15b)      5408ce9  ECO            +4.2     0.0      +9.4      0         0       \-
   ``R16_release_run.rst`` (R16)        8a40792  sign-off       +6.4     0.0      +10.1     0         0       20,611
   ``H9_repeat_and_shared...`` (H9)     036dec8  global route   0.0      0.0      +13.7     0         \-      \-
   ``H9_repeat_and_shared...`` (H10)    cb35a6c  clock tree     0.0      0.0      +27.2     \-        \-      \-
   ``H9_repeat_and_shared...`` (H11)    cb35a6c  ECO            -43.6    -0.044   +10.3     0         \-      \-
   ``H9_repeat_and_shared...`` (H12)    cb35a6c  ECO            -43.6    -0.044   +10.3     0         \-      \-
   ``H13_planned_skew.rst`` (H13)       3383a5b  sign-off       +2.5     0.0      +10.4     0         0       20,577
   ``H13_planned_skew.rst`` (H14)       3383a5b  sign-off       +2.0     0.0      +10.4     0         0       20,577
   ``H13_planned_skew.rst`` (H15)       3383a5b  ECO            +3.1     0.0      +10.4     0         \-      20,577
   ``R17_release_run.rst`` (R17)        c3eeb62  sign-off       +6.4     0.0      +10.1     0         0       20,611
   ``Q2_mirroring_session.rst`` (R18)   6f3676d  global route   -88.2    unread   stopped   \-        \-      \-
   ``Q2_mirroring_session.rst`` (Q2)    1171f87  global route   0.0      0.0      +14.8     0         \-      20,611
   ``R19_release_run.rst`` (R19)        1171f87  sign-off       +6.4     0.0      +10.1     0         0       20,611
   ``R20_release_1_3_run.rst`` (R20)    8fa40c8  sign-off       +6.4     0.0      +8.7      0         0       20,641
   ``R20_release_1_3_run.rst`` (R20b)   a6c1b50  ECO            +6.4     0.0      +8.2      0         \-      20,641
   ``R21_clock_leaf_stage.rst`` (R21)   a3aa2d0  sign-off       +6.4     0.0      +8.2      0         0       20,641
   ``R21_clock_leaf_stage.rst`` (R22)   eba0af5  sign-off       +6.4     0.0      +8.2      0         0       20,641
   ``R21_clock_leaf_stage.rst`` (V15)   fae0c7a  sign-off       +6.4     0.0      +10.1     0         0       20,611
   ``R23_release_1_4_run.rst`` (R23)    16086ee  sign-off       +3.2     0.0      +10.6     0         0       20,706
   ``R23_release_1_4_run.rst`` (R23b)   9b68aeb  sign-off       +3.2     0.0      +10.6     0         0       20,706
   ``R24_release_1_4_run.rst`` (R24)    76d40e4  sign-off       +3.2     0.0      +10.6     0         0       20,706
   ===================================  =======  =============  =======  =======  ========  ========  ======  =========

Notes on the table:

- S1 timing is of the synthesized netlist with no wire load, NUM_UNITS = 6.
- S1 area is standard cells alone. Later areas are those of
  ``report_design_area``: placed standard cells and the 12,680 um2 of
  macros together.
- Clock-tree rows give setup at SS and hold at FF on placement parasitics
  after the tree's repair. Global-route rows use global-route parasitics.
- R1 routed the C1 tree without repair and was stopped after the first
  detailed iteration; its timing is at global route and its DRC count is
  the router's after that iteration. C1 lost its database, so its area was
  not read.
- R2 was stopped with the session in its fourth iteration. Its DRC count
  is the router's after its third iteration (iteration 2).
- X1 was four one-iteration routes of the G2 database with different
  supply grids, each stopped at 10 % of its first iteration. Its fourth
  variant (v3) ran at commit 3cad472.
- R2b repeated R2 and was killed for lack of memory in iteration 1. Its
  DRC count is the router's after iteration 0.
- R2c is the G2 database routed for three iterations and judged by a whole
  ``signoff run``. Its timing is sign-off's on extracted parasitics, and
  its DRC count is the router's; the sign-off figures are in its record.
  ``runs/signoff.csv`` held that run's figures until run R6, and
  ``runs/reports/`` holds its worst setup and hold paths.
- X2 is R2c's final database with half the rail stacks, judged by the
  power and ir checks alone.
- E1 is the ECO stage's edits on R2c's routed database. Its timing is on
  R2c's extracted parasitics after the edits and before any rerouting.
  The first row is the round with sizing and hold buffers, whose route was
  stopped early in the first iteration; the second is the round of Vt
  swaps alone, which changes no wire.
- R3 is the first ``make signoff`` from a clean checkout, with the ECO
  stage of commit 2238526. Its ECO stage left 813 nets without wires, so
  its sign-off timing (worst setup -5.6 ps on a west output, hold -55.5 ps
  at FF) is optimistic for setup and stands only as a record. Its TNS was
  not kept. Its DRC count is the router's after iteration 2, and its area
  is the one after global-route repair.
- R4 is ``make signoff`` from a clean checkout of dbb490a. Its ECO stage
  stopped on a bracketed instance name and was run again at 3899ebb in the
  same build folder. Its timing and hold are sign-off's, its DRC count is
  the router's after iteration 2, and its area is the one after the ECO.
- C5 is R4's placed database through the clock-tree step alone, with a
  clock buffer for each SRAM. Its timing is before repair, on placement
  parasitics with propagated clocks; R4's tree step read -147.4 ps, TNS
  -20.7 ns and hold -81.6 ps.
- G5 is R4's clock-tree database, without the root non-default rule, routed
  globally with the raised M2 to M4 adjustments and repaired with slew and
  load margins; its timing is the global-route estimate after repair. Its
  detailed route was stopped after iteration 0, so its DRC count compares
  with R4's 18,865 after that iteration.
- R5 is ``make signoff`` from a clean checkout of 88120bc, moved to
  665e16e during its clock-tree stage. Its timing and hold are sign-off's,
  and its DRC count is the router's after iteration 2.
- G6 is R5's global-route stage repeated on R5's clock-tree database, with
  a second round of repair on the estimate after the incremental route.
- R6 is ``make signoff`` from a clean checkout of 4c0b593, with no change
  during the run. Its timing and hold are sign-off's, and its DRC count is
  the router's after iteration 2. ``runs/signoff.csv`` holds its figures.
- P7 is the test command from a fresh clone on the replacement machine, at
  eight threads; its record gives the time of each step.
- D7 is R6's global-route database routed again with the router's whole
  schedule. Its DRC count is the router's after its last pass; its
  database was lost with the machine.
- R7 is ``make signoff`` on a copy of the working tree of fe27053 with the
  changes that landed in f134041 to 3f6168e; its global-route stage was run
  a second time after GRT-0228 stopped the first. Its timing and hold are
  sign-off's, and its DRC count is the router's after its last pass.
- G7 reads R7's global-route database with the fitted layer values and the
  SRAM setup uncertainty restored; its timing is that estimate, without
  repair.
- P8 is the test command in stages from a fresh clone; its record gives
  the time of each step. P9 and P10 are the test command after CI was
  stopped at global placement, in 15 min 24 s and 15 min 31 s.
- R8 is ``make signoff`` from a clean checkout of b3ec5b8, moved to
  3672360 (run records and ``runs/signoff.csv`` only) during its
  global-route stage. Its verdict was SIGNOFF PASS. Its timing and hold are
  sign-off's, its DRC count is the router's after its last pass, and its
  area is the one after the ECO stage. It is the run of release 1.0.
- F1 and F2 are ECO runs of release 1.1 on run R8's final database. Their
  timing is the ECO's own on extracted parasitics at SS (hold at FF), and
  their DRC count is the router's. F2 was stopped in its 53rd pass with one
  marker. The R9 row is its release 1.0 build and sign-off, and its
  record gives the ECO's figures.
- F3 and F4 are ECO runs on run R9's database. F3 stopped itself with 8
  markers after three mending rounds; F4 was stopped in its first mending
  round with 17. Their DRC count is the router's.
- The commits of rows F3, F4, R10 and R11 (f328eed, 74b706f, af40591) and
  those named in their notes (41a24c7, 2b6aced) were never published; the
  work they held is in commits dd0b445 and 34a53ff (see the F3 and R10/R11
  records).
- R10 is ``make signoff`` from a clean checkout of f328eed. Its release 1.0
  database is identical to R9's, byte for byte, and its row is release
  1.0's. Its ECO repeated F3 and was stopped.
- R11 is ``make signoff`` from a clean checkout of 74b706f, moved to
  af40591 (``eco/apply.tcl`` only) before its ECO steps. Its release 1.0
  database is identical to R8's. Its row is the release 1.1 ECO database:
  the ECO's route ended clean at pass 7, and the timing and hold are
  sign-off's (R11a, the ``--record`` run on it). The sign-off of R11's own
  checkout was open on the record only; R11b is the sign-off of commit
  2b6aced on the same database.
- R12 is ``make signoff`` from a clean checkout of 34a53ff, the release 1.1
  commit. Its release 1.0 build repeats R8's figures, and its row is the
  release 1.1 ECO database, with sign-off's timing. Both sign-offs passed.
- P11 is ``.ci/run`` from a fresh clone of 34a53ff with an empty ``HOME``,
  beside R12 (826 s).
- P12 is the same for 19e68e7 on an otherwise idle machine (1,202 s, with
  every step 20 to 50 % slower than in P11 for the same work).
- R13 is ``make signoff THREADS=12 RECORD=1`` from a clean clone of
  f7af795. Both final databases are R12's, byte for byte, and its sign-offs
  wrote release 1.0's own figures to ``runs/signoff.csv``. Its row is
  release 1.0's database.
- Q1 repeats R13's clock-tree stage on R13's placed database, eight times
  in all. The tree and the restitch repeat, and ``optimize_mirroring`` in
  the repair does not.
- H1 to H3 are the 900 MHz grade's first runs, on eight threads, timed at
  1.111 ns. H1's script was a working version of commit 6967d35's (the
  port-register pass alone, with the clock rule on every clock net), and
  H3 ran 7cde635's without the clock rule. H1's and H3's rows are global
  route before repair (H1 was stopped in its repair), H2's after it. H2
  and H3 start from H1's placement. H2's row is the grade's sign-off on
  its final database, which failed slack, clocks and record. H4 is a
  clean build of 8c581b3, stopped after its clock-tree stage had shown
  another database than H2's, and H5 two runs of e7da153's clock-tree
  stage on H1's placement, which gave the same databases.
- P13 is ``.ci/run`` from a fresh clone of 6967d35 with an empty ``HOME``,
  the first test command that places the grade alone (961 s, on a loaded
  machine). P14 is the same for afccf18 on an idle machine (891 s).
- R14 is ``make signoff THREADS=12`` from a clone of f7af795 that started
  from R13's restitched tree with Q1's repair A1. Its release 1.0 build
  took R9's path and signed off with R9's figures; its row is the ECO
  database, whose sign-off failed setup by 2.2 ps and the clock-pin slew
  limit by 0.29 ps.
- H6a and H6b ran versions of commit 3011c3a's clock balance on H1's
  placement; H6a's script was a working version, and H6b was stopped in
  its global-route repair once H7 had reached the same point. Their rows
  are the tree stage before repair and global route before repair.
- H7 and H8 are ``make grade-gds`` from two clean clones of 3011c3a, side by
  side on eight threads each. H7's row is the grade's sign-off, which
  failed setup by 4.2 ps on one endpoint and passed every clock item; H8's
  is its ECO stage's own timing. Their final DEF and netlist are identical,
  and their database files differ from global route on.
- R15a and R15b ran release 1.1's ECO with the closing step of 5408ce9 on
  copies of R14's and R13's ECO folders, R15a from its repaired database and
  R15b from its extracted routed one. R15a's sign-off passed slack and
  clocks and failed the goal of no resized release 1.0 cell (15 Vt swaps);
  R15b wrote R12's final database again, byte for byte.
- P15 is ``.ci/run`` from a fresh clone of b16ba00 with an empty ``HOME``,
  on an idle machine (20 of 20 steps, 805 s).
- R16 is ``make signoff THREADS=12 RECORD=1`` from a clean clone of
  8a40792. Release 1.0 and 1.1 signed off again with R12's databases and
  wrote the committed records again; its row is release 1.0's sign-off.
  Its grade group was stopped by hand in global placement, so the run
  failed on the grade's eight steps.
- H9 ran global route twice on H7's clock-tree database with the header
  keepers and gave two identical databases; its row is the routed
  estimate after repair. H10 is the tree stage with the shared root on H7's
  placement (placement estimate after repair). H11 and H12 are two clean
  ``make grade-gds`` of cb35a6c, whose final databases are the same file;
  their rows are the ECO stage's own timing. The grade's sign-off did not
  run on them.
- H13 is the ECO stage of 3383a5b, with the planned skew of
  ``grade/eco_skew.tcl``, run by hand on four threads on a copy of H7's
  routed database, and the grade's sign-off of its result, which passed
  every check but the record and the stale pending row of the setup miss.
- H14 is ``make grade-gds THREADS=8`` from a clean clone of 3383a5b and the
  grade's sign-off and project checks on its final database, SIGNOFF PASS;
  its row is the sign-off. H15 is the ECO stage and GDS of 3383a5b on a
  copy of run R17's grade folder up to the routed database; its final
  database is H14's, byte for byte, and its row is the ECO stage's own
  timing.
- R17 is ``make signoff THREADS=12 RECORD=1`` from a clean clone of
  c3eeb62 (4 h 45 min). Releases 1.0 and 1.1 signed off again with R12's
  databases; its row is release 1.0's sign-off. Its grade, built before
  the planned skew, missed setup by 4.1 ps (-0.004086 ns at sign-off).
- P17 is ``.ci/run`` from a fresh clone of 6b01af8 with an empty ``HOME``,
  on an otherwise idle machine (20 of 20 steps, 992 s).
- R18 is ``make signoff THREADS=12 RECORD=1`` from a clean clone of
  6f3676d. Its release 1.0 build took R9's path in the clock-tree repair,
  and it was stopped in global route; its row is global route before
  repair. Only its WNS was read before its folder was removed. Q2 is the clock-tree repair without mirroring, mirroring in a
  session of its own and global route on copies of R17's release 1.0
  folder, four threads; its global-route database is R17's, byte for
  byte, and its row is the routed estimate after repair.
- R19 is ``make signoff THREADS=12 RECORD=1`` from a clean clone of
  1171f87 (4 h 48 min, 26 of 26 steps). It signed off releases 1.0 and 1.1 with R12's
  databases and the grade with H14's, and wrote the committed records
  again; its row is release 1.0's sign-off.
- P18 is ``.ci/run`` from a fresh clone of 3fee3fa with an empty ``HOME``,
  at the lowest priority beside R19's release 1.0 build (20 of 20 steps,
  1,038 s).
- R20 is ``make grade-synth`` and ``make grade-gds`` from a clean clone of
  8fa40c8, release 1.3's RTL, on the grade's eight threads, with its views,
  sign-off (``RECORD=1``) and checks at dfcfd59. Its row is the sign-off,
  which failed only the clock-pin slew at TT (63.4 ps against 60 on three
  pins).
- P19 is ``.ci/run`` from a fresh clone of a6c1b50 with an empty ``HOME``,
  at the lowest priority beside R20's global route (21 of 21 steps,
  1,388 s).
- R20b is the same build as R20 from a clean clone of a6c1b50, beside it;
  its final database is R20's, byte for byte, and its row is the ECO
  stage's own timing.
- P20 is ``.ci/run`` from a fresh clone of fae0c7a with an empty ``HOME``,
  at the lowest priority beside a clean grade build and a clean release
  1.0 build (21 of 21 steps, 1,349 s).
- R21 is ``make grade-gds`` at a3aa2d0 in the project's build folder with
  R20's databases, where make began at the new clock-leaf stage; it moved
  three flip-flops, routed three clock nets again, and the ECO stage and
  GDS followed. Its sign-off at 0104590 gave SIGNOFF PASS (clock-pin slew
  52.5 ps at TT), and its row is that sign-off.
- R22 is a clean build of release 1.3 from an empty build folder: a clone
  of a23fe24 through the detailed route, moved to eba0af5 for the
  clock-leaf stage, the ECO stage, the GDS, the sign-off and the checks.
  Its databases are R20's through the detailed route and R21's after it,
  byte for byte, and its row is its sign-off.
- V15 is release 1.0's ``make THREADS=12 gds`` from a clean clone of
  fae0c7a, then ``make signoff``'s groups for releases 1.0 and 1.1; both
  final databases are R12's, byte for byte, and both signed off. Its row
  is release 1.0's sign-off.
- P21 is ``.ci/run`` from a fresh clone of 9b68aeb with an empty ``HOME``,
  at the lowest priority beside run R23's release 1.0 build (detailed
  route) and its first sign-off groups (21 of 21 steps, 1,150 s; the
  eight-unit bench with the narrow-store streams took 350 s).
- R23 is ``make signoff THREADS=12 RECORD=1`` from a clean clone of
  16086ee, release 1.4 (3 h 39 min, 26 of 26 steps). It signed off
  releases 1.0 and 1.1 with R12's databases and release 1.4 from a clean
  grade build; its row is the grade's sign-off.
- R23b is the grade's ``signoff run`` with ``--record`` at 9b68aeb, whose
  bench adds the three-column streams, on R23's grade databases. It
  passed with the same figures, and its row is that sign-off.
- R24 is ``make signoff THREADS=12 RECORD=1`` from a clean clone of
  76d40e4, which differs from 9b68aeb only in documents and run records
  (3 h 40 min, 26 of 26 steps). The placed, clock-tree, routed and final
  databases that its record compares, the three final ones among them, are
  R23's byte for byte, and the figures that it recorded are the committed
  ones. Its row is the grade's sign-off.
- P22 is ``.ci/run`` from a fresh clone of 7078ba5 with an empty ``HOME``,
  on an otherwise idle machine after R24 (21 of 21 steps, 1,144 s).
