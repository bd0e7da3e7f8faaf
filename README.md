# Lyndenor-FHR

Lyndenor-FHR is the O-RAN split-7.2 uplink section reassembler of one slice of a C-RAN
baseband chip. It takes four 25GbE fronthaul links, keeps the C-plane sections in a hashed
table, matches out-of-order U-plane fragments to them, expands block floating point PRBs to
16-bit I and Q in `LANES` decompress lanes, collects them in a grid of 16-PRB tiles held in 36
SRAM macros, and sends complete or expired tiles out of two 128-bit L1 ports. It is one flat
level, `fhr_top`, on ASAP7 with 44 SRAM macros and a 1.35 GHz core clock, in functional,
scan shift and at-speed capture modes.

![Routed block: standard cells in blue, memories in orange, pins in red and clock pins in green](doc/layout.png)

The picture shows the routed layout of release 1.6 (commit 54cd3d2), drawn from its DEF by
`make picture`: the split grid of nine group columns with the band of lanes and crossbar between
its halves, the section-table memories in the west strip and the L1 register files in the east
strip.

## Release 1.6

**Release 1.6 is not signed off.** The sign-off command gave SIGNOFF FAIL on its layout: its
crossings check found a Gray pointer at the end of a scan chain, driving a scan output, which
commit 6fac721 mends in the flow but which no whole sign-off run has yet judged on a new layout.
Every other check of the command passed, 54 of 54 slack items among them. Two of the project's
own checks stand open on rows of `signoff/pending`: core clock insertion in shift is 449.8 ps
against the specification's 380 ps, and routed utilization is 70.03% of the core, 34.2 um2 over
the 70% band. Every other own check passed.

Release 1.6 is the layout of commit 54cd3d2, which `make signoff` built from a clean checkout of
that commit on 8 threads. Later commits change documents and run records, and commit 6fac721
changes the scan chains' ends in the flow, so `make flow` at later commits builds a layout that
differs from the release's at those ends. It
contains the RTL (`LANES` = 7), the testbench and reference model, the three mode constraint
sets, the flow from synthesis to a routed GDS with its routed repairs, and the hand-off views of
`make views`. The RTL and the outline are those of release 1.5. Earlier releases are commit
515fee3 (release 1.5, SIGNOFF PASS, not signed off on core and L1 clock insertion), commit
a152b3d (release 1.4, SIGNOFF FAIL on the reset ports' capture budget, which the specification's
limits then lacked), commit 6639159 (release 1.3, SIGNOFF PASS), commit 25dc9e8 (release 1.2,
SIGNOFF PASS), commit 9b8bda1 (release 1.1, SIGNOFF PASS) and commit 320d340 (release 1.0,
SIGNOFF FAIL on one capture crossing); this repository holds no release tags.

In this release the core clock tree is built by the flow from the floorplan instead of by the
tree builder, whose depth changed from netlist to netlist: a spine along the band, a rib up and
down each channel, taps over the leaf cells of one channel's region, and padding timed on
estimates from the extraction rules. Each OCC's scan gate gets a `clk_scan` run of its own. Core
insertion in func and capture is 370.7 ps and L1 insertion in shift 338.1 ps, where release 1.5
read 400.0 and 394.9 ps. The run record `runs/2026-12-26-core-clock-tree.rst` gives the trials
and the figures, and `runs/2026-12-26-release-1.6.rst` the release runs.

## Targets and results

