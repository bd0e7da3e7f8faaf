Area, hold cells and clock margins after release 1.2
====================================================

Release 1.2 (commit 25dc9e8) grows from 21,760.5 um2 of synthesized cells to 27,849.6 um2
routed, and its utilization from 66.0% as the floorplan sized it to 68.5% placed and 69.7%
routed, against a band that ends at 70%. It carries 7,299 hold cells. This record correlates the
flow's routed timing with sign-off's, counts the growth by cause, tries to take back area at the
causes, traces the hold cells and gives the two clocks at the edge of their limits some margin.
Every trial below starts from the databases of release 1.2 unless its line says otherwise, and
is judged at placement or global route first. The constraints, limits, RTL and testbench are
those of release 1.2.

Correlation of the flow's routed timing with sign-off's
-------------------------------------------------------

``flow/endpoint_slack.tcl`` times the routed database as the routed repairs do (both corners
loaded, wires extracted with the platform's rules, each mode's constraints), and
``scripts/slack_correlation.py`` joins every endpoint with sign-off's timing of the same layout.
All 46,576 to 46,819 endpoints of each mode matched, except one clock-gating check in capture
that only the flow times. No endpoint passes in one and fails in the other. The difference is
the flow's slack less sign-off's, in ps; "near" counts the ends within 50 ps of failing at
sign-off, and "near max" is the largest optimistic difference among them.

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Ends
     - Min
     - Median
     - 99th pct.
     - Max
     - Near
     - Near max
   * - func SS setup
     - 46,782
     - -46.0
     - -8.0
     - 2.3
     - 12.9
     - 126
     - 3.6
   * - func FF hold
     - 46,611
     - -23.0
     - 1.1
     - 6.5
     - 14.9
     - 13,574
     - 7.5
   * - shift SS setup
     - 46,819
     - -64.7
     - -1.9
     - -0.2
     - 10.9
     - 0
     - 
   * - shift FF hold
     - 46,740
     - -48.8
     - 0.7
     - 4.7
     - 11.2
     - 43,018
     - 7.5
   * - capture SS setup
     - 46,770
     - -41.2
     - -7.9
     - 2.2
     - 12.9
     - 178
     - 3.6
   * - capture FF hold
     - 46,576
     - -22.8
     - 1.1
     - 6.5
     - 12.5
     - 13,794
     - 7.5

By class, register D pins and memory inputs follow the rows above (memory inputs at FF hold:
median +2.1, near max +7.5 ps at ``u_sectab.g_way[0]`` and ``u_grid`` write data). Scan inputs in
shift read a median of +0.6 ps at FF hold and 5.0 ps near max. Output ports are the exception:
the flow reads them 29 ps (FF) to 42 ps (SS) more pessimistic at the median in shift, because the
router's timer takes the reference pin's late latency for the launch side of a port budget and the
early one for the capture side, while sign-off takes one latency. The flow's extraction gives 6.9%
more wire capacitance and 1.5% less resistance than sign-off's, which makes it slightly
pessimistic for setup and optimistic for hold; read with sign-off's parasitics the near max falls
to 1.5 ps (setup) and 1.7 ps (hold).

The routed repairs' margins therefore stay as they are, and the data now back them: hold 10 ps
above the specification's 10 ps uncertainty (7.5 ps near max plus a guard of a third, 2.5 ps),
and setup +5 ps in func and capture (3.6 ps plus 1.4 ps). The guard covers the 8.9 ps near max
of the next band (50 to 100 ps from failing) and the fact that one layout was measured. The tree
stage and global route keep a hold margin of 10 ps with no padding of ends that meet it, and
setup 0. Their estimates err both ways (global route at FF hold: 1st percentile -43 ps, 99th
+43 ps), so a margin derived from them would pad thousands of ends; the routed repairs carry the
sign-off guard. On the same rule the global-route estimate would need a setup guard of 35 ps.

Growth by stage and cause
-------------------------

