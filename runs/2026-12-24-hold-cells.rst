Hold cells and the scan chains
==============================

The routed layout of commit 44ea265 carried 23,895 hold cells against about 2,000 planned for
the tree and all hold repair. They were counted with ``scripts/count_hold_cells.py``, which tells
the steps apart by the ``hold*`` cells of each stage's DEF and classes each cell by the inputs
that its output reaches through gates. The counts after it come from the routed layout of the
current flow (commit 080da86's flow on commit a0d4727's netlist, which adds the section table's
beam ID and compression header).

Cause
-----

The flow's constraints leave ``scan_en`` free, so each link from a flop's output to the next
flop's scan input is timed on the functional clock, at the fast corner with the 10 ps hold
uncertainty and the flow's own 10 ps margin. The stitcher ordered each chain by place, so
consecutive flops hung on different clock leaves. A link within one leaf met hold with margin
at 13,868 of 13,918 links, and a link across leaves missed the margin at 6,208 of 22,990 links,
because the 5% derate falls on the clock branches that the two flops do not share.

Fix
---

``flow/scan_reorder.tcl`` runs after the tree and before the tree stage's hold repair. It finds
each flop's leaf and the branches above it, orders the leaves depth first through the tree with
the latest branch first (or the nearest one within 6 ps), and cuts each domain into its chains
with the scan port pairs as before and each length within one flop of the stitcher's, so that
a chain passes from one leaf to the next only 2,222 times (23,403 before) on commit 44ea265's
tree. On the current tree 1,319 of the 2,533 passes go to a later clock, since a depth-first
walk steps from the earliest leaf of one branch to the latest of the next. The chain rules hold:
one domain a chain, no chain ends on a synchronizer stage, and ``scan_in[i]`` and
``scan_out[i]`` stay side by side on the south edge. The floorplan check now also traces the
chains of the routed layout.

.. list-table:: Hold cells by step and by the input that they delay
   :header-rows: 1

   * - Step
     - SI before
     - SI after
     - D before
     - D after
     - Macro before
     - Macro after
     - Port before
     - Port after
     - Total before
     - Total after
   * - Placement
     - 7
     - 6
     - 0
     - 0
     - 16
     - 11
     - 0
     - 0
     - 91
     - 17
   * - Tree
     - 8,853
     - 104
     - 1,961
     - 983
     - 3,867
     - 4,862
     - 0
     - 0
     - 15,485
     - 6,168
   * - Global route
     - 4,030
     - 4,883
     - 2,185
     - 1,607
     - 851
     - 435
     - 0
     - 0
     - 7,239
     - 6,994
   * - Routed repairs (func, capture, shift, capture, func)
     - 61
     - 15
     - 172
     - 241
     - 5
     - 26
     - 720
     - 908
     - 1,080
     - 1,324
   * - All
     - 12,951
     - 5,008
     - 4,318
     - 2,831
     - 4,739
     - 5,334
     - 720
     - 908
     - 23,895
     - 14,503

Totals include the cells that reach more than one class (1,167 before and 422 after). Clock-gate
enables and other inputs get none.

The global-route step still adds 6,994 cells. Before its repair only 398 ends miss hold (worst
-9.2 ps), and the rest are ends that the tree stage left just above the 10 ps margin and that
the global routes' estimate brings under it, most of them links within one leaf whose clock to
output and wire add up to less than the 10 ps uncertainty and the 10 ps margin (SI, 4,883), short
functional paths (D, 1,607) and memory inputs (435). Four trials of that repair on the same tree
database all added 6,893 to 6,996 cells: as the flow does, without threshold swaps, with the
repair cut to a few cells at a time, and without threshold swaps or smaller sizes, so the
setup repair's sizing just before it is not the cause. A tree stage without hold repair left
the global-route repair 13,284 cells. The memory inputs keep their cells, because the macros'
typical-only hold applies at the fast corner too. The 908 port cells were first put down to the
scan outputs; tracing each output port back on the release layout found none there, and 753 on
the east L1 outputs (see the next section).

Inverters after the scan flops
------------------------------

