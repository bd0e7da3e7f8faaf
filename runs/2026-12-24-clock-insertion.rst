Clock insertion
===============

The core tree was taken apart level by level on the routed layout of commit 7b0c4e1, and the
changes below were judged on the routed layout of commit 4eeba59. Insertion and skew come from
the project's clock measurement (slow corner, routed SPEF, 5% late derate) unless a line says that
they are a placement estimate.

Where the core insertion goes
-----------------------------

The latest core register sits behind the clock gate of a grid write port in the north half of
the core. Its branch runs straight out from the OCC, while the other late branches double back on
themselves, so this branch sets the insertion of the whole tree.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Commit 7b0c4e1 (ps)
     - Commit 4eeba59 (ps)
   * - Port to the OCC's fast gate
     - Port driver and wire
     - 9.5
     - 9.6
   * - OCC fast gate
     - ICGx2 RVT
     - 27.6
     - 29.2
   * - OCC OR, the root of the tree
     - OR2x6 SLVT
     - 22.9
     - 24.3
   * - Trunk, six levels
     - BUFx12 and BUFx16f SLVT
     - 192.9
     - 188.0
   * - Clock gate of the write port
     - ICGx2 RVT
     - 29.6
     - 30.5
   * - Below the gate, three levels
     - BUFx8 and BUFx12 SLVT
     - 109.9
     - 115.6
   * - Latest register
     -
     - 392.4
     - 397.2

The trunk runs from the OCC at the middle of the west edge to the gate at (220, 370) um before
and (181, 337) um after, over 377 and 327 um, a level every 55 to 63 um at about 0.5 ps a micron.
The gate's 137 registers lie along a macro column 135 to 154 um long, and global placement leaves
the gate up to 52 um from their middle, so three levels follow it. The grid's read and write-port
gates and the lanes' pending, word and value gates (128 to 256 registers each, spread over 90 to
200 um) all need two or three levels behind a 30 ps gate, while a free register ends 30 ps after
its leaf buffer. The fixed part ahead of the trunk is 60 ps.

What changed
------------

**The OCC gates are held beside their ports.** Once the new clock cells had changed the
placement slightly, the tree builder moved OCC_core's fast gate and OR to the middle of the core,
behind three buffers and 91 ps from the port. Core insertion read 460.6 ps in func and 660.3 ps
in shift on that layout. In every tree built here it also moved OCC_l1's fast gate and OR 51 um
north of the scan gate, a wire that clk_scan crosses in shift. The clock-cell script now holds
both OCCs' gates and ORs where it places them, with the OR at OR2x6 SLVT as the builder sized it.
The cells at clk_l1 had been set on an L1 register file, and they now start west of it.

**clk_scan has a buffered tree.** The layout's constraints hold clk_scan low, so repair had
strung three RVT BUFx3 along its 460 um. Seven held BUFx16f SLVT buffers, at most 70 um apart,
run north along the west edge to OCC_core and the two test muxes, then east along the band to
OCC_l1.

.. code-block:: text

   clk_scan_buffer_2/A    BUFx16f_ASAP7_75t_SL (5.4, 132.2)   arrival  58.2 ps
   u_clocks.u_occ_core.u_scan_gate.u_icg/CLK   (4.8, 205.3)   arrival  88.9 ps   (114.4 before)
   u_clocks.u_occ_l1.u_scan_gate.u_icg/CLK   (259.2, 208.6)   arrival 214.4 ps   (384.3 before)

**The skew bound is 60 ps.** The tree builder counts its own routing reserve inside
``-max_skew``. On the new placement that reserve (56 ps) overran a bound of 45 ps, and the core
tree came out 36 ps later (453.8 against 417.9 ps, placement estimate). At 60 ps it builds a plain
balanced tree, and the routed skew is 43.7 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Mode
     - Domain
     - Commit 7b0c4e1 insertion / skew (ps)
     - Commit 4eeba59 insertion / skew (ps)
     - Limit (ps)
   * - func and capture
     - core
     - 392.4 / 40.2
     - 397.2 / 43.7
     - 380 / 60
   * - func and capture
     - L1
     - 177.3 / 7.9
     - 169.2 / 8.9
     - 380 / 60
   * - func
     - ``clk_cfg``
     - 425.2
     - 426.0
     - 450
   * - func
     - ``clk_mac``
     - 319.1
     - 307.4
     - 380
   * - shift
     - core
     - 514.4 / 40.2
     - 477.1 / 43.7
     - 380 / 60
   * - shift
     - L1
     - 605.6 / 7.9
     - 370.9 / 8.9
     - 380 / 60
   * - shift, and capture for cfg and mac
     - ``clk_cfg`` and ``clk_mac`` on ``clk_scan``
     - 419.5 and 421.7
     - 368.8 and 364.6
     - none

.. list-table::
   :header-rows: 1

   * - Check of the flow
     - Commit 7b0c4e1
     - Commit 4eeba59
   * - Worst functional slack, final report
     - 20.73 ps
     - 23.05 ps
   * - ``clk_core`` minimum period, final report
     - 719.97 ps
     - 717.65 ps
   * - Hold buffers (tree stage and global route)
     - 15,173 and 7,556
     - 12,797 and 7,710
   * - Global-route overflow
     - 6 tracks
     - 12 tracks
   * - Router violations
     - 0
     - 0
   * - Utilization
     - 69.6%
     - 69.5%
   * - SLVT share
     - 10.1%
     - 10.4%

