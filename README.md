# Lyndenor-FHR

Lyndenor-FHR is the O-RAN split-7.2 uplink section reassembler of one slice of a C-RAN
baseband chip. It takes four 25GbE fronthaul links, keeps the C-plane sections in a hashed
table, matches out-of-order U-plane fragments to them, expands block floating point PRBs to
16-bit I and Q in `LANES` decompress lanes, collects them in a grid of 16-PRB tiles held in 36
SRAM macros, and sends complete or expired tiles out of two 128-bit L1 ports. It is one flat
level, `fhr_top`, on ASAP7 with 44 SRAM macros and a 1.35 GHz core clock, in functional,
scan shift and at-speed capture modes.

![Placed macros and pins](doc/placed.png)

The picture shows a placed design of an earlier commit (89c000e): the split grid of nine group
columns with the band between its halves, the section-table macros in the west strip and the
L1 register files in the east strip. `flow/picture.tcl` draws it from the placed DEF.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Functional timing, routed, every corner | 740.7 ps, no setup or hold miss | met (sign-off's slack check on commit 4babcee's layout) | `runs/2026-12-23-first-signoff.rst` |
| Capture and shift timing | no miss | capture setup -201 ps, capture hold -8 ps, shift hold -68 ps (same check) | `signoff/pending` |
| Core clock, placed, before repair | WNS about -37 ps or better | WNS -303.5 ps, TNS -13.8 ns (commit 4babcee) | `runs/2026-12-23-first-routed-layout.rst` |
| Clock insertion, core / L1 / clk_cfg | 380 / 380 / 450 ps in every mode | func 393.0 / 177.0 / 425.5 ps; shift 511.9 / 590.8 ps (commit 4babcee, routed) | same |
| Clock skew, core and L1 | 60 ps | 41.2 and 7.7 ps | same |
| Static IR drop | 2.5% per rail | 7.05% at the L1 register files (commit 4babcee's layout, east-edge bump lattice) | `runs/2026-12-23-first-signoff.rst` |
| Routing, DRC, LVS | no violation | router 0, DRC passes (commit 4babcee), LVS passes (commit 918a1b3) | same |
| Placed cells | about 84,000 | 151,511 (125,560 synthesized) | `runs/runs.csv` |
| Decompress lanes | 7 to 12 (never below 7) | 7 | `runs/2026-12-23-first-synthesis.rst` |
| Utilization (cells, taps, macros over the core) | 66% | 66.0% sized, 69.6% routed | commit 4babcee |
| Outline | 1.6:1, west and east edges long | die 273.024 x 436.860 um, frozen | `doc/specification.rst` |
| SLVT share of cells | at most 25% | 10.3% routed | commit 4babcee |
| Latency, header accepted to third word written | at most 12 core cycles | 12 (W = 6 and 16, with and without VLAN) | `tests/latency` |
| Throughput at saturation | at least 0.49 PRB a core cycle | 0.556 | bench run capacity |
| Link stall at line rate, W = 6 | 0 cycles | 0 | bench run workload |
| OCC pulses per capture trigger | exactly 2, none in shift, no glitch | 2, none, none | `tests/occ` |
| Control outputs known after reset | no unknown | none unknown | `tests/xcheck` |
| Scan shift through every chain | 32 chains pass | 32 pass on the routed netlist | `make scan-shift` |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | sign-off mutants check |
| Coverage | 90% of lines and branches | 99.8% and 99.5% | sign-off coverage check |

The design is **not signed off**. The first whole sign-off run (commit 918a1b3, 93 minutes)
ended in SIGNOFF FAIL with 24 checks passed and ir, drc, slack and electrical failed; the
fixes that followed are in the commits named in its record, and every miss that remains is
listed in `signoff/pending` with its figure. What is closed and what is open:

- Closed: the RTL of every unit with its unit tests, frozen at commit bcf8e2e; the reference
  model and the twelve-run testbench; coverage and mutants; the Murphi models (`make model`);
  the three mode constraints; the flow from synthesis to a routed GDS with no router violation
  on the designed floorplan, with 32 scan chains and the bump map; equivalence of the routed
  netlist; the project's measurements of utilization, SLVT share, skew and insertion, and the
  scan-shift simulation.
- Open, and listed in `signoff/pending`: placed setup before repair, clock insertion (core 13 ps
  over in functional mode, and the shift trees that start at `clk_scan` on the south edge),
  slack in the capture and shift modes, and static IR.
- Known gaps: the design is about 80% over its planned cell count (151,511 placed), mostly
  registers with the inverted-output scan flop of the kit and their enables, which also puts
  it above the size for which a whole sign-off run was expected to fit (it fitted, in 93
  minutes); the section table does not store the beam ID and compression header of a C-plane
  section, which no unit reads; the workload's power reads 324 mW against the 150 mW
  estimate of the specification's IR budget.

## Using it

| Command | What it does |
|---|---|
| `make test` | Unit tests, OCC and reset simulations, latency test, model self-test, the twelve testbench runs, and the project's checks on their bad inputs |
| `make flow` | Synthesis, floorplan, scan-flop swap, power grid, placement with scan stitching, clock trees, routing and the GDS, under `build/flow/` |
| `make measure` | Utilization, SLVT share, skew and insertion per domain and mode, and the scan-shift simulation, on the routed layout |
| `make eqcheck` | Equivalence of the routed netlist with the RTL |
| `make ci` | What CI runs: sign-off of lock, design, bench, mutants and coverage, `make test`, `make flow`, the early sign-off run on the placed DEF, the placed and routed sign-off checks, the slack check, the equivalence check, the floorplan and chain check and the measurements |
| `make model` | The Murphi models of the tile lifecycle and the matcher pipeline (needs `rumur`, not run in CI) |

A whole sign-off of the routed layout is `signoff run signoff/fhr.toml` after `make flow`
(about 90 minutes on 8 threads). The bump map that it reads is generated by
`python3 scripts/bump_map.py build/flow/final.def --out signoff/fhr.bumps.toml`.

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