Layout figures come from the release run unless a row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup and hold, every mode, SS, TT and FF | no miss | met in func, shift and capture at every corner (54 of 54): worst setup +14.1 ps, worst hold +9.1 ps | sign-off slack check, `runs/signoff.csv` |
| Core clock, placed | WNS about -37 ps or better | +2.6 ps after the placement's setup repair | `build/flow/reports/placed_timing.rpt` |
| Clock insertion, core / L1 / clk_cfg | 380 / 380 / 450 ps in every mode | func and capture 370.7 / 166.4 / 425.4 ps; shift **449.8** / 338.1 / 385.1 ps (routed layout, slow corner; core in shift misses, listed in `signoff/pending`) | `make clocks`, `signoff/pending` |
| Clock skew, core and L1 | 60 ps | 50.4 and 8.4 ps | same |
| Static IR drop | 2.5% per rail | 2.41% on VDD and 2.29% on VSS | sign-off IR check |
| Routing, DRC, LVS, slew and load | no violation | router 0, no open, global-route overflow 2 tracks; DRC, LVS, routing and the electrical check pass | sign-off routing, DRC, LVS and electrical checks |
| Placed cells | about 150,000 at `LANES` = 7 (specification, Size) | 157,941 placed, 167,865 routed (131,969 synthesized) | `runs/runs.csv` |
| Hold cells | recovered except on memory inputs | 6,658, 3,953 of them on memory inputs and 1,145 on ports | `runs/2026-12-26-release-1.6.rst` |
| Decompress lanes | 7 to 12 (never below 7) | 7 | `runs/2026-12-23-first-synthesis.rst` |
| Utilization (cells, taps and macros over the core) | 66%, within 64% to 70% | 66.0% sized, 68.9% placed, **70.03%** routed (34.2 um2 over, listed in `signoff/pending`) | `make utilization` |
| Outline | 1.6:1, die at most 119,274 um2 | 273.024 x 436.860 um, frozen | sign-off goals |
| SLVT share of cells | at most 25% | 11.6% routed | `make slvt` |
| Workload power, typical corner | none (IR budget) | 328.0 mW | sign-off power check |
| Latency, header accepted to third word written | at most 12 core cycles | 12 (W = 6 and 16, with and without VLAN) | `tests/latency` |
| Throughput at saturation | at least 0.49 PRB a core cycle | 0.557 | bench run capacity |
| Link stall at line rate, W = 6 | 0 cycles | 0 with sections of 16 PRBs or more (workload), 0 with sections of 1, 2, 4 and 8 PRBs (line_rate_short; 2,957, 1,270, 320 and 0 in release 1.3) | bench runs workload and line_rate_short |
| OCC pulses per capture trigger | exactly 2, none in shift, no glitch | 2, none, none | `tests/occ` |
| Control outputs known after reset | no unknown | none unknown | `tests/xcheck` |
| Scan shift through every chain | 32 chains pass | 32 pass on the routed netlist | `make scan-shift` |
| `scan_en` in functional mode | no effect while `test_mode` is 0 | registers keep their values with `scan_en` toggling (placed netlist); equivalence proven with `scan_en` free | `make scan-en-func`, `make eqcheck` |
| Equivalence of the routed netlist | equivalent | equivalent with `test_mode` held at 0 and `scan_en` free (48 s for the RTL against the netlist before the tree, 8 s for that netlist against the routed one) | `make eqcheck` |
| Mutants caught | 26 of 30, 14 of 20 in control | the check passed (2 of 2 items) on the sign-off bench of twelve runs, with survivors 12, 13 and 16 among those named in `doc/design_review.rst`; the counts of this run were not read back | sign-off mutants check |
| Coverage | 90% of lines and branches | the check passed (3 of 3 items); its percentages were not read back from this run (99.7% and 99.2% on release 1.5) | sign-off coverage check |
| Hand-off views read back | every mode constrained, model within 5 ps | every mode constrained, 714 ports compared at each corner, largest model difference 2.0 ps; the five configuration handshakes are not compared, since the model cannot carry their multicycle | `make views-check` |
| CI time | 30 minutes | not rehearsed on this layout; CI of release 1.5 passed in 1,708 s | `runs/2026-12-26-release-1.6.rst` |

What is closed and what is open:

- Closed: the RTL of every unit with its unit tests, the section table's beam ID and
  compression header with the header check and the section query; the reference model and the
  nineteen-run testbench; coverage and mutants; the Murphi models (`make model`); the three mode
  constraints; the flow from synthesis to a routed GDS with the core clock gates cloned at the
  leaves, the core tree built from the floorplan, the chains re-ordered by clock leaf and a
  repair of each mode on the routed database; core insertion in func and capture, L1 insertion
  in every mode and `clk_cfg` insertion; static IR with the generated bump map; equivalence; the
  hand-off views with their read-back; the integration notes.
