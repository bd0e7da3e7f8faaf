Release 1.4 sign-off
====================

Release 1.4 mends the nine faults of release 1.3 that the run record *Faults at the ports, scan
enable and capture resets* describes: six in the RTL, the scan enable in functional mode, the
reset hold in capture and the clock step's pending row. The flow, the constraints and the
placement script changed with them, so the layout is new.

Release run
-----------

``make signoff`` ran on a clean clone of commit 6e5a42b inside the project's folder, on 8
threads. The flow took 954 s: synthesis 132,601 cells, placement 159,721 cells at 68.9% with WNS
-14.7 ps after the setup repair (the section table's insert planning, listed in
``signoff/pending``), and a routed layout with global-route overflow 61 tracks, no router
violation and no open, 168,273 routed cells, and routed repairs that met every mode at both
corners (worst setup +22.1 ps in func at SS, worst hold +10.4 ps in capture at FF). Its routed
DEF is byte for byte that of a build of the same inputs in another folder. The sign-off run then
failed its design check on the bench list:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 137 s
           fail bench/runs: 18 runs (at most 12)

The sign-off command takes at most twelve bench runs. The run was stopped, design.json was cut
back to the twelve runs of release 1.3 (commit 6c3d7e9; ``tb/run_bench.sh`` keeps all eighteen
for ``make test`` and CI), and ``make signoff`` ran again in the same clone at commit 4a51022,
whose flow inputs are those of 6e5a42b, so the flow only checked its stamps and the routed
database (55 s). Its views step wrote every view but stopped at the clock pin tables, whose
script took the clock measurement's new verdict line (``FAIL, 1 limits missed``) for a log that
ended early; commit 1bcd7d6 mends the script, and ``make views`` then passed on the same layout
(below).

The second sign-off run took 7,364 s and ended in SIGNOFF FAIL on one item:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 3778 s
   PASS  power        6 of 6 items passed, 4355 s
   PASS  drc          3 of 3 items passed, 5212 s
   PASS  mutants      2 of 2 items passed, 5441 s
   PASS  ir           2 of 2 items passed, 6557 s
   PASS  exceptions   3 of 3 items passed, 7200 s
   PASS  clocks       30 of 30 items passed, 7201 s
   PASS  constrained  26 of 26 items passed, 7201 s
   FAIL  sdc          31 of 32 items passed, 7203 s
           fail input_delay/capture: rst_cfg_n, rst_core_n, rst_mac_n: no [[timing.port]] gives
           input_ns (the SDC has [-0.3388, -0.3388] ns against the mean clock arrival at SS)
   PASS  routing      6 of 6 items passed, 7330 s
   SIGNOFF FAIL fhr (not signed off): 27 passed; failed: sdc; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Its figures: worst setup +25.5 ps (func and capture at SS), worst hold +10.2 ps (shift at FF),
IR 2.41% on VDD and 2.27% on VSS, workload power 326.8 mW (325.0 mW in release 1.3), mutants
27 of 30 and 18 of 20 on the twelve-run sign-off bench, coverage 99.7% of lines and 99.2% of
branches, saturation throughput 0.557 PRB a cycle, 140,777 timed endpoints.

The capture constraints time the resets from the falling ``clk_scan`` edge at the pin, and the
specification's limits give the reset ports no budget, so the sdc check found an input delay with
no ``[[timing.port]]`` entry. Two ways of giving one were tried after the run:

- A budget of 0 at the pin in ``signoff/fhr.toml`` (commit 7401b22), which is what the
  constraints time. A CI rehearsal of it failed the lock check (``fail against: 1 files that are
  not locked set timing.port.against, which moves the locked budgets: signoff/fhr.toml``), so it
  was taken out again (commit 3308044).
- The input delay from the mean clock arrival at the ``clk_scan`` registers, with a budget of 0
  there. Timed on the release layout at SS with the release SPEF, it moves the resets about
  385 ps later and breaks the 740 ps bound toward the at-speed registers:

  .. list-table::
     :header-rows: 1

     * - Reset paths in capture, SS
       - As committed
       - From the mean clock arrival
     * - Setup into ``clk_scan`` registers and outputs
       - +3,357.4 ps
       - +2,972.4 ps
     * - Hold into ``clk_scan`` registers
       - +4,639.2 ps
       - +4,953.7 ps
     * - 740 ps bound to ``clk_core``
       - +22.9 ps
       - -362.1 ps, 6,686 of 6,709 endpoints missing
     * - 740 ps bound to ``clk_l1``
       - +44.0 ps
       - -341.0 ps, 322 of 326 endpoints missing

