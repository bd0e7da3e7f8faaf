Placement at seven lanes
========================

Commit 497da01 with ``LANES`` = 7, the first placement after the area work, synthesized to
115,491 cells (3.8% SLVT) and placed 137,599 after the scan-flop swap (33,686 flops) and
timing repair. The outline script sized the core at 264.9 x 426.3 um for 66% (standard cells
with scan flops, taps and 52,579 um2 of macros); the band came out 81.7 um high, the west strip
30.9 um, the channels 15.7 um and the east strip 20.6 um. Utilization after placement is 67.4%,
and the trial global route left 103 tracks of overflow on 103 edges, spread along the channels
next to the grid columns.

Placed timing at the slow corner with 5% derates and setup uncertainty:

.. code-block:: text

   wns -352.1 ps
   tns -22837.8 ps
   worst hold 16.4 ps
   u_grid.g_group[1].u_group.read_data[101] -> g_l1[1].u_l1_out.g_macro[2].u_regfile.u_macro/wdata_in[9]  -352.12
   rst_core_n -> u_matcher.s4[56] (path delay group)                                                   -31.31

The worst paths run from the grid's read registers, next to macros spread over the die,
through the nine-way group mux and the drain to the L1 register files at the east edge, with
no register on the way. The second group is the raw core reset reaching matcher registers
through the test-mode bypass of the reset synchronizer, which synthesis merged into the
matcher's own gates, so that case analysis on ``test_mode`` no longer blocks it. Every other
clock meets: clk_cfg by 282 ps, clk_l1 by 99 ps, clk_mac by 605 ps.

Fixes that follow: registers on the drain's read path at the grid side and at the L1 FIFO,
and each test-mode bypass of a reset in a cell of its own. Not checked by this run: the clock
tree, routing and the fast corner.
