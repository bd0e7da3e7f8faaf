Release 1.6 sign-off
====================

Release 1.6 builds the core clock tree from the floorplan and gives each OCC's scan gate a
``clk_scan`` run of its own (run record *Core clock tree from the floorplan*). The RTL, the
outline and the placement are those of release 1.5.

First release run
-----------------

``make signoff`` ran on a clean clone of commit 983e2af inside the project's folder, on 8
threads. The flow took 947 s, and its routed DEF is byte for byte that of the trial build of the
same inputs: 131,969 synthesized cells, 157,941 placed at 68.9% with WNS +2.6 ps (the placement
of release 1.5), 167,364 routed, global-route overflow 2 tracks, no router violation and no open,
and routed repairs that met every mode at both corners (worst setup +7.9 ps in capture and
+26.7 ps in func at SS, worst hold +10.9 ps in shift at FF). ``make views`` passed in 342 s:
every mode read with no error and no unconstrained endpoint, 714 ports compared at each corner,
largest model difference 2.0 ps.

The sign-off run took 5,573 s and gave SIGNOFF FAIL:

.. code-block:: text

   ERROR gatesim      12 of 13 items passed, 1262 s
         error final/build: yosys exited with 1: .../layout/final.v:613957: ERROR: Cannot add
         cell `\clk_scan_u_occ_core_0' because a signal with the same name was already created
   FAIL  parasitics   0 of 3 items passed, 2688 s
         fail SS: 6 of 173148 loaded nets have no or partial parasitics (unrouted or open?):
         clk_scan_u_occ_core_0, clk_scan_u_occ_core_1, clk_scan_u_occ_l1_0, ...
   FAIL  slack        53 of 54 items passed, 2699 s
         fail output_hold/shift/FF: -0.002388 ns (at least 0), g_l1[1].u_l1_out.l1_tdata[73]
         to l1_1_tdata[73]; 38 of 377 endpoints miss, by 0.03892 ns in all
   PASS  clocks       30 of 30 items passed, 5554 s
   SIGNOFF FAIL fhr (not signed off): 19 passed; failed: gatesim, equiv, rtl, structure,
   crossings, power, ir, parasitics, slack

The new ``clk_scan`` runs gave each buffer and the net that it drives one name, which the netlist
keeps, so every check that reads the netlist as Verilog (rtl, structure, crossings, equiv,
gatesim, power, ir) stopped on it, and the extraction left the six nets without parasitics. The
hold miss is on the L1 data outputs in shift at FF, which the shift constraints time against the
mean arrival of every ``clk_scan`` register; the flow's own check had read +10.9 ps there. The
missing parasitics sit on the runs to both OCCs, so they may account for part of that
difference, which was not separated. The other checks passed, the clock check among them (30 of
30, with every port register near the mean at every corner).

The project's own checks in the same run: eqcheck, floorplan, chains, SLVT (11.7%), scan-shift,
scan-en-func and ``make test`` passed; the clock step stood open on core insertion in shift
(449.7 ps) and the utilization step on 70.00% (0.4 um2 over).

Two changes followed. The runs' nets now end in ``_net`` (commit 54cd3d2), and the routed shift
repair pads the outputs timed against ``clk_scan``'s mean to 18 ps past its margin (commit
6b2bc4c), a third over the 13.3 ps that separated the two readings; on the first layout that
repair took 1,209 cells in place of 708. The utilization row then covers up to 70.05%.

Second release run
------------------

``make signoff`` ran on a clean clone of commit 54cd3d2 on 8 threads. The flow took 956 s: the
same placement, 167,865 routed cells, global-route overflow 2 tracks, no router violation and no
open, and routed repairs that met every mode at both corners (worst setup +9.4 ps in capture and
+21.1 ps in func at SS, worst hold +10.9 ps in shift at FF). The shift repair added 1,209 cells.
``make views`` passed in 390 s, with 714 ports compared at each corner and a largest model
difference of 2.0 ps.

The run's sign-off step stopped at once (``SIGNOFF ERROR: ... holds files that signoff did not
write; give another --out``): a sign-off process of a stopped earlier run had gone on writing
into the fresh build folder. Once no process of that run was left, the folder was emptied and
the same command, ``signoff run signoff/fhr.toml -j 8 --record``, was run alone on the layout
that the run had built.

The command's run on this layout, ``signoff run signoff/fhr.toml -j 8 --record``:

.. code-block:: text

   FAIL  crossings    11 of 12 items passed, 528 s
         fail synchroniser/g_ingress[*].u_ingress.u_cplane_fifo.read_gray:
         g_ingress[3].u_ingress.u_uplane_fifo_odd.write_gray[0] reaches scan_out[5], which is no
         flip-flop
   PASS  slack        54 of 54 items passed, 3533 s
   PASS  ir           2 of 2 items passed, 4151 s
   PASS  drc          3 of 3 items passed, 4472 s
   PASS  mutants      2 of 2 items passed, 4642 s
   PASS  clocks       30 of 30 items passed, 6161 s
   PASS  sdc          32 of 32 items passed, 6163 s

Every other check that had reported passed: lock, size, bench, structure, placement, design,
coverage, equiv, lvs, grid, rtl, gatesim, macros, power, parasitics, electrical, corners,
exceptions, constrained and routing (6 of 6, after 6,865 s):

.. code-block:: text

   SIGNOFF FAIL fhr (not signed off): 27 passed; failed: crossings; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

Its figures: worst setup +14.1 ps, worst hold +9.1 ps, IR 2.41% on VDD and 2.29% on VSS, workload
power 328.0 mW, 140,901 timed endpoints, 54 exceptions; the mutants and coverage checks passed,
and their counts were not read back from this run.

The crossings miss comes from the chains' re-order by clock leaf: under the new core tree it put
the Gray pointer ``write_gray[0]`` of link 3's odd U-plane FIFO at the end of chain 5, so that
the pointer drives ``scan_out[5]``. The re-order already kept synchronizer stages off the chain
ends; commit 6fac721 keeps Gray pointers and the crossing resets' phase bits off them too. On a
trial build of that flow on 6 threads, from this layout's placement, ``signoff run --only
crossings`` passed 12 of 12, the flow's routed check met every mode and utilization read
70.02%. No whole sign-off run has judged that flow's layout.

Own checks
----------

``make signoff``'s own steps in the second run (they do not wait for the sign-off step):

.. code-block:: text

   flow                         passed  956 s
   views                        passed  390 s
   bumps                        passed  4 s
   signoff                      failed  exit 2, 1 s
   eqcheck                      passed  58 s
   floorplan                    passed  6 s
   chains                       passed  27 s
   utilization                  open    exit 2, listed in signoff/pending as utilization, 2 s
   slvt                         passed  1 s
   clocks                       open    exit 2, listed in signoff/pending as clock_insertion, 70 s
   scan-shift                   passed  8 s
   scan-en-func                 passed  18 s
   test                         passed  70 s
   10 passed, 2 open, 1 failed

The utilization step read 70.03% (34.2 um2 over) and the clock step core insertion 449.8 ps in
shift, which their rows cover; the sign-off step is the one that stopped on its folder.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - Routed cells, utilization
     - 166,417, 69.98%
     - 167,865, 70.03% (34.2 um2 over)
   * - Hold cells (memory, D, port, mixed, SI)
     - 6,191 (4,182, 1,019, 456, 390, 144)
     - 6,658 (3,953, 1,047, 1,145, 317, 196)
   * - SLVT share
     - 10.5%
     - 11.6%
   * - Global-route overflow
     - 26 tracks
     - 2 tracks
   * - Core insertion, func / shift, skew (ps)
     - 400.0 / 491.4, 45.9
     - 370.7 / 449.8, 50.4
   * - L1 insertion func / shift (ps)
     - 178.5 / 394.9
     - 166.4 / 338.1
   * - ``clk_cfg`` latest sink func / shift (ps)
     - 444.1 / 402.2
     - 425.4 / 385.1

At the fast corner the core tree's skew reads 73.9 ps in func on the first layout (35.5 ps on release 1.5), because
its pads lose more delay there than its trunk does; the specification's skew limit holds at the
slow corner, and the routed repairs and sign-off judge hold at FF.

Not run
-------

No CI rehearsal (``.ci/run`` on a clean clone with an empty HOME) was run on this layout. No TT
correlation of the flow's slack with sign-off was made. The sign-off bench is still the twelve
runs of release 1.3.
