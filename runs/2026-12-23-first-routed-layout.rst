First routed layout
===================

The flow was taken from placement through scan stitching, clock trees, global and detailed
routing and the GDS. The first routed run used the flow as it was being written (RTL of the
matcher still in rework); every later figure below comes from snapshots of the commits named.
Each whole flow takes about 5 minutes on 8 threads.

Routing
-------

The first run left 1,449 tracks of global-route overflow, 1,286 of them on M6, in the channels
and over the grid columns, and the detailed router ended with 70 violations, all on M4:

.. code-block:: text

   M6    1849419    696487   37.66%   2 / 0 / 1286
   Violations left: 50 Metal Spacing on M4, 16 Corner Spacing on M4, 4 Short on M4.
   [ERROR RCX-0577] 2 faults of the layout; no parasitics are kept.

The violations sat on the shared edges of abutted memories (paired columns back to back, and
the two macros of each stack), whose M4 obstructions reach their cell edges. The overflow came
from east-west wires over the memories, where M1 to M4 are blocked and M6 is the only free
horizontal layer, while the global router kept a quarter of every layer in reserve. The
detailed router had finished those same nets with no violation away from the memory edges.

Two changes followed: paired columns stand ten sites apart and stacked memories two rows
apart, and the reserve on M5 to M7 went from a quarter to a tenth (M2 to M4 keep a quarter).
The OCCs, the divider and the link clock's test mux were also placed beside their ports.

.. list-table::
   :header-rows: 1

   * - Run
     - Global-route overflow (tracks)
     - Router violations
   * - First run
     - 1,449
     - 70
   * - Gaps and layer reserve (commit 6b6cead)
     - 36
     - 0
   * - Matcher rework (commit 918a1b3)
     - 5
     - 0

Clock trees
-----------

Core insertion is over the 380 ps limit on every tree built so far. The latest register of the
first tree (commit b1209cf, 503 ps) is reached through two buffers to the OCC (105 ps), the OCC
gate and mux (85 ps), six trunk and leaf levels (200 ps), a clock gate (55 ps) and two buffer
levels below it (80 ps). The tree builder moves the OCC gate to the middle of the core, so the
trunk from the west edge comes before the OCC instead of after it. Four variants were built on
one placement (commit b1209cf) and measured with the project's script, functional mode, wires
estimated from placement:

.. list-table::
   :header-rows: 1

   * - Tree
     - Core insertion (ps)
     - Kept
   * - SLVT buffers x4 to x16, skew bound 45 ps
     - 503.4
     - no
   * - Leaf clusters of 32 sinks within 40 um
     - 501.4
     - no
   * - Clusters as above, buffers x8 to x24
     - 480.7
     - yes
   * - As above, clock gates taken from x2 to x5 first
     - 480.7 (the same tree)
     - no
   * - As above, with copies of clock gates allowed
     - 485.2
     - no

Scan stitching faults found by sign-off
---------------------------------------

The first whole sign-off run (on commit b1209cf's layout, stopped after its logic checks) failed
its equivalence and RTL checks in 42 registers and 18 register-file inputs. Synthesis had tied
the scan outputs, the spare register-file bits, some counter inputs and the OCCs' test enables
to one tie cell, and the stitcher drove that cell's net from each chain's last flop. The
project's own equivalence check failed on the same layout (a scan output with no source). Each
scan output now gets a net of its own (commit f053fd6). The next run's structure check then
found the net that the port left still named ``scan_out[0]``, with a drain register on it; the
net is renamed (commit 918a1b3), and structure and the equivalence check pass on that layout.

Figures of commit 918a1b3
-------------------------

.. code-block:: text

   synthesis: 125560 cells, 3.0% SLVT
   wns -306.6 ps        (placed, before any setup repair)
   clk_core period_min = 740.83   (after repair, routed, the flow's final report at two corners)
   routed: global-route overflow 5 tracks on 5 gcell edges
   routed: router violations 0.
   utilization 69.7% (cells, taps and macros; target 66%, allowed 64% to 70%)
   SLVT 12.8% of 177,566 cells (limit 25%)
   scan_shift: all 32 chains shift

Skew and insertion from the project's script (routed, SPEF, slow corner; limits 60 ps skew in
core and L1, 380 ps insertion, 450 ps for ``clk_cfg``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Core insertion / skew (ps)
     - L1 insertion / skew (ps)
     - ``clk_cfg`` insertion (ps)
     - ``clk_mac`` insertion (ps)
   * - func
     - 476.5 / 43.9
     - 156.0 / 7.1
     - 462.6
     - 303.1
   * - shift (every domain on ``clk_scan``)
     - 727.4 / 43.9
     - 683.9 / 22.2
     - 431.9 (no limit)
     - 487.2 (no limit)
   * - capture
     - 476.5 / 43.9
     - 156.0 / 7.1
     - 431.9 on ``clk_scan`` (no limit)
     - 486.3 on ``clk_scan`` (no limit)

In shift the core and L1 trees start at ``clk_scan`` on the south edge, about 200 um and 480 um
of wire from the two OCCs, and the flow's constraints hold ``clk_scan`` low, so that net is
buffered as a signal and never built as a clock tree. Not checked by these runs: the fast
corner of the measurements, IR drop and power (see the sign-off record).

The clk_cfg divider
-------------------

Once ``clk_cfg`` was taken at the test mux (commit 96603bb), the next layout read 786 ps of
``clk_cfg`` insertion, and the configuration-to-core paths missed by up to 275 ps
(``u_cfg.cfg[36]`` to ``u_dispatch.ev_malformed[1]``): the tree builder had balanced the divider
register with the core registers, so the divider switched 372 ps after the port and the whole
``clk_cfg`` tree came after that. The divider is now clocked from the port net once the tree is
built (commit 4babcee).

.. list-table::
   :header-rows: 1

   * - Figure (routed, slow corner)
     - Commit 918a1b3
     - Commit e82159b
     - Commit 4babcee
   * - Core insertion / skew, func (ps)
     - 476.5 / 43.9
     - 391.0 / 41.5
     - 393.0 / 41.2
   * - ``clk_cfg`` insertion, func (ps)
     - 462.6
     - 786.1
     - 425.5
   * - Core / L1 insertion, shift (ps)
     - 727.4 / 683.9
     - 527.3 / 624.8
     - 511.9 / 590.8
   * - Worst functional setup, project's timing (ps)
     - -0.13
     - -275.0
     - met
   * - Global-route overflow (tracks), router violations
     - 5, 0
     - 10, 0
     - 14, 0

The project's timing of commit 4babcee's layout (``report_checks`` with the mode's constraints
and the routed SPEF, slow corner) leaves capture with a setup miss of -221 ps into the L1
crossing's write-pointer copy and shift with a hold miss of -64 ps at an L1 register file's read
enable. Utilization is 69.6% and the SLVT share 10.3%. The insertion tables above come from the
project's script. No clock-tree setting changed between commits 918a1b3 and e82159b (the power
grid's M7 straps, the clk_cfg definition and the port buffers did); why the core insertion fell
by 85 ps between them was not analysed.
