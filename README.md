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

![Placed block](doc/images/placed.png)

The picture shows placement run P6 (commit 563a146): the unit column at the
west, the two tag macros of each pipe at the west end of each bank row, the
16 banks in two rows, the crossbar spine between the rows, and the
flip-flops (green) among the standard cells (blue).

## Status

The block is **not signed off**. This is the first full pass: the block has
been given its clock tree, repaired at SS and FF, and routed globally, and
detailed routing of that database (run R2) was still in progress when these
figures were written (5,681 router violations after its third iteration),
so GDS, the hand-off views and a whole sign-off run have not been reached
yet. Flat timing across a hierarchy does not apply,
because the block is flat.

Every figure below names the run that made it; the runs are recorded in
`runs/`, and `runs/runs.rst` holds the table of runs.

The targets and the measured figures are listed below.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained throughput | 1000 operations per 1000 cycles | 1000 | bench `workload`, 9f0b1ad |
| Load hit, operand go to write-port request | at most 8 cycles | 4 | bench `latency`, 9f0b1ad |
| Bench runs | all pass | 11 of 11 | signoff bench, 9f0b1ad |
| Coverage, lines and branches | 90 % each | 100 %, 99.65 % | signoff coverage, 9f0b1ad |
| Mutants caught (full draw, control draw) | 85 %, 70 % | 29 of 30, 20 of 20 | signoff mutants, 1c72dda |
| Placed cells without taps | about 50,000 | 54,604 | P6, 563a146 |
| Starting utilization, aspect ratio | 53 %, 1.6:1 | 52.8 %, 1.600 | P6, 563a146 |
| Setup at SS | WNS 0 after routing | 0.0 ps after the tree's repair (C2); -47.0 ps on global-route parasitics (G2) | C2 563a146, G2 3f765d3 |
| Hold at FF | WNS 0 after routing | +9.0 ps after the tree's repair (C2); -20.5 ps on global-route parasitics (G2) | C2 563a146, G2 3f765d3 |
| Global-route overflow | none | 0 | G2, 3f765d3 |
| Instances outside the approved list | 0 | 0 | `make compliance`, P6 |
| SLVT share of cells | at most 35 % | 1.8 % | `make compliance`, P6 |
| Gate simulation, equivalence, RTL match, structure, crossings | pass | pass on the clock-tree database | signoff `--only`, C2 |
| Scan shift through every chain | pass | 9 of 9 chains, 5,121 flip-flops | `make scan-sim`, placed database of P5 |
| No control output unknown after reset | pass | 33 of 33 outputs known | `make reset-sim`, 72d020c |
| Routing, DRC, LVS, antennas | clean | not reached; 5,681 router violations after the third detailed iteration | R2, 3f765d3 |
| Static IR drop per rail, power | at most 3 % | not reached | needs the routed database |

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
  check.
- Floorplan, power grid, scan, placement and clock tree, with setup and
  hold met at SS and FF on placement parasitics after the tree (C2). The
  sign-off checks gatesim, size, equiv, rtl, structure and crossings pass on
  the clock-tree database.
- Global routing without overflow (G2).

Open:
- Detailed routing, fill, GDS, the hand-off views and a whole `signoff run`
  in both modes are not reached yet, so slack on extracted parasitics,
  slew, DRC, LVS, antennas, power and IR drop have no figures. The first
  detailed iteration of R2 ended with 23,911 router violations, mostly
  end-of-line keep-outs and shorts on M2 and M3 and spacing on M3 and M6.
  `make signoff` has therefore not been run from a clean checkout.
- On global-route parasitics the block misses setup by 47 ps and hold by
  20.5 ps (G2). The last violations are to be fixed by a scripted ECO on
  the routed database.
- The scan chains of R2 are those of placement. The restitch step after the
  tree (commit 58cb150) cut the scan inputs failing hold from 952 to 74 on
  the C1 tree, but has not yet been through a routed run.
- Hold repair takes 35 to 40 minutes after the tree, and detailed routing
  over an hour on twelve threads with about 29 GB, so a whole pass takes
  most of a working day on this machine.
- CI took about 45 minutes in its last fresh-clone run, over the 20 minutes
  that it aims at, and the reset and scan simulations now add a few more.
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
parasitics at SS and FF. Where setup or hold still miss, it repairs them
with every other cell locked, routes the changed nets again, and then adds
fill and writes `6_final.odb`. `ECO_REPAIR=0` skips the edits.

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
