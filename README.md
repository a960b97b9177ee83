# Haast-LSU

Haast-LSU is the load/store cluster and 32 KB banked L1 data array of one
out-of-order application core. It is one flat block, `haast_lsu`, on ASAP7
with a reduced, yield-approved cell list, clocked at 850 MHz. Six load/store
units take decoded operations from issue, read their operands over three
shared register-file read ports with request/go handshakes, order themselves
in a six-by-six matrix and reach 16 data banks and four tag macros through
two load pipes, an eight-entry L0 store buffer and a bank crossbar. Loads
return through an align stage to the write ports. Misses, fills and
evictions leave on the north edge and APB reaches the configuration and
error registers. Release 1.2, a 900 MHz speed grade of release 1.1's
function, is signed off: one `make signoff` from a clean checkout of
commit 1171f87 (run R19) gave SIGNOFF PASS for releases 1.0 and 1.1 and
for the grade, with every project check passing on each (section
Release 1.2). Release 1.3, the grade with a bounded wait on the L0 drain,
is signed off as well: run R21, its clean build R20 continued through
the grade's new clock-leaf stage, gave SIGNOFF PASS for the grade with
every project check passing, and run R22, a clean build, gave the same
final database and SIGNOFF PASS again (section Release 1.3). Release 1.4,
release 1.3 with stores held from the oldest L0 entry's bank column while
a store waits, is signed off: one `make signoff` from a clean checkout of
commit 16086ee (run R23) gave SIGNOFF PASS for releases 1.0 and 1.1 and
for release 1.4, with every project check passing on each, and a second
clean `make signoff`, from commit 76d40e4 with 9b68aeb's bench (run R24),
gave the same verdicts with R23's databases byte for byte (section
Release 1.4).

![Routed block](doc/images/routed.png)

The picture shows run R8's final database (`6_final.def`), drawn by
`flow/picture.py` of commit d5fd641: the unit column at the west, the two
tag macros of each pipe at the west end of each bank row, 2.16 um apart,
the 16 banks in two rows, the crossbar spine between the rows, the
flip-flops (green) among the standard cells (blue), and the M7 wires
(violet, stippled).

## Releases

The releases of the block are listed below. Release 1.1 is the first change
made to a released block. It is an ECO on release 1.0's routed database, and
release 1.0 stays buildable as it was signed off.

