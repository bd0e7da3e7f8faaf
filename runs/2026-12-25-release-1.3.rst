Release 1.3 sign-off
====================

Release 1.3 is commit 6639159. Since release 1.2 (commit 25dc9e8) its global-route stage times
its repairs on wires estimated from the extraction rules, OCC_l1's gates, ``clk_scan``'s run to
OCC_l1 and the ``clk_cfg_out`` buffer change after the core tree is built, and CI carries routing
and slack by the flow's own checks (run record *Area, hold cells and clock margins after release
1.2*). The RTL, the testbench, the constraints, the limits, the placement and the core clock
tree are those of release 1.2: the placed database of every build of this commit is byte for
byte that of release 1.2.

CI
--

``.ci/run`` ran on clean clones of the project inside the project's folder with an empty HOME,
as CI runs it.

.. list-table::
   :header-rows: 1

   * - Commit
     - Time
     - Longest steps
     - Result
   * - 25dc9e8 (release 1.2)
     - 2,493 s
     - flow 930 s, then sign-off's routed slack check 1,562 s and routing check 1,082 s side by side
     - 15 passed, clocks open
   * - 022c68a
     - 1,906 s
     - place 203 s, flow 673 s; early run 1,461 s on two cores beside the flow, which the routed
       checks waited for
     - 16 passed, clocks open
   * - 6639159 (release 1.3)
     - 1,349 s
     - place 242 s, flow 698 s, then the routed checks (eqcheck 47 s, clocks 49 s); early run
       960 s on four cores, started after the quick placed checks
     - 16 passed, clocks open
   * - 247c051 (documents after the release)
     - 1,152 s
     - place 173 s, flow 636 s; early run 839 s
     - 16 passed, clocks open

On release 1.3 the logic lane (sign-off of lock, design, bench, mutants and coverage, 796 s, and
``make test``, 49 s) ends well inside the layout lane. The early run is now the longest step
after placement (242 + 139 + 6 + 960 s), a little longer than the flow and the routed checks
(242 + 698 + about 130 s). Both builds of CI gave the same routed DEF, byte for byte.

Release run
-----------

``make signoff`` ran on a clean clone of commit 6639159 inside the project's folder, on 8 threads,
in 88 minutes. The flow took 689 s and built the placement of release 1.2 again, a routed layout
with global-route overflow 18 tracks, no router violation and no open, 163,926 routed cells, and
routed repairs that met every mode at both corners (worst setup +9.9 ps in capture at SS, worst
hold +10.9 ps in shift at FF). Its routed DEF is byte for byte that of both CI rehearsals. The
views took 261 s and read back with every mode constrained and a largest model difference of
1.9 ps (the ``rx2_`` inputs' setup); the bump map was unchanged. The sign-off run took 4,167 s:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 2057 s
   PASS  ir           2 of 2 items passed, 2631 s
   PASS  drc          3 of 3 items passed, 3367 s
   PASS  mutants      2 of 2 items passed, 3647 s
   PASS  clocks       30 of 30 items passed, 3926 s
   PASS  routing      6 of 6 items passed, 4151 s
   SIGNOFF PASS fhr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup is +5.6 ps in capture at SS, from ``rst_core_n`` to ``g_l1[0].u_l1_out.wr_free[3]``,
where the flow's check read +9.9 ps: 4.3 ps of optimism, over the 3.6 ps that the correlation found
near failing ends and inside the 5 ps margin. OCC_l1's faster gates bring that register's clock
earlier, and release 1.2 read +14.2 ps at its worst end. The worst hold is +10.2 ps in shift at FF.
The project's checks passed (equivalence in 35 s and 6 s, floorplan and routed chain trace, scan
shift through 32 chains, ``make test``), and the clock measurement stays open in shift only, as
``signoff/pending`` lists it. The mutants check drew the same mutants as release 1.2 and left
the same four survivors, which the review table names.

Before and after
----------------

Cell counts and areas are standard cells without taps, fillers and macros (``make growth``);
utilization counts cells, taps and macros over the 116,225 um2 core. Release 1.2's layout
figures come from its release run (commit 25dc9e8), release 1.3's from this one.

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.2 cells
     - Release 1.3 cells
     - Release 1.2 area (um2)
     - Release 1.3 area (um2)
     - Release 1.2 utilization
     - Release 1.3 utilization
   * - Synthesized
     - 131,509
     - 131,509
     - 21,760.5
     - 21,760.5
     - 63.96%
     - 63.96%
   * - Floorplan (scan flops, taps)
     - 131,540
     - 131,540
     - 24,660.7
     - 24,660.7
     - 66.91%
     - 66.91%
   * - Placed
     - 156,138
     - 156,138
     - 26,567.0
     - 26,567.0
     - 68.55%
     - 68.55%
   * - Tree
     - 162,395
     - 162,351
     - 27,497.6
     - 27,498.5
     - 69.35%
     - 69.35%
   * - Global route
     - 164,500
     - 162,476
     - 27,755.2
     - 27,530.0
     - 69.57%
     - 69.38%
   * - Routed
     - 165,750
     - 163,926
     - 27,849.6
     - 27,645.4
     - 69.65%
     - 69.48%

.. list-table::
   :header-rows: 1

   * - Hold cells by class
     - Release 1.2
     - Release 1.3
   * - Memory inputs
     - 4,988
     - 3,635
   * - Register D pins
     - 1,381
     - 849
   * - East L1 outputs (shift)
     - 453
     - 678
   * - Mixed
     - 337
     - 326
   * - Scan inputs
     - 140
     - 125
   * - Total
     - 7,299
     - 5,613

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Routed utilization
     - 69.7%
     - 69.5%
   * - SLVT share of routed cells
     - 9.0%
     - 7.7%
   * - Workload power at TT: memories, registers, clock, logic (mW)
     - 264.5, 27.8, 20.0, 13.0
     - 264.5, 27.7, 20.0, 12.9
   * - Workload power total, of which leakage (mW)
     - 325.3, 6.0
     - 325.0, 6.0
   * - Static IR drop, VDD and VSS
     - 2.40%, 2.28%
     - 2.40%, 2.28%
   * - Worst setup and hold at sign-off (ps)
     - +14.2, +10.9
     - +5.6, +10.2
   * - Core insertion and skew, func and capture (ps)
     - 369.0, 39.4
     - 367.8, 39.2
   * - Core insertion, shift (ps)
     - 465.6
     - 463.5
   * - L1 insertion func and shift, skew (ps)
     - 148.9, 378.7, 9.3
     - 136.0, 355.7, 9.4
   * - ``clk_cfg`` latest sink func and shift, skew (ps)
     - 424.8, 372.8, 30.6
     - 406.6, 345.7, 10.3
   * - ``clk_mac`` latest sink, skew (ps)
     - 342.3, 20.4
     - 342.6, 21.2
   * - CI time
     - 2,493 s
     - 1,349 s

Insertion and skew are the clock measurement's, routed layout at SS. What was not run: TT was
not correlated, and no sign-off was run on the trials of the area record.