``make growth`` (``flow/count_cells.tcl`` on every saved database, ``scripts/cell_growth.py``)
attributes every cell that a stage adds, removes or changes. On release 1.2 it attributes every
cell, and its hold classes match the release record. The largest causes:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cause
     - Cells added
     - Cells changed
     - Area (um2)
   * - Floorplan
     - Scan flop swap
     - 0
     - 39,405
     - +2,881.1
   * - Global placement
     - Timing-driven placement buffers
     - 24,973
     - 0
     - +1,791.5
   * - Floorplan
     - Taps and end caps
     - 18,014
     - 0
     - +525.3
   * - Tree
     - Tree buffers
     - 1,469
     - 0
     - +295.9
   * - Tree
     - Clock gate clones
     - 850
     - 0
     - +272.6
   * - Tree
     - Hold cells on memory inputs
     - 3,041
     - 0
     - +243.8
   * - Placement repair
     - Setup repair buffers (4,568 of the placer's removed, -314.2)
     - 3,087
     - 0
     - +218.7
   * - Placement repair
     - Upsized (3,463 downsized, -104.0)
     - 0
     - 6,890
     - +185.1
   * - Global route
     - Hold cells on memory inputs
     - 1,646
     - 0
     - +140.6
   * - Placement repair
     - Rebuilt logic cones (784 removed, -88.6)
     - 1,217
     - 0
     - +123.9
   * - Tree
     - Setup repair buffers (1,399 removed, -99.1)
     - 1,617
     - 0
     - +112.7
   * - Electrical repair
     - Slew and load buffers
     - 1,065
     - 0
     - +87.8
   * - Global route
     - Hold cells on register D pins
     - 572
     - 0
     - +49.1
   * - Routed repair, shift
     - Hold cells on the east L1 outputs
     - 453
     - 0
     - +34.6

By stage the growth is floorplan +2,900.2 um2 (scan swap), taps +525.3, placement +1,906.4, tree
+930.6, global route +257.6 and routed repairs +94.4. Threshold swaps (64,426 changes over all
stages) change no area. The scan swap, the taps and the tree are fixed by the design and the
clock structure, so the placer's timing-driven buffers, the repairs and the hold cells are what
recovery can reach.

Recovery at the causes
----------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Judged at
     - Result
     - Kept
   * - No buffers kept from timing-driven placement (``GPL_KEEP_OVERFLOW`` 0)
     - Placement and global route, then routed
     - 148,182 placed cells (156,138), 68.36% placed (68.55%), WNS -21.0 ps (+36.7); 69.34% at
       global route (69.57%); routed 159,521 cells, 69.46% (69.65%), every mode met in the
       flow. The new placement gave another core tree: 412.7 ps routed in func (369.0), and L1
       390.8 ps in shift
     - No: over the 380 ps limits
   * - Power recovery at global route (``repair_timing -recover_power``), setup guard 10 ps
     - Global route, then routed
     - 17,937 cells changed (4,050 up, 4,480 down, 9,407 to a higher threshold), area -1 um2;
       routed SLVT 5.97% (8.98%), every mode met. The guard is under the 35 ps that the
       correlation asks of this estimate
     - No: guard not backed
   * - The same at the backed guard of 35 ps
     - Global route, then routed
     - SLVT 8.66% against 8.67% without it, area unchanged
     - No: nothing to take
   * - Global-route estimates from the extraction rules (``tools/grt_estimate.tcl``)
     - Global route, then routed
     - 438 hold cells at global route (1,730 from the same tree), routed 163,926 cells and 5,613
       hold cells (165,581 and 6,896), 69.48% (69.61%), SLVT 7.66% (8.54%), every mode met
     - Yes

Downsizing and threshold swaps find little because the design sits at minimum sizes on most
paths: at the backed guard the recovery changed nothing. Dropping the placer's buffers saves
6,229 routed cells and 0.19 points, but any change before the tree moves the builder's clusters,
and the core tree then came out 24 to 44 ps later. That is the same sensitivity that release 1.2
recorded (up to 17 ps); with 11 ps left in func, no placement change can be taken without a
routed measurement of the tree, and none that was measured kept the limit.

Hold cells by cause
-------------------

Memory inputs (4,988 cells on release 1.2)
   The memories need 50 ps of input hold at every corner plus the 10 ps uncertainty, and their
   launching registers' clock-to-output at FF is 27 to 69 ps (median 40.6). The memories' clock
   pins arrive at 223.8 to 246.5 ps at FF, the launching registers at 214.7 to 245.1 ps. With the
   hold cells at zero delay, 1,200 of the 5,410 core-side inputs fail and 2,419 miss the 10 ps
   margin. A uniform lead of the memory clock pins gives (routed layout, FF lead L with 1.51 L at
   SS):

   .. list-table::
      :header-rows: 1

      * - Lead FF / SS (ps)
        - Ends failing
        - Under 10 ps
        - Skew SS / FF (ps)
        - Write and address setup SS (ps)
        - Read setup SS (ps)
      * - 0 / 0
        - 1,200
        - 2,419
        - 39.4 / 31.8
        - 79.0
        - 149.6
      * - 10 / 15
        - 344
        - 1,200
        - 41.2 / 31.4
        - 63.9
        - 164.7
      * - 15 / 23
        - 183
        - 703
        - 48.8 / 36.4
        - 56.3
        - 172.2
      * - 20 / 30
        - 78
        - 344
        - 56.3 / 41.4
        - 48.8
        - 179.8
      * - 22.6 / 34
        - 29
        - 240
        - 60.3 / 44.0
        - 44.8
        - 183.7

   So a lead of about 20 ps at FF (30 ps at SS) fits the 60 ps skew limit and the memories' setup,
   and would remove most of these cells. It was not built, because no way of building it held:
   a memory clock pin hung on the net above its own leaf buffer raised skew to 91 ps at FF;
   each memory's leaf buffer fed from one level up raised it to 78.2 ps at SS, because the trunk
   net's new load made 18,900 registers up to 22 ps later; and a lead planned by the tree
   builder (an insertion delay of 20 ps on the memories' clock pins, from run-time copies of
   their timing models) gave a good tree (``CTS-0901`` 318.2 to 363.8 ps) but made the repair
   after it insert 62,622 buffers (+6.1% of cell area) and the global-route stage's electrical
   repair another 30,483, after which global route failed on congestion (``GRT-0232``). One stage
   of the tree is about 35 ps at SS, more than the lead that skew allows, so a lead built by
   skipping a stage overshoots. The lead stays open.

Global route's memory-input cells (1,646 on release 1.2)
   The clock arrival moved, not the data: from the tree estimate to global route the memory clock
   pins got 18.0 ps later on average (up to 31.8), the launching registers 13.6 ps, and the data
   2.9 ps faster. The stage's plain estimate loads the upper north trunk stages with 28.5, 17.6
   and 32.3 fF of wire against 21.1, 13.0 and 24.4 fF once routed; at one memory it read 297.5 ps
   against 238.1 ps extracted. The extraction rules fix the estimate (242.0 ps at that memory),
   and the flow now sets them at global route (table above).

Register D pins (1,381 on release 1.2)
   616 sit on paths from ``clk_cfg`` registers into the section table's intake and query and
   the dispatcher's lookup: the ``clk_cfg`` tree leaves the core tree at the port, so the 5%
   derates fall on about 200 ps of each side with almost no common path (skew median 48.7 ps).
   566 sit on input ports whose minimum delay is 0 at the clock's mean arrival (``rx*`` on
   ``clk_mac`` and on ``clk_scan`` in capture, ``sym*`` on ``clk_core``). 170 sit on short core
   paths between different leaves, and 25 on the reset stretcher's paths to ``clk_cfg``
   registers, 150 ps ahead of its loads. The east L1 output cells in shift (453) come from the
   port budgets' reference pin, which the L1 tree reaches earlier than the mean of the
   ``clk_scan`` registers, and from the flow's pessimism on output ports noted above.