| Release | Commit | Content | Sign-off | Runs |
|---|---|---|---|---|
| 1.0 | 3672360 | the block as first signed off | SIGNOFF PASS, 29 checks passed, 8 of 8 project steps | R8 (clean checkout of 3672360); rebuilt and signed off again in R9 to R12 (R9 from 28ca70a, R12 from 34a53ff), and with R12's database in R16 (8a40792), R17 (c3eeb62), R19 (1171f87, the first build with the mirroring in a session of its own), V15 (clean checkout of fae0c7a), R23 (clean checkout of 16086ee) and R24 (clean checkout of 76d40e4) |
| 1.1 | 34a53ff | release 1.0 with the error record taking the oldest of several same-cycle address errors | SIGNOFF PASS, 30 checks passed, and SIGNOFF PASS of release 1.0, 17 of 17 project steps | R12 (clean checkout of 34a53ff); first routed clean in R11; repeated in R13, R19 (1171f87), V15 (fae0c7a), R23 (16086ee) and R24 (76d40e4); on a release 1.0 build like R9's it failed setup and slew (R14), and with the closing step of 5408ce9 fails only its goal of no resized cell (R15a) |
| 1.2 | 1171f87 | release 1.1's function implemented again for a 900 MHz core clock | SIGNOFF PASS, 28 checks passed, 8 of 8 project steps, in one `make signoff` with releases 1.0 and 1.1 (26 of 26 steps) | R19 (clean checkout of 1171f87); first signed off in H14 (3383a5b), the same final database; H1 to H15 (grade runs), R17 |
| 1.3 | 0104590 | the 900 MHz grade with the L0 drain's waits bounded (interface specification, sections 16 and 17) | SIGNOFF PASS, 28 checks passed, 6 of 6 project steps | R21 (the clock-leaf stage of a3aa2d0 on R20's routed database, signed off at 0104590); R22 (clean checkout of a23fe24, moved to eba0af5 before the clock-leaf stage: R21's final database, signed off again); R20 (clean checkout of 8fa40c8, failed the clock-pin slew) |
| 1.4 | 9b68aeb | release 1.3 with stores held from the oldest L0 entry's bank column while a store waits in cycle 2 (interface specification, section 16) | SIGNOFF PASS, 28 checks passed, 8 of 8 project steps, in one `make signoff` with releases 1.0 and 1.1 (26 of 26 steps) | R23 (clean checkout of 16086ee, the same RTL); R23b (the grade's sign-off at 9b68aeb, whose bench adds the three-column streams, on R23's databases); R24 (clean checkout of 76d40e4, 9b68aeb's RTL and bench, R23's databases byte for byte) |

Release 1.1 changes one rule at the registers. When more than one unit ends
with an address error in one cycle, `ERR_EA_LO`, `ERR_EA_HI` and `ERR_INFO`
record the oldest of them in acceptance order, which is program order,
where release 1.0 recorded the lowest-numbered (interface specification,
sections 12.3 and 17). `ERR_STATUS` and `ERR_COUNT` keep their rules, and
nothing else at the ports changes. The RTL and testbench changes are the
patches `eco/rtl.patch` and `eco/tb.patch`, which `make` applies to a copy
of the locked `rtl/` and `tb/`. The ECO (`eco/apply.tcl`) copies the fan-in
cones of the 69 error record registers from the patched netlist into
release 1.0's final database, removes the gates left without loads, places
the new cells with every other cell locked, routes the changed nets and
repairs timing on the new logic alone (specification, section 18).

## Release 1.0

Release 1.0 is commit 3672360. `make signoff` from a clean checkout (run
R8, 87 minutes on twelve threads, cloned at b3ec5b8 and moved to 3672360
during its global route; the two differ only in run records and
`runs/signoff.csv`, which the record check reads) ended with

    SIGNOFF PASS haast_lsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and with the scan shift simulation, the four-state reset simulation, the
compliance report, the floorplan check and the view read-back all passing
(8 of 8 steps). Release 1.0 is signed off. Flat timing across a hierarchy
does not apply, because the block is flat.

Run R9 rebuilt release 1.0 from a clean checkout of commit 28ca70a, with the
same flow commands, and signed it off again (SIGNOFF PASS, 8 of 8 steps).
Its database is not identical to R8's: the clock-tree repair and the later
hold buffers differ from build to build, and R9's block has 231 more
components. Its margins were smaller: setup +3.3 ps at SS, hold +8.2 ps at
FF, clock-pin slew 59.8 ps at TT against 60 allowed, and port-register skew
48.3 ps against 58.8. Runs R10 and R11 rebuilt it again from clean
checkouts and signed it off with SIGNOFF PASS and 8 of 8 steps each.
R10's final database is R9's and R11's is R8's, byte for byte. Their
commits were never published (`runs/R10_R11_release_runs.rst`). Run R12,
from a clean checkout of 34a53ff, signed it off once more, and its route
and figures repeat R8's pass for pass.

The two outcomes come from `optimize_mirroring` at the end of the
clock-tree repair (run Q1). It visits nets in the order of a table keyed
by their memory addresses, which change from run to run in the repair's
multi-threaded session. Since commit 1171f87 the cells are mirrored in a
session of their own, which repeats, and from R13's restitched tree that
session and global route gave R17's database byte for byte (run Q2). The
clean build of run R19 (1171f87) wrote R12's final database,
77acbb5b55b649c26a6175ccb94728a9, so the release's own database is what a
build now gives, where run R18 (6f3676d, before the change) took R9's path
and was stopped.

Every figure below names the run that made it. The runs are recorded in
`runs/`, and `runs/runs.rst` holds the table of runs. Unless a row says
otherwise, the figures are those of `signoff run` in R8 (commit 3672360).
`runs/signoff.csv` holds the figures of run R7, which R8's record check
matched within 2 %.

The targets and the measured figures are listed below.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained throughput | 1000 operations per 1000 cycles | 1000 | signoff bench (`workload`), R8 |
| Throughput with any address and size | none; a weakness below 1000 | 860 | signoff bench (`workload_mixed`), R8 |
| Load hit, operand go to write-port request | at most 8 cycles | 4 | signoff bench (`latency`), R8 |
| Bench and gate simulation items | all pass | 16 of 16, 24 of 24 | signoff bench, gatesim, R8 |
| Coverage, lines and branches | 90 % each | 100 %, 99.65 % | signoff coverage, R8 |
| Mutants caught (full draw, control draw) | 85 %, 70 % | 29 of 30, 20 of 20 | signoff mutants, R8 |
| Cells, buffers and ties aside | 50,000 planned, at most 75,000 | 41,818 (50,101 synthesized, 60,328 placed logic cells) | signoff size, R8 |
| Die area | at most 37,300 um2 | 37,234 um2 (244.080 x 152.550 um) | signoff goals, R8 |
| Starting utilization, aspect ratio | 53 %, 1.6:1 | 52.8 %, 1.600 (58 % after routing) | `make check-floorplan-final`, R8 |
| Setup at SS, 850 MHz | WNS 0 | +6.4 ps | signoff slack, R8 |
| Hold at FF and SS | WNS 0 | +10.1 ps at FF, +26.7 ps at SS | signoff slack, R8 |
| Port budgets, port-register skew | met, 58.8 ps | met; 48.5 ps at SS | signoff slack, clocks, R8 |
| Clock-pin slew at TT | at most 60 ps | 47.2 ps | signoff clocks, R8 |
| Slew and capacitance | 320 ps, Liberty limits | met; worst 300 ps at SS | signoff electrical, R8 |
| Routing on M2 to M7, DRC, LVS | clean | 0 router markers (pass 6), 0 violations, DRC and LVS clean | signoff routing, drc, lvs, R8 |
| Instances outside the approved list | 0 | 0 | `make compliance-final`, R8 (`runs/reports/R8_compliance.rpt`) |
| SLVT share of logic cells | at most 35 % | 4.3 % of cells, 4.3 % of area (LVT 84.5 %, RVT 11.2 %) | `make compliance-final`, R8 |
| Static IR drop per rail | at most 3 % | VDD 2.44 % (15.4 mV), VSS 2.37 % at SS, estimate | signoff ir, R8 |
| Power on the workload at SS | no limit | 132.6 mW, estimate | signoff power, R8 |
| Gate simulation, equivalence, RTL match, structure, crossings, grid, macros, parasitics, constraints | pass | pass | signoff, R8 |
| Scan shift through every chain | pass | 9 of 9 chains, 5,127 flip-flops | `make scan-sim-final`, R8 |
| No control output unknown after reset | pass | 33 of 33 outputs known | `make reset-sim`, R8 |
| Floorplan, pin sides, macros, chains, layers | pass | 13 of 13 items | `make check-floorplan-final`, R8 |
| Hand-off views read back | pass | 29 of 29 items; damaged views all refused | `make views`, `make test-views`, R8 |

The SRAM views are typical-only, so paths through the macros, their power
and the IR drop are estimates. The power figure counts each macro at its
own Liberty power plus the fixed 3.5 mW (bank) or 2.5 mW (tag) that the
sign-off configuration adds for it, so most of it is macro power.

## Release 1.1

Release 1.1 is commit 34a53ff. Run R12, `make signoff THREADS=12` from a
clean clone of it with an empty build folder, built release 1.0, ran the
ECO on its final database and signed off both, with every project step
passing (`runs/R12_release_1_1_run.rst`):

    SIGNOFF PASS haast_lsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS haast_lsu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO in R12 repeated run R11's line for line, and its picture is the
same file. R11 was the first run whose ECO routed clean. It ran from a
commit that was never published, and its sign-off was open only on the
record, which its figures (run R11a) now fill in `runs/signoff.csv`
(`runs/R10_R11_release_runs.rst`).

Every figure below is from R12. The sign-off figures are those of its
`signoff run`, the ECO's own are its run log's.

| Item | Target | Release 1.1 | Release 1.0 (R12's build, as R8's) | Run |
|---|---|---|---|---|
| Setup WNS at SS, 850 MHz | 0 | +4.2 ps | +6.4 ps | signoff slack, R12 |
| Hold WNS at FF, at SS | 0 | +9.65 ps, +27.9 ps | +10.1 ps, +26.7 ps | signoff slack, R12 |
| Clock-pin slew at TT | at most 60 ps | 47.5 ps | 47.2 ps | signoff clocks, R12 |
| Port-register skew at SS | 58.8 ps | 48.2 ps | 48.5 ps | signoff clocks, R12 |
| IR drop, power on the workload at SS | 3 %; none | 2.45 %; 132.7 mW | 2.44 %; 132.6 mW | signoff ir, power, R12 |
| Equivalence with the patched netlist | pass | pass | \- | signoff equiv, R12 |
| Frozen: ports, pins, pin order, outline, clock tree, placement | kept | kept; 621 removed cells excepted | \- | signoff frozen, R12 |
| Cells added, removed, resized, moved | at most 1,500, 650, 0, 0 | 1,374, 621, 0, 0 | \- | signoff goals, R12 |
| Nets rerouted | at most 4,000 | 3,265 (2,158 routed by the ECO) | \- | signoff goals; ECO log, R12 |
| Router markers, DRC, LVS | clean | 0 (pass 7), 0, clean | 0, 0, clean | signoff routing, drc, lvs, R12 |
| Bench, gate simulation | all pass | 16 of 16, 24 of 24 | 16 of 16, 24 of 24 | signoff bench, gatesim, R12 |
| Coverage; mutants (full, control draw) | 90 %; 85 %, 70 % | 100 %, 99.65 %; 29 of 30, 20 of 20 | the same | signoff coverage, mutants, R12 |
| Scan shift through every chain | pass | 9 of 9 chains, 5,127 flip-flops | same | `make eco-scan-sim`, R12 |
| Four-state reset, patched RTL | pass | no output unknown | same | `make eco-reset-sim`, R12 |
| Instances outside the approved list; SLVT share | 0; at most 35 % | 0; 4.3 % | 0; 4.3 % | `make eco-compliance`, R12 |
| Floorplan, pin sides, macros, chains, layers | pass | 13 of 13 | 13 of 13 | `make eco-check-floorplan`, R12 |
| Hand-off views read back; damaged views refused | pass | pass | pass | `make eco-views`, `eco-test-views`, R12 |
| Bench on the patched copy, 12 runs | pass | 16 of 16; the `errors` run fails on release 1.0's RTL | \- | `make eco-bench`, CI run P11 (34a53ff) |

The ECO took 1,774 s on eight threads beside release 1.0's checks (R12). Its
detailed route cleared its last marker at pass 7, after runs F1 to F4 had
needed 40 passes or more, or stopped. Two changes made the difference
(`runs/F3_eco_route_supply_stacks.rst`): the new cells are legalised clear
of the M7 supply stripes, under which the grid's via stacks left pins
without access (F3), and they keep two free sites on each side, since the
cones' cells heap up on the error record's registers (F4). The picture
shows R12's ECO database (the same file as R11's) with the 1,374 added
cells in magenta, each with a
1 um ring; they lie west of the first tag macros, around the unit column
and the error record.

