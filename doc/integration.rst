Lyndenor-FHR integration notes
==============================

Lyndenor-FHR is delivered as one hard block, ``fhr_top``, one of six identical slices of the
uplink reassembler. You place it with its west edge toward the Ethernet subsystem and its east
edge toward the baseband fabric. Its ports, frames and registers are specified in
*Lyndenor-FHR interface*, and its structure in *Lyndenor-FHR specification*. These notes give
what the chip must provide around it.

Views
-----

``make views`` writes the GDS, the LEF abstract, the routed netlist with and without supply
connections, the parasitics (SPEF), the constraints of each mode (SDC) and a Liberty timing
view of functional mode at each of the SS, TT and FF corners. The Liberty views are written
without the board's drivers, loads and port budgets, since your level supplies its own. They
rest on the macros' typical views, so their figures are estimates.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Source
     - Relation
   * - ``clk_core``
     - 1.35 GHz
     - Chip PLL
     - Asynchronous to ``clk_mac`` and ``clk_l1``
   * - ``clk_l1``
     - 1.2 GHz
     - Baseband fabric PLL
     - Asynchronous to ``clk_core``
   * - ``clk_mac``
     - 390.625 MHz
     - Ethernet subsystem, common to the four links
     - Asynchronous to ``clk_core``
   * - ``clk_scan``
     - 100 MHz
     - Tester pin
     - Test modes only
   * - ``clk_cfg_out`` (output)
     - 675 MHz
     - ``clk_core`` divided by 2 inside the block
     - Clock for the chip's AXI4-Lite master

Every clock must run while any reset is asserted, because each reset is synchronized in the
domains that it clears and each crossing steps through its reset in both clocks. A crossing
whose clock stops in mid-reset stays stopped, and its port handshake stays low.

Clock your AXI4-Lite master from ``clk_cfg_out``. The block times the configuration port against
that pin (740 ps each way), so the master should sit close to the north-west corner, where the
pin is. ``clk_cfg_out`` stops while ``rst_core_n`` and ``rst_cfg_n`` are both asserted, because
the divider is held then, and it restarts with a known phase. In the test modes it carries
``clk_scan``.

Resets
------

Each reset is active low and may be asserted and released at any time, with no order between
them. Hold each for at least its minimum length, given in *Lyndenor-FHR interface*, section
Resets. The lengths cover the reset handshake of every crossing that the reset touches, as
*Lyndenor-FHR specification*, section Resets, derives. At power-up, assert all four with the clocks running and release them after
their minimum lengths.

A reset of one domain alone is safe in mid-traffic. While a reset is in progress the ports in
front of its crossings refuse transfers: ``rxN_tready`` is low for ``rst_mac_n`` and
``rst_core_n``, ``l1_P_tvalid`` is low for ``rst_core_n`` and ``rst_l1_n``, and the AXI4-Lite
readies are low for ``rst_cfg_n``. A transfer may start in the first cycle in which the
handshake is high again. After ``rst_l1_n`` a port sends again, from beat 0 and with its tag,
every tile whose last beat had not left, so your L1 receiver must drop a tile that it received
in part before the reset. A frame that a link was sending during ``rst_mac_n`` or
``rst_core_n`` is dropped to its end, and your MAC need not stop at a frame boundary.

Test modes
----------

