# Lyndenor-FHR

Lyndenor-FHR is the O-RAN split-7.2 uplink section reassembler of one slice of a C-RAN
baseband chip. It takes four 25GbE fronthaul links, keeps the C-plane sections in a hashed
table, matches out-of-order U-plane fragments to them, expands block floating point PRBs to
16-bit I and Q in `LANES` decompress lanes, collects them in a grid of 16-PRB tiles held in 36
SRAM macros, and sends complete or expired tiles out of two 128-bit L1 ports. It is one flat
level, `fhr_top`, on ASAP7 with 44 SRAM macros and a 1.35 GHz core clock, in functional,
scan shift and at-speed capture modes.

![Placed macros and pins](doc/placed.png)

The picture shows the placed design of the commit named below: the split grid of nine group
columns with the band between its halves, the section-table macros in the west strip and the
L1 register files in the east strip. `flow/picture.tcl` draws it from the placed DEF.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, placed, slow corner | 740.7 ps, WNS about -37 ps or better | WNS -228.4 ps, TNS -15.9 ns | `runs/2026-12-23-placement-timing.rst` |
| Hold, placed, slow corner | 0 ps or better | +20.1 ps | same |
| Placed cells | about 84,000 | 146,661 (121,730 synthesized) | same |
| Decompress lanes | 7 to 12 (never below 7) | 7 | `runs/2026-12-23-first-synthesis.rst` |
| Utilization (cells, taps, macros over the core) | 66% | 66.0% sized, 67.4% placed | same as the first row |
| Outline | 1.6:1, west and east edges long | 271.6 x 434.7 um die | same |
| SLVT share of cells | at most 25% | 7.5% placed | same |
| Latency, header accepted to third word written | at most 12 core cycles | 12 (W = 6 and 16, with and without VLAN) | `tests/latency` |
| Throughput at saturation | at least 0.49 PRB a core cycle | 0.558 | bench run capacity |
| Link stall at line rate, W = 6 | 0 cycles | 0 | bench run workload |
| OCC pulses per capture trigger | exactly 2, none in shift, no glitch | 2, none, none | `tests/occ` |
| Control outputs known after reset | no unknown | none unknown | `tests/xcheck` |
| Mutants caught | 26 of 30, 14 of 20 in control | 23 of 30, 16 of 20 | sign-off mutants check |
| Clock skew, insertion, static IR, routing, DRC, LVS | as the specification | not run yet: the flow stops at placement | |


The design is **not signed off**. The figures come from commit 89c000e, the runs in
`runs/` named in each row. What is closed and what is open:

- Closed: the RTL of every unit with its unit tests; the reference model and the ten-run
  testbench, which pass; the Murphi models (`make model`); the three mode constraints, which
  pass the early sign-off run; the flow to placement on the designed floorplan; the
  equivalence check of the placed netlist; the floorplan check.
- Open, and listed in `signoff/pending`: placed setup slack (-228.4 ps, worst in the matcher's
  stage-3 tile read) and the mutant score (23 of 30).
- Open, not yet run: scan stitching, clock trees, routing, GDS and the whole sign-off run; the
  skew, insertion, SLVT and utilization scripts on routed databases; coverage.
- Known gaps: the design is about 75% over its planned cell count, mostly registers with the
  inverted-output scan flop of the kit and their enables; the section table does not store the
  beam ID and compression header of a C-plane section, which no unit reads.

## Using it

| Command | What it does |
|---|---|
| `make test` | Unit tests, OCC and reset simulations, latency test, model self-test, the ten testbench runs, and the floorplan check on a bad input |
| `make flow` | Synthesis, floorplan, scan-flop swap, power grid, placement, placed timing and a trial global route, under `build/flow/` |
| `make ci` | What CI runs: sign-off of lock, design, bench and mutants, `make test`, `make flow`, the early sign-off run on the placed DEF, the layout and slack checks, the equivalence check and the floorplan check |
| `make model` | The Murphi models of the tile lifecycle and the matcher pipeline (needs `rumur`, not run in CI) |
| `make cts route gds` | The rest of the flow, on stock settings for now |

`build/` holds every result and is never committed; point it at a folder of your own (for
example under `/var/cache`) before the first run. CI calls `.ci/run`, which checks the tools and
runs `make ci`.

## Tools that the project needs

- `signoff`, the machine's sign-off command, configured in `signoff/fhr.toml` with the locked
  limits in `signoff/fhr.limits.toml`. Only its SIGNOFF PASS signs the design off; open items
  stand in `signoff/pending`.
- The synthesis, place-and-route, simulation and equivalence tools and their versions: see
  `tools/README.rst`. Everything that names them is in `tools/`.
- OpenROAD-flow-scripts with its asap7 platform (`$FLOW_HOME`), OpenROAD for the picture,
  Verilator (the sign-off command runs the bench in it), Python 3, and `rumur` for `make model`.

## Documents

- `doc/specification.rst`: the specification, with its floorplan and clocking.
- `doc/interface.rst`: ports, frames, registers and the outcome of colliding requests.
- `doc/integration.rst`: clocks, resets and their lengths, the tester's sequence, pin sides.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `runs/`: the table of runs and a record of each run that decided something.