![ECO database of release 1.1, runs R11 and R12](doc/images/eco_r11.png)

The views that change for a parent are listed in the integration notes
(section 8.3): the LEF and the shift-mode SDC are identical to release
1.0's; the Liberty files, the functional SDC (its reference register
only), the netlist, the SPEF and the GDS differ.

## Release 1.2

Release 1.2 is a 900 MHz speed grade of release 1.1: the same RTL, the
locked `rtl/` and `tb/` with release 1.1's patches, implemented again from
synthesis for a core clock period of 1.111 ns, with its own settings
(`grade/settings.tcl`), build folder (`build/grade900/`) and sign-off
configuration (`signoff/haast_lsu_900.toml`, with the locked limits of
`signoff/haast_lsu_900.limits.toml`). Port delays keep their absolute
values, so the west output budget becomes 785 ps and the west input window
606 ps. Release 1.2 is commit 1171f87. One `make signoff` from a clean
checkout of it (run R19, 4 h 48 min on twelve threads) built releases 1.0,
1.1 and the grade, and gave SIGNOFF PASS for all three, with every project
check passing on each (`runs/R19_release_run.rst`). Its grade database is
that of run H14, a clean build of 3383a5b, byte for byte, and the rows
that R19 recorded for it are H14's, so the figures below are those of
both runs.

The plan comes from release 1.1's final database timed at 1.111 ns
(specification, section 19.2, `make grade-plan`). It fails 639 setup
endpoints, 349 of them into the data banks (worst -60.8 ps), and the worst
path of every failing group loses 24 to 72 ps to the spread of the clock
tree. The grade therefore keeps release 1.0's flow and balances the built
tree (`grade/clock_balance.tcl`, specification, section 19.3). Tree buffers
whose loads lie more than 40 um away move towards them, because the
estimate missed the slew of such nets by 30 to 45 ps and routing then moved
whole branches by up to 31 ps (run H6). Clock gates and tag macros are
brought within 10 ps of the mean arrival, the data banks 45 ps after it,
port registers within 25 ps and every other flip-flop within 30 ps, on leaf
nets under a slew and load cap. The trunk nets carry a spaced routing
rule, and the grade leaves out `optimize_mirroring`, which does not repeat
(run Q1).

The grade's figures are those of run H14, a clean build of commit 3383a5b
(`make grade-gds`, signed off at 3ba45fb, which changes only
`signoff/pending`), listed below from the grade's sign-off configuration
and the project's checks on H14's final database
(`runs/H13_planned_skew.rst`, `runs/reports/H14_grade_signoff.txt`).

| Item | Target | 900 MHz grade, run H14 (3383a5b) | Run |
|---|---|---|---|
| Setup WNS at SS, 900 MHz | 0 | +2.0 ps, no failing endpoint | signoff slack, H14 |
| Hold WNS at FF and SS | 0 | +10.4 ps, +20.6 ps | signoff slack, H14 |
| Clock-pin slew at TT | at most 60 ps | 51.0 ps | signoff clocks, H14 |
| Port-register skew at SS | 55.6 ps | 38.1 ps | signoff clocks, H14 |
| IR drop, power on the workload at SS | 3 %; none | 2.58 %; 140.1 mW | signoff ir, power, H14 |
| DRC, LVS, equivalence with the grade's netlist | clean; clean; pass | 0; clean; pass | signoff drc, lvs, equiv, H14 |
| Bench; coverage; mutants (full, control draw) | all pass | 16 of 16; 100 %, 99.65 %; 96.7 %, 100 % | signoff bench, coverage, mutants, H14 |
| Router markers | 0 | 0 | route log, H14 |
| Instances outside the approved list; SLVT share | 0; at most 35 % | 0; 5.7 % of 59,621 cells | `make grade-compliance`, H14 |
| Scan shift through every chain | pass | 9 of 9 chains, 5,127 flip-flops | `make grade-scan-sim`, H14 |
| Four-state reset, grade's RTL | pass | no output unknown | `make grade-reset-sim`, H14 |
| Floorplan, pin sides, macros, chains, layers | pass | pass | `make grade-check-floorplan`, H14 |
| Hand-off views read back | pass | pass, and the bad-input test | `make grade-views`, `grade-test-views`, H14 |
| Record of figures | within 2 % | recorded from H14 (`RECORD=1`) | signoff record, H14 |
| Two clean builds, same `6_final.odb` | identical | met for 3383a5b: H14 and H15 both 51923b678dcde8dbf90371283c354b4b (H15 shares run R17's clean build up to the routed database), and the clean build of run R19 (1171f87) gave it again | H14, H15, R19 |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS haast_lsu_900, 28 passed | signoff, H14 |
| One whole `make signoff` with all three levels | SIGNOFF PASS for each | SIGNOFF PASS for `haast_lsu`, `haast_lsu_eco` and `haast_lsu_900`, 26 of 26 steps, 4 h 48 min | R19 (1171f87) |

Before the planned skew, the grade missed setup by 4.2 ps (run H7, a clean
build of 3011c3a). The miss was the address-error path of H2 again (the
second attempt on it): `gen_unit[4].u_unit.operand_a[11]_reg`, clocked through the operand
gate's branch, launches 48.8 ps after `address_fault_reg`'s ungated leaf.
The gated tree and the register tree part at the clock port, so each side
takes the 5 % derate on its whole insertion delay. The data path is SLVT
already, and a sizing trial on the routed database stopped in detailed
routing (DRT-1231) (`runs/H6_balance_long_nets.rst`).

The third attempt (runs H10 to H12, `runs/H9_repeat_and_shared_root.rst`)
let the buffer nearest the clock port drive the gate tree's root too, so
that paths between the trees get reconvergence credit. On the tree-stage
estimate it gave the path 11.7 ps of credit and setup WNS 0, but after
routing the register tree arrived 48.7 ps earlier at the capture and the
gated launch only 25 ps earlier, and two clean builds missed by 43.6 ps.
Commit 9d6b0f8 takes it out.

The fourth attempt (run H13, `runs/H13_planned_skew.rst`) mends the path on
the routed database. Its capture register sits on an ungated leaf, and the
leaf's eight flip-flops have the slack to be clocked a little later, so the
ECO stage's swap step (`grade/eco_skew.tcl`, commit 3383a5b) takes the
clock leaf of each register that still misses setup one flavour slower,
which changes no wire, and keeps the swap only if the block's worst setup
improves and hold stays at or above 10 ps. On H7's routed database the leaf
went from LVT to RVT, 8.3 ps later, and the grade's sign-off passed setup
(+2.5 ps at SS, the clock-gate check of `u_align.u_wp1_gate`), hold
(+10.4 ps at FF), the clock items (38.0 ps of port-register skew, 51.0 ps
of clock-pin slew) and every other check but the record, and failed only
the setup row of `signoff/pending`, which had nothing left under it and is
removed. A clean build of 3383a5b (run H14) then took the same swap and
signed off with setup +2.0 ps, the grade's figures above. The margin is
thin: 2.0 ps at SS.

The two clean builds of H7 and H8 differed in their database files from
global route on. The cause is the free list of the block's table of
instance headers (one entry for each master in use): the repairs after
global route try cells of unused masters and remove them, freeing header
entries in an order that differs from run to run, and the final stage's
fillers take the entries in that order. Since commit 036dec8 the grade
holds one unplaced, unconnected instance of every unused master through
each repair and removes them in name order. Runs H11 and H12, two clean
builds of cb35a6c on eight threads, then gave the same `6_final.odb`
(4d8e2e0f1abc634e39974aeee19d58f7), and runs H14 and H15 of 3383a5b gave
51923b678dcde8dbf90371283c354b4b. For release 1.0 the hooks that
`flow/route.tcl` and `flow/eco.tcl` gained are empty, since only the
grade's settings and make variables fill them: run R17 (c3eeb62, with the
route hooks) built release 1.0 to R12's database
(77acbb5b55b649c26a6175ccb94728a9) and release 1.1 to R12's ECO database,
and run V14 ran 3383a5b's ECO stage on R17's routed release 1.0 database
and wrote R12's database again (`runs/R17_release_run.rst`).

