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

The picture shows run R4's final database (`6_final.def`), drawn by
`flow/picture.py` in R4's ECO stage: the unit column at the west, the two
tag macros of each pipe at the west end of each bank row, the 16 banks in
two rows, the crossbar spine between the rows, the flip-flops (green) among
the standard cells (blue), and the M5 to M7 wires (violet).

## Status

The block is **not signed off**. `make signoff` has run from a clean
checkout to GDS and a whole `signoff run` in both modes: run R4, commit
dbb490a, with its ECO stage run again at 3899ebb after it stopped on a
bracketed instance name. The verdict is SIGNOFF FAIL: 22 checks pass,
slack, clocks, electrical and record fail, and routing, drc and lvs stay
open. Detailed routing does not converge: it is bounded at its third
iteration and leaves 3,225 router markers, most of them M3 shorts against
the rail via stacks, which sign-off counts as 746 shorts, 149 DRC markers
and 131 LVS shorts. Timing misses by 16.5 ps of setup at SS and 6.2 ps of
hold at FF. Every miss stands in `signoff/pending` with its figure. Flat
timing across a hierarchy does not apply, because the block is flat.

Every figure below names the run that made it. The runs are recorded in
`runs/`, and `runs/runs.rst` holds the table of runs. Unless a row says
otherwise, the figures are those of `signoff run` on R4 (commits dbb490a
and 3899ebb).

The targets and the measured figures are listed below.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained throughput | 1000 operations per 1000 cycles | 1000 | signoff bench (`workload`), R4 |
| Load hit, operand go to write-port request | at most 8 cycles | 4 | signoff bench (`latency`), R4 |
| Bench and gate simulation items | all pass | 15 of 15, 22 of 22 | signoff bench, gatesim, R4 |
| Coverage, lines and branches | 90 % each | 100 %, 99.65 % | signoff coverage, R4 |
| Mutants caught (full draw, control draw) | 85 %, 70 % | 29 of 30, 20 of 20 | signoff mutants, R4 |
| Placed cells without fill and taps | about 50,000 | 59,369 (42,469 synthesized logic cells) | signoff placement, size, R4 |
| Starting utilization, aspect ratio | 53 %, 1.6:1 | 52.8 %, 1.600 (57.6 % after routing) | P6 563a146, R4 |
| Setup at SS, 850 MHz | WNS 0 | -16.5 ps, 9 endpoints, TNS -0.104 ns | signoff slack, R4 |
| Hold at FF (and SS) | WNS 0 | -6.2 ps, 66 endpoints (SS: +0.2 ps) | signoff slack, R4 |
| Port budgets, port-register skew | met | one west output misses by 5.0 ps; skew 45.1 ps (58.8 ps allowed) | signoff slack, clocks, R4 |
| Clock-pin slew at TT | at most 60 ps | 70.1 ps at 1 of 5,121 pins | signoff clocks, R4 |
| Slew and capacitance | within limits | 58 pins over 320 ps at SS (worst 383.5 ps); capacitance met | signoff electrical, R4 |
| Routing on M2 to M7, DRC, LVS | clean | 3,225 router markers; sign-off counts 746 shorts and 3,002 rule violations, DRC 149 markers in 10 rules, LVS 131 shorts | signoff routing, drc, lvs, R4 |
| Instances outside the approved list | 0 | 0 | `make compliance-final`, R4 |
| SLVT share of logic cells | at most 35 % | 3.3 % (LVT 88.8 %, RVT 7.9 %) | `make compliance-final`, R4 |
| Static IR drop per rail | at most 3 % | VDD 2.65 %, VSS 2.49 % (16.7 mV) at SS, estimate | signoff ir, R4 |
| Power on the workload at SS | no limit; macros at 3.5 and 2.5 mW each | 131.9 mW, of which 114.5 mW macros (estimate) | signoff power, R4 |
| Gate simulation, equivalence, RTL match, structure, crossings, grid, macros, parasitics | pass | pass | signoff, R4 |
| Scan shift through every chain | pass | 9 of 9 chains, 5,121 flip-flops | `make scan-sim-final`, R4 |
| No control output unknown after reset | pass | 33 of 33 outputs known | `make reset-sim`, R4 |
| Floorplan, pin sides, macros, chains, layers | pass | pass | `make check-floorplan-final`, R4 |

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
  check. All four pass on R4's final database.
- Floorplan, power grid, scan, placement, clock tree, global routing
  without overflow, ECO stage, GDS, hand-off views and a whole
  `signoff run`, all from one `make signoff` in a clean checkout (R4). Of
  the checks, lock, size, structure, placement, design, bench, crossings,
  coverage, equiv, rtl, gatesim, grid, macros, parasitics, corners,
  mutants, power, ir, constrained, exceptions, sdc and goals pass on R4.

Open:
- Detailed routing does not converge. After three iterations (36 minutes
  on twelve threads, 30 GB) 3,225 markers are left, 759 of them M3 shorts,
  728 of those against the M3 landings of the rail via stacks in the
  crossbar spine and the north band. The routing, drc and lvs checks fail
  on that account. Commit fbc8c6a keeps more global-route room on M2 to
  M4, which cut the markers after the first iteration from 18,865 to
  15,092 (run G5), and run R5 tries it over a whole pass.
- Setup misses by 16.5 ps at SS on 9 endpoints after the ECO stage's 290 Vt
  swaps. The remaining paths need sizing, which the default ECO level does
  not do because any changed wire costs a whole detailed route (run E1).
- Hold misses by 6.2 ps at FF on 66 input-port endpoints that the flow read
  at +0.003 ps. The ECO stage now slows cells on such paths by one Vt step
  to a 10 ps target (commit 88120bc), first exercised in run R5.
- 58 pins exceed the 320 ps slew limit at SS after detailed routing, and
  one clock pin has 70.1 ps of slew at TT. Global-route repair now keeps
  slew and load margins, and each SRAM has its own clock buffer (commits
  fbc8c6a and 4992f35), both first exercised in run R5.
- The record check compares with `runs/signoff.csv`, which still holds the
  figures of run R2c.
- The clock tree carries no non-default rule: with one on its root nets,
  the incremental global route after repair stopped with GRT-0228 (edge
  usage wrapped to 65535) once the layer adjustments were raised.
- CI took 46 minutes in its last measured run (P4, on the earlier machine),
  over the 20 minutes that it aims at, most of it in synthesis and
  timing-driven global placement.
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
and each is listed here with that reason. None has been made since.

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

It took about 45 minutes in its last fresh-clone run (P4, before the reset
and scan simulations joined it), over the 20 minutes that CI aims at, most
of it in synthesis and timing-driven global placement. It runs the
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
and runs outside CI: about 1 h 45 min on twelve threads of this machine
(run R4). Other targets:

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