- Open, and listed in `signoff/pending`:
  - `crossings`: sign-off's crossings check fails on the release layout, because the chains'
    re-order by clock leaf ended chain 5 on a Gray pointer that then drives `scan_out[5]`.
    Commit 6fac721 keeps such registers off the chain ends; the check passed on a trial build
    of that flow, and no whole sign-off run has judged its layout.
  - `clock_insertion`: core clock insertion of 449.8 ps in shift against 380 ps. In shift
    `clk_scan` comes from its pin at the west end of the south edge, 204 um on a run of its own
    to OCC_core, 79 ps later than `clk_core` reaches the same tree. The pin's place is part of
    the frozen outline. The row covers this miss up to release 1.4's 457.9 ps and nothing else.
  - `utilization`: 70.03% of the core, 34.2 um2 over the 70% band, on a placement that stood
    at 69.98% with the tree builder's core tree. The new core tree takes 11 um2 more, and the
    shift repair's extra hold margin on the outputs timed against `clk_scan`'s mean about
    37 um2 of hold cells. The row covers up to 70.05%.
- Known gaps: with 1-PRB sections at W = 6 the dispatcher keeps about 2% in hand over line
  rate; a PRB of a tile reopened by a cancel can count as late when the claim just ahead of the
  cancel completed the tile (25 of about 1,121 reopens in the matcher unit test); the core
  tree's padding is timed at the slow corner only, and its RVT pads lose more delay at the fast
  corner than the trunk does, which the routed repairs' hold at FF covers; the L1, link and
  `clk_cfg` trees are still the tree builder's; the flow reads the port budgets of the output
  ports more pessimistically than sign-off in shift; the figures that touch the memories are
  estimates, because their timing views are typical only; the IR budget leaves little margin on
  VDD at the L1 register files; mutant 90 survives a bench that does not check the order in
  which links are served, mutants 16 and 12 are not settled, and mutant 26 (the reset gate's
  test-mode bypass) acts only between a reset change and the next rising `clk_scan` edge; the
  seven runs added since release 1.3 are not in the sign-off bench, which takes at most twelve,
  and the power-up run needs a module bound into the testbench, so it runs on the RTL only; the
  Liberty model cannot carry the multicycle of the five configuration handshakes, so the chip
  level must give their `clk_core` arcs the same multicycle (`doc/integration.rst`); the
  findings of `doc/design_review.rst` that carry no fix yet (K2 the second clk_cfg build before
  the divider's re-clock, K3 the routed repairs run once, K8 stacked port budgets at the tree
  stage, V4 and V5 on the core tree's padding).
- No ECO script or metal-change patch exists, so none is kept outside the build.

## Using it

| Command | What it does |
|---|---|
| `make test` | Unit tests, OCC and reset simulations, latency test, model self-test, the nineteen testbench runs, the views read-back on a small block, and the project's checks on their bad inputs |
| `make flow` | Synthesis, floorplan, scan-flop swap, power grid, placement with scan stitching, clock trees with the chains re-ordered, routing, the routed repairs and the GDS; the routed database is `build/flow/results/6_final.odb` |
| `make measure` | Utilization, SLVT share, skew and insertion per domain and mode, and the scan-shift simulation, on the routed layout |
| `make scan-en-func` | Functional-mode simulation of the placed netlist with `scan_en` toggling: the registers loaded through the configuration port must keep their values |
| `make eqcheck` | Equivalence of the routed netlist with the RTL, through the netlist before the tree: the RTL against it, then it against the routed netlist register by register, with copies of a clock gate taken to power up alike |
| `make views` | The hand-off views under `build/views/`: GDS, LEF abstract, netlists with and without supplies, SPEF, the three mode constraints with every value resolved, a functional Liberty model at SS, TT and FF; it rewrites the integration notes' pin and clock tables and reads the views back |
| `make signoff` | From a clean checkout: `make flow` and `make views` on 8 threads, the bump map, the whole sign-off run (recorded in `runs/signoff.csv`), the equivalence check, the floorplan and chain checks, the measurements, `make scan-en-func` and `make test`, with a summary in `build/signoff/whole.txt` (about two hours) |
| `make ci` | What CI runs, in two lanes side by side: sign-off of lock, design, bench, mutants and coverage with `make test`; and `make place`, then the rest of the flow beside the checks of the placed design (the early sign-off run, the macro and grid check, the placed slack and floorplan checks, and the functional `scan_en` simulation of the placed netlist, with and without the gate), then the checks of the routed design (sign-off's placement check, equivalence, the chain check and the measurements) |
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
