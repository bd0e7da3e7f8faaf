Release sign-off
================

Two whole sign-off runs (``make signoff``, 8 threads) were made from clean checkouts on the
layout with the section table's new fields, the chains re-ordered by clock leaf and the
``clk_cfg`` tree built again.

First run, commit 69bec5b
-------------------------

The flow rebuilt the routed layout of the trial build byte for byte in its placement figures
(156,138 placed cells, WNS +36.7 ps) and passed its routed repairs. The sign-off run failed three
checks, and was stopped once the rest of its slow checks had passed (grid, rtl, gatesim, LVS,
macros, parasitics, slack 54 of 54, corners, power, DRC, mutants and IR; routing, clocks and
the constraint checks had not ended):

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 132 s
           fail listed: 7 [[allow]] names that match no finding: unread_input cfg_wdata[16], ...
   FAIL  crossings    11 of 12 items passed, 489 s
           fail unlisted/capture: 97 crossings with no [[crossing]] entry: u_cfg.query_key[9] (clk_scan) to u_sectab.query_q[9] (clk_core), ...
   FAIL  electrical   18 of 19 items passed, 2672 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[30]

The section query now reads configuration data bits 16 to 21 and byte 2's strobe, which the
configuration still allowed as unread, and its request, key and answer registers cross between
``clk_scan`` and ``clk_core`` in capture like the other configuration registers, which the
configuration did not list. Both were configuration of the sign-off run, corrected in commits
19d6621 and 53b6e40; the structure check then passed on its own (7 of 7). ``scan_in[30]`` drove
the head of the L1 chain directly: the stitcher buffers no scan input, and on earlier layouts a
repair cell stood on every one by chance. The flow now gives each scan input that reaches a flop
a buffer of its own after the re-order (commit 320d340). The latency test's C-plane section
carried a compression header of 0, so the table dropped its U-plane sections; its header now
matches (commit b4f2151).

Release run, commit 320d340
---------------------------

The flow built the layout in 840 s (156,138 placed cells, WNS +36.7 ps, global-route overflow
18 tracks, router violations 0), and its routed repairs met every mode at both corners (worst
setup +5.3 ps in capture, worst hold +10.9 ps in shift at FF). The views passed their read-back
(largest model difference 1.9 ps) and the bump map was unchanged. The sign-off run took 5,662 s
and passed 26 checks, among them slack (54 of 54: setup +3.3 ps, hold +9.7 ps), electrical (19 of
19), IR (2.40% on VDD, 2.28% on VSS), DRC, LVS, routing, clocks, crossings and structure, and
failed one:

.. code-block:: text

   FAIL  constrained  25 of 26 items passed, 5595 s
           fail crossings/capture: clk_scan to clk_core: no bound on the paths to u_cfg.u_counters.count[368]$_SDFF_PP0_/SI
   SIGNOFF FAIL fhr (not signed off): 26 passed; failed: constrained

The capture constraints (and the functional and shift ones, which share the code) find each
chain head by following its ``scan_in`` net through at most eight cells. Between ``scan_in[20]``
and the head of chain 20 the repairs left eight cells (the new port buffer and seven repair
buffers), so the head was taken for a chain link, its path was cut, and the crossing from the
port on ``clk_scan`` to the core register kept no bound. The fix is to follow the nets to any
depth. It changes the functional constraints that the flow reads, so it needs a new layout and a
whole run, and it is listed in ``signoff/pending`` until then.

The project's own checks of the same run: equivalence passed (58 s), the floorplan check and
the chain trace of the routed layout passed, SLVT 8.7% of 173,476 cells, the scan-shift
simulation passed on all 32 chains, ``make test`` passed, and utilization (70.1%) and the clock
measurement stayed open as listed.

.. list-table::
   :header-rows: 1

   * - Mode
     - Core insertion / skew (ps)
     - L1 insertion / skew (ps)
     - clk_cfg insertion (ps)
   * - func
     - 405.8 / 41.9
     - 150.5 / 8.2
     - 441.6
   * - shift
     - 505.1 / 41.9
     - 377.1 / 8.2
     - 378.8
   * - capture
     - 405.8 / 41.9
     - 150.5 / 8.2
     - on clk_scan, no limit

Workload power at the typical corner is 323.9 mW, as before. Not run on this layout: a CI
rehearsal of ``.ci/run``.

