Core clock, fourth structure
============================

Release 1.1 reads core insertion 410.0 ps in func and capture and 506.4 ps in shift on the routed
layout (skew 44.5 ps). Every earlier structure kept a clock gate with two or three levels below
it at the latest register, and the tree builder's trunk above it. The fourth structure takes
those levels out by cloning each core clock gate at the leaves, and tries held branches and a
root in the band for the trunk.

Each trial was built on the netlist and placement of release 1.1 (commit 9b8bda1) unless a line
says otherwise, and judged at the tree estimate of the project's clock measurement
(``flow/measure_clocks.tcl`` on the tree database, placement parasitics, slow corner, 5% late
derate), which now prints the latest sink's way from its port a cell a line, and at the
builder's own summary (``CTS-0901``). On release 1.1 the estimate read 413.8 ps in func and
559.2 ps in shift, and ``CTS-0901`` read 368.2 to 392.0 ps.

Step 1: clock gates at the leaves
---------------------------------

Each of the 547 core clock gates (18,998 of the 29,125 core clock pins) is cloned before the tree
is built, once for each leaf cluster of its registers, which the flow finds by halving the
registers across the longer side of their box until a part holds at most 32 pins within 40 um.
Each clone stands at its cluster's centre with the gate's clock, enable and test enable. The
clones and their output nets are held, the nets are named to the builder with ``-skip_nets`` and
the clones with ``-leaf_gates``, and the builder then stops at the clone's clock pin and counts
the clone's delay at its load when it balances the register pins (``flow/gate_clones.tcl``).

.. list-table::
   :header-rows: 1

   * - Trial
     - Leaf gates
     - ``CTS-0901`` core (ps)
     - Estimate func / shift (ps)
   * - Release 1.1
     - 547 gates, builder below them
     - 368.2 to 392.0
     - 413.8 / 559.2
   * - The builder's own copies (``-clone_clock_gates``)
     - 3,648 copies
     - 366.4 to 395.9
     - 417.9 / 563.2
   * - Clusters of 32 in 40 um, RVT ICGx2 to ICGx5 by pin count
     - 1,397
     - 358.9 to 404.1
     - 426.0 / 571.5
   * - Clusters of 16 in 20 um, RVT by pin count
     - 2,423
     - 360.8 to 398.9
     - 421.1 / -
   * - Clusters of 16 in 20 um, SLVT by pin count
     - 2,423
     - 348.3 to 380.4
     - 401.3 / -
   * - As above, every clone SLVT ICGx5, OCC_core's gates SLVT
     - 2,423
     - 344.9 to 372.6
     - 394.3 / -
   * - Clusters of 8 in 14 um, SLVT ICGx5, OCC_core SLVT
     - 3,658
     - 354.3 to 378.8
     - 399.8 / 535.6
   * - **Clusters of 32 in 40 um, SLVT ICGx5, OCC_core SLVT (kept)**
     - 1,397
     - 330.5 to 360.3
     - 379.9 / 515.9
   * - Kept, with leaf clusters of 16 for the builder
     - 1,397
     - 351.6 to 388.7
     - not measured
   * - Kept, without BUFx8 in the builder's cells
     - 1,397
     - 307.3 to 365.3, skew 58.0
     - not measured

With the kit's RVT ICGx2 a clone took 66 ps at its load. The Liberty tables show why: ICGx1 and
ICGx2 drive alike, and at 23 fF the SLVT ICGx2 takes 61 ps against 37 ps for the SLVT ICGx5,
whose clock pin loads the tree no more (2.2 fF for every size). OCC_core's fast gate took 39 ps
at RVT and 28 ps at SLVT. The builder's copies of the gates (3,648 of them) left two levels below
each copy and gained nothing.

