Lyndenor-FHR integration notes
==============================

Lyndenor-FHR is delivered as one hard block, ``fhr_top``, one of six identical slices of the
uplink reassembler. You place it with its west edge toward the Ethernet subsystem and its east
edge toward the baseband fabric. Its ports, frames and registers are specified in
*Lyndenor-FHR interface*, and its structure in *Lyndenor-FHR specification*. These notes give
what the chip must provide around it and what the hand-off views contain.

The pin, clock and exception tables below are written by scripts. ``make views`` rewrites the
pin and clock tables from the layout that ``make`` builds and reports whether they changed, and
``make test`` fails while the exception tables differ from the constraints. The copies in this
revision come from the routed layout of release 1.6 (``make signoff`` from a clean checkout of
commit 54cd3d2, whose layout later commits leave unchanged), and so do the other layout figures
unless a run is named with them.

Views
-----

``make views`` writes the hand-off views of the routed layout into the ``views`` folder beside
the build's ``flow`` folder, and then reads them back.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``fhr_top.gds``
     - Layout, with the memories as empty cells
   * - ``fhr_top.lef``
     - Abstract
   * - ``fhr_top.v``, ``fhr_top.pg.v``
     - Routed netlist, without and with supply connections
   * - ``fhr_top.spef``
     - Parasitics of the routed wires
   * - ``func.sdc``, ``shift.sdc``, ``capture.sdc``
     - Constraints of each mode, every value resolved
   * - ``fhr_top_SS.lib``, ``fhr_top_TT.lib``, ``fhr_top_FF.lib``
     - Liberty timing model of functional mode at each corner

Each delivered SDC is the project's constraints of one mode as the timer reads them on the
routed design, written back by the timer's own SDC writer. It sources no other file. The chain
heads, the divider pin that ``clk_cfg`` starts from and the scan flops' data pins are listed by
name, and each port budget counts from a named register clock pin near the mean clock arrival
(``-reference_pin``), as sign-off counts it. The reference pins are chosen at the slow corner.

Each Liberty model is written in a timer session of its own, because with several corners loaded
the fast model took the slow corner's clock to output. The models leave out the board's drivers,
loads and port budgets, since your level supplies its own. Their clock-to-output arcs carry no
derate, so your level's derates apply to them as to any cell, while their setup and hold checks
already hold the block's 5% derates. Every arc is related to a clock port, so the configuration
port is timed against ``clk_core`` in the model (see Known limits).

Read-back check
~~~~~~~~~~~~~~~

``make views`` ends with ``make views-check``, which reads the views back in fresh timer
sessions, one for each mode and two for each corner:

#. For each mode at SS, the abstract with the netlist, the SPEF and the mode's SDC. The abstract
   must carry every port of the netlist with its direction. The SDC must source nothing, read
   with no error, find an object with every query and leave no endpoint unconstrained. An
   endpoint that only a path delay bounds counts as constrained, and so does a clock that
   leaves by a port.
#. For each corner, the flat netlist with its SPEF, and the Liberty model in a wrapper on the
   abstract. Both are timed with the functional constraints' clocks, exceptions and derates, a
   zero delay at every port against its port clock, 20 ps of transition at every input and 5 fF
   on every output. The setup and hold of every input and the longest and shortest clock to
   output of every output are compared port by port.

The model must agree with the flat block within 5 ps on every arc. That is under a quarter of the
smallest setup uncertainty of the constraints (22.2 ps on ``clk_core``), so a chip timed with the
model keeps almost all of that margin, and it is over twice the largest difference seen, which
comes from the interpolation of the model's tables. The resets and ``occ_trigger``, which the
constraints bound by path delays alone, ``scan_in`` and ``scan_out``, which functional mode
bounds or drops, and the five handshake outputs of the configuration port are not compared,
because a Liberty model cannot carry those exceptions. The handshakes are gated by a
``clk_core`` register that changes only where ``clk_cfg`` rises, which the functional
constraints give a multicycle of 2 for setup and 1 for hold on the ``clk_core`` side, and the
model's ``clk_core`` arcs into those five ports carry that register's path beside the slave's
own. At the chip level, give those arcs the same multicycle or time the block flat.

