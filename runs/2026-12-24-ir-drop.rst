Static IR drop at the register files
====================================

Sign-off's IR check (``signoff run signoff/fhr.toml --only ir``) was run on three routed
layouts, each with the bump map regenerated from its own DEF: the branch's starting layout
(commit 7b0c4e1), a first grid change, and the grid that is now in the flow. Each run took
about 27 minutes on 4 threads, most of it in the workload simulation for power.

Cause
-----

The starting layout read:

.. code-block:: text

   fail drop/VDD: 7.0499 % (at most 2.5), 49.3 mV at g_l1[0].u_l1_out.g_macro[1].u_regfile.u_macro (267.802, 187.296)
   fail drop/VSS: 6.5636 % (at most 2.5), 45.9 mV at g_l1[1].u_l1_out.g_macro[0].u_regfile.u_macro (267.802, 228.384)

The register files are not 0.8 mW loads. The power report gives each of them 7.0 mW of its own
(6.86 mW internal and 0.13 mW leakage from its Liberty view at the workload's activity), and
the IR check adds the specification's 0.8 mW to that, so each draws 7.8 mW, 11 mA a rail, in
a 6.08 x 16.8 um macro. The six of them stand in one column at the east edge (x 264.76 to
270.84, y 160 to 275) and draw 66 mA a rail.

Their connection to the grid was thin. The macro grid laid M5 straps at a 2.7 um pitch from
0.6 um, which gave two VDD and three VSS straps over a register file, and the third VSS strap
(x 270.762) fell past the ends of the M4 pins (5.984 um into the macro), so it got no via. The
floorplan log had 66 warnings of this kind, 11 pins on each of the six macros:

.. code-block:: text

   [WARNING PDN-0110] No via inserted between M4 and M5 at (270.7020, 197.7120) - (270.7460, 197.8080) on VSS

Above them, one M7 strap a rail crossed the column, the VSS one at its west edge (x 264.688),
so that the VSS current ran 3.4 um along M6 to the far connected strap, and the M7 straps met
the M8 stripes only every 20 um. The M8 and M9 mesh (1.6 um stripes at 20 um, 8% of each layer
a rail) sagged around the column, where cells 5 to 15 um west of the register files already
read 20 to 31 mV, and one M9 stripe over the column carried 7.3 mA. Away from the column the
worst was 18.0 mV, at clock buffers over the lower grid macros, and within 45 um of the south
edge 17.8 mV (``clkbuf_5_5_0__043944_`` at (119.3, 39.7)). The bump lattice with a row on the
band's centre line held 11 rows, whose outer rows lay 41 um inside the core's north and south
edges, so that points on the south edge lay up to 54 um from the nearest bump of their rail.

Fix
---

The first change made the mesh dense, since M8 and M9 carry no signals: 1.8 um stripes at a
6 um pitch, 30% of each layer a rail. It moved the M7 pairs 1.712 um east so that one pair lies
over the register-file column, gave the register files their own macro grid with five M5 strap
pairs at 1.35 um, all on the M4 pins, and stood the lattice's rows half a pitch off the band's
centre line, which fits 12 rows and brings the outer rows to 24 um from the edges. The drop
away from the column fell to 7.5 mV, and the south edge to 6.5 mV. At the register files it
read 22.2 mV on both rails, and the IR check's current report showed where: over
``g_l1[0].u_l1_out.g_macro[0]`` each of the three V6 arrays under the one VDD M7 strap carried
2.9 mA, and the two-cut M5 to M6 vias next to that strap up to 1.3 mA each.

The second change added one more M7 pair over the column, VDD at x 265.2 and VSS at x 270.1,
given with a pitch longer than the rest of the core so that it is placed once, and set the
register files' M5 straps to seven pairs at 0.9 um. Each register file now hangs on two M7
straps a rail, six V6 arrays and 21 M5 to M6 vias a rail.

Results
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - VDD drop
     - VSS drop
     - Worst away from the column
     - Global-route overflow (tracks)
     - Router violations
   * - Start (commit 7b0c4e1)
     - 49.3 mV, 7.05%
     - 45.9 mV, 6.56%
     - 18.0 mV
     - 6
     - 0
   * - Dense mesh, M7 over the column, lattice of 12 rows
     - 22.2 mV, 3.17%
     - 22.2 mV, 3.17%
     - 7.5 mV
     - 4
     - 0
   * - Second M7 pair, M5 straps at 0.9 um
     - 16.7 mV, 2.39%
     - 16.1 mV, 2.30%
     - 7.6 mV
     - 78
     - 0

The last layout (commit e761eef's grid with the bump map of commit 43722f2) reads:

.. code-block:: text

   pass drop/VDD: 2.392 % (at most 2.5), 16.7 mV at g_l1[0].u_l1_out.g_macro[0].u_regfile.u_macro (267.802, 206.208)
   pass drop/VSS: 2.2986 % (at most 2.5), 16.1 mV at g_l1[1].u_l1_out.g_macro[0].u_regfile.u_macro (267.802, 228.384)
   fail pending/*: nothing fails under the pending row fhr:ir: remove the row

The margin is 0.8 mV on VDD. The worst drop is still at the register files that lie furthest
from a bump of their rail (``g_macro[0]`` of port 0 and ``g_macro[2]`` of port 1 on VDD, 16.7
and 14.9 mV, and ``g_macro[0]`` and ``g_macro[1]`` of port 1 on VSS, 16.1 and 15.5 mV). Within
45 um of the south edge the drop is 5.5 mV (VDD) and 6.5 mV (VSS). The row ``fhr:ir`` of the
pending list now covers nothing and has to go.

The layout got worse in the flow's other checks. The router still finished with no violation,
but global routing left 78 tracks of overflow (41 on M6, 17 on M4, 13 on M2 and 7 on M3), none
of it in the east column, where the grid changed. Most of it lies over the upper grid columns
at x 160 to 220 um, and the rest near y 90 um at x 200 to 260 um. The flow's final report went
from met to missed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Start
     - Last layout
   * - Setup worst slack, the flow's final report
     - 20.7 ps
     - -29.9 ps (16 endpoints), ``u_cfg.cfg[306]`` to ``u_dispatch.u_lookup.match[16]``
   * - Hold worst slack, the flow's final report
     - 0.9 ps
     - -25.2 ps (2 endpoints), ``u_cfg.cfg[293]`` to the scan input of ``u_cfg.cfg[312]``
   * - ``clk_core`` minimum period, the flow's final report
     - 720.0 ps
     - 743.1 ps
   * - Timing repair buffers
     - 35,868
     - 40,528
   * - Utilization (cells, taps and macros)
     - 69.6%
     - 70.0%

The project's clock measurements on the last layout (routed, slow corner, functional mode) give
core insertion 482.4 ps with 49.4 ps of skew and L1 170.8 ps with 6.6 ps, within the 60 ps skew
limit. In shift the core tree reads 813.2 ps of insertion and 206.2 ps of skew, over the 60 ps
limit, and the L1 tree 673.9 and 6.6 ps. The start layout was not measured before the first new
flow run replaced it, so the nearest figures are those of commit 4babcee (393.0 ps and 41.2 ps
for the core in functional mode, 511.9 ps of core insertion in shift). The flow's own skew
figure rose from 389.8 ps to 468.2 ps between the two layouts. Nothing in the grid
change acts on the clock tree or the configuration paths directly (the grid differs from the
start only in the M7 straps, the straps over the register files and M8 and M9), so the
difference is taken to come from a different placement, but that has not been shown.

Checked and not checked
-----------------------

On the last layout the IR check, the grid and macros checks (7 of 7 and 15 of 15 items), the
DRC check, the project's utilization and clock measurements and the flow itself were run. The
DRC check passes (3 of 3 items, 35 minutes). It ran the deck on 247 of the die's 1,232 windows,
and left 193,059 markers in 15 rules that stock blocks break too unjudged.

The routing check passes on the last layout (6 of 6 items, 28 minutes at two jobs). Two earlier
attempts, on the first grid change and on the last layout at four jobs, ended when the machine
killed one of its tile processes for want of memory (``openroad exited with -9``) while other
runs were using it.

Not run: the slack, LVS, equivalence and scan-shift checks and a whole sign-off. On the start
layout only the IR check was run, and its clock figures were not measured.