Latest sink of the kept trial, func (arrival at each cell's output, ps):

.. code-block:: text

      27.7  +27.7  ICGx2_ASAP7_75t_SL     (  6.3, 205.6)  u_clocks.u_occ_core.u_fast_gate.u_icg
      52.5  +24.8  OR2x6_ASAP7_75t_SL     (  6.9, 204.8)  _137017_
      81.9  +29.5  BUFx16f_ASAP7_75t_SL   ( 52.3, 205.3)  clkbuf_0__045673_
     121.0  +39.0  BUFx16f_ASAP7_75t_SL   (127.1, 207.2)  clkbuf_2_0_0__045673_
     155.0  +34.0  BUFx16f_ASAP7_75t_SL   (128.0, 276.1)  clkbuf_3_1_0__045673_
     193.5  +38.5  BUFx16f_ASAP7_75t_SL   (131.8, 354.9)  clkbuf_4_1_0__045673_
     236.4  +42.9  BUFx12_ASAP7_75t_SL    ( 75.1, 355.2)  clkbuf_5_3_0__045673_
     276.1  +39.8  BUFx16f_ASAP7_75t_SL   (122.3, 372.5)  clkbuf_6_10__f__045673_
     327.8  +51.7  BUFx8_ASAP7_75t_SL     (122.0, 356.3)  clkbuf_leaf_45__045673_
     372.0  +44.3  ICGx5_ASAP7_75t_SL     (131.8, 362.5)  u_grid.g_group\[4\].u_group.g_half\[1\].u_port_gate.u_icg_leaf9

No cell follows a clone. The gate and its two or three levels (99 to 150 ps in the earlier
structures) became one clone of 44 ps, and the builder's trunk still sets the rest: seven levels
from the OR, doubling back from x 131.8 to 75.1 and on to 122.3 um. In shift the same register
reads 515.9 ps, because ``clk_scan`` runs 205 um from its pin to OCC_core first (161.8 ps at the
scan gate's output against 27.7 ps at the fast gate's).

The builder's result moves with small changes of its input: clustering the same registers on
their clock pins' places instead of their cells' centres gave ``CTS-0901`` 351.9 to 377.5 ps
instead of 330.5 to 360.3 ps. The flow clusters on the pins.

Before the tree's repair, the cloned enables lost setup: the worst end was an enable of the
U-plane FIFO's output gate, -200.3 ps (``g_ingress[0].u_ingress.u_uplane_fifo.u_out_gate.u_icg_leaf3/ENA``),
against -78.9 ps at a data input on release 1.1, because each enable now fans out over its gate's
whole spread. The tree's setup repair buffered and sized them (worst end +11.0 ps after it),
so no enable register was copied.

Step 2: held branches and the root in the band
----------------------------------------------

Two trunks were built on top of step 1. Neither converged, and both were stopped at the tree
estimate.

.. list-table::
   :header-rows: 1

   * - Trunk
     - ``CTS-0901`` core (ps)
     - Estimate func / shift (ps)
   * - Held H-tree from the centre to 16 taps (regions of 67 x 108 um), builder below the taps
     - 389.1 to 445.9
     - 471.1 / -
   * - Held H-tree to 32 taps (67 x 54 um)
     - 386.9 to 462.4
     - 488.4 / -
   * - Root in the band: ``clk_scan`` at the middle of the south edge, OCC_core (SLVT ICGx3) and
       the divider at (124.2, 218.5) um, spines cut as one line with buffers at most 72 um
       apart, builder below the root
     - 97.1 to 413.9 (clock unit included)
     - 434.2 / 471.7

The H-trees reached their taps in eight held stages of 27 to 49 ps (356 ps at the tap on the
16-tap tree), and the legalizer moved the branch buffers that fell on macros by up to 18 um.
The taps held 81 to 1,833 sinks, so the builder below them built one to three levels, and
skew reached 60.6 and 80.1 ps. A stage costs 27 to 49 ps wherever it stands, and the H-tree
needs as many stages as the builder's tree.

With the root in the band, the spines ran at 0.60 ps/um (42 ps a stage at 71 um) rather than
0.45 ps/um, OCC_core's fast gate at the end of the held raw ``clk_core`` took 66 ps, and the
builder below the root still built eight levels, so func read 434.2 ps. Shift gained 44 ps
against the edge root, but ``clk_cfg`` read 544.7 ps in func against 450 ps, because its spine
ran 281 um from the root to the configuration registers. A first build of this trunk also showed
the hazard of a held raw clock: the reset stretcher, 190 um from the spine's last buffer, read
563 ps of slew until the clock unit's other raw-clock cells stood at the root too.

Routed result
-------------

The flow keeps step 1 on the west edge root. ``CTS-0901`` reads 330.5 to 360.3 ps, over the
350 ps at which a structure was to be routed, and it was routed all the same, since only a routed
figure can be set against release 1.1's.

The trial build ran the flow of commit f32bf58 from release 1.1's placement on 8 threads, with the
clock unit's buffer as a BUFx4 (the commit has a BUFx12 SLVT, after this build read 247 ps of slew
at the reset stretcher's clock pin). Routed figures at SS:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Trial build
   * - Core insertion func and capture / shift (ps)
     - 410.0 / 506.4
     - 367.7 / 462.2
   * - Core skew (ps)
     - 44.5
     - 39.5
   * - L1 insertion func / shift (ps)
     - 150.7 / 372.6
     - 148.9 / 368.0
   * - ``clk_cfg`` insertion func / shift (ps)
     - 445.2 / 374.8
     - 431.3 / 368.9
   * - Global-route overflow, router violations
     - 15, 0
     - 11, 0
   * - Routed cells, utilization, SLVT
     - 167,468, 69.7%, 8.7%
     - 164,939, 69.6%, 8.8%
   * - Sign-off slack, worst setup / hold (ps)
     - +13.6 / +10.0
     - +9.4 / +10.2 (54 of 54, with electrical)

The release candidate of commit 1b8b163 (with the BUFx12) read 372.7 ps in func and capture and
464.5 ps in shift; at its tree estimate OCC_core's fast gate ended 3.3 ps later than in the trial
(31.0 against 27.7 ps), since the larger buffer loads the port net more. It failed sign-off's
clock slew at the reset stretcher, and the release, commit 25dc9e8, builds a tree below the clock
unit's buffer. Its release run read 369.0 ps in func and capture and 465.6 ps in shift (skew
39.4 ps), L1 378.7 ps in shift and ``clk_cfg`` 424.8 ps in func (run record *Release 1.2
sign-off*).

