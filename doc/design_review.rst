Lyndenor-FHR design review
==========================

Each row is a fault that was shown on the plan with a concrete case, before any design work,
together with the fix that the design now carries and the test or run that covers it. The fixes
are described in *Lyndenor-FHR specification*. A figure in the last column comes from the run
records.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With one lane per PRB at W = 6 the last word of the first PRB is written 20 cycles after
       the accept, because the limit counts the whole PRB and not its first word.
     - High
     - Each PRB becomes three word jobs on three lanes in one cycle, whose words fall into three
       groups and are written together at cycle 12.
     - Latency test (tests/latency): 12 cycles at W = 6 and 16, with and without a VLAN tag,
       timed to the third word
   * - R2
     - An untagged U-plane header accepted on beat 3 leaves the first PRB's bytes about ten
       cycles behind at W = 16, so its last element is expanded near cycle 12.
     - High
     - A header is offered only once the section's first PRB (at most 49 bytes) is staged, which
       the 16-entry link FIFO holds without back-pressure.
     - Latency test (tests/latency), same four cases; testbench case workload
       (``bench_rx_stall_cycles`` 0)
   * - R3
     - Random keys in two single-row ways lose the first insert at about 105 live sections and
       117 of 512 on average.
     - High
     - Invertible row index per way from the eAxC index and section ID bits, bounded moves between
       the ways, an 8-entry stash, and a counted drop that never stalls a link.
     - Testbench case sections (512 live sections, overflow with no stall)
   * - R4
     - A section of 14 symbols keyed by symbol matches only its start symbol, so 13 of 14
       U-plane symbols are lost.
     - High
     - Key on eAxC index, section ID and slot tag, store start symbol and symbol count, and
       compare the symbol range in cycle 3.
     - Testbench case workload (sections of 14 symbols)
   * - R5
     - The tag of eAxC 37, symbol 12, block 17 (15 bits with ``tlast``) does not fit in the 10
       spare bits of the output register files.
     - High
     - The tag crosses once per tile in its own 4-entry flop FIFO and is held on ``tuser`` for
       the 48 beats.
     - Testbench case formats (largest tag on both ports, every beat checked)
   * - R6
     - Bringing the cell total nearest 84,000 leaves 6 lanes, 0.50 PRB a cycle against 0.49 at
       97% load.
     - Medium
     - ``LANES`` is never below 7, and each unit is budgeted from its bit counts.
     - Testbench cases capacity (``bench_prb_per_cycle``) and workload
       (``bench_rx_stall_cycles``)
   * - R7
     - A core reset alone zeroes the core's pointers of a link FIFO while the mac side keeps its
       own, so stale words are read and unread ones overwritten.
     - High
     - Every crossing takes both domains' resets through the crossing reset protocol, and its
       port handshake stays low until both sides run.
     - Testbench cases reset_mac, reset_core, reset_l1 and reset_all
   * - R8
     - A tile expires between a claim and its write and is drained with old data, or is queued
       twice under L1 back-pressure, or a late PRB opens a second copy.
     - Medium
     - Tile states open, closing, settled, queued and left; a tile is queued only a full sweep
       after the last command that claimed PRBs on it retired, which the grid's bound on the time
       from job to write makes safe; expiry of open tiles only; late and duplicate PRBs dropped
       and counted.
     - Murphi run tile_lifecycle, testbench case lifecycle, grid unit test (time from job to
       write at most 192 cycles, 37 measured at twelve lanes)
   * - R9
     - A ``clk_core`` root on the south edge gives 367 to 510 ps of insertion against 380 ps,
       and ``clk_cfg`` up to 595 ps against 450 ps.
     - High
     - Root at the middle of the west edge with the OCC and divider, a trunk along the band, SLVT
       clock buffers and wires estimated at M5 resistance.
     - Skew and insertion script (``make clocks``) on the tree and routed databases; routed core
       insertion 416.1 ps in functional mode and 503.0 ps in shift on commit 44ea265's layout,
       still over the limit, with ``clk_cfg`` at 436.0 ps and L1 within 380 ps in every mode
       (see the run records)
   * - R10
     - Four 84 um macros and a 60 um band take 396 um, the whole core height, leaving no rows or
       pin escapes at the north and south edges.
     - Medium
     - The band is derived from the core height less four macros and a clearance at each edge.
     - Floorplan check in CI, global-route overflow in the run table
   * - R11
     - One feed point per bump at a 50 um pitch gave 2.7% drop at 1.6 W/mm2, over the 2.5%
       limit.
     - Medium
     - Each bump feeds its rail's straps under its whole pad, and a row of bumps lies over the
       band.
     - Sign-off IR check with the specification's bump map; the first whole run read 10.8% at
       the east edge; with the lattice moved there, a denser M8 and M9 mesh and the register
       files' own straps, the second and the last whole runs read 2.40% and 2.30% (see the run
       records)
   * - R12
     - A handshake clock mux in the OCC is glitch-free only under a tester sequence that the plan
       did not give.
     - Low
     - The tester's sequence at each change of ``scan_en`` is stated.
     - OCC simulation in four states
   * - C1
     - A slot and the next one reuse section ID 5 for eAxC 3, and with no slot number in the
       keys the next slot's PRBs match the first slot's section and fill its tiles.
     - High
     - The slot tag {subframeId[1:0], slotId[1:0]} is part of the section key, the tile key and
       ``tuser``.
     - Testbench case formats (adjacent slots with the same section ID)
   * - C2
     - Two fragments of one new tile accepted a cycle apart both miss in the cycle 1 compare and
       allocate two tiles in cycle 3, because the first allocation is not yet in the table.
     - High
     - Each request compares its key with the allocations of the requests ahead and reuses their
       tile, and cycle 3 takes a hit only if the tile is still open with the same key.
     - Murphi run matcher_pipeline and its failing configurations, testbench case lifecycle (two
       fragments of one new tile on two links)
   * - C3
     - A ``clk_l1`` reset in mid-tile clears the tag FIFO, so the rest of the tile has no tag
       and the port can hang waiting for it.
     - High
     - The drain stops while the L1 crossing is not running and sends every unfreed tile again
       from beat 0 with its tag. A tile is freed 16 cycles after its tag is popped on the L1
       side, and held frees are dropped when the crossing stops, so a tile whose last beat met
       the reset is sent again.
     - Murphi run tile_lifecycle and its failing configurations, testbench case reset_l1
       (a mid-tile reset on each port, resets at set distances after a last beat), output unit
       test
   * - C4
     - A reset asserted asynchronously into synchronous-reset flops takes effect in some
       flops of a FIFO's pointer logic a cycle before others, next to logic that still runs, and
       corrupts the pointers.
     - High
     - Assertion is synchronized too, each side of a crossing blocks first and clears only once
       the other side has stopped, and the minimum reset lengths cover the longest crossing
       with a margin of about two.
     - Testbench cases reset_mac, reset_core, reset_l1 and reset_all (each reset alone at
       minimum length, swept over the phases of a crossing), four-state reset check
       (tests/xcheck)
   * - C5
     - The ``clk_scan`` edges that a handshake mux in the OCC needs at a change of ``scan_en``
       also clock the mac and cfg scan registers and disturb their captured state.
     - Medium
     - The scan side of each OCC is a clock gate whose latch is transparent while ``clk_scan``
       is low, so the switch needs no ``clk_scan`` edge.
     - OCC simulation in four states
