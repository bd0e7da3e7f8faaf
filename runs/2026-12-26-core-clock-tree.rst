Core clock tree from the floorplan
==================================

Release 1.5's layout read core insertion 400.0 ps in func and capture, 491.4 ps in shift and L1
insertion 394.9 ps in shift, against 380 ps, where release 1.4's netlist had read 377.3, 457.9
and 365.0 ps from the same flow. The core tree was the tree builder's, with the gate clones as
leaf gates, and the builder chose its depth and its branch points for each netlist. Its latest
routed path on release 1.5 ran a leaf buffer on the west side of a macro column pair to a clone
41 um away on the east side, fed from a branch on the east side (two crossings of the pair, about
80 ps where one channel would take about 40), and the levels above it doubled back from x 131.8
to 81.9 and on to 126.9 um.

Every trial below was built on release 1.5's netlist and placement (commit 8ac70cb) on 8 threads,
and judged at the tree stage with the clock measurement and, where it got that far, on the
routed layout. Tree-stage figures of the first four trials use the plain placement estimate.

Stage delay
-----------

A chain of SLVT buffers on the placed design, each driving the next over a straight wire, at the
slow corner:

.. list-table::
   :header-rows: 1

   * - Step (um)
     - 40
     - 60
     - 80
     - 100
     - 120
     - 150
   * - BUFx16f stage (ps)
     - 24.3
     - 29.1
     - 34.8
     - 41.0
     - 48.1
     - 60.0
   * - BUFx24 stage (ps)
     - 28.8
     - 33.8
     - 39.7
     - 46.1
     - 53.4
     - 65.7

A stage costs 0.61 ps/um at 40 um and 0.41 ps/um at 100 um, so a far corner 470 um from the
root needs at least about 190 ps of trunk. Pairs of SLVT inverters cost 0.50 ps/um at 100 um.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Core func, tree stage (ps)
     - Core routed, func / shift (ps)
     - Why it missed
   * - Release 1.5, reproduced
     - 407.3
     - 400.0 / 491.4
     - the builder's detours and depth
   * - Builder's trunk nets on wide wires (0.12 um on M4 and M5, 0.16 um on M6 and M7), 240 nets
     - 407.3
     - 447.6 / 539.1, skew 64.9
     - the stages are limited by the capacitance they drive, which the wider wire raises
   * - Builder with clusters of 30 um, below the width of a column pair
     - 438.1
     - not routed
     - the builder's upper levels doubled back further (x 169 to 82 to 32 to 70 um)
   * - Free registers under leaf buffers of their own by channel, builder above them
     - 413.7
     - not routed
     - the builder built nine levels over the leaf buffers and stacked its padding
   * - Designed tree, first form (BUFx24 trunk, taps of 16 leaf cells), padded on the plain
       estimate
     - 409.6
     - 401.3 / 489.9, skew 82.8
     - the padded near taps became the latest once routed
   * - Kept tree with a shared chain of pads ahead of the taps on each trunk net
     - 385.6 at the last padding round
     - not routed
     - the chain's last buffer, driving its group over up to 60 um, put taps up to 46 ps past
       the target, and the rounds cannot take shared pads back
   * - Designed tree, padded on the extraction rules (the flow kept)
     - 376.2 (rules)
     - 370.7 / 449.7, skew 50.5
     - shift stays over 380 ps

The wide wires were routed with no router violation and 35 tracks of global-route overflow, and
made every trunk stage slower (a BUFx12 stage over 73 um read 61.3 ps). ``repair_clock_tree`` on
release 1.5's routed database undid its first round and kept nothing for ``clk_core``, whose skew
it read as 243 ps; that is about the lead of the registers on the raw port clock ahead of
OCC_core, which was not traced further.

The designed tree
-----------------

The flow's own script (``flow/clock_tree.tcl``) builds the core tree before the tree builder
runs, from the macro columns and the band. A spine of two SLVT BUFx16f runs along the band's
middle at y 217.5 um, one every 125 um, with a rib of two BUFx16f up and down each channel and
strip (x 26.2, 75.5, 125.5, 175.5, 225.5 and 257.5 um), one every 110 um. 127 taps hang on the
trunk nets, each over up to 24 leaf cells of one rib's region within 50 um, and the leaf cells
are the 1,379 gate clones, 462 leaf buffers over clusters of up to 32 free register pins within
40 um and one buffer for each of the 44 macros. No cluster or tap spans a macro column. The
taps are then padded with chains of BUFx2 to the latest tap's arrival, in four rounds.