On the layout of release 1.6 every mode read with no error and no unconstrained endpoint.
Twelve endpoints in functional mode and two in capture are bounded by a path delay alone. In
capture the resets have an input delay against ``clk_scan``, so their endpoints are not among
them. At each corner 714 ports were compared, and the largest difference was 2.0 ps, on the
setup of the ``rx1_`` inputs at SS. With the slow model
put in place of the fast one, 97 arcs of the port groups failed, by up to 462 ps. ``make test`` runs
the same check on a small block, once on its views as ``make views`` writes them, which must
pass, once with a fast model written from typical cells and once with constraints that leave an
output free, which must both fail.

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

Insertion at the clock pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tables give, for each domain, the earliest and latest clock arrival at its registers and
memories, measured from the pin it enters by, in the late analysis with the block's derates.
The skew is their difference. The 35 registers of the clock unit that run on a raw port clock,
ahead of the OCCs, are left out. In shift every domain runs from ``clk_scan``, so that pin presents
the widest range of all four.

.. include:: integration_clocks.rst

Resets
------

Each reset is active low and may be asserted and released at any time, with no order between
them. Hold each for at least its minimum length, as *Lyndenor-FHR interface*, section Resets,
specifies. The lengths cover the reset handshake of every crossing that the reset touches, as
*Lyndenor-FHR specification*, section Resets, derives.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
     - Handshake held low
   * - ``rst_mac_n``
     - The links, the link FIFOs and the links' sections in flight
     - 48 ns
     - ``rxN_tready``
   * - ``rst_core_n``
     - The core, the counters, the link FIFOs and the L1 FIFOs
     - 48 ns
     - ``rxN_tready`` and ``l1_P_tvalid``
   * - ``rst_l1_n``
     - The L1 FIFOs
     - 16 ns
     - ``l1_P_tvalid``
   * - ``rst_cfg_n``
     - The AXI4-Lite slave and the registers
     - 32 ns
     - ``cfg_awready``, ``cfg_wready`` and ``cfg_arready``

At power-up, assert all four with the clocks running and release them after their minimum
lengths. A reset of one domain alone is safe in mid-traffic. A transfer may start in the first
cycle in which the handshake is high again. After ``rst_l1_n`` a port sends again, from beat 0
and with its tag, every tile whose last beat had not left, so your L1 receiver must drop a tile
that it received in part before the reset. A tile cut by ``rst_core_n`` is not sent again. A
frame in flight on a link during ``rst_mac_n`` or ``rst_core_n`` is dropped to its end, and your
MAC need not stop at a frame boundary, unless both are asserted together. The link drops beats
up to its next ``tlast``, so a MAC that abandons its frame at ``rst_mac_n`` loses its next frame
too. After ``rst_mac_n`` and ``rst_core_n`` together, as at power-up, the next beat starts a
frame, so your MAC must then start a new frame.

Pins
----

The west edge carries the four links with ``clk_mac``, ``rst_mac_n``, ``clk_core`` and
``rst_core_n``, the east edge the two L1 ports with ``clk_l1`` and ``rst_l1_n``, the north edge
the configuration port with ``clk_cfg_out`` and ``rst_cfg_n`` and the symbol timing, and the
south edge the test ports. The constraints give each interface its budget at the pin.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Clock
     - Budget at the pin
   * - West
     - ``rx0_`` to ``rx3_``
     - ``clk_mac``
     - Inputs 1,150 ps, ``tready`` output 1,150 ps
   * - East
     - ``l1_0_``, ``l1_1_``
     - ``clk_l1``
     - Outputs 375 ps, ``tready`` input 375 ps
   * - North
     - ``cfg_``, ``sym_strobe``, ``sym_slot``
     - ``clk_cfg_out``, ``sym_`` on ``clk_core``
     - 740 ps each way, ``sym_`` inputs 300 ps
   * - South
     - ``test_mode``, ``scan_en``, ``occ_trigger``, ``scan_in``, ``scan_out``
     - ``clk_scan``
     - 40% of the period