![Routed 900 MHz grade, run H14](doc/images/grade_h14.png)

The picture shows H14's final database (`6_final.def`), drawn by
`flow/picture.py` in the ECO stage of commit 3383a5b: the floorplan, macros
and pins of release 1.0, with the grade's own placement. H7's picture is
`doc/images/grade_h7.png`.

## Release 1.3

Release 1.3 bounds the wait on the L0 drain. In releases 1.0 to 1.2 an L0
entry stays in the buffer for as long as one load a cycle reads its bank
column, and a fill-port command for the entry's set and way, or with eight
units a store short of L0 room, waits with it. Release 1.3 holds the
bank-reading probes while such a command waits and after a cycle in which
such a store saw no drain (specification, section 20; interface
specification, section 16). The RTL and bench changes are the patches
`eco/drain_rtl.patch` and `eco/drain_tb.patch`, which the grade's copy
takes after release 1.1's. Releases 1.0 and 1.1 keep their RTL and
databases. Release 1.3 is built from a checkout of commit 4ed4c68, and
release 1.2 from one of 1171f87.

The grade's flow has one stage more for release 1.3, the clock-leaf stage
(`grade/clock_leaves.tcl`, specification, section 20.2). It runs on the
routed database, times every register clock pin at TT, moves each
flip-flop over 55 ps to another leaf of its branch within reach and
routes the changed nets again, and it stops if a pin is still over the
60 ps limit. The first clean build of release 1.3 (run R20, 8fa40c8)
failed only the clock-pin slew, 63.4 ps on three flip-flops that the clock
balance had put at the far end of one leaf. Run R21 is `make grade-gds`
at a3aa2d0 on R20's databases: make began at the new stage, which moved
those three flip-flops to two neighbouring leaves and routed the three
nets again in 16.5 minutes, and the ECO stage and GDS followed. Its
sign-off and checks ran at 0104590 (`runs/R21_clock_leaf_stage.rst`).
Run R22, a clean build from an empty build folder (a23fe24 through the
detailed route, eba0af5 from the clock-leaf stage on), gave R21's final
database byte for byte and the same sign-off figures. R21's figures are
listed below.

| Item | Target | Release 1.3, run R21 | Run |
|---|---|---|---|
| EVICT behind a byte store and one load a cycle of its column | the bench's bound: beats within 16 and 19 cycles | beat 0 at 8 cycles, beat 1 at 11, with six and eight units (release 1.2: 36 and 44 cycles for beat 0) | bench `fill_evict` in R21's sign-off (six units), `make grade-bench-units8` on R20's clone (eight) |
| Store short of L0 room under such loads, eight units | the bench's bound: done within 8 cycles | 8 (release 1.2: 43) | `make grade-bench-units8` on R20's clone |
| Setup WNS at SS, 900 MHz | 0 | +6.37 ps | signoff slack, R21 |
| Hold WNS at FF and SS | 0 | +8.17 ps, +23.08 ps | signoff slack, R21 |
| Clock-pin slew at TT | at most 60 ps | 52.5 ps (R20: 63.4 ps) | signoff clocks, R21 |
| Port-register skew at SS | 55.6 ps | 44.6 ps | signoff clocks, R21 |
| IR drop, power on the workload at SS | 3 %; none | 2.59 %; 140.5 mW, estimate | signoff ir, power, R21 |
| Router markers, DRC, LVS, equivalence | clean; pass | 0, 0, clean, pass | signoff routing, drc, lvs, equiv, R21 |
| Bench; coverage; mutants (full, control draw) | all pass; 90 %; 85 %, 70 % | 16 of 16; 100 %, 99.65 %; 96.7 %, 100 % | signoff bench, coverage, mutants, R21 |
| Throughput, sustained and mixed | 1000; none | 1000; 862 | signoff bench, R21 |
| Instances outside the approved list; SLVT share | 0; at most 35 % | 0; 7.4 % of cells | `make grade-compliance`, R21 |
| Scan shift, four-state reset, floorplan check, views | pass | 9 chains and 5,128 flip-flops; no output unknown; pass; pass | `make grade-scan-sim`, `grade-reset-sim`, `grade-check-floorplan`, `grade-views`, `grade-test-views`, R21 |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS haast_lsu_900, 28 passed | signoff, R21 |

![Routed release 1.3, run R21](doc/images/grade_r21.png)

The picture shows R21's final database, drawn by `flow/picture.py` in the
ECO stage of commit a3aa2d0: release 1.0's floorplan, macros and pins
with the grade's own placement.

## Release 1.4

Release 1.4 keeps the L0 drain at pace with stores that wait in cycle 2.
A store that is eligible and loses the grant still keeps its bank column
from the drain, so with seven or eight units several waiting stores could
keep the oldest L0 entries in the buffer, and a stream of narrow stores ran
at 621 to 718 operations per 1000 cycles. In release 1.4, while an
eligible store loses the grant and L0 holds four entries or more, stores of
the oldest entry's bank column are held for the next cycle, so that entry
drains (specification, section 21; interface specification, section 16).
Loads are not held. The RTL and bench changes are the patches
`eco/rate_rtl.patch` and `eco/rate_tb.patch`, which the grade's copy takes
after release 1.3's, and the grade's make targets build release 1.4.
Releases 1.0 to 1.3 keep their RTL and databases.

Release 1.4 is implemented again from synthesis by the grade's flow,
clock-leaf stage included, rather than by an ECO on release 1.3's
database, so no ECO script or patch belongs to it. Release 1.4 is commit
9b68aeb. Run R23, `make signoff THREADS=12 RECORD=1` from a clean clone of
16086ee with an empty build folder (3 h 39 min), built releases 1.0, 1.1
and 1.4 and signed off all three, with every project step passing
(`runs/R23_release_1_4_run.rst`):

    SIGNOFF PASS haast_lsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS haast_lsu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS haast_lsu_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    26 passed, 0 failed in 13155 s

Releases 1.0 and 1.1 came out as R12's databases, byte for byte. R23's
mutant check left a survivor in the new logic (bit 3 of the column hold
stuck at 0), so commit 9b68aeb adds narrow-store streams over three of the
four columns to the bench. The RTL did not change, and run R23b, the
grade's whole `signoff run` at 9b68aeb on R23's databases, gave SIGNOFF
PASS with the mutant caught and R23's figures.

Run R24, `make signoff THREADS=12 RECORD=1` from a clean clone of 76d40e4
(9b68aeb's RTL and bench; the later commits change documents and run
records only), with an empty build folder, passed 26 of 26 steps in
13,198 s with the same three SIGNOFF PASS verdicts
(`runs/R24_release_1_4_run.rst`). Its final databases of releases 1.0,
1.1 and 1.4, and release 1.4's placed, clock-tree, global-route and routed
databases, are R23's byte for byte, and the figures that it recorded are
the committed ones, so the figures below are R23's and R24's unless a
row says otherwise.

