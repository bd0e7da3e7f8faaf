# Lyndenor-FHR

Lyndenor-FHR is the O-RAN split-7.2 uplink section reassembler of one slice of a C-RAN
baseband chip. It takes four 25GbE fronthaul links, keeps the C-plane sections in a hashed
table, matches out-of-order U-plane fragments to them, expands block floating point PRBs to
16-bit I and Q in `LANES` decompress lanes, collects them in a grid of 16-PRB tiles held in 36
SRAM macros, and sends complete or expired tiles out of two 128-bit L1 ports. It is one flat
level, `fhr_top`, on ASAP7 with 44 SRAM macros and a 1.35 GHz core clock, in functional,
scan shift and at-speed capture modes.

![Placed macros and pins](doc/placed.png)

The picture shows the placed macros of commit fd3f3fa: the split grid of nine group columns
with the band between its halves, the section-table macros in the west strip and the L1
register files in the east strip. `flow/picture.tcl` draws it from the placed DEF.

## Targets and results

Layout figures come from the routed layout of commit 44ea265 (`make signoff` on 8 threads)
unless a row names another commit. Its placement is that of commit fd3f3fa.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup and hold, every mode, SS, TT and FF | no miss | met in func, shift and capture at every corner (sign-off's slack check, 54 of 54): worst setup +3.1 ps, worst hold +4.6 ps | `runs/2026-12-24-integrated-layout.rst` |
| Core clock, placed | WNS about -37 ps or better | +23.2 ps after the placement's setup repair (-209.1 ps before it) | `runs/2026-12-23-placement-repair.rst` |
| Clock insertion, core / L1 / clk_cfg | 380 / 380 / 450 ps in every mode | func 416.1 / 167.9 / 436.0 ps; shift 503.0 / 377.1 ps | `runs/2026-12-24-clock-insertion.rst`, `signoff/pending` |
| Clock skew, core and L1 | 60 ps | 51.3 and 8.5 ps | same |
| Static IR drop | 2.5% per rail | 2.40% on VDD and 2.30% on VSS (sign-off's IR check) | `runs/2026-12-24-ir-drop.rst` |
| Routing, DRC, LVS, slew and load | no violation | router 0, global-route overflow 4 tracks; DRC, LVS and the electrical check pass | `runs/2026-12-24-integrated-layout.rst` |
| Placed cells | about 84,000 | 148,803 placed, 176,170 routed (125,560 synthesized) | `runs/runs.csv` |
| Decompress lanes | 7 to 12 (never below 7) | 7 | `runs/2026-12-23-first-synthesis.rst` |
| Utilization (cells, taps, macros over the core) | 66% | 66.0% sized, 69.8% routed | `make utilization` |
| Outline | 1.6:1, west and east edges long | die 273.024 x 436.860 um, frozen | `doc/specification.rst` |
| SLVT share of cells | at most 25% | 10.2% routed | `make slvt` |
| Latency, header accepted to third word written | at most 12 core cycles | 12 (W = 6 and 16, with and without VLAN) | `tests/latency` |
| Throughput at saturation | at least 0.49 PRB a core cycle | 0.556 | bench run capacity |
| Link stall at line rate, W = 6 | 0 cycles | 0 | bench run workload |
| OCC pulses per capture trigger | exactly 2, none in shift, no glitch | 2, none, none | `tests/occ` |
| Control outputs known after reset | no unknown | none unknown | `tests/xcheck` |
| Scan shift through every chain | 32 chains pass | 32 pass on the routed netlist | `make scan-shift` |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | sign-off mutants check |
| Coverage | 90% of lines and branches | 99.8% and 99.5% | sign-off coverage check |

The whole sign-off run on commit 44ea265's layout (`make signoff`, 8 threads, 90 minutes)
ended in **SIGNOFF PASS**, with every check that it judges passed; its figures are in
`runs/2026-12-24-integrated-layout.rst` and `runs/signoff.csv`. The design is **not signed off**
all the same, because the project's own clock measurement still finds the core clock insertion
over its limit (listed in `signoff/pending`); the rest of the project's own checks pass on that
layout (equivalence, floorplan and chains, utilization, SLVT share, scan shift, `make test`).
What is closed and what is open:

- Closed: the RTL of every unit with its unit tests, frozen at commit bcf8e2e; the reference
  model and the twelve-run testbench; coverage and mutants; the Murphi models (`make model`);
  the three mode constraints; the flow from synthesis to a routed GDS with setup repair at
  placement, 32 scan chains, clock trees, routing and a repair of each mode on the routed
  database; static IR with the specification's bump map; equivalence of the routed netlist;
  the project's measurements of utilization, SLVT share, skew and insertion, and the
  scan-shift simulation; the hand-off views (`make views`).
- Open, and listed in `signoff/pending`: core clock insertion (416 ps in func and capture,
  503 ps in shift, against 380 ps).
- Known gaps: the design is about 77% over its planned cell count (148,803 placed), mostly
  registers with the inverted-output scan flop of the kit and their enables, and over 15,000
  hold buffers on the chains' scan inputs; the section table does not store the beam ID and
  compression header of a C-plane section, which no unit reads; the workload's power reads
  324 mW against the 150 mW estimate of the specification's IR budget, and the IR check loads
  each L1 register file with its Liberty power (about 7 mW) on top of the specification's
  0.8 mW; sign-off's margins are thin (setup +3.1 ps, hold +4.6 ps on the scan input of a
  chain head), and the figures that touch the memories are estimates, because their timing
  views are typical only.

## Using it

| Command | What it does |
|---|---|
| `make test` | Unit tests, OCC and reset simulations, latency test, model self-test, the twelve testbench runs, and the project's checks on their bad inputs |
| `make flow` | Synthesis, floorplan, scan-flop swap, power grid, placement with scan stitching, clock trees, routing and the GDS, under `build/flow/` |
| `make measure` | Utilization, SLVT share, skew and insertion per domain and mode, and the scan-shift simulation, on the routed layout |
| `make eqcheck` | Equivalence of the routed netlist with the RTL |
| `make views` | The hand-off views under `build/views/`: GDS, LEF abstract, netlists with and without supplies, SPEF, the three mode constraints, and a functional Liberty timing model at SS, TT and FF |
| `make signoff` | From a clean checkout: `make flow` and `make views` on 8 threads, the whole sign-off run (recorded in `runs/signoff.csv`), the equivalence check, the floorplan and chain check, the measurements and `make test`, with a summary in `build/signoff/whole.txt` (about two hours) |
| `make ci` | What CI runs, in two lanes side by side: sign-off of lock, design, bench, mutants and coverage with `make test`; and `make flow` followed by the early sign-off run on the placed DEF, the placed and routed sign-off checks, the slack check, the equivalence check, the floorplan and chain check and the measurements (50 minutes on 15 cores in a clean clone of commit a4c68e2 with an empty HOME, over the 30-minute aim because sign-off's routing and three-mode slack checks of the routed layout take 37 of them) |
| `make model` | The Murphi models of the tile lifecycle and the matcher pipeline (needs `rumur`, not run in CI) |

The sign-off run alone, on a layout already built, is `signoff run signoff/fhr.toml` (about
90 minutes on 8 threads). The bump map that it reads is generated by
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
