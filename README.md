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

The picture shows routed run R2c (its 6_final.def, ECO stage without
repair), drawn by `flow/picture.py` of commit bf99306: the unit column at the west,
the two tag macros of each pipe at the west end of each bank row, the 16
banks in two rows, the crossbar spine between the rows, the flip-flops
(green) among the standard cells (blue), and the M5 to M7 wires (violet).

## Status

The block is **not signed off**. The first full pass has reached GDS and a
whole `signoff run` in both modes (run R2c, verdict SIGNOFF FAIL: 22 checks
pass, and routing, drc, lvs, slack, clocks and electrical fail). Detailed
routing did not converge: it was bounded at its third iteration with 5,681
router violations, mostly M3 shorts to the rail via stacks in the crossbar
spine, so the routed database is not clean and the ECO stage's repair was
not run on it. Every miss stands in `signoff/pending` with its figure.
`make signoff` has not yet run from a clean checkout; R2c was built stage by
stage from the same scripts. Flat timing across a hierarchy does not apply,
because the block is flat.

Every figure below names the run that made it; the runs are recorded in
`runs/`, and `runs/runs.rst` holds the table of runs. The sign-off figures
are those of `signoff run` on R2c at commit 1d735b9 (`runs/signoff.csv`).

The targets and the measured figures are listed below.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained throughput | 1000 operations per 1000 cycles | 1000 | signoff bench (`workload`), R2c 1d735b9 |
| Load hit, operand go to write-port request | at most 8 cycles | 4 | signoff bench (`latency`), R2c 1d735b9 |
| Bench and gate simulation items | all pass | 15 of 15, 22 of 22 | signoff bench, gatesim, R2c 1d735b9 |
| Coverage, lines and branches | 90 % each | 100 %, 99.65 % | signoff coverage, R2c 1d735b9 |
| Mutants caught (full draw, control draw) | 85 %, 70 % | 29 of 30, 20 of 20 | signoff mutants, R2c 1d735b9 |
| Placed cells without fill and taps | about 50,000 | 63,443 (42,469 synthesized logic cells) | R2c 1d735b9 |
| Starting utilization, aspect ratio | 53 %, 1.6:1 | 52.8 %, 1.600 (58.5 % after routing) | P6 563a146, R2c |
| Setup at SS, 850 MHz | WNS 0 | -53.4 ps, 428 endpoints, TNS -6.36 ns | signoff slack, R2c 1d735b9 |
| Hold at FF (and SS) | WNS 0 | -24.4 ps, 105 endpoints (SS: -9.3 ps, 2) | signoff slack, R2c 1d735b9 |
| Port budgets, port-register skew | met | 2 west outputs miss by 8.6 ps; one port register 66.5 ps from the mean (58.8 allowed) | signoff slack, clocks, R2c |
| Slew and capacitance | within limits | 167 pins over 320 ps at SS (worst 405 ps), one pin 1 % over its capacitance | signoff electrical, R2c |
| Routing on M2 to M7, DRC, LVS | clean | the router left 5,681 markers; sign-off counts 5,355 rule violations and 1,474 shorts, DRC 233 markers in 12 rules (80 of 400 windows), LVS 174 shorts | signoff routing, drc, lvs, R2c 1d735b9 |
| Instances outside the approved list | 0 | 0 | `make compliance`, R2c |
| SLVT share of logic cells | at most 35 % | 2.5 % | `make compliance`, R2c |
| Static IR drop per rail | at most 3 % | VDD 1.43 %, VSS 1.71 % (10.8 mV) at SS, estimate | signoff ir, R2c 1d735b9 |
| Power on the workload at SS | no limit; macros at 3.5 and 2.5 mW each | 132.1 mW, of which 114.5 mW macros (estimate) | signoff power, R2c 1d735b9 |
| Gate simulation, equivalence, RTL match, structure, crossings, grid, macros | pass | pass | signoff, R2c 1d735b9 |
| Scan shift through every chain | pass | 9 of 9 chains, 5,121 flip-flops | `make scan-sim` on R2c's final database |
| No control output unknown after reset | pass | 33 of 33 outputs known | `make reset-sim`, 72d020c |
| Floorplan, pin sides, macros, chains, layers | pass | pass | `check_floorplan.py` on R2c's final database |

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
  check. All four pass on the routed database of R2c.
- Floorplan, power grid, scan, placement, clock tree, global routing
  without overflow, GDS, hand-off views (`make views`) and a whole
  `signoff run`. Of its checks, lock, size, structure, placement, design,
  bench, crossings, coverage, equiv, rtl, gatesim, grid, macros,
  parasitics, corners, mutants, power, ir, constrained, exceptions, sdc and
  goals pass on R2c.

Open:
- Detailed routing does not converge. After three iterations (130 minutes
  on twelve threads, 32 GB) 5,681 violations were left, half of them shorts
  and spacing on M3 against the landings of the rail via stacks, in the
  crossbar spine between the bank rows (`runs/R2_first_routed_pass.rst`).
  The routing, drc and lvs checks fail on that account. Run X1 showed that
  the stacks also take about 40 % of the router's time, and run X2 read
  2.65 % of drop with half of them (limit 3 %). Thinner stacks, at least
  over the spine, and raised global-route adjustments on M2 and M3 are the
  next changes, judged at global route.
- Setup misses by 53.4 ps at SS and hold by 24.4 ps at FF on the router's
  database, with 167 slew misses. The ECO stage (`flow/eco.tcl`) repairs
  them on a clean routed database, and has not yet run on one.
- One port register lies 66.5 ps from the mean clock arrival (58.8 ps
  allowed), and two clock pins have 97 ps of slew at TT (60 ps allowed).
- `make signoff` has not run from a clean checkout. On this machine the
  stages take about 40 minutes for placement, an hour for the clock tree
  and its repair, 45 minutes for global routing and repair and over two
  hours for detailed routing, so a whole pass does not yet fit in one
  working session.
- CI took 46 minutes in its last run, over the 20 minutes that it aims at,
  most of it in synthesis and timing-driven global placement.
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
and runs outside CI. Other targets:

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
adds fill and writes `6_final.odb`. `ECO_REPAIR` selects the edits, as
listed below.

| `ECO_REPAIR` | Edits |
|---|---|
| 0 | none |
| 1 (default) | setup repaired by Vt swaps alone, which change no wire |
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