| Item | Target | Release 1.4, runs R23 and R24 | Run |
|---|---|---|---|
| Narrow-store stream, six to eight units | the bench's bound: 900 operations per 1000 cycles | 931 to 968 (release 1.3: 621 to 952) | `store_rate`, `make grade-bench-units8` and simulations of five to eight units (specification, section 2.2) |
| Three-column streams, six units | the bench's bound: 888 | 898 to 936 | simulations of `store_rate` (seeds 1 to 4) and `fill_evict` (seeds 1 and 2) at 9b68aeb; `fill_evict` passed in R23b |
| EVICT behind a byte store and one load a cycle; store short of L0 room, eight units | the bench's bounds, as release 1.3 | beat 0 at 8 cycles, beat 1 at 11; store done at 8 | `make grade-bench-units8` in CI run P21 (eight units), bench `fill_evict` (six) |
| Setup WNS at SS, 900 MHz | 0 | +3.22 ps | signoff slack, R23 |
| Hold WNS at FF and SS | 0 | +10.57 ps, +21.35 ps | signoff slack, R23 |
| Clock-pin slew at TT | at most 60 ps | 48.6 ps; the clock-leaf stage moved nothing | signoff clocks, R23 |
| Port-register skew at SS | 55.6 ps | 36.3 ps | signoff clocks, R23 |
| IR drop, power on the workload at SS | 3 %; none | 2.59 %; 140.4 mW, estimate | signoff ir, power, R23 |
| Router markers, DRC, LVS, equivalence | clean; pass | 0, 0, clean, pass | signoff routing, drc, lvs, equiv, R23 |
| Bench; coverage; mutants (full, control draw) | all pass; 90 %; 85 %, 70 % | 16 of 16; 100 %, 99.66 %; 96.7 %, 100 % (R23's bench: 93.3 %) | signoff bench, coverage, mutants, R23b and R24 |
| Throughput, sustained and mixed | 1000; none | 1000; 865 | signoff bench, R23 |
| Instances outside the approved list; SLVT share | 0; at most 35 % | 0; 5.3 % of 60,909 cells | `make grade-compliance`, R23 |
| Scan shift, four-state reset, floorplan check, views | pass | 9 chains and 5,132 flip-flops; no output unknown; pass; pass | `make grade-scan-sim`, `grade-reset-sim`, `grade-check-floorplan`, `grade-views`, `grade-test-views`, R23 |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS haast_lsu_900, 28 passed | signoff, R23, R23b and R24 |

![Routed release 1.4, run R23](doc/images/grade_r23.png)

The picture shows R23's final database, drawn by `flow/picture.py` in the
ECO stage of commit 16086ee: release 1.0's floorplan, macros and pins
with the grade's own placement.

## Closed and open

Closed:
- Release 1.4 is repeatable and signed off with its final bench: a second
  clean `make signoff`, from 76d40e4 (run R24, 26 of 26 steps), gave
  SIGNOFF PASS for all three levels with every project check passing, the
  three final databases of R23 byte for byte and the committed figures,
  and its mutant check caught the column-hold mutant (96.7 %).
- Release 1.4: one `make signoff` from a clean checkout of 16086ee (run
  R23, 26 of 26 steps) gave SIGNOFF PASS for `haast_lsu`, `haast_lsu_eco`
  and `haast_lsu_900`, with every project check passing on each. Releases
  1.0 and 1.1 came out as R12's databases, and the grade's sign-off at
  9b68aeb (run R23b), with the three-column streams in the bench, passed
  on R23's databases with the same figures. The grade's rows in
  `runs/signoff.csv` are R23's. The bench's narrow-store streams
  (`store_rate`) pass with five to eight units and fail on release 1.3's
  RTL with seven and eight, and release 1.4's hold margin at FF is
  10.57 ps, which meets the ECO stage's target.
- Release 1.3: `make grade-gds` at a3aa2d0 on R20's databases (run R21)
  gave SIGNOFF PASS for `haast_lsu_900` at 0104590, with the views, scan
  shift, reset simulation, compliance report and floorplan check passing.
  A clean build (run R22, from an empty build folder, moved from a23fe24
  to eba0af5 before the clock-leaf stage) gave R21's final database byte
  for byte, 219a307d449d81e62b7e8cbe29147713, and SIGNOFF PASS with the
  same checks passing.
  The clock-leaf stage took the clock-pin slew at TT from 63.4 ps (run
  R20, 8fa40c8) to 52.5 ps, and its stop fires on R20's routed database
  when no leaf is in reach.
- The L0 drain's waits are bounded in release 1.3's RTL (`drain_wait`
  case of the bench, six and eight units, failing on release 1.2's RTL and
  passing on release 1.3's), and the interface specification states the
  rule (section 16). Two clean builds of release 1.3 through the detailed
  route and the ECO stage (runs R20 and R20b, 8fa40c8 and a6c1b50) gave
  the same databases, byte for byte.
- Release 1.2: one `make signoff` from a clean checkout of 1171f87 (run
  R19) gave SIGNOFF PASS for `haast_lsu`, `haast_lsu_eco` and
  `haast_lsu_900`, and every project check passed on each (26 of 26
  steps). Its three final databases are those of R12 (releases 1.0 and
  1.1) and H14 (the grade), and the rows it recorded are the committed
  ones.
- Specification, interface specification, integration notes and review
  table (`doc/`), with the protocol models (`make model`) updated to the
  RTL's pipeline and eleven planted rule removals that each make a model
  fail.
- RTL, frozen at 72d020c with one later change for timing (below), with
  its self-checking testbench. Coverage and mutants run in CI.
- The project's own checks, each seen to fail on a bad input: the scan
  shift simulation, the four-state reset simulation, the compliance report,
  the floorplan and scan check, the ECO stage's pin check
  (`make test-eco-check`) and the view read-back (`make test-views`).
- The whole flow from one `make signoff` in a clean checkout to SIGNOFF
  PASS (R8): the address-error change took R6's setup path out, the router
  runs its whole schedule (runs D7, R7), the global-route estimate uses
  layer values fitted to extraction with a measured 40 ps repair margin
  (run G7), the SRAM inputs get 25 ps of hold margin at repair, and the
  tag macro halves stand apart.
- Hand-off views (`make views`): GDS, abstract LEF, Liberty at SS and FF,
  netlist, SPEF at SS and FF and an SDC for each mode, each read back.
- Release 1.1 (section above): one `make signoff` from a clean checkout
  of 34a53ff (run R12) gave SIGNOFF PASS for release 1.0 and for the ECO,
  with the scan shift simulation, the reset simulation of the patched RTL,
  the compliance report, the floorplan check and the views' read-back
  passing on both, and the views that a parent takes again listed in the
  integration notes (section 8.3).
- The ECO script's stops are seen to fire on a bad input: nine on bad
  cone files (a port or master missing and a leaf buffer's name taken
  among them), the supply-stripe stops on a database without the VDD net
  or its M7 straps, the report reader on an unknown line and a missing report,
  the marker stop on a stand-in router that leaves a marker, the
  unrouted-net stop on a database without wires and the locked-cell stop
  on a placer that moves a locked cell (`make test-eco-markers`,
  `make test-eco-stops`).

- `runs/signoff.csv` holds each released level's own figures: release
  1.0's rows are from its release database (run R13, `RECORD=1`, setup
  +6.43 ps), where they were run R7's (-0.18 ps) before.
- The cause of release 1.0's two build outcomes (run Q1, below).
- The cause of the grade's database difference between clean builds (the
  order of the instance-header free list after the global-route repairs)
  and its fix, with two clean builds of cb35a6c giving the same
  `6_final.odb` (runs H9, H11, H12), and two builds of 3383a5b giving
  the same one (H14, H15).