The budgets assume that a BUFx4_ASAP7_75t_R drives every input and that every output sees 5 fF.
The minimum input and output delays are 0 ps. The tables below give every pin of the west and
east edges in order from the south end, and the groups of the north and south edges in order
from the west end, with their positions in um from the die's south-west corner.

.. include:: integration_pins.rst

Power
-----

The block has one supply pair, VDD and VSS, with its top mesh on M8 and M9. Sign-off computes
power on the testbench's workload, which runs in functional mode, so no figure is given for
shift or capture. The release run (``make signoff`` on commit 6639159, run record *Release
1.3 sign-off*) read these figures at the typical corner, with each memory at its Liberty power plus
the specification's load for IR.

.. list-table::
   :header-rows: 1

   * - Mode
     - Group
     - Power (mW)
   * - Functional, workload
     - Memories
     - 264.5
   * - Functional, workload
     - Registers
     - 27.7
   * - Functional, workload
     - Clock network
     - 20.0
   * - Functional, workload
     - Logic
     - 12.9
   * - Functional, workload
     - Total, of which 6.0 mW leakage
     - 325.0
   * - Scan shift, at-speed capture
     - Not measured
     -

That is over twice the 150 mW that the specification's IR budget assumed, mostly in the
memories, whose Liberty power is typical only. Feed the block through bumps on M9 as the bump
map of *Lyndenor-FHR specification*, section *Bump map*, gives. It places 96 sites, 48 a rail,
on a 35 um lattice, with each rail's bumps about 50 um apart and two rows over the band, and
``scripts/bump_map.py`` derives the feed points from the routed DEF. With that map the same run
read a static drop of 2.40% (16.8 mV) on VDD and 2.28% (16.0 mV) on VSS, at the L1 register
files, against the block's share of 2.5% a rail. The IR check loads each register file with its
Liberty power (about 7 mW). Any drop in the chip's own grid adds to these figures.

Timing exceptions
-----------------

The tables give every exception of the three mode constraints, one row for each line of the
SDC, with the reason from the comment above it. Capture times the core and L1 domains at speed
and the link and configuration domains on ``clk_scan``, so every path between ``clk_scan`` and
the at-speed clocks, and every path across the L1 FIFOs, is bounded to a core period instead of
captured at speed.

.. include:: integration_exceptions.rst

Test modes
----------

Hold ``test_mode`` at 0 in functional mode and at 1 for scan. In test mode the resets bypass
their synchronizers, so the tester drives them directly. There are 32 scan chains between
``scan_in`` and ``scan_out``. In shift (``scan_en`` at 1) every register runs on ``clk_scan``.
In capture (``scan_en`` at 0) each rising edge of ``occ_trigger`` gives exactly two pulses of
``clk_core`` to the core registers and two of ``clk_l1`` to the L1 registers, and the link and
configuration registers capture on ``clk_scan``. Both OCCs switch without a glitch as long as
the tester keeps to this sequence at each change of ``scan_en``, which *Lyndenor-FHR
interface*, section Test modes, specifies:

.. list-table::
   :header-rows: 1

   * - Step
     - Shift to capture
     - Capture to shift
   * - 1
     - Hold ``clk_scan`` low after the last shift edge
     - Wait 20 ns after the rising ``clk_scan`` edge that raised ``occ_trigger``, then hold
       ``clk_scan`` low
   * - 2
     - Lower ``scan_en``
     - Raise ``scan_en``
   * - 3
     - Keep ``clk_scan`` low for 20 ns with ``clk_core`` and ``clk_l1`` running
     - Keep ``clk_scan`` low for 20 ns with ``clk_core`` and ``clk_l1`` running
   * - 4
     - Raise ``occ_trigger`` on a rising edge of ``clk_scan`` for each capture
     - Shift on ``clk_scan``

