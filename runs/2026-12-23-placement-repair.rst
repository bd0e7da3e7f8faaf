Setup repair at placement
=========================

Until now the placed figure was taken before any setup repair, which the flow left to the step
after the clock trees, and it was timed with the floorplan's copy of the constraints. That copy
was written before the scan swap and the chain stitching, so it also timed the scan inputs for
setup. The worst placed path of commit 7b0c4e1's layout (-303.5 ps) was such a path, from
``scan_in[6]`` through five slew buffers to the first scan input of the configuration chain,
which sign-off's functional mode bounds at 10 ns. The worst register path was -218.3 ps.

Two changes followed. The placed design is now timed with the functional mode's own
constraints (``constraints/func.sdc``), the ones that sign-off reads. The detailed-placement
stage ends with setup repair against the flow's constraints, read again once the chains exist
(``flow/post_detail_place.tcl``), then legalization and one more repair of the worst path
alone. Hold still waits for the clock trees. The first repair changed about 50,000 cells
(sizes and thresholds) and replaced about 4,000 buffers; cell area fell by 0.2%.

.. code-block:: text

   placement: wns -218.3 ps before setup repair
   placement: wns -37.6 ps after setup repair
   placement: wns -35.9 ps after repair of the worst path

The remaining placed misses are the matcher's free-tile search: from the allocation register
(``s4``) through the decode of the allocated tile, the mask of the free tiles and the
192-entry priority search into ``searched_index``, about 25 cell levels.

.. list-table::
   :header-rows: 1

   * - Placement repair
     - Placed WNS / TNS (ps)
     - Hold buffers after the tree
     - Cells, routed
     - Utilization, routed
     - Routed, flow's final report
   * - None (commit 7b0c4e1)
     - -303.5 / -13,820 (floorplan's constraints), -218.3 on registers
     - 15,173
     - about 177,000
     - 69.6%
     - clk_core 723 ps, no miss
   * - One round
     - -37.6 / -238
     - 15,764
     - 176,275
     - 69.4%
     - clk_core 721.4 ps, no miss
   * - Two full rounds
     - -33.3 / -202
     - 18,319
     - 180,997
     - 69.8%
     - setup -21.2 ps (hold buffers on a lookup register's input), hold -39.0 ps
   * - One round and the worst path (kept)
     - -35.9 / -221
     - 15,251
     - 176,232
     - 69.4%
     - setup -15.1 ps (lane word to a grid port register)

The routed figures are the flow's final report, with the slow and fast corners loaded together;
its hold miss on the ``clk_cfg`` divider's reset stretcher is the mixed-corner latency of a
divided clock, which sign-off, one corner at a time, does not see. The rows were run at three
and four threads, and placement, the tree and routing move single paths by 20 ps or more from
run to run, so the routed column shows that spread more than an effect of the placement
repair. Each layout routed with 0 router violations and 7 to 85 tracks of global-route
overflow. The routed misses are the crossbar and lookup paths that the global-route repair
left within 10 ps; they need a repair on the routed database. Not run on these layouts:
sign-off's own slack check.
