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
       the link's two 8-entry U-plane FIFOs hold without back-pressure.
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

Clock revision and size correction
----------------------------------

Rows T1 to T5 come from the review of the revised clock plan and of the corrected size, and rows
F1 to F5 from the review of what the first full pass landed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Insertion counts from the pin, so a root in the middle of the band leaves the far
       corners about 490 um of functional wire from ``clk_core``, and at the plan's rates func
       comes to 340 to 365 ps and shift to 372 to 397 ps against 380 ps.
     - High
     - Each segment is budgeted from its pin, and the wire above the gates would have to run at
       0.44 ps/um or less. The central root with held spines and a designed trunk were built
       and measured at the tree estimate (476.1 and 464.4 ps in func), both later than the
       edge root's tree, so the flow keeps the edge root.
     - Clock measurement at the tree estimate and routed, per level of the latest sink
       (``runs/2026-12-24-clock-structure.rst``); open in ``signoff/pending``
   * - T2
     - With clk_scan at the middle of the south edge and the divider and its test mux left at
       the west edge, clk_scan runs about 355 um to the mux and clk_cfg reads 437 to 473 ps in
       shift.
     - Medium
     - clk_scan stays at the west end of the south edge with the divider and the mux, since the
       root stays at the west edge. The clk_cfg tree is built again with larger clusters,
       which takes clk_cfg to 446.0 ps in func and 375.2 ps in shift, and the clock measurement
       now holds clk_cfg to 450 ps in shift too.
     - Clock measurement of clk_cfg in func and shift; sign-off hold at FF; scan-shift
       simulation
   * - T3
     - The corrected size (about 125,500 synthesized cells) is over the one-level fit that the
       requirements give, and no lane count meets both the fit and 0.49 PRB a cycle.
     - Medium
     - The block stays flat at ``LANES`` = 7, because a whole sign-off at this size completed
       in under 32 GB. Recovery of the inverter after each inverted-output scan flop was tried
       at synthesis.
     - Whole sign-off run; cell counts in ``runs/runs.csv``
   * - T4
     - The memories' 50 ps input hold is typical-only and so applies at FF, where a clock lead
       within the 60 ps skew limit cannot cover it.
     - Medium
     - The memory inputs keep their hold cells (4,939 of 7,926 on the layout of release 1.1).
       Only the other classes are recovered.
     - Hold cells by class before and after (``runs/2026-12-24-hold-cells.rst``); sign-off
       hold at FF
   * - T5
     - An H-tree split at the centre would put a lane and a group port 15 um apart on branches
       that share only the root, which costs about 15 ps of setup and 8 ps of hold under 5%
       OCV.
     - Medium
     - No split at the centre is built. Release 1.6's tree hangs each part of the band on the
       rib of the nearest channel, so a lane and a group port on two sides of a region's edge
       share only the spine's net, and the repairs and sign-off setup and hold judge those
       paths.
     - Sign-off setup and hold at SS and FF in every mode
   * - F1
     - The core tree is the builder's stock tree from an edge root (416 ps in func, 503 ps in
       shift).
     - High
     - Three structures were built and recorded: a root in the band with held spines, a
       designed trunk to 30 taps, and clock gates copied by region. None beat the builder's
       tree from the edge root, which reads 410.0 ps in func and 506.4 ps in shift on the
       layout of release 1.1. Release 1.6 builds the core tree from the floorplan instead
       (rows V1 to V5), which reads 370.7 ps in func and 449.8 ps in shift on release 1.5's
       placement.
     - Clock measurement in every mode (``runs/2026-12-24-clock-structure.rst``, run record
       *Core clock tree from the floorplan*); shift open in ``signoff/pending``
   * - F2
     - About 20,000 hold cells sit on scan paths, against 2,000 planned.
     - High
     - The chains are re-ordered by clock leaf after the tree, which takes the tree stage's
       scan-input hold cells from 8,853 to 104 and the layout's hold cells from 23,895 to
       14,503. The hold repairs before routing then stopped padding ends that already meet the
       margin, which left 7,926 on the layout of release 1.1.
     - Hold cells by step and class (``runs/2026-12-24-hold-cells.rst``); scan-shift simulation
       and chain trace
   * - F3
     - The specification puts beam ID and udCompHdr in each section entry, and the RTL's row
       holds neither.
     - Medium
     - The row holds both in 63 of 64 bits, a U-plane section with another udCompHdr is
       dropped and counted in ``COMP_MISMATCH``, and ``SECTION_QUERY`` reads an entry's beam ID
       and udCompHdr.
     - Testbench runs sections, hazards, axi, formats and reset_core; section-table, matcher and
       configuration unit tests
   * - F4
     - Each delivered SDC sources a file of the machine by an absolute path.
     - Medium
     - The delivered SDCs are written back by the timer with every value resolved.
     - Read-back of the views (``make views-check``), and its failing cases in ``make test``
   * - F5
     - Smaller items: the planned size, the IR budget's power, the bump map's origin, the
       tool check outside ``tools/``, CI's length and the README's picture.
     - Low
     - The specification plans about 150,000 placed cells and derives the IR budget from the
       measured 323.9 mW. ``make signoff`` regenerates the bump map, whose file says it is
       generated. The tool check is ``tools/check_tools.sh``. CI runs the routed check as two
       runs side by side (about 46 minutes, limited by sign-off's slack run). The README's
       picture shows cells, macros and pins.
     - ``make signoff``; CI

Clock build after the revision
------------------------------

The changes that the flow kept after the clock revision (the clk_cfg tree built a second time,
the chains re-ordered by clock leaf, the second capture repair) were reviewed once more by a
reviewer with no part in them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The clk_cfg divider is clocked from the ``clk_core`` port after the tree, so it switches
       about 300 ps earlier than the reset stretcher that samples it on the tree. The tree's
       hold repair starts at -178.7 ps on the stretcher's input, and the path from
       ``u_divider_sync.stage[2]`` to the stretcher was the worst setup of both earlier whole
       runs (+4.8 and +3.1 ps).
     - Medium
     - The divider's synchronizer and the configuration reset run on a small tree of their own
       (85.9 to 89.5 ps from the port in the builder's summary) below one buffer beside the
       divider, which stays on the port, so the stretcher samples the divider about 80 ps after
       it switches instead of 300 ps. The reset's way into the configuration registers, which
       the ``clk_cfg`` tree reaches later, now carries the hold cells. On release 1.2 the
       stretcher's input reads +124.2 ps of setup at SS (+13.6 ps on release 1.1) and +55.3 ps
       of hold at FF.
     - Sign-off setup at SS and hold at FF
   * - K2
     - The second clk_cfg build runs before the divider is re-clocked, so it plans skew against
       a clock relation that the next step changes (spread 122.2 to 151.5 ps).
     - Low
     - None yet. The configuration domain has no skew limit, and its hold is repaired after.
     - Sign-off hold at FF on core-to-configuration paths
   * - K3
     - The routed repairs run once in a fixed order, so a setup repair of func or capture that
       breaks shift hold is only found by the check of every mode at the end, which then stops
       the flow.
     - Medium
     - None yet. The check of every mode after the last change stands, so such a case fails
       the flow and is never passed on. On the current layout the last two repairs add no cell.
     - The check of every mode after the repairs (``5_9``)
   * - K4
     - The chain check ran only on the placed DEF, written before the re-order.
     - Medium
     - The floorplan check also traces the chains of the routed DEF. A check that every flop of
       a chain shares its domain is still missing; the re-order takes each chain from one
       domain's own leaves.
     - ``make signoff`` and CI step chains
   * - K5
     - The re-order changes chain lengths by one flop in six chains, against the stated rule.
     - Low
     - The specification now gives lengths within one flop of the stitcher's.
     - Scan-shift simulation, which reads the rewritten chain lengths
   * - K6
     - 1,319 of the 2,533 passes between leaves go to a later clock, not mostly to an earlier
       one as stated.
     - Low
     - The specification and the run record now say so.
     - Hold cells by class
   * - K7
     - ``shift.sdc`` selects ``*/D`` pins with a filter that also matches 4,470 pins of gates,
       so its bound makes them endpoints.
     - Low
     - The selection keeps only the D pins of registers (81 in the clock unit); gates are
       passed by. The routed shift check read the same worst setup and hold with either
       selection.
     - Sign-off sdc, constrained and exceptions checks; the exception tables
   * - K8
     - The tree stage reads the flow's constraints over the loaded ones, so its repairs see two
       stacked sets of port budgets.
     - Low
     - None yet. The routed repairs and their final check read each mode's constraints alone.
     - The check of every mode after the repairs
   * - K9
     - ``clk_cfg_out`` reads 446.0 ps against 450 ps (445.2 ps on release 1.1), so a slightly
       different placement can pass the limit.
     - Low
     - The port's buffer hangs on the ``clk_cfg`` tree's net one level above its leaf, after
       the tree is built, so the port leads the domain's registers by up to 10 ps. The domain's
       latest sink then reads 427.2 ps at the tree estimate and 406.6 ps routed (a register; the
       port 396.4 ps), against 443.1 and 424.8 ps on release 1.2 (run record *Area, hold cells
       and clock margins after release 1.2*).
     - Clock measurement of clk_cfg in func and shift

Fourth clock structure
----------------------

The plan for a fourth core clock structure was read by two reviewers with no part in it, each
given the requirements and the plan alone. Both found S1 to S3, and S4 and S5 came from one read
each. The flow keeps clock gates cloned at the leaves on the west edge root (run record *Core
clock, fourth structure*).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With held spines alone and the builder's own trunk below a root in the band, the plan's
       own stage figures put shift at 392 to 435 ps once routed.
     - High
     - Held branches to taps and a root in the band were built and stopped at the tree
       estimate: the H-trees read 471.1 and 488.4 ps in func, the root in the band 434.2 ps in
       func and 471.7 ps in shift. The kept structure reads 465.6 ps in shift on the routed
       layout of release 1.2, so shift stays open.
     - Clock measurement per mode on the tree and routed databases, with the latest sink's
       breakdown; ``signoff/pending``
   * - S2
     - Below a root in the band the builder's first split cuts the band, so a lane-to-group
       write path shares only the root and carries 212 to 245 ps of unshared clock path.
     - High
     - The root stays at the west edge, where the crossbar's paths share the builder's trunk as
       before. The root in the band was not kept, so its common point was not checked.
     - Sign-off setup and hold in every mode
   * - S3
     - Clones given to the builder as plain sinks either arrive a clone delay late at every
       gated register, or get buffered below them.
     - High
     - The clones and their nets are held, the nets are left out of the tree and the clones are
       marked as leaves, so that the builder balances the register pins through each clone's
       own delay. No cell follows a clone in the breakdown, and routed skew at register and
       macro pins is 39.4 ps on release 1.2.
     - Latest sink's breakdown and skew in the clock measurement; hold cells by class
   * - S4
     - A wide gate's enable fans out to clones over up to 200 um, which costs more than the
       clones' later clock gives.
     - Medium
     - The cloned enables were timed at the tree estimate before repair: the worst lost 200.3
       ps (the U-plane FIFO's output gate), and the tree's setup repair buffered and sized them
       to meet, so no enable register was copied.
     - Sign-off slack in every mode
   * - S5
     - Gates at the leaves alone leave the builder's trunk in place and gain less than the plan
       claimed, and no figure decides when a structure is routed.
     - Medium
     - The plan gives 20 to 60 ps for the gates at the leaves. Measured: 413.8 to 379.9 ps at
       the tree estimate and 410.0 to 369.0 ps routed in func (release 1.2). The kept structure was routed at
       ``CTS-0901`` 360.3 ps, over the 350 ps line, since only a routed figure could be set
       against release 1.1's.
     - Run record *Core clock, fourth structure*

Fifth clock structure
---------------------

The core tree built from the floorplan (run record *Core clock tree from the floorplan*) was read
by one reviewer with no part in it, given the requirements and a plan of the structure with the
block's facts and the trial figures. The reviewer worked the cases below and stopped at five.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - Routed utilization of 70.1 to 70.3% in the trials is over the 70% band, and release 1.5
       already stood at 69.98% with no room for the tree's 140 to 220 um2.
     - High
     - None to the outline or the lane count, which are frozen. The kept tree read 70.00%,
       0.4 um2 over, and with the shift repair's margin on the outputs the release layout reads
       70.03%, which stands in ``signoff/pending``. A shared padding chain per trunk net was
       tried to save pads and put taps up to 46 ps past their target.
     - ``make utilization`` on the routed layout; ``signoff/pending``
   * - V2
     - In shift the same tree follows the ``clk_scan`` run, 205 um in two stages (about 84 ps),
       so shift reads func plus about 84 ps and cannot reach 380 ps from this root.
     - High
     - None: the pins and the outline are frozen. Shift reads 449.8 ps and stands listed,
       under release 1.4's 457.9 ps.
     - Clock measurement in shift; ``signoff/pending``
   * - V3
     - ``clk_cfg`` reached 453.4 ps in one trial against 450 ps, and lags the core tree by up
       to 83 ps, which asks for hold delay on core-to-configuration paths.
     - Medium
     - The trial that missed had returned to the plain estimate after the padding; with the
       extraction rules kept through the stage the ``clk_cfg`` tree reads 425.4 ps.
     - Clock measurement of ``clk_cfg``; sign-off hold at FF
   * - V4
     - The pads are balanced at SS only, and an RVT BUFx2 falls from 30.3 to 13.9 ps at FF
       while a trunk stage falls from 41.0 to 30.4 ps, so a heavily padded near tap runs early at
       FF (about 54 ps for eight pads against 192 ps of trunk, an estimate).
     - Medium
     - None in the tree. The routed repairs judge hold at FF in every mode on extracted wires,
       and the routed check met hold at both corners.
     - Sign-off hold at FF in every mode; hold cells by class
   * - V5
     - Each tap's own padding chain is unshared clock path, so the 5% derate on up to about
       270 ps on each side costs near taps about 19 ps more setup than a split at the leaves.
     - Medium
     - A shared chain ahead of the taps on one trunk net was tried and not kept (see V1). The
       stage's setup repair and the routed repairs close these paths.
     - Sign-off setup at SS in every mode

Surviving mutants
-----------------

The sign-off run of release 1.5 (commit 8ac70cb) left six mutants that no run of the sign-off
bench catches, four of the 30 drawn over all modules and two of the 20 drawn in control logic,
which is within both bars (26 of 30 and 14 of 20). The sign-off bench is the twelve runs of
release 1.3, because the command takes at most twelve; the seven runs added since run in
``make test`` only. A mutant carries the name that Yosys keeps for its net, which can belong to
another instance on the same wire, so the change column says where the altered gate sits.
Mutants 12, 13, 16, 90 and 95 are those of release 1.4, and 12, 16 and 90 were also applied by
hand to a copy of the RTL in earlier releases and simulated on the twelve runs, and every run
still passed.

.. list-table::
   :header-rows: 1
   :widths: 8 17 30 45

   * - Mutant
     - Module and line
     - Change
     - Reason
   * - 12 (all)
     - ``fhr_ingress_align``, line 277
     - Bit 12 of ``remaining`` is inverted where link 2's walker decides the size of the second
       data word of a cycle, so a section with 9 to 15 bytes left can take a whole second word.
     - Not settled. The second word is taken only when the link has delivered at least 16
       bytes beyond the walker, which the twelve runs rarely give on link 2 at that point of a
       section. The same change on every link's walker, applied by hand to a copy of the RTL,
       fails the runs sections, lifecycle, hazards and line_rate_short, so the fault is caught
       where the traffic reaches it; a run that drives link 2 faster than line rate with short
       sections would be the test.
   * - 13 (all)
     - ``fhr_lane_unpack``, line 13
     - Bit 0 of the width is read as 0 in the unpacker of lane 5 only, so a width of 1 is
       decoded as 16 bits. The net is named after lane 0 because every lane takes its width
       from the dispatcher's one ``issue_width`` register.
     - Equivalent. ``issue_width`` is 0 or the width of the owner link's section, and a link
       can request only after it has taken a header that the ingress passed on, whose width it
       loads. The ingress drops every header whose ``udIqWidth`` is 1 to 5, and a lane writes
       to the grid only what came with a valid job. No lane saw a width of 1 to 5 in any run.
   * - 16 (all)
     - ``fhr_grid_arbiter``, line 54
     - Grant bit 2 is inverted where group 4's arbiter forms its round-robin mask. A grant to
       lane 2 then clears the mask, and a grant to lane 3 or above sets it for lanes 3 to 6.
     - Not settled. The mask decides a pick only when two lanes request the group in one
       cycle, and no group ever had two requests in the twelve runs or in 15 more runs of cases
       generated with other seeds. Word ``k`` of a PRB always goes to group ``k``, ``k + 3`` or
       ``k + 6`` (*Lyndenor-FHR specification*, Grid), so only the same word of two PRBs can
       meet, and whether the lanes' timing ever lets them meet was not proved. Only the grid
       unit test drives contention, and it does not count in this check.
   * - 26 (all)
     - ``fhr_test_mux``, line 12
     - ``functional_mode`` of the configuration handshakes' reset gate bypass is stuck at 1, so
       in test mode the gate is the ``rst_cfg_n`` pin or the ``clk_core`` copy, not the pin
       alone.
     - Not proved, equivalent at the ports under the tester's rules. In functional mode
       ``functional_mode`` is 1 anyway. In test mode the copy loads the bypassed pin within two
       ``clk_core`` cycles (1.5 ns), while the tester changes a reset only on a falling
       ``clk_scan`` edge, 5 ns before the next rising edge at which the ``clk_scan`` registers
       and the chip sample the port, so the mutant holds the handshakes low only between
       those edges.
   * - 90 (control)
     - ``fhr_dispatch``, line 319
     - ``priority_link`` is loaded in every cycle instead of only at an issue, so priority
       passes to the link after the owner (link 1 while there is none) even when nothing was
       issued.
     - Bench misses it. The links are served in another order, which moved tiles to the other
       L1 port or to another time in 6 of the 12 runs (in formats, tag ``7ffa3`` left on port 1
       about 140 ns earlier) and changed the per-link stall cycles in capacity from 970, 955,
       931 and 957 to 984, 948, 931 and 967. The bench matches tiles by tag on either port in
       any order, as the specification allows, and bounds stalls only where it expects none.
       Capacity comes closest.
   * - 95 (control)
     - ``fhr_ingress_align``, line 351
     - In link 1's walker ``remaining`` is reduced at every push that is not a header, not only
       at a data push.
     - Equivalent. Only data pushes consume bytes in the U-plane states; a header push loads
       ``remaining`` anew, a drop push and the waits consume nothing, and the C-plane states,
       which do consume, never read ``remaining``, which the next U-plane header loads again.

Mutant 90 needs a bench check of the order in which links are served, which the specification
leaves free, mutant 16 one only if two lanes can be shown to request one group together,
mutant 12 a run of short sections faster than line rate on link 2, and mutant 26 a capture run
that samples the handshakes between a reset change and the next rising ``clk_scan`` edge, which
the tester's rules never do. None was added in this release, which mends one fault and adds no
other work.
