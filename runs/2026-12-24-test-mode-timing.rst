Test-mode timing on the routed layout
=====================================

The routed layout met functional setup and hold at every corner, but missed in the capture
and shift modes, which the flow never times: its own constraints are the functional ones with
the scan enable left free. The misses are now closed by a repair stage on the routed database,
``flow/eco_test_modes.tcl`` (now ``flow/eco_repair.tcl``, which repairs functional mode first), which the Makefile runs after routing and before the GDS. The
figures below come from sign-off's slack check (``--only slack -j 4``, about 30 minutes) on the
starting layout of commit 7b0c4e1 and on the layout of commit a3f2f0a.

Capture setup on the resets
---------------------------

.. code-block:: text

   fail setup/capture/SS: -0.19039 ns (at least 0), rst_core_n to g_l1[0].u_l1_out.write_gray_l1[5]$_DFF_P_/D;
        821 of 43802 endpoints miss

In capture, test_mode takes ``rst_core_n`` past its synchronizer into the L1 crossing's clear
and on to the L1 side's pointer registers. On the router's timer the path reached the clear
bypass only after 465 ps (a BUFx3 repeater driving the wire from the west edge, the gate that
joins the two resets and a chain of small inverters), and the clear tree behind it took another
445 ps. Functional mode times only the tree, from the crossing's phase register, so the flow
never saw the part ahead of the bypass.

The bound of one core period was kept. In test mode the tester drives a reset directly, on a
clk_scan edge, at the latest the one that raises ``occ_trigger``. The OCC takes the trigger
through two synchronizer stages and an edge detect, so its first pulse comes three fast cycles
after the first stage takes it. A reset therefore has three core periods, and the 740 ps bound
keeps two of them in hand, as the other crossings from clk_scan in capture do. The comment in
``constraints/capture.sdc`` now gives that reason instead of saying that the tester holds the
resets, which no document states. The repair resized 37 cells on the path (9 larger, 1 smaller,
27 to a faster threshold) and added no buffer.

Capture hold on the link inputs
-------------------------------

.. code-block:: text

   fail hold/capture/FF: -0.01151 ns (at least 0), rx3_tdata[9] to g_ingress[3].u_ingress.u_align.g_word[3].word[9]$_DFF_P_/D;
        31 of 43631 endpoints miss

The link inputs reach the align registers through the input buffer and one repeater (48 ps at
the fast corner). Those registers sit behind their word clock gates, 48 ps after the register
that the port budget counts from in capture. The same path meets by 6.5 ps in functional mode.
The repair added hold buffers on these paths. In functional mode they have the 1.41 ns of the
link period that the 1.15 ns input budget leaves.

Shift hold into the L1 domain
-----------------------------

.. code-block:: text

   fail hold/shift/SS: -0.079636 ns (at least 0), scan_in[29] to g_l1[0].u_l1_out.l1_tdata[119]$_DFFE_PP_/SI;
        8 of 43731 endpoints miss
   fail hold/shift/FF: -0.032524 ns (at least 0), l1_1_tready to g_l1[1].u_l1_out.g_macro[2].u_regfile.u_macro/ren_in;
        14 of 43731 endpoints miss

In shift, clk_scan reaches the L1 OCC over 480 um of wire from the south edge, through two BUFx3
repeaters that were sized as data buffers, since clk_scan is constant in the flow's constraints.
The L1 registers got their clock 180 ps after the register that the shift port budgets count
from, so the scan input of the L1 chain and the ``l1_P_tready`` paths into the register files'
read enables missed hold. The flow could not repair the first, because its constraints time
that path from ``clk_core`` to ``clk_l1``, a pair with no hold check, so it is unconstrained
there.

Hold buffers on the ``l1_P_tready`` paths were tried first. They closed shift but left the read
enables 26 ps short of functional setup on the router's timer. The stage now gives the two
repeaters BUFx12f instead, which brings the L1 domain 170 ps earlier in shift, and adds hold
buffers where ends still miss: the scan inputs of the matcher's chains (up to 13 ps at the fast
corner), and the ``l1_0_tdata`` outputs, which the earlier clock brought 5 ps under their hold.

The project's clock measurement on the routed layout, shift mode (wires from the extraction):

.. list-table::
   :header-rows: 1

   * - Domain
     - Insertion before (ps)
     - Insertion after (ps)
     - Skew (ps)
   * - L1
     - 605.6
     - 435.2
     - 7.9 in both
   * - Core
     - 514.4
     - 519.7
     - 40.2 in both
   * - Link and configuration
     - 421.7 and 419.5
     - 428.0 and 426.6
     - 21.7 and 31.1 in both