Clock margins
-------------

L1 insertion in shift read 378.7 ps (1.3 ps left), with 240.7 ps of ``clk_scan``'s run to OCC_l1's
scan gate. The run to OCC_l1 started from the net of the west loads, whose wire and pins left 51 ps
of slew at its first buffer, and OCC_l1's gates were RVT. ``clk_cfg_out`` was the latest sink of
its tree, in the north-west corner (424.8 ps routed, 443.1 ps at the tree estimate). After the core
tree is built, the flow now swaps OCC_l1's gates to SLVT, starts the run to OCC_l1 from its own held
buffer beside the last buffer before the west loads, and hangs the ``clk_cfg_out`` port buffer on
the net one level above its leaf, where the port leads the domain's registers by up to 10 ps.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Release 1.2
     - Now, tree estimate
     - Now, routed
     - Margin routed
   * - L1 insertion, shift
     - 378.7
     - 410.7
     - 355.7
     - 24.3 against 380
   * - L1 insertion, func
     - 148.9
     - 140.0
     - 136.0
     - 244.0
   * - ``clk_cfg`` latest sink, func
     - 424.8 (``clk_cfg_out``)
     - 427.2
     - 406.6 (a register; the port 396.4)
     - 43.4 against 450
   * - Core insertion, func
     - 369.0
     - 383.3
     - 367.8
     - 12.2 against 380

The same changes made before the tree moved the builder's clusters through one legalized buffer
and made the core tree 21 ps later (``CTS-0901`` 348.8 to 381.5 ps against 330.5 to 360.3 ps,
394.4 ps routed), so they wait for it. The faster L1 run in shift brings the L1 registers' launch
earlier against the ports' reference pin, and the shift repair added 706 cells against 488.

What was not run
----------------

The trials were routed and checked by the flow's own timing of every mode and the clock
measurement, not by sign-off; the release record gives sign-off's figures. Power was measured
only by the sign-off runs of the two releases (workload at TT), so the trials' power effect is not
known; the kept change's effect is the difference between the releases in the release record. TT was not correlated.
The lead prototypes stopped at global route. The output-port pessimism in shift was traced but not
corrected, since a credit per port would have to reproduce sign-off's choice of reference pin.
