Core clock structure
====================

Three structures of the core clock were built on the placement flow of commit 44ea265 (its
netlist, floorplan and settings) and judged at the tree builder's estimate, slow corner, before
routing. The figures come from the project's clock measurement (``flow/measure_clocks.tcl`` on
the tree database, placement parasitics, 5% late derate) and from the builder's own summary
(``CTS-0901``). Each structure is in the history: the first two in commit 27a8ec1, the third is
described below. None reached 380 ps, and the flow keeps the root at the west edge.

Reference
---------

The flow's tree, with OCC_core beside the clk_core pin at the middle of the west edge and the
builder's tree from its OR, reads 376.6 to 403.5 ps at ``CTS-0901`` on commit fd3f3fa's placement
and 416.2 ps once routed (core insertion in func and capture, skew 51.3 ps). In shift the core
reads 503.0 ps routed, because clk_scan runs 205 um from the south-west pin to OCC_core. The
per-level breakdown of the latest sink is in *Clock insertion* of the same date.

Attempt 1: root in the band, builder below it
---------------------------------------------

clk_scan moved to the grid channel nearest the middle of the south edge (x 124.2 um). OCC_core,
the clk_cfg divider with its synchronizer and the clk_cfg test mux stood at the root in the
band (124.2, 218.5). Held SLVT spines (BUFx16f, a buffer at most 60 um apart, non-default rule of
double width and spacing on M5 to M7) ran from the clk_core pin east along the band, from the
clk_scan pin north up the channel and on to OCC_l1 and the link clock's test mux, and from the
clk_cfg test mux to the centre of the configuration registers. Each core clock gate was copied
by 60 um region and set at its registers' centre (547 gates, 149 copies). The builder built the
tree below the root.

.. code-block:: text

   [INFO CTS-0901]  Latency 417.8 - 453.6 ps, skew 35.8 ps, largest slew at a register 37.7 ps

Latest sink, func (arrival at each output, ps, relative to the clk_core pin):

.. list-table::
   :header-rows: 1

   * - Level
     - Cells and place (um)
     - Delay (ps)
   * - Spine, four buffers over 133 um
     - BUFx16f SLVT, 40 um apart
     - 110
   * - OCC fast gate and OR at the root
     - ICGx2 RVT, OR2x6 SLVT
     - 54
   * - Builder's trunk, six levels from (128, 218) to (89, 6)
     - BUFx16f and BUFx24 SLVT
     - 213
   * - Matcher tile write gate and two levels below it
     - ICGx1 RVT (sized down by repair), BUFx8 SLVT
     - 99

The spine's buffers stood 40 um apart, because each leg was cut separately, and each stage costs
about 27 ps at the slow corner, so the spine ran at 0.83 ps/um against the 0.44 ps/um that the
budget needs. The builder's tree below the central root still took six levels, since the number
of levels follows from the 28,000 sinks and not from the distance, and the matcher's tile
entries are spread over the whole die (this one at the south edge). Two first runs also showed
two hazards of held nets: the builder builds no tree on a held net (the clk_cfg spine's last
net, 1,351 sinks, read 3,153 ps of slew), and a held raw clk_core net whose loads lie far from
the root slows OCC_core's fast gate.

.. list-table::
   :header-rows: 1

   * - Mode
     - Core insertion (ps)
     - Core skew (ps)
     - L1 insertion (ps)
   * - func
     - 438.7 to 476.1
     - 37.3
     - 169.2 to 176.8
   * - shift
     - 494.4 to 531.8
     - 37.3
     - 403.2 to 410.8

Attempt 2: designed trunk to 30 taps
------------------------------------

On attempt 1's placement, a held trunk of BUFx24 SLVT went from the root's OR to a west and an
east driver, to one column node on the band in each of the six channels and strips (x 26.2,
75.5, 125.5, 175.5, 225.5 and 257.5 um), from each node to a north and a south rib buffer, and
to one BUFx16f tap at each macro row and at the band (y 48.5, 133.1, 218.5, 303.9 and 388.5 um),
30 taps with 32 to 1,976 sinks each. Each sink hung on its nearest tap, and the builder built
below the taps.

.. code-block:: text

   [WARNING CTS-0912] The tree of clk_core has a skew of 112.0 ps, and routing may add 24.1 ps.
   [INFO CTS-0901]  Latency 330.5 - 442.4 ps, skew 112.0 ps, largest slew at a register 37.7 ps