In test mode, change a reset only on a falling edge of ``clk_scan``, and not on the falling
edge that follows the rising edge that raises ``occ_trigger``. The link and configuration
registers take the change at the next rising ``clk_scan`` edge, and the core and L1 registers
at the next capture pulses. The capture constraints time each reset from that falling edge at
its pin with no input delay. They allow half a ``clk_scan`` period to the link and
configuration registers, to ``rxN_tready`` and to the L1 valid outputs, and one core period to
the core and L1 registers.

``scan_en`` reaches the scan flops and clock gates only through a gate with ``test_mode``, so
you may share one scan enable between the slices or with another block's test.

Abstract
--------

The abstract is a block of 273.024 by 436.860 um. It blocks every routing layer from M1 to M9,
and the threshold and implant layers, over the whole die, so nothing of your level can be
routed over it. The signal pins lie at the die edge, on M4 on the west and east edges and on M5
on the north and south edges (the Layer column of the pin tables). VDD and VSS are pins on M9,
45 and 46 stripes 1.8 um wide at a 6 um pitch in the layout of release 1.3, and your bumps
land on them.

GDS
---

``fhr_top.gds`` holds the standard cells and the routing, and names the memories without their
layout. The kit's memories have no layout, so the cells ``fakeram_256x128`` (36 instances),
``fakeram_256x64`` (2) and ``fakeregfile_32x46`` (6) are empty in the delivered GDS. Merge the
layout of each memory under its cell name when you stream out the chip, and run DRC and LVS
after the merge, since the block's own checks could not see inside them.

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
     - ``sym_strobe`` a one-cycle pulse at each symbol start, at least 200 core cycles after the
       previous pulse, and ``sym_slot`` changing only in its cycle, both on ``clk_core``
   * - Configuration
     - ``EAXC_MAP``, ``CARRIER_PRBS`` and ``SECTION_SLOTS`` written while no frame is in flight
       on any link, and ``TILE_AGE`` set before traffic
   * - L1 receiver
     - Accepts the 48 beats of a tile under one ``tuser`` value, and drops a partial tile at
       ``rst_l1_n`` or ``rst_core_n``
   * - Links
     - Frames as the interface gives them, with at least three idle cycles between frames
   * - Power
     - A supply whose own drop leaves the block its 2.5% share, fed through bumps on M9 as the
       specification's bump map gives
   * - Memories
     - The layout of the three memory macros, merged into the GDS
   * - Tester
     - ``test_mode`` static, and the scan sequence above

Known limits
------------

* The memories have typical timing views only. Every figure that touches them (their paths, the
  clock arrival at their pins, the Liberty model's arcs through them and the power) is an
  estimate, and the constraints derate them by 10% instead of the 5% of the other cells.
* The Liberty model has no arc from ``clk_core`` to ``clk_cfg_out``, and relates the
  configuration port to ``clk_core``. Take the delay to ``clk_cfg_out`` from the clock tables
  above, where ``clk_cfg_out`` is the earliest sink of the cfg rows (its buffer hangs one level
  above the leaves of the ``clk_cfg`` tree), or time the configuration port with the netlist, the
  SPEF and ``func.sdc``.
* The model cannot carry path-delay bounds or false paths, so the resets, ``occ_trigger`` and the
  scan ports appear with plain setup and clock-to-output arcs. Their real bounds are in the
  delivered SDC.
* The model describes functional mode only. Time the test modes with the netlist, the SPEF and
  ``shift.sdc`` or ``capture.sdc``.
* Power was measured in functional mode only.
* The block meets hold with the margin that sign-off reports (worst hold slack in the Targets
  table of the README, at FF). Flat timing of a level with the block's netlist and SPEF may read
  hold inside the block a few picoseconds worse than the block alone (4 to 6 ps in the timer's
  own notes, *signoff help closing*, section *asap7, at 20,000 cells and more*); that figure was
  not measured here.
