Integrated layout and second whole sign-off
===========================================

The placement repair, the clock-cell changes, the routed repair stage and the new power grid
were built together at commit 2d79cf9, with ``make flow`` on 8 threads, and a clean clone built
the same layout again (the same placed and repaired figures to the tenth of a picosecond). The
whole flow, from synthesis to the GDS with the routed repairs, takes about 10 minutes.

Routed repairs
--------------

The first build of the integrated layout stopped in the routed repair stage, whose closing
check found functional mode 2.5 ps short at an L1 output port (``l1_1_tvalid``) after the
shift repair's hold cells. Functional mode is now repaired again after shift, setup repairs aim
5 ps past zero, and every mode is checked at the end. The stage's log on commit 2d79cf9:

.. code-block:: text

   eco: func before slow: setup -1.1 ps, hold 39.2 ps
   eco: capture before slow: setup -228.0 ps, hold 33.4 ps
   eco: capture round 1: 196 cells added, 65 resized or moved, 511 nets to route again
   eco: shift before fast: setup 356.9 ps, hold -48.2 ps
   eco: shift round 1: 946 cells added, 113 resized or moved, 1502 nets to route again
   eco: func check slow: setup 6.1 ps, hold 39.2 ps
   eco: capture check fast: setup 179.6 ps, hold 10.8 ps
   eco: shift check fast: setup 356.9 ps, hold 11.1 ps

Every round routed with 0 router violations.

Barred cells
------------

A rehearsal of CI's layout checks on a clean clone of commit 2d79cf9 failed the floorplan and
chain check:

.. code-block:: text

   FAIL  every scan flop's SE on scan_en (1243 are not)

