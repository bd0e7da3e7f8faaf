Release 1.1 sign-off
====================

Release 1.0 (commit 320d340) failed sign-off's constrained check on one capture crossing and
left routed utilization at 70.1%. Two whole sign-off runs (``make signoff``, 8 threads, each
from a clean checkout) followed the fixes.

Candidate, commit 698a83c
-------------------------

Changes since release 1.0: the functional and capture constraints follow each ``scan_in`` net
to its chain head at any depth (commit 4ae9d11), and the tree and global-route hold repairs pad
no end that already meets the margin (commit 698a83c, run record *Hold cells and the scan
chains*).

The flow built the layout in 869 s: 131,509 synthesized and 156,138 placed cells (WNS +36.7 ps,
as before), global-route overflow 22 tracks, router violations 0, and routed repairs that met
every mode at both corners. The views took 326 s and the bump map was unchanged. The sign-off
run was stopped after 4,450 s, with every check reported but routing, and two had failed:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 1987 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[30]
   FAIL  constrained  26 of 27 items passed, 4447 s
           fail pending/crossings/capture: nothing fails under the pending row fhr:constrained:crossings/capture: remove the row

Slack (54 of 54), crossings, clocks, exceptions, SDC, IR, DRC, LVS, mutants, coverage, bench,
gate simulation and equivalence passed.

- The constrained check now passes on the chain-head search, and fails only because
  ``signoff/pending`` still listed the fixed capture crossing. The row is removed.
- ``scan_in[30]`` drives the head of the L1 chain directly, as on commit 69bec5b's layout. The
  step that buffers scan inputs after the re-order found a buffer already on that port and
  left it; the tree-stage setup repair, which may remove buffers, then took it out. Every
  buffer that the step finds or adds on a scan input is now held (do-not-touch, commit
  9aaf65e). A trial build of that flow (4 threads) left a buffer or a hold cell on every
  ``scan_in`` port of the routed layout, routed with no violation, met every mode in the routed
  repairs (setup +5.5 ps in capture at SS, hold +10.5 ps in shift at FF) and read 69.7% routed
  utilization.

Review finding K7 was fixed in the same round (commit 352c3a1): the shift constraints took the
``D`` inputs of 4,467 gates into the clock unit's bounded data pins; now only its 81 registers.
On the trial layout of commit 698a83c the routed shift check read the same worst setup and hold
with either selection.

Second candidate, commit 69a0b2f
--------------------------------

Changes: every buffer on a scan input held (commit 9aaf65e), the shift constraints' register
selection (commit 352c3a1) and the two stale rows taken out of ``signoff/pending``.

The flow built the layout in 798 s: 156,138 placed cells (WNS +36.7 ps), global-route overflow
15 tracks, router violations 0, routed repairs meeting every mode at both corners, 167,468
routed cells with 7,926 hold cells, and 69.7% routed utilization. Every ``scan_in`` port met a
buffer. The sign-off run ended after 4,012 s in SIGNOFF FAIL: 18 checks passed (among them DRC,
LVS, routing, IR at 2.40%, power, gate simulation, equivalence, mutants and coverage), and every
check that runs the timer failed to run:

.. code-block:: text

   openroad exited with 1: Error: constraints/shift.sdc:50: liberty_cell objects do not have a is_sequential property.

The selection asked each register's library cell for ``is_sequential``, which the flow's timer
answers and sign-off's does not; the change had been read only in the flow's timer. It now
tells registers by the kit's cell names (DFF, ASYNC_DFF, DHL, DLL; commit 9b8bda1), which gives
the same 81 clock-unit registers in both timers on this layout, while the previous selection
still fails in sign-off's timer there.

Release run, commit 9b8bda1
---------------------------

The flow built the same layout as the second candidate in 900 s (156,138 placed cells, WNS
+36.7 ps; global-route overflow 15 tracks, router violations 0; 167,468 routed cells, 7,926 hold
cells, 4,939 of them on memory inputs). Its routed repairs met every mode at both corners
(worst setup +5.5 ps in capture at SS, worst hold +10.5 ps in shift at FF). The views took
322 s and read back with every mode constrained and a largest model difference of 1.9 ps (the
``rx2_`` inputs' setup); the bump map was unchanged. The sign-off run took 5,248 s:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 2346 s
   PASS  slack        54 of 54 items passed, 2364 s
   PASS  constrained  26 of 26 items passed, 4822 s
   PASS  routing      6 of 6 items passed, 5229 s
   SIGNOFF PASS fhr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Worst setup +13.6 ps (func and capture at SS), worst hold +10.0 ps (shift at FF); IR 2.40% on
VDD and 2.28% on VSS; workload power 323.8 mW at the typical corner; mutants 28 of 30 and 18
of 20 in control; coverage 99.7% of lines and 99.5% of branches. The lock check reads not
applicable in a checkout outside the project's folder; the limits file is the locked one
unchanged.

The project's checks of the same run: equivalence passed (54 s), the floorplan check and the
routed chain trace passed, utilization 69.7% (band 64% to 70%), SLVT 8.7% of 167,468 cells, the
scan-shift simulation passed on all 32 chains and ``make test`` passed. The clock measurement
stayed open, as ``signoff/pending`` lists; 111 minutes in all.

.. list-table:: Clock measurement, routed layout, slow corner
   :header-rows: 1

   * - Mode
     - Core insertion / skew (ps)
     - L1 insertion / skew (ps)
     - clk_cfg insertion (ps)
   * - func
     - 410.0 / 44.5
     - 150.7 / 8.3
     - 445.2
   * - shift
     - 506.4 / 44.5
     - 372.6 / 8.3
     - 374.8
   * - capture
     - 410.0 / 44.5
     - 150.7 / 8.3
     - on clk_scan, no limit

The measurement also prints the tree-stage estimate, which reads clk_cfg 460.5 ps in func and
L1 439.3 ps in shift; the limits apply to the routed layout, where both meet.

Trial not kept
--------------

Timing-driven global placement keeps the buffers of its first repair, made at an overflow of
0.35 (about 24,000 cells, 1,680 um2). With those changes kept only below an overflow of 0
(``GPL_KEEP_OVERFLOW`` = 0) on the same netlist, placement gave 148,182 cells but 68.4%
utilization against 68.5%, since the setup repair then resized 39,136 cells, and WNS -21.0 ps
against +36.7 ps. It was not taken.

Not run on the release commit: a rehearsal of CI's ``.ci/run``.
