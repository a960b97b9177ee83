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
error registers.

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
| 1.0 | 3672360 | the block as first signed off | SIGNOFF PASS, 29 checks passed, 8 of 8 project steps | R8 (clean checkout of 3672360); rebuilt and signed off again in R9 (clean checkout of 28ca70a, at 30030af for its checks) |
| 1.1 | not released | release 1.0 with the error record taking the oldest of several same-cycle address errors | open: no ECO database has been through the whole sign-off (below) | F1, R9 |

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
48.3 ps against 58.8.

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

Release 1.1 is not signed off. Its sources, bench and ECO flow are in
place, and the parts that need no layout pass:

| Item | Result | Run, commit |
|---|---|---|
| Bench on the patched copy, 12 runs | 16 of 16 items; the `errors` run fails on release 1.0's RTL | `make eco-bench`, 28ca70a |
| Coverage, lines and branches | passes | `make eco-bench`, 28ca70a |
| Mutants caught (full draw, control draw) | 29 of 30, 20 of 20 | `make eco-bench`, 28ca70a |
| Reference model, both rules | 44 of 44 tests | `make test-model`, bbfa4ca |
| Frozen items on the ECO's placed database | ports, pins, pin order, outline, clock tree kept; placement kept but for the 621 removed cells | `signoff run --only frozen` on F1's edit stage (R8's database) |
| Whole sign-off of F1's final database (before the leaf buffers) | 26 checks passed, equivalence, DRC and LVS among them; failed: setup -14.9 ps at SS, the except list (R9's, not R8's), rebuilt, nets rerouted | `signoff run signoff/haast_lsu_eco.toml`, F1 |

The ECO's detailed route is its weak stage. Each new cell stands among
routed wires, so the router moves neighbours, and its last markers take
many passes. On R8's database it needed 40 passes (41 min) in run F1, and
kept one M3 spacing marker from pass 32 to 53 in run F2, which was stopped.
In run R9 the ECO on R9's own release 1.0 database came down to one
marker by pass 49 and was held in its 53rd pass when this was written, with
its later stages, views and sign-off still to run. F1's database, made before the
leaf buffers, went through the whole `signoff run signoff/haast_lsu_eco.toml`
and failed on setup, which the leaf buffers address. No database of the
current script has been through it yet, and `runs/signoff.csv` holds no
figures of release 1.1, so its record check cannot pass until such a run is
recorded.

## Closed and open

Closed:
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

Open:
- Release 1.1 is not signed off (section above). Its ECO database has not
  been through the whole sign-off, its figures are not recorded, and the
  ECO's detailed route takes 40 or more passes to clear its last markers.
- The except list of the frozen check (`eco/frozen_except.toml`) names the
  cells that the ECO removed from run R9's release 1.0 database. Builds of
  release 1.0 differ in their hold buffers (R8's and R9's), so the ECO on
  another build removes other buffers, and the rebuilt check fails until
  `make eco-except-list` writes the list again.
- The ECO's repair stage holds every cell and net of release 1.0 fixed, so
  it can mend only the new logic. Its branch that routes repaired nets
  again has never run, and the script's own stops (a locked cell moved, a
  name taken, a net left without wires) have not been seen to fail on a
  bad input.
- `duplicates` finds code that the release 1.1 change repeats:
  `eco/picture.py` against `flow/picture.py`, the net and slack procedures
  of `eco/apply.tcl` against `flow/eco.tcl`, and a repeated block inside
  `eco/apply.tcl`. They were left as they are while run R9 used them.
- A build of release 1.0 is not repeatable bit for bit: R8 and R9 part in
  the clock-tree stage. R9 met the clock-pin slew limit with 0.2 ps to
  spare and setup with 3.3 ps, so another build can miss either.
- CI is about half a minute over the 15 minutes asked for: 15 min 31 s
  from a fresh clone (run P10), after three attempts. The function group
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
  of the three stores before them (specification, section 2.2). With any
  address and size the rate is 860 operations per 1000 cycles
  (`workload_mixed`, R8), a weakness against the target of one a cycle.
- Yosys merges each west output register with its internal copy, so
  `iss_fault`, `iss_busy`, `iss_ready` and the read requests are driven by
  the loaded flip-flop. The `keep` attribute does not stop the merge.
- The ECO stage's pin check looks only at cells that still exist, so a cell
  deleted after its snapshot is not caught.
- The clock tree carries no non-default rule: with one on its root nets,
  the incremental global route after repair stopped with GRT-0228.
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
flow runs through synthesis, floorplan, power grid and timing-driven global
placement with scan stitching on eight threads, and beside it, on six, the
approved-cell-list check and its bad input, the compliance report's bad
input, the ECO pin check and its bad input, the reference-model tests, the
four-state reset simulation and its bad input, the bench with coverage
and mutants through `signoff run --only lock,design,bench,coverage,mutants`,
and the same for release 1.1 on the patched copy (`make eco-bench`).
Last, on a legal copy of the global placement, the compliance report, the
floorplan and scan check and its bad inputs, the scan shift simulation and
its bad input, and `signoff run --early` run side by side. The placement
repair runs in `make signoff` alone. From a fresh clone with an empty
`HOME` it took 15 min 31 s (run P10, commit e41bb5b) and 15 min 24 s (run
P9), within the 20 minutes that CI aims at and about half a minute over the
15 minutes asked for. Timing-driven global placement is most of it and took
605 to 743 s for the same 471 iterations (runs P8 to P10). The release 1.1
steps run in the function group beside placement, which took 185 s of the
placement's 877 s in P10. `make eco-bench` alone took 6 minutes on two
threads beside other runs. CI with it has not been timed here.

`make signoff` rebuilds release 1.0 to GDS, and then runs two groups side
by side. The first makes release 1.0's hand-off views, reads them back and
damages them (`test-views`), runs the whole `signoff run` on the block, and
then the project's own checks on the routed block: the scan shift
simulation through every chain, the four-state reset simulation, the
compliance report and the floorplan check. The second runs the release 1.1
ECO on release 1.0's final database and the same views, sign-off and checks
on its result (`eco-*` targets). It runs outside CI. Release 1.0 alone took
87 minutes on twelve threads of this machine (run R8), and R9's release 1.0
part about two hours beside other runs. Other targets:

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
| `make eco-except-list` | writes `eco/frozen_except.toml` from the last ECO run |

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
| `eco/` | release 1.1: RTL and bench patches, the ECO script and its make rules, the frozen exceptions |
| `signoff/` | sign-off configurations of both releases, the specification's limits and the pending list |
| `doc/` | specification, interface specification, integration notes, review table |
| `runs/` | run table and run records |
| `tests/` | tests and their inputs (`tests/cases/`) |