- The 900 MHz grade's sign-off: SIGNOFF PASS for `haast_lsu_900` on run
  H14, a clean build of 3383a5b, with setup +2.0 ps, port-register skew
  38.1 ps against 55.6 and clock-pin slew 51.0 ps against 60, and the
  project's checks passing on it; its figures are in `runs/signoff.csv`.
  The setup miss of H7 was mended by planned skew in the ECO stage, the
  fourth attempt on that path class (runs H13 to H15).
- Release 1.0's build does not change with the scripts that the grade
  shares: run R17 (c3eeb62, with the repair hooks of `flow/route.tcl`) and
  run V14 (3383a5b's `flow/eco.tcl`, on R17's routed database) both wrote
  R12's database, 77acbb5b55b649c26a6175ccb94728a9.
- Release 1.1's ECO ends with a closing step that times its database at
  SS, TT and FF, mends a setup or clock-slew miss by Vt swaps that keep
  every wire, and stops with the database removed on any miss left, where
  it went on before (run R15). On R13's build it changes nothing (R12's
  database again, byte for byte).

Open:
- Release 1.3's hold margin is 8.17 ps at FF, under the ECO stage's 10 ps
  target, which two paths from `rp2_go` missed at 8.1 ps after its Vt
  swaps. Release 1.4's build meets it (10.57 ps).
- Release 1.4's setup margin is 3.2 ps at SS (runs R23 and R24, the
  same database), against 6.4 ps in release 1.3.
- Releases 1.0 to 1.3, as released, let stores that wait in cycle 2 keep
  the drain below one entry a cycle with seven or eight units (figures in
  the narrow-store item below). Release 1.4 mends it.
- The clock balance still judges a leaf on the placement estimate, so a
  build can route a leaf over the slew limit; the clock-leaf stage mends
  that on the routed database, at the cost of a detailed route of the
  whole block (16.5 minutes in R21). The stage moves only flip-flops over
  55 ps, and only to a leaf within 25 ps of the mean arrival, so a
  flip-flop with no such leaf in reach stays (three did in R21, at 59 ps
  before the reroute and under 29 ps after it).
- Releases 1.0, 1.1 and 1.2, as released, hold a fill-port command for as
  long as one load a cycle reads the bank column of an L0 entry of its set
  and way, which can deadlock a system that polls a flag in that column.
  Release 1.3 mends it.
- Release 1.2's setup margin is 2.0 ps at SS (runs H14 and R19), on the
  clock-gate check of `u_align.u_wp1_gate`; release 1.3's is 6.4 ps
  (R21) and release 1.4's 3.2 ps (R23).
- Release 1.1's ECO is signed off only on R12's release 1.0 database
  (runs R8, R11 to R13, R16, R17 and R19). On a build like R9's (run R14) its sign-off failed
  setup by 2.2 ps (`gen_unit[0].u_unit.address_fault_reg` to
  `u_l0.store_match[3]_reg`) and the clock-pin slew limit by 0.29 ps,
  because the ECO's rerouting of old nets took the 3.3 ps and 0.2 ps that
  the build had to spare. With the closing step (run R15a) slack and clocks
  pass, with 15 Vt swaps of release 1.0 cells, and the ECO's own goal of no
  resized release 1.0 cell fails. The goal is kept. Since commit 1171f87
  a clean build is expected to give R12's release 1.0 database, on which
  the ECO signs off (runs Q2 and R19), so a clean `make signoff` no
  longer depends on the build's path. The closing step was run on
  copies of the two ECO folders, not through `make` from the start.
- The commits of runs F3, F4, R10 and R11, and the CI dry run at b27e6ed,
  were never published. Their work is in commits dd0b445 and 34a53ff, and
  their records say so.
- The except list of the frozen check is the list that the ECO wrote for
  the release 1.0 database it started from (`make eco-signoff-run` passes
  it as `-D except=...`), because builds of release 1.0 before 1171f87
  differed in their hold buffers (R8 against R9 and R10). A plain `signoff run` of the ECO's
  configuration reads the committed list (`eco/frozen_except.toml`, R11's,
  which R8's identical database shares) and fails the frozen check on any
  other build. The list is not held against the committed one.
- The ECO's repair stage holds every cell and net of release 1.0 fixed, so
  it can mend only the new logic. Its branch that routes repaired nets
  again has never run. Its stop for a register pin without a timing pin
  is not run on a bad input, because only a routed stand-in database could
  reach it, and its stop for an unknown step cannot be reached. The
  locked-cell stop compares locations only, and
  OpenDB itself refuses to move a locked cell (ODB-0359), so its test lifts
  the lock before the move. The unrouted-net stop counts nets with no wire
  at all, so a net with an open wire passes it.
- `duplicates` finds the grade's rules for its patched copy and its
  synthesis (`grade/grade.mk`) of the same shape as the ECO's
  (`eco/eco.mk`). They differ in their folders, patch lists and period,
  and were left as two short rule sets.
- `duplicates` finds three procedures of `grade/clock_leaves.tcl` against
  `grade/clock_balance.tcl` (`branch_root`, `distance`) and
  `eco/apply.tcl` (`clock_slew`). A shared file would change the inputs of
  the grade's clock-tree stage and of release 1.1's ECO, so the copies
  stay until one of those stages changes for another reason.
- `duplicates` still finds `eco/picture.py` against `flow/picture.py`,
  and the net procedures of `eco/apply.tcl` against `flow/eco.tcl`. Both
  `flow/` files are inputs of the release 1.0 build (the placement stage
  and the ECO stage), which a shared module would change, so the ECO keeps
  its own copies. The repeated blocks inside `eco/apply.tcl` are now
  shared procedures.
- Before commit 1171f87 a build of release 1.0 was not repeatable bit
  for bit: clean builds gave R8's final database (R8, R11, R12, R13, R16
  and R17) or took R9's path (R9, R10 and R18). Runs Q1 and Q2 traced it
  to `optimize_mirroring` in the clock-tree repair's session, which now
  runs in a session of its own. One clean build with the change (R19) has
  run, and it gave R12's database. The placement stage still mirrors in
  the session of its repair. That step has given the same placed database
  in every clean build so far, but it can change for the same cause, and
  moving it would change release 1.0's placement, so it stays. The grade
  mirrors no cells.
- CI time varies with the machine and the load. Run P22, `.ci/run` from a
  fresh clone of 7078ba5 with an empty `HOME` on an otherwise idle
  machine, passed 21 of 21 steps in 1,144 s. Run P21, `.ci/run` from a
  fresh clone of 9b68aeb with an empty `HOME`, at the lowest priority
  beside run R23's release 1.0 build, passed 21 of 21 steps in 1,150 s.
  Run P20, `.ci/run` from a
  fresh clone of fae0c7a with an empty `HOME`, at the lowest priority
  beside a clean grade build (global and detailed route) and a clean
  release 1.0 build (placement), passed 21 of 21 steps in 1,349 s, over
  the 20-minute aim; the eight-unit bench took 372 s. Run P19, `.ci/run` from a
  fresh clone of a6c1b50 with an empty `HOME`, at the lowest priority
  beside run R20's global route, passed 21 of 21 steps in 1,388 s, over
  the 20-minute aim; the eight-unit bench took 438 s of its function
  group. Run P18, `.ci/run` from a
  fresh clone of 3fee3fa with an empty `HOME`, at the lowest priority
  beside run R19's release 1.0 build, passed 20 of 20 steps in 1,038 s.
  Run P17, `.ci/run` from a
  fresh clone of 6b01af8 with an empty `HOME`, passed 20 of 20 steps in
  992 s on an otherwise idle machine; the later commits change only the
  documents and run records. Run P16, from a fresh
  clone of cb35a6c with an empty `HOME`, passed 20 of 20 steps in 840 s
  beside runs H11 and H12's global route. Run P15, from a fresh
  clone of b16ba00 with an empty `HOME`, passed 20 of 20 steps in 805 s on
  an idle machine. Runs P13 and P14, which place the grade alone, took 16 min 11 s on a loaded machine and
  14 min 54 s on an idle one. Before that, `.ci/run` from a fresh clone of
  34a53ff with an empty `HOME` passed 18 of 18 steps in 826 s beside run
  R12's release build (run P11, global placement 765 s), and from 19e68e7
  on an otherwise idle machine in 20 min 8 s (run P12, global placement
  1,127 s), 8 s over the 20-minute aim. P12's placement wrote P11's
  database byte for byte, and every step ran 20 to 50 % slower, for a
  cause not found. A run from an unpublished commit took 651 s, and the
  landing of f8b68d4 passed in 913 s. Before the release 1.1 steps joined it, it took
  15 min 31 s (run P10), after three attempts. The function group
  now runs beside the flow (P8, 21 min 35 s), the flow stops at global
  placement with the checks on a legal copy of it (P9, 15 min 24 s), and
  the early sign-off has six threads (P10). Global placement alone takes
  605 to 743 s for the same 471 iterations, depending on the machine.