Core insertion is still 17.2 ps over in func and capture, 4.8 ps more than before. L1 now meets
in shift. Global-route overflow doubled to 12 tracks, below the 14 of commit 4babcee.

Tree settings that did not help
-------------------------------

Each variant changes one thing against the tree on the same placement, and is measured at the
placement estimate unless its line says otherwise. The starting placement is that of commit
7b0c4e1, whose tree reads 414.9 ps (bound 45 ps, OCC free), and the new one that of commit
4eeba59, whose tree reads 417.9 ps.

.. list-table::
   :header-rows: 1

   * - Variant
     - Placement
     - Core insertion (ps)
   * - Copies of clock gates allowed (the builder also moved OCC_core to the core's middle)
     - starting
     - 448.3
   * - Buffers x12 to x24 only
     - starting
     - 481.3
   * - Slew aim of 50 ps at the registers
     - starting
     - 460.9
   * - Clusters of 48 sinks within 50 um, or 64 within 60 um
     - starting
     - 461.7 and 456.0
   * - Root buffer BUFx24
     - starting
     - 494.4
   * - Tree built without timing
     - starting
     - 482.7
   * - No skew on purpose (``-may_skew 0``)
     - starting
     - 414.9, the same tree
   * - Clock nets kept to M4 to M7 in global routing, global-route estimate
     - starting
     - 435.0 against 430.1
   * - Skew bound of 45 ps
     - new
     - 453.8
   * - Gates of 128 registers or more moved to the centre of their registers (34 gates)
     - new
     - 419.1
   * - Non-default rule on every level, routed
     - new
     - 396.1 against 397.2, with 73 tracks of overflow

Shift with the pins where the specification puts them
-----------------------------------------------------

In shift the core tree is the functional tree behind OCC_core's scan gate instead of its fast
gate. clk_scan reaches that gate through 205 um of wire from the south edge, in 88.9 ps against
9.6 ps for clk_core from the west edge, so the core's shift insertion is its functional insertion
plus 79.3 ps. To meet 380 ps in shift, the functional core tree would need 300.7 ps or less,
about 100 ps under the best tree built so far. Ideal repeaters on M5 would still take about 70 ps
over the 205 um. clk_scan already sits at the west end of the south edge, the nearest point to
OCC_core, and moving it east only lengthens the core's path. The L1 tree takes 169.2 ps in func,
which leaves 210.8 ps for clk_scan's 460 um to OCC_l1. The buffered run takes 201.7 ps of it, so L1
meets in shift with the pin where it is.

Checks of the new layout
------------------------

The equivalence check passed in 49 s, and the scan-shift simulation shifted all 32 chains.
Sign-off's slack check (``--only slack``, 28 minutes on 4 cores) passed 52 of 54 items:

.. code-block:: text

   fail hold/shift/FF: -0.007338 ns, scan_in[20] to u_matcher.g_tile[168].u_entry.key_inverted[7]$_DFF_P_/SI; 3 of 43731 endpoints miss
   fail setup/capture/SS: -0.18241 ns, rst_core_n to g_l1[0].u_l1_out.write_gray_l1[3]$_DFF_P_/D; 790 of 43802 endpoints miss

Functional setup and hold meet at every corner, and capture hold now meets at the fast corner.
On commit 4babcee's layout the same check read shift hold -68 ps, capture setup -201 ps and
capture hold -8 ps. The check was not run on commit 7b0c4e1's layout, so the change in the test
modes is measured against that older layout.

Not run: the rest of sign-off (its clock, electrical and routing checks among them), the fast
corner of the project's clock measurement, and IR drop.

Spacing and slew on the final placement
---------------------------------------

The tree builder was run again, alone, on the placement of commit fd3f3fa with the flow's
settings and one change each, and read at its own estimate (``CTS-0901``, slow corner, before
routing). The routed tree of that layout reads 416.2 ps against an estimate of 403.5 ps, so an
estimate near 365 ps would be needed to meet 380 ps after routing.

.. list-table::
   :header-rows: 1

   * - Change
     - Core latency (ps)
     - Skew (ps)
     - Levels
     - Slew at a register (ps)
   * - None (the flow's tree)
     - 376.6 to 403.5
     - 26.9
     - 11 to 15
     - 44.9
   * - Buffers at most 60 um apart
     - 426.4 to 452.0
     - 25.6
     - 14 to 18
     - 37.6
   * - At most 120 um apart
     - 396.9 to 422.0
     - 25.0
     - 11 to 17
     - 37.7
   * - At most 200 um apart
     - the same tree as the flow's
     -
     -
     -
   * - Slew aim 60 ps
     - 359.8 to 395.0
     - 35.2
     - 10 to 15
     - 58.5
   * - Slew aim 75 ps
     - 368.1 to 410.4
     - 42.3
     - 9 to 16
     - 74.2
   * - Slew aim 60 ps, clusters of 24 within 30 um
     - 361.4 to 407.5
     - 46.1
     - 10 to 15
     - 60.1
   * - Slew aim 60 ps, clusters of 48 within 50 um
     - 381.6 to 410.3
     - 28.7
     - 9 to 15
     - 59.8

The best of these gains 8.5 ps at the estimate and spends the slew that sign-off bounds at
60 ps at the typical corner, so none was taken into the flow.