So the constraints stay as committed, and the item stands in ``signoff/pending`` as
``fhr:sdc:input_delay/capture``: the locked limits give the reset ports no budget in capture. A
whole sign-off run with that row was not made; with it the verdict can be SIGNOFF OPEN at best,
not PASS.

The sdc, constrained and exceptions checks waited for single-threaded audits of each mode (the
capture audit ran over 45 minutes), which made this run 53 minutes longer than release 1.3's.

Own checks
----------

``make signoff``'s own steps, in the same run:

.. code-block:: text

   flow passed 55 s
   views failed exit 2, 323 s
   bumps passed 4 s
   signoff failed exit 1, 7364 s
   eqcheck passed 72 s
   floorplan passed 6 s
   chains passed 29 s
   utilization passed 3 s
   slvt passed 1 s
   clocks open exit 2, listed in signoff/pending as clock_insertion, 57 s
   scan-shift passed 6 s
   scan-en-func passed 18 s
   test passed 63 s

The equivalence check held ``test_mode`` at 0 and left ``scan_en`` free: the RTL against the
netlist before the tree in 56 s, that netlist against the routed one in 10 s, both equivalent.
The clock step missed only core insertion in shift (457.9 ps), which its pending row covers; core
insertion is 377.3 ps in func and capture, L1 148.8 ps in func and 365.0 ps in shift, and the
``clk_cfg`` domain's latest sink 380.6 ps. After commit 1bcd7d6 ``make views`` ran again on the
same layout and passed: every mode read with no error and no unconstrained endpoint, 719 ports
compared at each corner, largest model difference 1.1 ps (``rx1_tready`` clock to output).

CI
--

``.ci/run`` ran on clean clones inside the project's folder with an empty HOME, as CI runs it.

.. list-table::
   :header-rows: 1

   * - Commit
     - Time
     - Result
   * - 7401b22 (reset budget against the pin)
     - stopped after the logic lane
     - lock failed: ``files that are not locked set timing.port.against, which moves the locked
       budgets: signoff/fhr.toml``
   * - 3308044 (budget taken out, whole-run pending row)
     - 1,692 s
     - early failed on the sdc item (``SIGNOFF FAIL ... failed: sdc``), because the early run reads
       only rows that start with ``early/``; every other step passed, clocks open
   * - a152b3d (release 1.4)
     - 1,575 s
     - passed: place 257 s, flow beside the placed checks, early 1,062 s (``OPEN  sdc  31 of 32
       items passed``), logic lane and ``make test`` passed, clocks open

The early run is the longest step: its sdc, constrained and exceptions checks wait for
single-threaded audits of each mode, as in the whole run.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Synthesized cells
     - 131,509
     - 132,601
   * - Placed cells, utilization
     - 156,138, 68.5%
     - 159,721, 68.9%
   * - Placed WNS
     - +36.7 ps
     - -14.7 ps
   * - Routed cells, utilization
     - 163,926, 69.5%
     - 168,273, 70.0% (69.95%)
   * - Hold cells (memory, D, port, mixed, SI)
     - 5,613 (3,635, 849, 678, 326, 125)
     - 7,016 (4,112, 1,782, 405, 551, 166)
   * - SLVT share
     - 7.7%
     - 8.8%
   * - Global-route overflow
     - 18 tracks
     - 61 tracks
   * - Core insertion, func / shift
     - 367.8 / 463.5 ps
     - 377.3 / 457.9 ps
   * - L1 insertion in shift, ``clk_cfg`` latest sink
     - 355.7 ps, 406.6 ps
     - 365.0 ps, 380.6 ps

The growth over release 1.3 comes from the RTL (1,092 more synthesized cells: the dispatcher's
header side, the walker's second step, the matcher's reopen and the links' core reset
synchronizer), the scan enable gate's buffer tree, and 1,403 more hold cells. The core tree has
14 levels (release 1.3: 15); an earlier netlist of the same RTL got 17 (run record *Faults at the
ports, scan enable and capture resets*).

Not run
-------

No TT correlation of the flow's slack with sign-off was made on this layout. The six new bench
runs are not in the sign-off command's bench, coverage or mutants, which take at most twelve
runs.