- The port-register skew passed with 10 ps to spare in R8. R7 missed it by
  31 ps on one east-edge register whose leaf feed also carried SRAM clock
  buffers, and the flow was not changed for that, so another tree can miss
  it again.
- One mutant survives: a constant bit of the tag-clear compare in
  `lsu_fill`, which moves one clear within the 128-cycle sweep after reset.
  The specification (section 4.2) shows that it leaves the same state as
  the design after the sweep, so no test at the ports can see it.
- Full rate for narrow stores holds only when they avoid the bank columns
  of the three stores before them (specification, section 2.2). The mixed
  workload (`workload_mixed`) ran at 860 operations per 1000 cycles in run
  R8. The bench's stream of narrow stores alone (`store_rate`, seeds 1 and
  2) runs at 931 to 968 operations per 1000 cycles with six to eight units
  in release 1.4, a weakness against the target of one a cycle. Releases
  1.0 to 1.3 fall to 621 and 624 with eight units and 716 and 718 with
  seven (release 1.3's RTL), because stores that wait in cycle 2 keep the
  drain off their columns. Five units run at their own N/6 rate (832 and
  833).
- Yosys merges each west output register with its internal copy, so
  `iss_fault`, `iss_busy`, `iss_ready` and the read requests are driven by
  the loaded flip-flop. The `keep` attribute does not stop the merge.
- The ECO stage's pin check looks only at cells that still exist, so a cell
  deleted after its snapshot is not caught.
- Release 1.0's clock tree carries no non-default rule: with one on its
  root nets, the incremental global route after repair stopped with
  GRT-0228. The grade puts a spaced rule on its trunk nets and routed
  globally without GRT-0228 (run H2); on every clock net the rule cost
  232 ps at global route (run H1).
- The bench's three-column narrow-store streams, which catch a missing
  hold of any one bank column with six units, pass with six units at 898
  to 936 operations per 1000 cycles against their bound of 888, about
  1 % of margin, and the four single-column mutants reach 865 to 880 on
  their slowest stream (seed 1). A stream of 3000 stores varies by about
  15 with the draw, so a change to the bench's earlier draws can move the
  six-unit result either way.
- The bench's `fill_evict` run fails with eight units, on release 1.3's
  RTL as on release 1.4's, at its split guard (splits reached only units
  0 to 5), because the case steers its split stores for six units. Only
  the `drain_wait` and `store_rate` cases run with eight units
  (`make grade-bench-units8`).
- The pipeline model takes about 170 s on two threads (it was 242 to 266 s
  on a busier machine), near the five-minute limit of `make model`, and
  removing the miss request of a cancelled probe makes neither model fail
  (specification, section 16).

## RTL freeze

The RTL is frozen at commit 72d020c (the enables of the immediate and fill
beat registers, taken off the late valid inputs after clock-tree run C1).
Later RTL changes need a reason from a report, a review or a failing test,
and each is listed here with that reason.