The larger repeater loads the buffer that the other domains share, which makes them 5 to 7 ps
later in shift, and the link and configuration domains as much later in capture. The core
insertion in shift was already over its 380 ps limit and stays on the pending list.

The repair stage
----------------

The stage reads the routed database, extracts its wires with the platform's rules, loads one
mode's constraints at both corners and repairs: capture first (setup, then hold), then shift
(the repeaters, then hold). After each round it legalizes, takes the wires off every net of a
new, resized or moved cell, routes those nets incrementally, fills the rows again, extracts and
times again. It repeats up to three rounds while setup misses or hold is under 10 ps, and ends
with a check of functional mode that stops the flow if anything misses there. The result is
saved as ``5_4_eco_capture.odb`` and ``5_5_eco_shift.odb``, and the GDS is made from the
second. A second run of the stage, at commit 95a13d1, gave the same databases and the same
final DEF (equal checksums).

A first version repaired hold to zero on the router's timer. Sign-off then read four scan
inputs of the matcher's chains at -3.7 ps in shift at the fast corner (commit 6e1d8d7), where
the router's timer read +3.1 ps. On the other paths the router's timer read 6 to 13 ps worse
than sign-off. The stage now repairs hold to a 10 ps margin. The router's repair pads every end
that meets a given ``-hold_margin`` narrowly (6,433 buffers for 67 ends in shift at 10 ps), so
the margin is put on the hold uncertainty while the repair runs instead.

.. code-block:: text

   eco: capture before slow: setup -208.8 ps, hold -7.9 ps
   eco: capture round 2: 18 cells added, 6 resized or moved, 48 nets to route again
   eco: capture round2 fast: setup 198.3 ps, hold 13.0 ps
   eco: shift before slow: setup 107.1 ps, hold -88.2 ps
   eco: shift round2 fast: setup 364.6 ps, hold 11.1 ps
   eco: func check slow: setup 20.7 ps, hold 34.3 ps
   eco: func check fast: setup 199.0 ps, hold 13.0 ps

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Cells added
     - 894 hold buffers (capture 409, shift 485), 37 cells resized for setup, 58 for hold,
       2 repeaters enlarged
   * - Router violations after the stage
     - 0 in every round
   * - Global-route overflow after the stage
     - none reported by the incremental routes; the flow's own route keeps its 6 tracks
   * - Utilization
     - 69.7% (69.6% before), limit 70%
   * - SLVT share
     - 10.1% of cells
   * - Run time
     - 80 s for capture, 70 s for shift, 40 s for the functional check, on 4 threads

Results
-------

Worst slack from sign-off's slack check, in ps:

.. list-table::
   :header-rows: 1

   * - Check
     - Before (7b0c4e1)
     - After (a3f2f0a)
   * - Capture setup, SS / TT / FF
     - -190.4 / 92.2 / 190.6
     - 15.6 / 155.0 / 191.5
   * - Capture hold, SS / TT / FF
     - 4.0 / -3.4 / -11.5
     - 32.9 / 23.5 / 11.7
   * - Shift setup, SS / TT / FF
     - 107.3 / 273.6 / 363.9
     - 107.5 / 273.7 / 364.0
   * - Shift hold, SS / TT / FF
     - -79.6 / -47.8 / -32.5
     - 26.9 / 16.7 / 7.5
   * - Functional setup, SS / TT / FF
     - 24.9 / 154.1 / 190.6
     - 24.9 / 155.0 / 191.5
   * - Functional hold, SS / TT / FF
     - 32.5 / 17.3 / 6.5
     - 32.9 / 23.5 / 11.7

No endpoint misses in any mode or corner after the stage. Before it, 821 endpoints missed
capture setup at SS, and 3 to 31 missed hold in each of the five other failing checks. The
worst capture setup path is now ``rst_mac_n`` into a link's align state (15.6 ps at SS). The
slack check still ends in FAIL, because nothing fails any more under the pending row
``fhr:slack``, which has to be removed:

.. code-block:: text

   FAIL  slack        54 of 55 items passed, 1692 s
           fail pending/*: nothing fails under the pending row fhr:slack: remove the row
   figures: period_ns=0.7407 setup_slack_ns=0.015638 hold_slack_ns=0.007473

The routed netlist after the stage is equivalent to the RTL (``make eqcheck``, 48 s), and all
32 chains shift through it (``make scan-shift``).

What was not run
----------------

The whole sign-off was not run on the new layout, so DRC, LVS, antenna, electrical and IR are
unchecked after the stage. ``make clocks`` still fails on the core insertion over 380 ps in
every mode, as before. When the build was first made in this checkout, the flow
repeated global and detailed routing because the checked-out scripts were newer than the copied
build. The routed database came out identical (same checksum).