The first padding was timed on the plain placement estimate. Routed, the far taps came out 30 ps
earlier on average than it had read them, while the padding chains kept their delay, so the
padded near taps became the latest sinks and skew rose from 53.3 ps at the tree stage to 82.8 ps.
On that routed layout the taps' latest pins read, against the extracted wires:

.. code-block:: text

   plain estimate                   diff mean 30.2 ps  sd 11.0  min  6.2  max 52.7
   estimate on the extraction rules diff mean  4.6 ps  sd  2.4  min -3.0  max 12.1

The padding is therefore timed on the extraction rules, which the global-route stage already
used, and each tap's own arrival is taken at the start of its chain, so that the target stays
where the trunk puts it while chains grow and the trunk nets lose the taps' loads. The last
round moved the taps' pins to within 351 to 367 ps, against a trunk target of 359 ps.

With the rules in force for the rest of the stage, the stage's repair added 4,126 setup buffers
and 4,419 hold cells, against 2,161 and 4,696 on release 1.5. A trial that returned to the plain
estimate after the padding (and had smaller macro leaf buffers) added 2,849 and 6,301, its
``clk_cfg`` tree came out 28 ps later (453.4 ps routed, over the 450 ps limit), and its routed
utilization was 70.3%. The flow keeps the rules.

Shift
-----

In shift the same tree follows ``clk_scan``, whose run from its pin at the west end of the south
edge to OCC_core took 154 ps to the scan gate's output on release 1.5 (three buffers 70 um apart
on a run that also feeds the test muxes). Each OCC's scan gate now has a run of its own from the
pin, one SLVT BUFx16f every 120 um at most: two buffers over 204 um to OCC_core, and four over
479 um to OCC_l1, east along the south edge and north up the east strip. The first build of these
runs placed every buffer at the pin (an integer division in the share along the way), which read
461.6 ps in shift; spaced as meant, they read 449.7 ps.

Results
-------

Routed, on release 1.5's placement, slow corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Kept structure
   * - Core insertion, func and capture (ps)
     - 400.0
     - 370.7
   * - Core skew (ps)
     - 45.9
     - 50.5
   * - Core insertion, shift (ps)
     - 491.4
     - 449.7
   * - L1 insertion, func / shift (ps)
     - 178.5 / 394.9
     - 166.6 / 342.5
   * - ``clk_cfg`` latest sink, func / shift (ps)
     - 444.1 / 402.2
     - 425.4 / 385.1
   * - Hold cells (memory, D, port, mixed, SI)
     - 6,191 (4,182, 1,019, 456, 390, 144)
     - 6,157 (3,953, 1,047, 650, 312, 195)
   * - Routed utilization
     - 69.98%
     - 70.00%, 0.4 um2 over
   * - Global-route overflow, router violations
     - 26, 0
     - 2, 0

The core tree's cells take 169.4 um2 against 158.2 um2 for the builder's core tree, the hold
cells 3.2 um2 more and the repair buffers 25.8 um2 more, and the other cells 12.9 um2 less. The
memory inputs carry 229 fewer hold cells, since the macros' pins, each alone on a BUFx12, arrive
ahead of the registers. The L1 outputs in shift carry 194 more, because the shift constraints
time them against the mean arrival of every ``clk_scan`` register, which the new runs moved. The
routed check met setup and hold in every mode at both corners (func +26.7 ps, capture +7.9 ps
at SS).

Not done
--------

Core insertion in shift stays over 380 ps: ``clk_scan`` reaches the core tree 79 ps after
``clk_core`` does, and the pin's place on the south edge is part of the frozen outline. The L1
tree is still the tree builder's. The padding is timed at the slow corner only, and the pads are
RVT, whose delay falls more than the trunk's at the fast corner. Utilization stands 0.4 um2 over
its band and is listed.
