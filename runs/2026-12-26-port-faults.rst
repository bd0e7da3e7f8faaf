Faults at the ports, scan enable and capture resets
===================================================

A simulation of release 1.3 at its ports, against the interface, the integration notes and the
AMBA AXI and ACE Protocol Specification (A3.1.2, Reset), showed six RTL faults, and a reading of
the flow, the constraints and the step runner three more. Each was mended at its cause and has
a test that fails on the RTL or flow of release 1.3 (commit 6639159) and passes after the mend.

Tests
-----

The six RTL faults have bench runs of their own, written from the interface. "Release 1.3" is
the bench built against that commit's RTL with ``BENCH_RTL``.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Test
     - Release 1.3
     - After the mend
   * - ``reset_cfg_response``
     - ``cfg_rvalid`` is 1 at the first ``clk_cfg_out`` edge after ``rst_core_n`` and
       ``rst_cfg_n`` (also ``cfg_bvalid``): the divider stopped before any ``clk_cfg`` edge saw
       ``rst_cfg``
     - PASS. In a simulation of the clock unit ``clk_cfg_out`` gave 4 or 5 rising edges after
       both resets fell, 2 or 3 of them with ``rst_cfg`` asserted (the divider hold now has
       nine stages)
   * - ``cancel_reopen``
     - a tile leaves with bit 19 at 0 and slots 10 to 15 zero; ``TILES_COMPLETE`` 1 after the
       cut frame, ``LATE_PRB`` 6, ``PRBS_WRITTEN`` 10
     - PASS. A cancel opens a tile that closed complete again. Matcher unit test 20,501
       checks (284 fail on release 1.3)
   * - ``reset_mac_frame``
     - the rest of a frame cut by ``rst_mac_n``, whose payload spells a header, reaches L1 as
       a complete tile
     - PASS. The parser keeps its record of the frame in flight through a link reset; both
       resets together clear it, as at power-up
   * - ``line_rate_short``
     - links held back 2,957, 1,270, 320 and 0 ``clk_mac`` cycles with sections of 1, 2, 4
       and 8 PRBs
     - PASS, 0, 0, 0 and 0 (table below)
   * - ``slot_first_change``
     - an entry written after a core reset outlives ``SECTION_SLOTS`` 1 by one change
     - PASS. The slot reference follows ``sym_slot`` until the first strobe
   * - ``query_core_reset``
     - ``SECTION_RESULT`` done stays 0 after a query written during ``rst_core_n``
     - PASS. The core side's request and tag load from the configuration side at reset
   * - ``make scan-en-func``
     - 13 of 15 registers loaded through the configuration port lost their values over 8
       pulses of ``scan_en`` with ``test_mode`` at 0 (placed netlist of the release flow)
     - PASS. ``scan_en_gate`` qualifies ``scan_en`` with ``test_mode`` before every SE pin;
       the floorplan check and the equivalence check (``test_mode`` held at 0, ``scan_en``
       free) cover it too
   * - Capture resets, flow timing
     - no hold check from the resets into the ``clk_scan`` registers
     - the resets are timed from the falling ``clk_scan`` edge: setup 3,499 ps and hold 4,586
       ps at SS and 4,712 ps at FF into the ``clk_scan`` registers on a routed layout
   * - ``make test`` steps ``clocks_unreadable``, ``clocks_other_miss``
     - the clock step stood open on any failure while ``clock_insertion`` was listed
     - both fail, and ``clocks_pending`` (the shift miss alone) stands open

The bench's existing ``reset_mac`` case lets the first frame after each cut be dropped, because
its MAC stops in mid-frame and the link now drops beats to the next ``tlast``. Every other
existing case is byte for byte as before.

For a rising-edge reset change with a minimum input delay of 0 (the other way of checking the
capture resets), a routed layout missed hold at 2,498 of 2,559 ``clk_scan`` endpoints at FF
(worst -287.6 ps, 1,031 short by over 100 ps) and at 1,962 at SS (worst -413.5 ps), on the
reset nets that carry the at-speed paths with 13.0 ps (core) and 8.8 ps (L1) of setup slack.
The falling edge was chosen for that reason.

Line rate with short sections
-----------------------------

