# Lyndenor-FHR

Lyndenor-FHR is the O-RAN split-7.2 uplink section reassembler of one slice of a C-RAN
baseband chip. It takes four 25GbE fronthaul links, keeps the C-plane sections in a hashed
table, matches out-of-order U-plane fragments to them, expands block floating point PRBs to
16-bit I and Q in `LANES` decompress lanes, collects them in a grid of 16-PRB tiles held in 36
SRAM macros, and sends complete or expired tiles out of two 128-bit L1 ports. It is one flat
level, `fhr_top`, on ASAP7 with 44 SRAM macros and a 1.35 GHz core clock, in functional,
scan shift and at-speed capture modes.

![Routed block: standard cells in blue, memories in orange, pins in red and clock pins in green](doc/layout.png)

The picture shows the routed layout of release 1.3 (commit 6639159), drawn from its DEF by
`make picture`: the split grid of nine group columns with the band of lanes and crossbar between
its halves, the section-table memories in the west strip and the L1 register files in the east
strip.

## Release 1.3

Release 1.3 is commit 6639159, on which `make signoff` ran once from a clean checkout (88
minutes on 8 threads); the commits after it change only documents (this README, its picture,
the run records, `signoff/pending`, the integration notes' figures and tables) and the growth
script's name for one clock buffer. It contains the RTL (`LANES` = 7), the testbench and
reference model, the three mode constraint sets, the flow from synthesis to a routed GDS with
its routed repairs, and the hand-off views of `make views`. Earlier releases are commit 25dc9e8
(release 1.2, SIGNOFF PASS), commit 9b8bda1 (release 1.1, SIGNOFF PASS) and commit 320d340
(release 1.0, SIGNOFF FAIL on one capture crossing); this repository holds no release tags.

The sign-off command ended in **SIGNOFF PASS** (28 checks passed; frozen, antenna, rebuilt, levels, faults and record not applicable), and every project check passed except the
clock measurement, so the design is **signed off by the sign-off command, with one target of
the specification open**: core clock insertion in shift (listed in `signoff/pending`, below).

Since release 1.2 the RTL, testbench, constraints, placement and core clock tree are unchanged.
Global route times its repairs on wires estimated from the extraction rules, which took 1,283
hold cells off the routed layout of the same tree; with the clock changes below, the routed hold
cells fell from 7,299 to 5,613 (memory inputs 4,988 to 3,635) and the routed utilization from
69.7% to 69.5%. After the core tree is built, OCC_l1's gates become SLVT, `clk_scan`'s run to
OCC_l1 starts from a buffer of its own, and the `clk_cfg_out` buffer hangs one level above its
leaf, which gives L1 in shift 24.3 ps and `clk_cfg` 43.4 ps of margin (1.3 and 25.2 ps before).
The routed repairs' margins (hold 10 ps, setup 5 ps) are now backed by an endpoint correlation
with sign-off. CI takes 22.5 minutes (41.5 before): the flow's own checks carry routing and slack,
and the placed checks run beside the rest of the flow. The recovery trials, the memory lead that
was not built and the causes of the remaining hold cells are recorded in
`runs/2026-12-25-area-recovery.rst`, the release in `runs/2026-12-25-release-1.3.rst`.

## Targets and results

Layout figures come from the release run on commit 6639159 unless a row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup and hold, every mode, SS, TT and FF | no miss | met in func, shift and capture at every corner (54 of 54): worst setup +5.6 ps (capture at SS, `rst_core_n` into an L1 register), worst hold +10.2 ps (shift at FF) | sign-off slack check, `runs/signoff.csv` |
| Core clock, placed | WNS about -37 ps or better | +36.7 ps after the placement's setup repair | `build/flow/reports/placed_timing.rpt` |
| Clock insertion, core / L1 / clk_cfg | 380 / 380 / 450 ps in every mode | func and capture 367.8 / 136.0 / 406.6 ps; shift 463.5 / 355.7 / 345.7 ps (routed layout; the tree-stage estimate, which the measurement also prints, reads core 383.3 ps in func and capture and L1 410.7 ps in shift) | `make clocks`, `signoff/pending` |
| Clock skew, core and L1 | 60 ps | 39.2 and 9.4 ps | same |
| Static IR drop | 2.5% per rail | 2.40% on VDD and 2.28% on VSS | sign-off IR check |
| Routing, DRC, LVS, slew and load | no violation | router 0, no open, global-route overflow 18 tracks; DRC, LVS, routing and the electrical check pass, and the clock check reads every register clock pin within its slew limit (48.9 ps at TT against 60 ps) | sign-off routing, DRC, LVS and electrical checks |
| Placed cells | about 150,000 at `LANES` = 7 (specification, Size) | 156,138 placed, 163,926 routed (131,509 synthesized, 39,405 scan flops) | `runs/runs.csv` |
| Hold cells | recovered except on memory inputs | 5,613, 3,635 of them on memory inputs (7,299 in release 1.2, 13,831 in release 1.0) | `runs/2026-12-25-area-recovery.rst` |
| Decompress lanes | 7 to 12 (never below 7) | 7 | `runs/2026-12-23-first-synthesis.rst` |
| Utilization (cells, taps, macros over the core) | 66%, within 64% to 70% | 66.0% sized, 68.5% placed, 69.5% routed | `make utilization` |
| Outline | 1.6:1, die at most 119,274 um2 | 273.024 x 436.860 um, frozen | sign-off goals |
| SLVT share of cells | at most 25% | 7.7% routed | `make slvt` |
| Workload power, typical corner | none (IR budget) | 325.0 mW | sign-off power check |
| Latency, header accepted to third word written | at most 12 core cycles | 12 (W = 6 and 16, with and without VLAN) | `tests/latency` |
| Throughput at saturation | at least 0.49 PRB a core cycle | 0.556 | bench run capacity |
| Link stall at line rate, W = 6 | 0 cycles | 0 | bench run workload |
| OCC pulses per capture trigger | exactly 2, none in shift, no glitch | 2, none, none | `tests/occ` |
| Control outputs known after reset | no unknown | none unknown | `tests/xcheck` |
| Scan shift through every chain | 32 chains pass | 32 pass on the routed netlist | `make scan-shift` |
| Equivalence of the routed netlist | equivalent | equivalent (35 s for the RTL against the netlist before the tree, 6 s for that netlist against the routed one) | `make eqcheck` |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20; the four survivors, the same as release 1.2's, are named in `doc/design_review.rst` | sign-off mutants check |
| Coverage | 90% of lines and branches | 99.7% and 99.5% | sign-off coverage check |
| Hand-off views read back | every mode constrained, model within 5 ps | every mode constrained, largest model difference 1.9 ps | `make views-check` |
| CI time | 30 minutes | 22.5 minutes (`.ci/run` on a clean clone of commit 6639159 with an empty HOME) | `runs/2026-12-25-release-1.3.rst` |

What is closed and what is open:

- Closed: the RTL of every unit with its unit tests, the section table's beam ID and
  compression header with the header check and the section query; the reference model and the
  twelve-run testbench; coverage and mutants; the Murphi models (`make model`); the three mode
  constraints; the flow from synthesis to a routed GDS with the core clock gates cloned at the
  leaves, the chains re-ordered by clock leaf and a repair of each mode on the routed database;
  core clock insertion in func and capture; margins of L1 in shift and of `clk_cfg`; routed
  utilization within its band; static IR with the generated bump map; equivalence; the hand-off
  views with their read-back; the integration notes; CI within its 30-minute aim.
- Open, and listed in `signoff/pending`: core clock insertion in shift, 463.5 ps against 380 ps.
  In shift the functional tree runs behind `clk_scan`'s 205 um from its pin at the west end of
  the south edge to OCC_core. Four structures are recorded
  (`runs/2026-12-24-clock-structure.rst`, `runs/2026-12-25-clock-structure-4.rst`): a root in
  the band, a designed trunk to 30 taps, gates copied by region, and gates cloned at the leaves,
  the last with held H-trees and a root in the band on top of it. The clones on the west edge
  root gave the best figure, the one above.
- Known gaps: the memories' clock pins do not lead the registers, so 3,635 hold cells stay on
  their inputs (a lead of about 20 ps at FF fits on paper, and three ways of building it failed,
  `runs/2026-12-25-area-recovery.rst`); the tree builder's result moves by up to 44 ps with a
  change of the placement or of one cell before the tree, so core insertion in func keeps 12.2
  ps only on this placement; the flow reads the port budgets of the output ports 29 to 42 ps more
  pessimistically than sign-off in shift, which adds to the 678 hold cells on the east L1 outputs; the
  figures that touch the memories are estimates, because their timing views are typical only;
  the IR budget leaves little margin on VDD at the L1 register files; mutant 90 survives a bench
  that does not check the order in which links are served, and mutant 16 is not settled; the
  findings of `doc/design_review.rst` that carry no fix yet (K2 the second clk_cfg build before
  the divider's re-clock, K3 the routed repairs run once, K8 stacked port budgets at the tree
  stage).

## Using it

| Command | What it does |
|---|---|
| `make test` | Unit tests, OCC and reset simulations, latency test, model self-test, the twelve testbench runs, the views read-back on a small block, and the project's checks on their bad inputs |
| `make flow` | Synthesis, floorplan, scan-flop swap, power grid, placement with scan stitching, clock trees with the chains re-ordered, routing, the routed repairs and the GDS; the routed database is `build/flow/results/6_final.odb` |
| `make measure` | Utilization, SLVT share, skew and insertion per domain and mode, and the scan-shift simulation, on the routed layout |
| `make eqcheck` | Equivalence of the routed netlist with the RTL, through the netlist before the tree: the RTL against it, then it against the routed netlist register by register, with copies of a clock gate taken to power up alike |
| `make views` | The hand-off views under `build/views/`: GDS, LEF abstract, netlists with and without supplies, SPEF, the three mode constraints with every value resolved, a functional Liberty model at SS, TT and FF; it rewrites the integration notes' pin and clock tables and reads the views back |
| `make signoff` | From a clean checkout: `make flow` and `make views` on 8 threads, the bump map, the whole sign-off run (recorded in `runs/signoff.csv`), the equivalence check, the floorplan and chain checks, the measurements and `make test`, with a summary in `build/signoff/whole.txt` (about two hours) |
| `make ci` | What CI runs, in two lanes side by side: sign-off of lock, design, bench, mutants and coverage with `make test`; and `make place`, then the rest of the flow beside the checks of the placed design (the early sign-off run, the macro and grid check, the placed slack and floorplan checks), then the checks of the routed design (sign-off's placement check, equivalence, the chain check and the measurements) |
| `make growth` | Cells and area that each stage of the flow adds, removes or changes, by cause, from the saved databases, in `build/flow/growth/cell_growth.rst` |
| `make model` | The Murphi models of the tile lifecycle and the matcher pipeline (needs `rumur`, not run in CI) |

The sign-off run alone, on a layout already built, is `signoff run signoff/fhr.toml` (about
95 minutes on 8 threads). `make bumps` writes the bump map that it reads from the routed DEF.

CI fails on each condition that the specification gives it, at these steps:

| Condition | Step | What fails it |
|---|---|---|
| Unconstrained endpoint | `early` | sign-off's constrained check, every mode and corner, on the placed DEF |
| Constraint that matches nothing | `early` | sign-off's sdc and exceptions checks on the placed DEF |
| Illegal macro | `layout-check` | sign-off's macros check on the placed design |
| Unconnected supply | `layout-check` | sign-off's grid check on the placed design |
| Unrouted net | `flow` | the flow's last step, `make routed-wiring`: the router's wiring check finds an open (seen to fail in CI step `routed_wiring_open`) |
| Router DRC violation | `flow` | the routed repairs stop on violations that their routing leaves, and the last step counts every router report (seen to fail in `make test`, step `router_violations`) |
| Negative slack | `flow`, `slack-check` | the check of every mode at SS and FF after the routed repairs stops the flow; `slack-check` reads the placed timing and lets a miss that `signoff/pending` lists stand open |
| Failing early run | `early` | any check of sign-off's early run |
| Equivalence | `eqcheck` | the equivalence check of the routed netlist with the RTL |

The flow's routed check stops on any negative slack, whether or not `signoff/pending` lists it;
`signoff/pending` lists no slack miss. Sign-off's whole slack and routing checks run in
`make signoff`.

`build/` holds every result and is never committed; point it at a folder of your own (for
example under `/var/cache`) before the first run. CI calls `.ci/run`, which checks the tools
with `tools/check_tools.sh` and runs `make ci`.

## Tools that the project needs

- `signoff`, the machine's sign-off command, configured in `signoff/fhr.toml` with the locked
  limits in `signoff/fhr.limits.toml`. Only its SIGNOFF PASS signs the design off; open items
  stand in `signoff/pending`.
- The synthesis, place-and-route, simulation and equivalence tools and their versions: see
  `tools/README.rst`. Everything that names them is in `tools/`.
- OpenROAD-flow-scripts with its asap7 platform (`$FLOW_HOME`), KLayout's Python module
  (`$PYTHON_EXE`) for the picture, Verilator (the sign-off command runs the bench in it),
  Python 3, and `rumur` for `make model`.

## Documents

- `doc/specification.rst`: the specification, with its floorplan and clocking.
- `doc/interface.rst`: ports, frames, registers and the outcome of colliding requests.
- `doc/integration.rst`: the hand-off for chip integration: views, clocks, resets, the tester's
  sequence, pins, exceptions, power, IR and known limits.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `runs/`: the table of runs and a record of each run that decided something.