.. list-table::
   :header-rows: 1

   * - Level of the latest sink
     - Cells and place (um)
     - Delay (ps)
   * - OR to the east driver
     - BUFx24 SLVT at (132, 219)
     - 30
   * - East driver to the column node, 44 um, four loads
     - BUFx24 SLVT at (176, 219)
     - 58
   * - Column node to the south rib, 43 um
     - BUFx24 SLVT at (176, 176)
     - 37
   * - Rib to the tap, 128 um
     - BUFx16f SLVT at (176, 48)
     - 58
   * - Builder's leaf, the matcher's reserve gate and two levels
     - BUFx16f, ICGx2 RVT, BUFx8
     - 150

The trunk reaches the nearest taps more than 100 ps before the farthest, and the builder
balances each tap's tree on its own, so the taps stay apart (skew 117.7 ps). The early branches
would need padding to the latest, and the latest already reads 464.4 ps. Each trunk level with a
long wire and several loads costs 37 to 58 ps, so four trunk levels cost as much as the builder's
six.

.. list-table::
   :header-rows: 1

   * - Mode
     - Core insertion (ps)
     - Core skew (ps)
   * - func
     - 346.8 to 464.4
     - 117.7
   * - shift
     - 402.7 to 520.4
     - 117.7

Attempt 3: edge root with clock gates copied by region
------------------------------------------------------

With the root, the pins and the spines as in the flow, each core clock gate was copied by 30 um
region (four registers or more a copy) and set at its registers' centre: 547 gates, 622 copies.

.. code-block:: text

   [INFO CTS-0901]  Latency 362.6 - 394.8 ps, skew 32.1 ps, largest slew at a register 45.6 ps

The latest sink is a grid port register behind its gate at (134.8, 197.5): OR to the builder's
leaf 273 ps over seven levels, with the trunk running north to y 292 and back to the band before
it turns west, and the gate and two levels below it 102 ps. Copying the gates took 9 ps off the
estimate and added 622 gates. Core insertion measured 380.8 to 414.5 ps in func and 515.4 to
549.1 ps in shift (skew 33.7 ps).

What limits the core insertion
------------------------------

In every structure a level of the tree costs 27 to 58 ps at the slow corner, and every tree
needs six to nine levels from the OCC to a register behind a gate: four or more to fan out to
28,000 sinks, the gate, and one or two levels below the gate, since the gates' registers spread
over 30 to 200 um. The fixed part ahead of the tree is 60 ps. A central root removes no
functional wire (the far corners stay about 490 um from the clk_core pin) and adds the spine's
stages. In shift a central root would shorten clk_scan's way to OCC_core, but the functional
tree behind it stays as long. The flow therefore keeps the edge root, with the chains now
re-ordered by clock leaf, and the core insertion row stays in ``signoff/pending``.

Settings tried on the current netlist
-------------------------------------

With the section table's new fields (commit a0d4727) the flow's tree reads 368.2 to 392.0 ps at
``CTS-0901`` and 413.8 ps at the tree estimate of the clock measurement. On that placement:

.. list-table::
   :header-rows: 1

   * - Change against the flow's tree
     - ``CTS-0901`` core latency (ps)
     - Core insertion, func (ps)
   * - Every core clock gate as ICGx5 RVT, left free
     - 368.2 to 392.0, the same tree
     - 411.6
   * - Every core clock gate as ICGx5 RVT, held
     - 378.1 to 408.1
     - 428.5
   * - Gates copied by 30 um region, ICGx5 RVT, held (618 copies)
     - 358.7 to 391.0
     - 410.5
   * - Inverters INVx8 to INVx13 SLVT beside BUFx16f and BUFx24
     - 378.2 to 420.0
     - 441.0
   * - INVx11 and INVx13 SLVT only
     - 442.1 to 491.5
     - 516.1
   * - Cells picked from the libraries (no list)
     - 615.6 to 644.8
     -

Routed, the flow's tree reads 408.3 ps in func and capture and 505.4 ps in shift (skew 40.4 ps).
On this netlist the clk_cfg tree reached the clk_cfg_out pin 477.3 ps after clk_core, six
levels behind the test mux, over its 450 ps limit. The flow now builds that tree again after the
others with clusters of up to 64 sinks within 100 um, which reads 446.0 ps in func and 375.2 ps
in shift on the routed layout (clusters of 64 within 60 um gave 455.6 ps in shift at the
estimate, 64 within 100 um 444.6 ps).

Not run: routing of any of the three attempts, and the fast corner.