Recovery of the inverter after each inverted-output flop was tried at synthesis on the current
netlist (131,509 cells, 39,486 registers, every one a flop with an inverted output, 19,290
inverters). 12,690 inverters take a flop's output, and 11,258 of them feed logic only, so the
logic already absorbs most inversions. Only 469 drive register inputs or memory pins alone (443
and 26), about 20 um2 of cells or 0.36% of the count.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Inverters
     - Inverters behind a flop that feed only registers or memories
     - Equivalence
   * - The flow's (polarity kept)
     - 131,509
     - 19,290
     - 469
     - proven
   * - Polarity free
     - 131,509, the same netlist
     - 19,290
     - 469
     - proven in 45 s
   * - Polarity free and registers free to merge
     - 131,292
     - 20,163
     - 540
     - proven in 44 s
   * - Flops with a true output allowed where no scan twin is needed
     - 131,355
     - 19,309
     - 464
     - proven in 45 s

No setting put a register in its complement, and the second trial renamed 1,605 registers and
added 873 inverters, so nothing was taken into the flow. The remaining 469 could only go by an
edit of the netlist after synthesis, which would make each such register unload its complement
in capture.

.. list-table:: Layout
   :header-rows: 1

   * - Figure
     - Commit 44ea265
     - Current flow
   * - Synthesized cells
     - 125,560
     - 131,509
   * - Placed cells
     - 148,803
     - 156,138
   * - Routed cells (fill excluded)
     - 176,170
     - 174,092
   * - Routed utilization
     - 69.8%
     - 70.2%
   * - Chain wire
     - 102.5 mm
     - 138.3 mm (on commit 44ea265's tree)

The scan-shift simulation shifted all 32 chains and the floorplan check's chain trace passed on
a database with the new order (37,623 of 37,623 flops). Routed utilization is still over the
project's 70% bound, because the section table's new fields add 5,949 synthesized cells.

Padding of ends that meet the margin
------------------------------------

The release run's layout (commit 320d340) still carried 13,831 hold cells, 6,555 of them from
global route, which the classes above put mostly on scan inputs (4,698). Before that repair only
a few hundred ends missed the margin. The router's help names the cause: with a positive
``-hold_margin`` the repair also pads ends that meet the margin narrowly, which the routed
repairs already avoid (they add the margin to the hold uncertainty and aim just under zero). The
tree and global-route repairs now run with ``-hold_missed_only``, so that an end that meets the
margin gets no cell (commit 698a83c; the global-route stage takes it through a hook that wraps
the stage's repair). The routed repairs still judge every mode at both corners on extracted
wires with the 10 ps margin.

A trial build of that flow (4 threads, the netlist and placement of commit 4ae9d11, which match
the release's: 156,138 placed cells, WNS +36.7 ps) routed with no violation, and its routed
repairs met every mode at both corners (setup +6.4 ps at the slow corner, hold +10.8 ps at the
fast one). Counted with ``scripts/count_hold_cells.py``:

.. list-table:: Hold cells by step and by the input that they delay, before / after
   :header-rows: 1

   * - Step
     - SI
     - D
     - Macro
     - Port
     - Total
   * - Placement
     - 6 / 6
     - 0 / 0
     - 11 / 11
     - 0 / 0
     - 17 / 17
   * - Tree
     - 103 / 72
     - 990 / 858
     - 4,840 / 4,435
     - 0 / 0
     - 6,158 / 5,561
   * - Global route
     - 4,698 / 22
     - 1,330 / 273
     - 452 / 599
     - 0 / 0
     - 6,555 / 901
   * - Routed repairs
     - 18 / 33
     - 210 / 436
     - 2 / 78
     - 755 / 906
     - 1,101 / 1,649
   * - All
     - 4,825 / 133
     - 2,530 / 1,567
     - 5,305 / 5,123
     - 755 / 906
     - 13,831 / 8,128

Totals include the cells that reach more than one class (416 before, 399 after). Hold cells
fell from 1,086 to 660 um2, and routed utilization from 70.1% to 69.7%. The routed repairs add
more than before (1,649 against 1,101), mostly on functional paths and ports whose extracted
wires take them under the margin, which the earlier stages had padded in advance.

The port cells are on the east L1 outputs (``l1_*_tdata``, ``tlast``, ``tvalid``): in shift
their registers hang on the L1 tree, which reaches them about 130 ps before the mean arrival of
all ``clk_scan`` registers, and shift's port budgets count from that mean. They stay: the
budget is the specification's, and the cells cost about 70 um2.

A first trial freed the kit's delay cells (``HB1xp67`` to ``HB4xp67``, which the platform bars
with every ``*xp*`` cell) for hold repair alone. The tree stage then took 6,774 cells, 516 um2,
against 6,182 and 502 um2 with buffers alone, mostly ``HB1xp67``, so that was not kept.
