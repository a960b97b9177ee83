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

The picture shows run R6's final database (`6_final.def`), drawn by
`flow/picture.py` in R6's ECO stage: the unit column at the west, the two
tag macros of each pipe at the west end of each bank row, the 16 banks in
two rows, the crossbar spine between the rows, the flip-flops (green) among
the standard cells (blue), and the M5 to M7 wires (violet).

## Status

The block is **not signed off**. `make signoff` has run from a clean
checkout of commit 4c0b593 to GDS and a whole `signoff run` in both modes
in 83 minutes (run R6). Its verdict was SIGNOFF FAIL, with 22 checks
passing, routing, drc and lvs open, and slack, clocks, electrical and
record failing only on pending rows of an earlier run and on the figures
recorded from run R2c. With `signoff/pending` brought to R6's figures, a
second whole run on the same database with `--record` gave SIGNOFF OPEN: 24
checks pass, and routing, drc, lvs and slack are open under their pending
rows (record does not apply to a recording run). Detailed routing does not
converge: it is bounded at its third iteration and leaves 1,617 router
markers, most of them M3 shorts against the rail via stacks, which sign-off
counts as 349 shorts, 104 DRC markers and 35 LVS shorts. Timing misses by
33.4 ps of setup at SS on 15 endpoints and by 0.9 ps of hold at FF on one.
Every miss stands in `signoff/pending` with its figure. Flat timing across
a hierarchy does not apply, because the block is flat.

Every figure below names the run that made it. The runs are recorded in
`runs/`, and `runs/runs.rst` holds the table of runs. Unless a row says
otherwise, the figures are those of `signoff run` on R6 (commit 4c0b593),
which `runs/signoff.csv` records.

The targets and the measured figures are listed below.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained throughput | 1000 operations per 1000 cycles | 1000 | signoff bench (`workload`), R6 |
| Load hit, operand go to write-port request | at most 8 cycles | 4 | signoff bench (`latency`), R6 |
| Bench and gate simulation items | all pass | 15 of 15, 22 of 22 | signoff bench, gatesim, R6 |
| Coverage, lines and branches | 90 % each | 100 %, 99.65 % | signoff coverage, R6 |
| Mutants caught (full draw, control draw) | 85 %, 70 % | 29 of 30, 20 of 20 | signoff mutants, R6 |
| Placed cells without fill and taps | about 50,000 | 59,933 (42,469 synthesized logic cells) | signoff placement, size, R6 |
| Starting utilization, aspect ratio | 53 %, 1.6:1 | 52.8 %, 1.600 (57.8 % after routing) | P6 563a146, R6 |
| Setup at SS, 850 MHz | WNS 0 | -33.4 ps, 15 endpoints, TNS -0.261 ns | signoff slack, R6 |
| Hold at FF (and SS) | WNS 0 | -0.9 ps, 1 endpoint (SS: +30.7 ps) | signoff slack, R6 |
| Port budgets, port-register skew | met | met; skew 40.6 ps (58.8 ps allowed) | signoff slack, clocks, R6 |
| Clock-pin slew at TT | at most 60 ps | 49.1 ps | signoff clocks, R6 |
| Slew and capacitance | within limits | met | signoff electrical, R6 |
| Routing on M2 to M7, DRC, LVS | clean | 1,617 router markers; sign-off counts 349 shorts and 1,418 rule violations, DRC 104 markers in 10 rules, LVS 35 shorts | signoff routing, drc, lvs, R6 |
| Instances outside the approved list | 0 | 0 | `make compliance-final`, R6 |
| SLVT share of logic cells | at most 35 % | 3.2 % (LVT 88.0 %, RVT 8.8 %) | `make compliance-final`, R6 |
| Static IR drop per rail | at most 3 % | VDD 2.65 %, VSS 2.49 % (16.7 mV) at SS, estimate | signoff ir, R6 |
| Power on the workload at SS | no limit; macros at 3.5 and 2.5 mW each | 132.2 mW, of which 114.5 mW macros (estimate) | signoff power, R6 |
| Gate simulation, equivalence, RTL match, structure, crossings, grid, macros, parasitics | pass | pass | signoff, R6 |
| Scan shift through every chain | pass | 9 of 9 chains, 5,121 flip-flops | `make scan-sim-final`, R6 |
| No control output unknown after reset | pass | 33 of 33 outputs known | `make reset-sim`, R6 |
| Floorplan, pin sides, macros, chains, layers | pass | pass | `make check-floorplan-final`, R6 |

The SRAM views are typical-only, so paths through the macros, their power
and the IR drop are estimates.

## Closed and open

Closed:
- Specification, interface specification and review table (`doc/`), with
  the protocol models (`make model`) updated to the RTL's pipeline and
  eleven planted rule removals that each make a model fail.
- RTL, frozen at 72d020c, with its self-checking testbench. Coverage
  (100 % of lines, 99.65 % of branches) and mutants run in CI.
- The project's own checks, each seen to fail on a bad input: the scan shift
  simulation through every chain (Verilator), the four-state reset
  simulation (Icarus), the compliance report, and the floorplan and scan
  check. All four pass on R6's final database.