The tree's estimate read 381.2 ps and the routed layout 367.7 ps in func: routing took 13.5 ps
off the estimate here, where it took 3.8 ps off on release 1.1, and ``CTS-0901``'s latest sink
(360.3 ps) came out 7.4 ps under the routed figure. Sign-off's structure, equiv, crossings and
rtl checks passed on the trial build. Shift stays over its limit by 82 ps, the 205 um of
``clk_scan`` from its pin to OCC_core included (161.8 ps at the scan gate's output at the tree
estimate).

Hold cells by step and by the input that they delay, release 1.1 / release 1.2
(``scripts/count_hold_cells.py`` on the DEF of each stage; the routed repairs run func, capture,
shift, capture and func, and the last two added none in either). The trial build above had
6,285 and the candidate of commit 1b8b163 6,683.

.. list-table::
   :header-rows: 1

   * - Step
     - SI
     - D
     - Macro
     - Port
     - Mixed
     - Total
   * - Placement
     - 7 / 7
     - 0 / 0
     - 11 / 11
     - 0 / 0
     - 0 / 0
     - 18 / 18
   * - Tree
     - 65 / 85
     - 831 / 540
     - 4,430 / 3,041
     - 0 / 0
     - 196 / 123
     - 5,522 / 3,789
   * - Global route
     - 19 / 16
     - 469 / 572
     - 405 / 1,646
     - 0 / 0
     - 5 / 8
     - 898 / 2,242
   * - Routed, func
     - 0 / 0
     - 45 / 42
     - 74 / 253
     - 0 / 0
     - 21 / 9
     - 140 / 304
   * - Routed, capture
     - 0 / 0
     - 274 / 227
     - 19 / 34
     - 0 / 0
     - 192 / 197
     - 485 / 458
   * - Routed, shift
     - 26 / 32
     - 0 / 0
     - 0 / 3
     - 837 / 453
     - 0 / 0
     - 863 / 488
   * - All
     - 117 / 140
     - 1,619 / 1,381
     - 4,939 / 4,988
     - 837 / 453
     - 414 / 337
     - 7,926 / 7,299

No hold cell sits on a clone's enable. The tree stage pads 1,389 fewer memory inputs, but global
route and the routed repairs add 1,438 more there, so the memories' inputs end with 49 more
cells than in release 1.1. The tree stage reads placement parasitics and the later stages the
global routes and the extracted wires; why the memories' share moved from the tree to global
route was not traced. The port cells in shift are the east L1 outputs, which the shift
constraints time against the mean arrival of every ``clk_scan`` register. The core's shift
tree now ends 41 ps earlier, which brings that mean closer to the L1 tree, and 384 fewer cells
pad them (reasoned from the constraints, not traced port by port). The D cells fell by 238,
which was not traced either.

Equivalence
-----------

``make eqcheck`` proved the RTL against the routed netlist in one job until now. With the clones
that job ended with no answer after 900 s: the copies of clock gates had no partner in the
reference (1,050 registers without a partner). The same job with ``clock_gates: as_enables``
also ended with no answer; runs under ``mode: settled`` and with ``settle_ticks: 2`` were stopped
unfinished once the jobs below passed. The check now runs two jobs: the RTL against the netlist before the
tree (49 s, the same job as before), and that netlist against the routed one with registers
paired and copies of a clock gate taken to power up alike (7 s). A routed netlist in which one
clone's enable was moved to another gate's enable net failed the second job, naming the register
whose clock differs.
