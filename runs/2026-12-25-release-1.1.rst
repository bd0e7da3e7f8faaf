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
