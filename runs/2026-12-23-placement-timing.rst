Placed timing after the first fixes
===================================

Three rounds of RTL changes followed the placement at seven lanes (placed WNS -352 ps). Each
was judged on a placement of its own; placement of this spread-out block moves single paths by
tens of picoseconds from run to run, so a change was kept only where it removed a failing path
at its cause.

.. list-table::
   :header-rows: 1

   * - Change
     - Placed WNS / TNS
     - Outcome
   * - Drain words registered after the group mux and beside the L1 register files; each
       test-mode bypass of a reset in a cell of its own
     - -274.1 / -12,100 ps
     - Kept. The grid-to-L1 path goes from -352 to +116 ps or better, and the raw core reset
       no longer reaches matcher registers in functional timing.
   * - One write-port register per half of each grid group
     - -228.4 / -15,857 ps (commit 89c000e)
     - Kept. The worst port-to-macro path goes from -184 to +103 ps. It costs about 9,000
       cells, and trial-route overflow rises from 428 to 1,224 tracks.
   * - Matcher: per-group copies of the stage-1 key, per-tile read and write selects, a
       registered free-tile one-hot
     - -248.8, -286.4 and -284.8 ps in three runs
     - Not kept. The named paths improved, but the block figure did not, and the limit moved
       to the stage-3 read.

The final figures of commit 89c000e (121,730 synthesized and 146,661 placed cells, core
267.3 x 430.4 um, utilization 67.4%):

.. code-block:: text

   wns -228.4 ps
   tns -15857.0 ps
   worst hold 20.1 ps
   u_matcher.s4_write  -228.36
   u_matcher.s4[30]    -214.03

What remains is in two places. In the matcher, the stage-3 read of a tile's present slots and
state broadcasts a select to 192 entries and reduces over them in one cycle, and the matcher's
cells spread over about 90 x 300 um; the next steps are to read the slots in cycle 2 from the
registered per-tile hits and only correct them in cycle 3, and a placement region for the
matcher next to the dispatcher and the section table, whose lookup result also crosses the
core. In the grid, each group's read register still reads four macros on both sides of the
band (-70 ps in one run). Not run: the clock tree, routing and the fast corner.