The scan enables were reached through ``HB1xp67`` delay cells, which the check does not follow.
They came from the placement's new setup repair: the detailed-placement stage sets no dont-use
list of its own, so the repair used the platform's barred cells, about 7,700 ``INVxp33`` and
700 ``HB1xp67`` in that layout. The scan-shift simulation passed on it, so the enables were
connected, but the barred cells had no place in the netlist. Commit fd3f3fa sets the list before
the repair; on its layout the check passes and the figures below follow.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit 7b0c4e1
     - Commit 2d79cf9
     - Commit fd3f3fa
   * - Placed WNS / TNS (functional constraints)
     - -303.5 ps / -13.8 ns (floorplan's constraints, before any repair)
     - +31.5 ps / 0
     - +23.2 ps / 0
   * - Placed cells, utilization
     - 151,511, 67.4%
     - 148,020, 67.1%
     - 148,803, 67.4%
   * - Global-route overflow, router violations
     - 6 tracks, 0
     - 50 tracks, 0
     - 4 tracks, 0
   * - Cells, utilization, SLVT share (routed)
     - about 177,000, 69.6%, 10.3%
     - 175,435, 69.4%, 13.0%
     - 176,168, 69.8%, 10.2%
   * - Worst slack, flow's final report
     - +20.7 ps
     - +6.1 ps
     - +8.0 ps
   * - Core insertion / skew, func (routed)
     - 392.4 / 40.2 ps
     - 450.0 / 44.9 ps
     - 416.2 / 51.3 ps
   * - Core and L1 insertion, shift (routed)
     - 514.4 and 605.6 ps
     - 538.5 and 382.8 ps
     - 503.0 and 377.0 ps
   * - clk_cfg and clk_mac insertion, func
     - 425.2 and 319.1 ps
     - 441.8 and 306.1 ps
     - 435.9 and 304.4 ps
   * - Scan shift, equivalence
     - 32 chains, equivalent
     - 32 chains, equivalent (40 s)
     - 32 chains, equivalent (41 s)

The routed repair stage on fd3f3fa added 22 cells in functional mode, 274 in capture and 784
in shift, and ended with every mode met at both corners (worst setup 8.0 ps, worst hold
10.5 ps in shift at the fast corner).

The core tree stays over its insertion limit. On 2d79cf9 its earliest register was reached
405 ps after the port, through the OCC gate and eleven buffer levels of about 30 ps each, where
the layout of the clock record had six trunk levels of about 31 ps and three below the grid's
clock gates. The tree builder's result moves this much with placement, and no setting tried so
far holds it (``runs/2026-12-24-clock-insertion.rst``). It stays in ``signoff/pending``.

Whole sign-off
--------------

The whole sign-off (``signoff run signoff/fhr.toml -j 8 --record``) ran on commit 2d79cf9's
layout, all three modes at SS, TT and FF, with the specification's bump map and the workload's
activity. It took 86 minutes and ended in SIGNOFF PASS:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 2808 s
   PASS  ir           2 of 2 items passed, 2883 s
   PASS  drc          3 of 3 items passed, 3670 s
   PASS  lvs          7 of 7 items passed, 2122 s
   PASS  routing      6 of 6 items passed, 5152 s
   SIGNOFF PASS fhr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Worst item
   * - Setup, func and capture at SS
     - +4.8 ps, ``u_clocks.u_divider_sync.stage[2]`` to ``u_clocks.u_cfg_reset.stretched``
   * - Hold, func and capture at FF
     - +12.0 ps, a grid port register
   * - Hold, shift at FF
     - +1.7 ps, ``scan_in[20]`` into a matcher chain head
   * - IR drop, VDD and VSS
     - 2.40% (16.8 mV) and 2.30% (16.1 mV), at the L1 register files
   * - Power, workload
     - 323 mW

The margins are thin: the routed repair aims 10 ps of hold against the flow's timer, and
sign-off read the shift chain heads 8 to 9 ps worse than that. Timing and power that touch
the memories are estimates, because their Liberty views are typical only, and the IR figure
rests on the memories' Liberty power plus the specification's figures.

That run judged commit 2d79cf9's layout, which still held the barred cells described above.
The project's own clock insertion target is not one of its checks and stays missed.

CI rehearsal and the third whole run
------------------------------------

CI's command (``.ci/run``) ran on a clean clone of commit a4c68e2 with an empty HOME and passed
in 2,995 s on 15 cores. The flow took 758 s and built the layout of commit fd3f3fa again (the
same routed DEF, byte for byte). The routed check, sign-off's placement, routing and three-mode
slack checks on 4 cores, took 2,236 s of the total.

.. code-block:: text

   flow                         passed  758 s
   early                        passed  471 s
   layout-check                 passed  105 s
   eqcheck                      passed  44 s
   clocks                       open    exit 2, listed in signoff/pending as clock_insertion, 56 s
   routed-check                 passed  2236 s
   13 passed, 1 open, 0 failed

The whole sign-off (``make signoff``, 8 threads) then ran on the same layout and ended in
SIGNOFF FAIL after 5,436 s, with 27 checks passed and one failed:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed, 2793 s
           fail slew/func/SS: 10 pins over; worst load_slew60682/A 0.3404 ns (at most 0.32),
                u_clocks.u_mac_xing.u_run_b_bypass.u_cell/B1 0.3401 ns (at most 0.32)
   PASS  slack        54 of 54 items passed, 2806 s
   PASS  ir           2 of 2 items passed, 2846 s
   PASS  routing      6 of 6 items passed, 5310 s
   SIGNOFF FAIL fhr (not signed off): 27 passed; failed: electrical

The ten pins are the loads of one net, the inverted ``test_mode`` that selects the bypasses of
the clk_mac reset and crossing handshakes. An INVx1 drives it over 90 um of wire (18.3 fF). Every
mode holds ``test_mode`` by case analysis, so the flow's timer gave the net no slew and no
repair touched it. With the case analysis lifted, the flow's own timer reads the same ten pins at
355 to 357 ps. Sign-off's other figures on that layout: setup +3.1 ps, hold +4.6 ps, IR drop
2.40% on VDD and 2.30% on VSS, power 323.9 mW on the workload.

Commit 44ea265 has the routed repair count slew and load misses with the case analysis lifted,
repair them with a 10% margin, and fail its closing checks on any. The functional round now
reads:

.. code-block:: text

   eco: func before: 10 slew and load misses with the test controls free
   eco: func round 1: 24 cells added, 4 resized or moved, 54 nets to route again
   eco: func round 1: 0 slew and load misses with the test controls free
   eco: shift check fast: setup 369.4 ps, hold 10.6 ps
   eco: shift check: 0 slew and load misses with the test controls free

Every other figure of the layout stays within a tenth of a picosecond or a few cells: 176,170
routed cells, utilization 69.8%, SLVT 10.2%, worst setup 6.3 ps (capture) and hold 10.6 ps
(shift) in the flow's closing checks, 4 tracks of global-route overflow and 0 router
violations.

The fourth whole run (``make signoff`` on commit 44ea265, 8 threads) ended in SIGNOFF PASS after
5,400 s, with 28 checks passed:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 2704 s
   PASS  slack        54 of 54 items passed, 2715 s
   PASS  drc          3 of 3 items passed, 3524 s
   PASS  routing      6 of 6 items passed, 5383 s
   SIGNOFF PASS fhr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Worst item
   * - Setup, func and capture at SS
     - +3.1 ps, ``u_clocks.u_divider_sync.stage[2]`` to ``u_clocks.u_cfg_reset.stretched``
   * - Hold, func and capture at FF
     - +11.8 ps, a lane's element register into its word register
   * - Hold, shift at FF
     - +4.6 ps, ``scan_in[20]`` into a matcher chain head
   * - IR drop, VDD and VSS
     - 2.40% (16.8 mV) and 2.30% (16.1 mV), at the L1 register files
   * - Power, workload
     - 323.9 mW

The project's own checks in the same call: equivalence, the floorplan and chain check,
utilization (69.8%), SLVT share (10.2%), the scan-shift simulation of all 32 chains and
``make test`` passed. The clock measurement failed as listed in ``signoff/pending``: core
insertion 416.1 ps in func and capture and 503.0 ps in shift, skew 51.3 ps, L1 167.9 ps in
func and 377.1 ps in shift.

CI's command then ran on a clean clone of commit af554c8 with an empty HOME and passed in
3,076 s (13 passed, the clock measurement open as listed). Its flow built the same routed DEF
that the fourth whole run judged, byte for byte.
