First whole sign-off run
========================

The whole sign-off (``signoff run signoff/fhr.toml -j 8 --record``) ran on the routed layout of
commit 918a1b3, built from a clean export of that commit: all three modes, the slow, typical and
fast corners, with the specification's bump map as the IR feed points and the workload run's
activity for power. It took 93 minutes on 8 threads, most of it in the shift-mode timing audit,
whose endpoints nearly all failed, and in the router's check; the machine's memory in use
stayed under 26 GB. The verdict was SIGNOFF FAIL, with 24 checks passed and ir, drc, slack and
electrical failed. The figures are recorded in ``runs/signoff.csv``.

What passed
-----------

Lock, size, design, bench (twelve runs), coverage, structure, placement, grid, macros,
equivalence of the synthesized and routed netlists and of the RTL, LVS, gate-level simulation
of every run on both netlists, power (324 mW from the workload run), parasitics, corners,
crossings, routing, clocks, exceptions, constrained, sdc, goals and mutants (28 of 30, 18 of 20
in control logic).

What failed, and why
--------------------

.. code-block:: text

   FAIL  electrical   port_buffers: 10 ports meet logic with no buffer or pad between: clk_mac, scan_out[22] ...
   FAIL  slack        setup/func/SS: -0.367 ns, scan_in[5] to ...g_row[10].row_data[32]/SI
                      output_setup/func/SS: -0.580 ns, u_cfg.rdata[30] to cfg_rdata[30]
                      setup/shift/SS: -4.884 ns, rst_core_n to ...held_data[39]/D; 62866 of 81395 endpoints miss
                      output_setup/shift/SS: -4.432 ns, ...out_data_n[50] to scan_out[1]
                      hold/shift/SS: -0.533 ns, ...u_side_b.phase[1] to ...u_phase_sync.stage[1]/D
   FAIL  ir           drop/VDD: 10.785 % (at most 2.5), 75.5 mV at g_l1[0]...u_regfile.u_macro (267.8, 206.2)
   FAIL  drc          rule/M7.W.2: 348 of 'Max. horizontal width of M7 : 640nm'
                      rule/V6.S.1-2-3: 4623 of 'Min. spacing between V6 : 45nm'

.. list-table::
   :header-rows: 1

   * - Check
     - Cause
     - Fix (commit)
   * - electrical
     - The stitcher joined some scan outputs straight to their chains' last flops, and
       ``clk_mac`` drove its test mux directly.
     - A buffer for each scan output and for ``clk_mac`` (e82159b)
   * - slack, functional setup
     - The kit's scan flop keeps an unconditional check on SI, so the scan inputs were timed at
       ``clk_core`` in functional mode.
     - Scan paths dropped from functional and capture timing (96603bb)
   * - slack, ``cfg_rdata``
     - ``clk_cfg`` was defined on a buffer that the tree builder put between the divider and
       the inverter after it, so it reached the registers inverted against ``clk_cfg_out``.
     - ``clk_cfg`` taken at the test mux output (96603bb)
   * - slack, shift
     - The same unconditional checks on D, and the PLL clocks passing the OCC fast gates, timed
       every functional path in shift.
     - D paths dropped in shift, fast gates' clock arcs disabled, ``clk_mac`` held at 0
       (96603bb)
   * - ir
     - The bump lattice, centred on the core, left 29 um at the east edge without a bump, beside
       the drain and the L1 register files. Elsewhere the drop stayed under 18 mV.
     - Lattice started at the east edge, M7 straps under the M9 mesh (97bc410)
   * - drc
     - Via stacks from the M6 straps straight to M9 left wide M7 pads and closely spaced V6 cuts.
     - M7 straps, V6 cuts spaced 0.34 by 0.08 um (97bc410)

In functional mode 9 of 81,405 endpoints missed setup at SS, the scan inputs' first flops
among them, and no endpoint missed hold; the project's own timing of the same layout puts the
worst register-to-register path at -0.13 ps. Not run in this whole run: the fixes above, which need a new layout; their own
figures are in the table of runs and in ``signoff/pending``.

Checks after the fixes
----------------------

Sign-off's electrical, slack, power, IR and DRC checks then ran on the layout of commit 4babcee
(``--only electrical,slack,drc,power,ir``, 55 minutes):

.. code-block:: text

   PASS  power        6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   OPEN  slack        49 of 54 items passed
   OPEN  ir           drop/VDD: 9.1711 % (at most 2.5), 64.2 mV at g_l1[1]...u_regfile.u_macro (267.8, 229.2)
   FAIL  drc          pending/*: nothing fails under the pending row fhr:drc: remove the row

Functional setup and hold now meet at every corner. What stays open in slack is in the test
modes: capture setup -201 ps from ``rst_core_n`` into the L1 crossing's write-pointer copy (a
reset bound of one core period), capture hold -8 ps at the fast corner on link inputs, and shift
hold -68 ps (``scan_in`` into the first flop of the L1 chain, and the L1 register files' read
enables). The grid's DRC markers are gone. The IR figure still used the feed points of the old
lattice, because the generated file had not been regenerated. With the regenerated feed points
(88 sites) the IR check read:

.. code-block:: text

   OPEN  ir   drop/VDD: 7.05 % (at most 2.5), 49.4 mV at g_l1[0]...g_macro[1].u_regfile.u_macro (267.8, 187.3)
              drop/VSS: 6.5629 % (at most 2.5), 45.9 mV at g_l1[1]...g_macro[0].u_regfile.u_macro (267.8, 228.4)

The worst drop stays in a strip about 30 um wide along the east edge at the band's height, next
to bumps of both rails, so the register files' own connection to the grid (M5 straps over
their M4 pins, tied to the M6 straps) is the next thing to examine. Elsewhere the drop reaches
about 18 mV (2.6%) along the south edge. Not examined further in that run record.