- Floorplan, power grid, scan, placement, clock tree, global routing
  without overflow, ECO stage, GDS, hand-off views and a whole
  `signoff run`, all from one `make signoff` in a clean checkout (R6). Of
  the checks, lock, size, structure, placement, design, bench, crossings,
  coverage, equiv, rtl, gatesim, grid, macros, parasitics, corners,
  mutants, power, ir, constrained, exceptions, sdc and goals pass on R6,
  and the port budgets, clock-pin slew, slew and capacitance are met.

Open:
- Detailed routing does not converge. After three iterations (11 minutes
  on twelve threads, 14 GB) 1,617 markers are left, most of them M3 shorts
  and spacing against the M3 landings of the rail via stacks in the
  crossbar spine and the north band. The routing, drc and lvs checks fail
  on that account. Raised global-route adjustments on M2 to M4 (commit
  fbc8c6a) took the markers from 3,225 (run R4) to 1,778 (run R5).
- Setup misses by 33.4 ps at SS on 15 endpoints. Global-route repair now
  ends at -2.4 ps in its estimate (commit 4c0b593, run R6), but detailed
  routing loses 39 ps of it, and the ECO stage's 185 Vt swaps take back
  only 8. The worst path runs from a unit's operand register through an
  XNOR compare and a chain of OR and AND reductions, about 25 gates and
  all SLVT, into the issue stage's `iss_unit` and `named` registers, and
  is launched from a gated clock. The next steps are sizing on the routed
  database (`ECO_REPAIR=2`, which costs a whole detailed route), useful
  skew on that gated clock, or an RTL change on that path with this report
  as its reason.
- Hold misses by 0.9 ps at FF on one write-data pin of bank w1_c3, on
  which the ECO stage found no cell left to slow by a Vt step.
- The clock tree carries no non-default rule: with one on its root nets,
  the incremental global route after repair stopped with GRT-0228 (edge
  usage wrapped to 65535) once the layer adjustments were raised.
- The ECO stage's check that no cell pin changed net has not been seen to
  fail on a bad input; its footprint and wire checks have (runs E1, R3).
- CI took 19 min 59 s from a fresh clone on this machine (run P7), one
  second within the 20 minutes that it aims at, so a slower CI machine will
  exceed the aim. Synthesis and timing-driven global placement take most of
  it.
- One mutant survives: a constant bit of the tag-clear compare in
  `lsu_fill`, which moves one clear within the 128-cycle sweep after reset
  while the bit is neither set nor read. No test can see it at the ports.
- Yosys merges each west output register with its internal copy, so
  `iss_fault`, `iss_busy`, `iss_ready` and the read requests are driven by
  the loaded flip-flop. The `keep` attribute does not stop the merge.
- Full rate for narrow stores holds only when they avoid the bank columns of
  the three stores before them (specification, section 2.2). The workload
  run keeps to that condition.
- The pipeline model takes 242 to 266 s on two threads, near the five-minute
  limit of `make model`, and removing the miss request of a cancelled probe
  makes neither model fail (specification, section 16).
- The locked limits give 100,000 planned cells where the requirements plan
  about 50,000, so the size check does not hold the design to its planned
  size. The item stands in `signoff/pending` under a project key.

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

It took 19 min 59 s in its last fresh-clone run (P7, commit acffe2d),
within the 20 minutes that CI aims at, most of it in synthesis and
timing-driven global placement. It runs the
approved-cell-list check and its bad input, the compliance report's bad
input, the reference-model tests, the bench with coverage and mutants
through `signoff run --only lock,design,bench,coverage,mutants`, the
four-state reset simulation and its bad input, synthesis, floorplan, power
grid and placement, the compliance report, the floorplan and scan check and
its bad inputs, the scan shift simulation and its bad input, and
`signoff run --early` on the placed database.

`make signoff` rebuilds the block to GDS and the hand-off views, runs the
whole `signoff run` on it, and then the project's own checks on the routed
block: the scan shift simulation through every chain, the four-state reset
simulation, the compliance report and the floorplan check. It takes hours
and runs outside CI: about 80 minutes on twelve threads of this machine
(runs R5 and R6). Other targets:

| Target | Result |
|---|---|
| `make cells` | approved and removed cell lists in `build/cells/` |
| `make synth` | `build/synth/haast_lsu.v` |
| `make trial-synth` | NUM_UNITS 4 to 8 in `build/synth_trial/` |
| `make floorplan`, `pdn`, `place`, `cts`, `global-route`, `detail-route`, `route`, `gds` | a database after each stage in `build/flow/`; `route` ends with the ECO stage and fill |
| `make views` | GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF and SDC in `build/views/` |
| `make model` | both Murphi models (outside CI) |
| `make bench` | bench, coverage and mutants through `signoff` |
| `make early` | early sign-off on the placed database |
| `make reset-sim`, `make scan-sim` | four-state reset simulation, scan shift simulation |
| `make compliance` | instances outside the approved list and the Vt mix of the placed design |
| `make check-floorplan` | floorplan, pin-side, macro and scan-chain check of the placed design |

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
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface specification, review table |
| `runs/` | run table and run records |
| `tests/` | tests and their inputs (`tests/cases/`) |