Each dispatcher link took 16 + 7(n - 1) core cycles for a section of n PRBs at W = 6, and the
link's walker wrote one FIFO entry a ``clk_mac`` cycle, one for each section header and one for
its last partial word. The dispatcher now looks up the next section while the last PRB issues,
and the walker writes two entries a cycle into two 8-entry FIFOs in turn.

.. list-table:: ``line_rate_short``, ``clk_mac`` cycles held back on four links
   :header-rows: 1

   * - Section size
     - Release 1.3
     - Dispatcher mended
     - Dispatcher and walker mended
   * - 1 PRB
     - 2,957
     - 1,792
     - 0
   * - 2 PRBs
     - 1,270
     - 448
     - 0
   * - 4 PRBs
     - 320
     - 320
     - 0
   * - 8 PRBs
     - 0
     - 0
     - 0

The dispatcher's unit test gives 11.0, 17.1, 31.1 and 60.1 core cycles a section for 1, 2, 4 and
8 PRBs on one link (16.0, 24.0, 36.0 and 64.0 before), against 11.2, 19.7, 36.8 and 71.3 at line
rate. With 1-PRB sections the dispatcher keeps only about 2% in hand. The ingress unit test adds
sections of 64 to 255 PRBs in 9,000-byte frames, where the old walker lost 1 to 3 cycles in 6 of
16 seeds and the new one none.

Placement
---------

On the RTL of commit 252e128 the placement's second setup pass, meant to take the worst path
alone, removed 1,145 buffers, swapped pins and rebuilt 663 cones for one endpoint that only its
own wire estimate showed (the core OCC's gate enable), and took the placed WNS from +7.0 to
-14.1 ps on a section-table insert path (``u_sectab.u_intake.queue_eaxc`` to
``u_sectab.plan_slot``, 26 cells). With pin swaps, gate cloning and buffer removal skipped in
that pass, the same placement ended at +12.0 ps (the placement script of commit fed40a2).

.. code-block:: text

   placement: wns 7.0 ps after setup repair
   placement: wns -14.1 ps after repair of the worst path          (second pass as before)
   placement: wns 12.0 ps after repair of the worst path           (sizing and buffering only)

On the release RTL the same path is the worst at -14.7 ps after both passes (-27.1 ps after the
first), which ``signoff/pending`` lists; the routed repairs close it.

Core clock tree
---------------

The tree builder's core tree moved far with the RTL. The same flow settings gave these trees
at 8 threads (routed figures at SS, from ``make clocks``):

.. list-table::
   :header-rows: 1

   * - Build
     - Core insertion, func
     - Core insertion, shift
     - H-tree levels to the latest sink
     - Hold cells
     - Routed utilization
   * - Release 1.3 (commit 6639159)
     - 367.8 ps
     - 463.5 ps
     - 7 (latest at the tree stage: a grid port register, 383.3 ps)
     - 5,613
     - 69.5%
   * - Commit fed40a2 (RTL mends, old scan wiring)
     - 439.0 ps (skew 49.6 ps)
     - 528.5 ps
     - 10 (latest: an L1 register file's ``wclk``, 447.4 ps at the tree stage)
     - 8,896
     - 70.1%
   * - Commit 6e5a42b (release 1.4)
     - 377.3 ps (skew 42.1 ps)
     - 457.9 ps
     - 8 (latest at the tree stage: a grid read register behind a cloned gate, 395.4 ps)
     - 7,016
     - 70.0%

On commit fed40a2 the builder spent 17 levels on the core clock (``Max level of the clock tree:
17``, latency 390.9 to 421.2 ps at the tree stage) against 15 on release 1.3 (330.5 to 360.3
ps), for 29,535 sinks against 29,149, and the release netlist's tree has 14 levels (337.9 to
371.0 ps) for the same sinks. On commit fed40a2 the bottom H-tree levels took hops of 3 to 20 um
at 22 to 30 ps each. The deeper tree also brought 3,283 more hold cells (D pins 3,022 against 849, mostly
in the lanes and the ingress), which pushed routed utilization over its band. The release
netlist, with the scan enable gate and its buffer tree, got a shallower tree again. Nothing in
the flow chose either depth, and no setting of the builder was changed; the release's core
insertion in func keeps 2.7 ps.

Not run
-------

No CI rehearsal was made on the intermediate commits. The views' read-back and the sign-off
checks of the new capture constraints ran only in the release run.