| Change | Reason |
|---|---|
| An address error acts from a register in cycle 2: the unit's request is masked there and it frees at the end of cycle 2, with its `iss_fault` pulse in cycle 3 (`rtl/lsu_unit.sv`; interface specification, section 4.2) | Run R6's worst setup path at SS, -33.4 ps (`runs/reports/R6_setup_func_SS.rpt`): from `gen_unit[5].u_unit.operand_b[14]_reg` through the EA adder (XNOR and carry chain) and the OR and AND reduction of the error check into the free term of the issue choice, `u_issue.iss_unit[0]_reg`, 27 SLVT cells. All 15 failing endpoints (`iss_unit`, `named`, `ready_copy`, and the unit's state and request flags) lay behind that check. |
| Release 1.3: a fill-port command that waits for an L0 entry of its set and way, and a store short of L0 room after a cycle without a drain, hold the bank-reading probes (`eco/drain_rtl.patch` on release 1.1's RTL; interface specification, sections 11.4 and 16) | The bench's `drain_wait` case (`eco/drain_tb.patch`): with a byte store in L0 and one load a cycle reading its bank column, release 1.2's RTL held an EVICT of the store's way until the loads stopped (beat 0 at 36 cycles after acceptance with six units and 44 with eight, against 16), and with eight units a store short of L0 room waited 43 cycles against 8. |
| Release 1.4: while an eligible store loses the grant and L0 holds four entries or more, stores of the oldest entry's bank column are held for a cycle (`eco/rate_rtl.patch` on release 1.3's RTL; specification, section 21; interface specification, section 16) | The bench's `store_rate` case (`eco/rate_tb.patch`): 3000 narrow stores offered one a cycle ran at 624 and 621 operations per 1000 cycles with eight units and 718 and 716 with seven on release 1.3's RTL, against the 900 that the case requires. |

## Tools

The project needs the machine's `signoff` command, which is the sign-off:
only `SIGNOFF PASS` from it signs the block off. It also uses Yosys (with
`read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3 with pytest, GNU make, and rumur (Debian package) for `make model`.
The ASAP7 platform is read in place from `$FLOW_HOME/platforms/asap7`; none
of its files are kept here, and the GDS is streamed by the installed flow's
`util/def2stream.py`.

## Building and testing

The test command, which `.ci/run` calls, is:

    make test

It runs in three stages. The approved cell list comes first. Then the
900 MHz grade's flow runs through synthesis, floorplan, power grid and
timing-driven global placement with scan stitching on eight threads, and
beside it, on seven, the approved-cell-list check and its bad input, the
compliance report's bad input, the ECO pin check and its bad input, the
reference-model tests, the four-state reset simulation and its bad input,
the bench with coverage and mutants through `signoff run --only
lock,design,bench,coverage,mutants` for each release (`make bench`,
`eco-bench`, `grade-bench`), the grade's `drain_wait` and `store_rate` cases
with eight units (`make grade-bench-units8`), the ECO script's marker reader and its stops
(`make test-eco-markers`, `test-eco-stops`), and release 1.0's
`signoff run --early` on its synthesized netlist (`make early-synth`).
Last, on a legal copy of the grade's global placement, the compliance
report, the floorplan and scan check and its bad inputs, the scan shift
simulation and its bad input, and the grade's `signoff run --early` run
side by side.

CI places only the grade. Releases 1.0 and 1.1 are frozen and `make
signoff` rebuilds them, while the grade's implementation is the one that
changes, and placing release 1.0 beside it would double the longest group.
From a fresh clone of afccf18 with an empty `HOME` the test command passed
20 of 20 steps in 891 s, 14 min 54 s in all, on an idle machine (run P14),
with the grade's global placement taking 826 s, and from 6967d35 in 961 s
on a loaded one (run P13). The same test command with
release 1.0's placement took 826 s (run P11) and 20 min 8 s on a slower
machine (run P12). The placement repair runs in `make signoff` alone.

`make signoff` rebuilds release 1.0 to GDS on the caller's thread count,
with the grade's synthesis beside it, and then runs three groups side by
side on four threads each. The first makes release 1.0's hand-off views,
reads them back and damages them (`test-views`), runs the whole `signoff
run` on the block, and then the project's own checks on the routed block:
the scan shift simulation through every chain, the four-state reset
simulation, the compliance report and the floorplan check. The second runs
the release 1.1 ECO on release 1.0's final database and the same views,
sign-off and checks on its result (`eco-*` targets). The third builds the
grade from its RTL and runs the same views, sign-off and checks on it
(`grade-*` targets). The ECO and the grade route on their own pinned
thread counts (eight each). `RECORD=1` makes each sign-off write its
figures to `runs/signoff.csv`. It runs outside CI. Releases 1.0 and 1.1
took 2 h 7 min on twelve threads in run R13 and 2 h 24 min in run R16,
whose grade group was stopped by hand. The whole target with the grade
took 3 h 39 min in run R23 (16086ee), with a CI dry run and bench
simulations beside it, 4 h 48 min in run R19 (1171f87), with only a CI dry run beside it
for 17 minutes, and 4 h 45 min in run R17 (c3eeb62), beside other runs at
lower priority; the grade's group sets its length. A clean `make grade-gds`
took 2 h 50 min on eight threads in run H14 beside R17, and 2 h 11 min on eight threads in runs H11 and
H12, side by side, and 2 h 52 min on eight
threads in run H7, beside a second build and other runs: 18 minutes through
synthesis and placement, 22 for the clock tree, 71 for global route and
its repair, and 61 for detailed route, the ECO stage and the GDS. Its
sign-off took 25 minutes on four threads. Release 1.3's clock-leaf stage
took 22 minutes in run R21, where it moved three flip-flops; its
extraction and timing, all it runs when it moves none, took 3 of them.
Other targets:

| Target | Result |
|---|---|
| `make cells` | approved and removed cell lists in `build/cells/` |
| `make synth` | `build/synth/haast_lsu.v` |
| `make trial-synth` | NUM_UNITS 4 to 8 in `build/synth_trial/` |
| `make floorplan`, `pdn`, `place`, `cts`, `global-route`, `detail-route`, `route`, `gds` | a database after each stage in `build/flow/`; `route` ends with the ECO stage and fill |
| `make views` | GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF at SS and FF and an SDC for each mode in `build/views/`, each read back (`readback.txt`) |
| `make test-views` | damaged copies of the views, each of which the read-back must refuse |
| `make compliance-final` | compliance report of the final database in `build/compliance/haast_lsu_compliance.rpt` |
| `make test-eco-check` | the ECO stage's pin check on a small netlist, with a moved pin that it must refuse |
| `make place-global` | the stitched global placement and its legal copy for the CI checks |
| `make model` | both Murphi models (outside CI) |
| `make bench` | bench, coverage and mutants through `signoff` |
| `make early` | early sign-off on the placed database (`PLACED_ODB`) |
| `make reset-sim`, `make scan-sim` | four-state reset simulation, scan shift simulation |
| `make compliance` | instances outside the approved list and the Vt mix of the placed design |
| `make check-floorplan` | floorplan, pin-side, macro and scan-chain check of the placed design |
| `make eco-source`, `eco-synth` | the patched copy of `rtl/` and `tb/` in `build/eco/source/`, and its netlist |
| `make eco`, `eco-gds` | the release 1.1 ECO on `build/flow/6_final.odb`, in `build/eco/flow/` |
| `make eco-bench` | bench, coverage and mutants of release 1.1 through `signoff` |
| `make eco-views`, `eco-signoff-run`, `eco-scan-sim`, `eco-reset-sim`, `eco-compliance`, `eco-check-floorplan` | release 1.1's views and checks |
| `make eco-views-compare` | which of the ECO's views differ from release 1.0's, in `build/eco/views/compare.txt` |
| `make test-eco-markers`, `test-eco-stops` | the ECO's reader of router markers on a good and two bad reports; its edit stage on six bad cone files, each of which must stop it |
| `make eco-except-list` | writes `eco/frozen_except.toml` (the default except list of the ECO's sign-off) from the last ECO run |
| `make grade-source`, `grade-synth` | the grade's patched copy in `build/grade900/source/`, and its netlist synthesized at 1,111 ps |
| `make grade-place-global`, `grade-gds` | the grade's flow in `build/grade900/flow/` on `GRADE_THREADS` (8) |
| `make grade-bench`, `grade-early` | the grade's bench, coverage and mutants, and its early sign-off on the legal global placement |
| `make grade-bench-units8` | the bench's `drain_wait` and `store_rate` cases with eight units, on a copy of the grade's source with `NUM_UNITS` set to 8 |
| `make grade-views`, `grade-signoff-run`, `grade-scan-sim`, `grade-reset-sim`, `grade-compliance`, `grade-check-floorplan` | the grade's views and checks |
| `make grade-plan` | release 1.1's final database timed by path group at 1.111 ns, in `build/grade900/plan/` |
| `make early-synth` | release 1.0's early sign-off on its synthesized netlist |

The ECO stage (`flow/eco.tcl`) times the routed database on extracted
parasitics at SS and FF, edits it where setup or hold still miss, and then
adds fill and writes `6_final.odb`. The resizer removes the routing of
every net on a cell that it swaps, so the stage chooses its swaps in one
session and sets them with OpenDB on a fresh copy of the routed database in
a second, which fails if any routed net has lost its wires. `ECO_REPAIR`
selects the edits, as listed below.

| `ECO_REPAIR` | Edits |
|---|---|
| 0 | none |
| 1 (default) | setup repaired by Vt swaps to faster flavours, then hold by one-step swaps to slower flavours on the missing paths (10 ps target, 30 ps of setup kept); no wire changes |
| 2 | setup by sizing, Vt swap and pin swap, hold by buffers, with every other cell locked; the changed nets are routed again, which costs a whole detailed route (run E1) |

A stage reruns when the content of its inputs changes, not their dates.
`build/` may be a link to a cache folder; everything in it is rebuilt from
the committed files. `FLOW_DIR` selects another flow folder, and the
sign-off configuration takes it as `-D flow=DIR`.

## Layout

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds SRAM simulation models |
| `tb/` | self-checking testbench, reset and scan shift benches |
| `model/` | Murphi models and the Python reference model |
| `sdc/` | constraints by mode |
| `flow/` | synthesis, floorplan, macro and pin placement, power grid, scan, placement, clock tree, routing, ECO, GDS and views |
| `scripts/` | approved cell list, compliance report, floorplan check, scan shift simulation and build utilities |
| `eco/` | release 1.1: RTL and bench patches, the ECO script and its make rules, the frozen exceptions; release 1.3: the drain-hold RTL and bench patches; release 1.4: the column-hold RTL and narrow-store stream patches |
| `grade/` | the 900 MHz grade: its make rules, settings, clock-tree balance, clock-leaf stage, planned-skew step and design description |
| `signoff/` | sign-off configurations of the three releases, the specification's limits of each period and the pending list |
| `doc/` | specification, interface specification, integration notes, review table |
| `runs/` | run table and run records |
| `tests/` | tests and their inputs (`tests/cases/`) |