Drive ``test_mode`` statically: 0 in functional mode, 1 for scan. In test mode the resets bypass
their synchronizers, so the tester drives them directly. It must change a reset on a
``clk_scan`` edge no later than the one that raises ``occ_trigger``, and hold it until both
capture pulses have passed, because the capture constraints bound each reset to one core period
ahead of the first pulse. There are 32 scan chains between
``scan_in`` and ``scan_out``. The tester changes ``scan_en`` only with ``clk_scan`` held low
and keeps ``clk_core`` and ``clk_l1`` running around each change and after each
``occ_trigger`` edge, as *Lyndenor-FHR interface*, section Test modes, states. Both OCCs then
switch without a glitch, and each trigger gives exactly two pulses of ``clk_core`` and of
``clk_l1``. Cross-domain paths are not captured at speed.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Clock
     - Budget at the pin
   * - West
     - ``rx0_`` to ``rx3_``, with ``clk_mac``, ``rst_mac_n``, ``clk_core`` and ``rst_core_n`` at
       mid height between links 1 and 2
     - ``clk_mac``
     - Inputs 1,150 ps, ``tready`` output 1,150 ps
   * - East
     - ``l1_0_`` in the south half, ``l1_1_`` in the north half, ``clk_l1`` and ``rst_l1_n``
       between them
     - ``clk_l1``
     - Outputs 375 ps, ``tready`` input 375 ps
   * - North
     - ``clk_cfg_out`` and ``rst_cfg_n`` at the west end, then ``cfg_``, then ``sym_strobe`` and
       ``sym_slot``
     - ``clk_cfg_out``, ``sym_`` on ``clk_core``
     - 740 ps each way, ``sym_`` inputs 300 ps
   * - South
     - ``clk_scan``, ``test_mode``, ``scan_en``, ``occ_trigger`` at the west end, then
       ``scan_in`` and ``scan_out``
     - ``clk_scan``
     - 40% of the period

Each group of pins below is placed as one block inside its region of the edge. Regions count
from the south end of the west and east edges and from the west end of the north and south
edges. Within a link or an L1 port the pins run northward in the order ``tdata``, ``tkeep`` or
``tuser``, ``tlast``, ``tvalid``, ``tready``, and each scan input stands beside the scan output of
its chain.

.. list-table::
   :header-rows: 1

   * - Edge
     - Region of the edge
     - Ports
   * - West
     - 3 to 24%, 25 to 46%
     - ``rx0_``, ``rx1_``
   * - West
     - 47 to 53%
     - ``clk_mac``, ``rst_mac_n``, ``clk_core``, ``rst_core_n``
   * - West
     - 54 to 75%, 76 to 97%
     - ``rx2_``, ``rx3_``
   * - East
     - 4 to 46%
     - ``l1_0_``
   * - East
     - 48 to 52%
     - ``clk_l1``, ``rst_l1_n``
   * - East
     - 54 to 96%
     - ``l1_1_``
   * - North
     - 1 to 5%, 6 to 60%, 62 to 70%
     - ``clk_cfg_out`` and ``rst_cfg_n``, ``cfg_``, ``sym_strobe`` and ``sym_slot``
   * - South
     - 2 to 10%, 12 to 96%
     - ``clk_scan``, ``test_mode``, ``scan_en``, ``occ_trigger``, then ``scan_in[0]``,
       ``scan_out[0]`` to ``scan_in[31]``, ``scan_out[31]``

The budgets assume that a BUFx4_ASAP7_75t_R drives every input and that every output sees 5 fF.
The minimum input and output delays are 0 ps. The exact pin positions are in the LEF abstract
that ``make views`` writes.

What you must provide
---------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Requirement
   * - Clocks
     - All four functional clocks running whenever any reset is asserted, and at their
       frequencies whenever traffic flows
   * - Resets
     - Each held for its minimum length with its clocks running
   * - Symbol timing
     - ``sym_strobe`` a one-cycle pulse at each symbol start and ``sym_slot`` changing only in
       its cycle, both on ``clk_core``
   * - Configuration
     - ``EAXC_MAP``, ``CARRIER_PRBS`` and ``SECTION_SLOTS`` written while no frame is in flight
       on any link, and ``TILE_AGE`` set before traffic
   * - L1 receiver
     - Accepts the 48 beats of a tile under one ``tuser`` value, and drops a partial tile at
       ``rst_l1_n``
   * - Links
     - Frames as the interface gives them, with at least three idle cycles between frames
   * - Power
     - A supply whose own drop leaves the block its 2.5% share, fed through bumps on M9 as the
       specification's bump map gives (each rail's bumps about 50 um apart, a row over the
       band)
   * - Tester
     - ``test_mode`` static, and the scan sequence above

Power
-----

The block draws about 150 mW at the typical corner (79.2 mW of macros by the specified figures
and about 70 mW of cells, an estimate). It has one supply pair, VDD and VSS, with its top mesh
on M8 and M9. The static drop inside the block is held to 2.5% per rail, so any drop in the
chip's own grid adds to that figure. The measured power and drop are recorded with the layout
runs.
