Lyndenor-FHR specification
==========================

Lyndenor-FHR is one slice of the uplink fronthaul reassembler. It takes O-RAN split-7.2
traffic from four 25GbE links, keeps the C-plane sections in a hashed table, matches the
U-plane fragments to their sections in any order, expands the block floating point PRBs to
16-bit I and Q, and collects them in a grid of 16-PRB tiles. Complete and expired tiles leave
through two 128-bit L1 ports. The block is one flat level (``fhr_top``) on ASAP7 with 44 SRAM
macros and a 1.35 GHz core clock.

What you see at the ports and registers is specified in *Lyndenor-FHR interface*. This
document gives the structure behind it: the units and their pipeline, the tables and their
rules, the clocks and resets, and the floorplan. Integration is covered in *Lyndenor-FHR
integration notes*, and the findings that shaped the design in *Lyndenor-FHR design review*.

Units and pipeline
------------------

Data flows from west to east. Each link's frames are parsed on ``clk_mac`` and cross into the
core through asynchronous FIFOs, one for C-plane section records and two for U-plane headers
and payload, written and read in turn. Everything from the FIFO read sides to the L1 FIFO write sides runs on
``clk_core``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Function
   * - Ingress (x4)
     - ``fhr_ingress``
     - mac, then core
     - Parses Ethernet, eCPRI and O-RAN headers. Writes one record per C-plane section into an
       8-entry FIFO, and U-plane section headers, realigned payload words and drop marks into
       two 8-entry FIFOs in turn, up to two entries a ``clk_mac`` cycle.
   * - Section table
     - ``fhr_sectab``
     - core
     - Merges the four C-plane streams, looks up the eAxC ID, and keeps the sections in two
       hashed ways and a stash. Answers one lookup a cycle for the matcher, and section queries
       in the cycles left free.
   * - Dispatcher
     - ``fhr_dispatch``
     - core
     - Looks up the eAxC ID of each U-plane section, checks its PRB range, cuts the payload
       into PRBs of 3W + 1 bytes, offers each section header to the matcher once its first PRB
       is staged, and turns each kept PRB into three word jobs.
   * - Matcher and tile allocator
     - ``fhr_matcher``
     - core
     - Accepts one header a cycle, looks up its section, finds or allocates the tile of each
       PRB block, claims PRBs, and runs the tile lifecycle.
   * - Decompress lanes (``LANES``)
     - ``fhr_lane``
     - core
     - Expand one resource element a cycle (unpack, shift by the exponent, saturate) and
       assemble a 128-bit grid word from four of them.
   * - Grid
     - ``fhr_grid``
     - core
     - Nine write groups of four 256x128 macros, a round-robin arbiter per group, a write port
       register and a read register for each half of a group, and two read ports for the drain.
   * - Drain
     - ``fhr_drain``
     - core
     - Two ports. Each takes a queued tile, sends its tag and reads its 48 words in order,
       zero-filling missing PRBs without a read, and frees the tile once its tag has left.
   * - L1 output (x2)
     - ``fhr_l1_out``
     - core, then l1
     - A 32-entry two-clock FIFO of three 32x46 register files for data and ``tlast``, and a
       4-entry flop FIFO for the tile tags, read out as AXI4-Stream.
   * - Configuration
     - ``fhr_cfg``
     - cfg, counters on core
     - AXI4-Lite slave, registers and event counters.
   * - Clocks and resets
     - ``fhr_clocks``
     - all
     - Both OCCs, the ``clk_cfg`` divider, the test muxes, the reset synchronizers and the
       crossing reset controllers.

``LANES`` is 4 to 12, and is never set below 7 (see Throughput). The design is built with 7,
the lowest count that carries the line rate with margin, because every further lane adds
registers to a design that is already far over its first plan (see Size).

Latency
~~~~~~~

Latency is counted from the cycle in which the matcher accepts a U-plane section header to the
edge at which all three words of that section's first PRB are written into the grid, with no
other request in the way. The dispatcher offers a header only once its gearbox holds the
section's first whole PRB (or the section has ended), so the payload is never the critical
path. The limit is 12 core cycles (8.9 ns).

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - Header accepted, hash and tile key formed
   * - 1
     - Section-table ways and stash read, tile table and recently freed keys compared
   * - 2
     - Read data registered next to the macros, slots and state of the hit tile read and
       registered
   * - 3
     - Key and symbol-range compare, tile hit or allocation, claims
   * - 4
     - Block command visible to the dispatcher, three word jobs issued to three free lanes
   * - 5 to 8
     - Resource elements 0 to 3 of each word expanded
   * - 9
     - Words assembled
   * - 10
     - Crossbar grants in three groups
   * - 11
     - Group port registers loaded, and the macros write on the edge that ends this cycle

The three words of a PRB always fall into three different groups (see Grid), so they are
granted in the same cycle, and the last write lands on the edge that ends cycle 11, 12 cycles
after the accept. The budget has no spare cycle. The dispatcher's per-link command FIFO is
bypassed when it is empty, because cycle 4 must already issue the jobs.

Throughput
~~~~~~~~~~

At six mantissa bits a PRB takes 19 bytes. Four links at line rate deliver at most
4 x 8 bytes x 390.625 MHz = 12.5 GB/s, which is 9.26 bytes or 0.487 PRB per core cycle if
every byte were payload. The target is 0.49 PRB a cycle.

.. list-table::
   :header-rows: 1

   * - Stage
     - PRBs per core cycle
     - Derivation
   * - Four links, W = 6
     - 0.487
     - 12.5 GB/s / 1.35 GHz / 19 bytes
   * - Lanes
     - LANES / 12
     - 12 resource elements a PRB, one per lane and cycle: 0.50 at 6 lanes, 0.58 at 7,
       0.67 at 8, 0.83 at 10
   * - Dispatcher
     - 1
     - One PRB a cycle over all links
   * - One link's sections, W = 6
     - n / (11 + 7(n - 1))
     - A section of n PRBs takes about 11 core cycles for its first PRB and 7 for each further
       one, because the next section's header is looked up while the last PRB issues. Line rate
       brings a section of 1, 2, 4 or 8 PRBs every 11.2, 19.7, 36.8 or 71.3 core cycles.
   * - Link walker
     - 2 entries a ``clk_mac`` cycle
     - A section of n PRBs at W = 6 needs 1 + ceil(19n / 8) FIFO entries for (6 + 19n) / 8
       beats, so the walker takes two data words a cycle where a section goes on
   * - Grid writes
     - 3
     - Nine groups, one word each a cycle, three words a PRB
   * - Drain
     - 0.67
     - Two read ports, one word each a cycle
   * - L1 ports
     - 0.59
     - Two ports at one word per ``clk_l1`` cycle: 2 x 1.2 / 1.35 / 3

Six lanes would leave 2% over 0.49 at 97% load, so ``LANES`` is never set below 7, which leaves
19%. Above 7 lanes the L1 ports bound what a saturating run can measure, at 0.59 (21% over the
target). At W = 9 a PRB takes 28 bytes, the links carry 0.33 PRB a cycle, and four lanes still
keep up, which is why 4 is the lowest accepted value.

Size
~~~~

At ``LANES`` = 7 the block synthesizes to about 126,000 cells with about 37,600 scan flops, and
places at about 150,000. Registers dominate the design (the tile table, the ingress FIFOs and
the lanes' pipelines). ASAP7's only scan flop has an inverted output, so a register costs a
flop and, wherever its true output is read, an inverter (18,509 inverters in the synthesized
netlist). The first plan of about 84,000 placed cells allowed for neither.

The table gives the synthesized netlist of commit 44ea265's layout, which the whole sign-off run
of the run record *Integrated layout and second whole sign-off* judged. Registers are counted by
their instance names. Every other cell is counted in the unit of the nearest register, clock
gate or macro that it feeds, so the split of those cells between units is approximate. Macros
are not counted as cells.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
   * - Matcher and tile table
     - 35,921
     - 11,271
   * - Ingress (x4)
     - 18,969
     - 8,544
   * - Grid with the write crossbar
     - 17,730
     - 5,539
   * - Decompress lanes (x7)
     - 14,761
     - 4,011
   * - Dispatcher
     - 13,222
     - 2,880
   * - Section table
     - 8,949
     - 1,748
   * - Configuration
     - 7,438
     - 1,802
   * - Drain
     - 4,751
     - 946
   * - L1 output (x2)
     - 2,570
     - 882
   * - Clocks and resets
     - 233
     - 81
   * - Logic between ports only
     - 972
     - 0
   * - Synthesized
     - 125,516
     - 37,704
   * - Timing repair and port buffers at placement
     - 23,287
     -
   * - Placed (commit fd3f3fa's placement)
     - 148,803
     -
   * - Clock tree buffers
     - 2,990
     -
   * - Hold buffers, mostly on the chains' scan inputs
     - 23,804
     -
   * - Routed repair of each mode, net of the cells it removed
     - 573
     -
   * - Routed
     - 176,170
     -

Of the 37,704 registers, 37,623 become scan flops. The rest belong to the clock unit (OCC
controls and reset synchronizers), which is not scanned.

Grid
----

The grid holds 192 tiles of 16 PRBs, each PRB as three 128-bit words (word ``k`` holds
resource elements ``4k`` to ``4k + 3``). Grid word ``Wd`` of slot ``s`` and word ``k`` of tile
``t`` is placed as follows:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Rule
   * - Grid word
     - Wd = 48t + 3s + k (0 to 9,215)
   * - Group
     - Wd mod 9
   * - Macro in the group
     - (Wd div 9) mod 4
   * - Row
     - Wd div 36 (0 to 255)

The 9,216 words fill the 36 macros exactly. Three consecutive words always fall into three
different groups, so the words of one PRB are written together, and the drain's consecutive
reads of one tile never meet in a group. Tile ``t`` starts in group 3t mod 9. A drain read and
a lane write of one macro in one cycle let the write go first, and the read is made in a later
cycle. When both drain ports want one macro, port 0 goes first.

Section table
-------------

An entry is keyed by eAxC index (6 bits), ``sectionId`` (12 bits) and slot tag (4 bits,
``{subframeId[1:0], slotId[1:0]}``). It holds the symbols and PRBs of the section, so that one
section type 1 serves every symbol it covers, and the section's beam ID and the ``udCompHdr``
of its C-plane frame. The slot tag keeps the sections of adjacent slots apart when they reuse a
section ID.

Row index
~~~~~~~~~

Each way is one 256x64 macro. Let h = section_id[2:0] XOR {slot_tag[0], 2'b00} and
r = {eaxc[3:0], h} (7 bits).

.. list-table::
   :header-rows: 1

   * - Way
     - Row
   * - 0
     - {eaxc[4], r}
   * - 1
     - {eaxc[4] XOR eaxc[5], r}

The row gives eaxc[3:0] and h, and each way's top bit gives eaxc[4] once eaxc[5] is known, so
an entry stores only eaxc[5], section_id[11:3] and the slot tag as its key (14 bits).

The symbols and PRBs are stored as the bounds that the hit compares, worked out at the insert,
so that the compare needs no adder. The last symbol is ``startSymbolId + numSymbol - 1``
(``numSymbol`` 0 counts as 1), held at 15. The PRB end is ``startPrbc + numPrbc``, one past the
last PRB, or every PRB when ``numPrbc`` is 0. The dispatcher offers the matcher only sections
whose PRBs lie below ``CARRIER_PRBS``, which is at most 511, so a fragment's first PRB is at
most 510 and its end at most 511. The first PRB and the end are therefore stored held at 511,
in 9 bits each, and every compare gives the same answer as with the full values.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Width
   * - 63
     - Spare, written 0
     - 1
   * - 62:48
     - Beam ID
     - 15
   * - 47:40
     - ``udCompHdr`` of the C-plane frame
     - 8
   * - 39
     - eaxc[5]
     - 1
   * - 38:30
     - section_id[11:3]
     - 9
   * - 29:26
     - Slot tag
     - 4
   * - 25:22
     - First symbol
     - 4
   * - 21:18
     - Last symbol
     - 4
   * - 17:9
     - First PRB, held at 511
     - 9
   * - 8:0
     - PRB end, held at 511
     - 9

The fields take 63 of the 64 bits. The age of an entry is not in the row. Each row has a
2-bit state in flops, free or the slot-change count of its write modulo 3, and the stash has
a valid bit and a 2-bit age per entry in flops. Expiry therefore uses no macro cycle and is
exact at any rate of slot changes. A stamp kept in the macro would have to be cleared by
reading its row before it came round again, and lookups, which have priority, can hold such a
read off for any number of slot changes.

Inserts, moves and stash
~~~~~~~~~~~~~~~~~~~~~~~~

An insert whose key is already live replaces that entry in place. Otherwise it takes a free
row in way 0, else a free row in way 1. When both are taken, residents move along the chain of
rows that the key can reach, each to its row in the other way, at most three moves. A move writes the copy first and then the
new entry over the old row, so a lookup never misses a live entry. When no move frees a row,
the entry goes to the 8-entry stash, which is searched together with both ways, and when the
stash is full the section is dropped and ``SECTION_OVERFLOW`` counts it. A full table never
holds back a link. Lookups have priority on the macros, and inserts use the other cycles.

For one value of eaxc[3:0] and h, the four eAxC indices that differ in eaxc[5:4] share two rows
in each way, and each index can take one row in each way. These four indices and four rows form
a single cycle, so four entries always fit, and at most two moves are needed to place the
fourth.

.. note::

   All 512 rows fill without a loss, and without the stash, when every eAxC index holds at most
   eight live sections whose values of h are all different. Use this pattern when you load the
   table to its capacity. Eight consecutive section IDs in
   one slot meet this, and so do four section IDs (0 to 3 modulo 8) in each of two adjacent
   slots, because slot_tag[0] flips bit 2 of h. The stash takes the sections beyond this
   pattern.

Lookup and expiry
~~~~~~~~~~~~~~~~~

The matcher drives the lookup key in cycle 1, the macros read on the edge that ends cycle 1,
the data is registered at the end of cycle 2, and the hit is formed in cycle 3. A hit needs a
valid entry of equal key whose symbols hold the fragment's symbol and whose PRBs hold all of
the fragment's PRBs. At each change of the registered ``sym_slot`` every valid entry ages by
one, and an entry whose age reaches ``max(SECTION_SLOTS, 1)`` is removed. A lookup in the cycle
of an insert or a removal sees the table from before it.

A row's age is the slot-change count less its stored count, modulo 3. Live entries are at most
2 slot changes old, so the three values never alias. The change itself is registered, and in
the next cycle every row whose age reaches the limit is freed, all in the same cycle, together
with every row that holds the new count, because such a row is 3 changes old. The stash ages
at the change. A lookup compares the stash in cycle 1 and samples the row states
in cycle 2, so the row clear is one cycle behind the stash's, and a lookup whose cycle 1 is the
cycle of the change still sees both. A move copies the state of its source row with the
data, so a copy never outlives its source.

Compression header check
~~~~~~~~~~~~~~~~~~~~~~~~

The ingress passes on a U-plane section only with ``udCompMeth`` 1, so its ``udCompHdr`` byte is
{``udIqWidth``, 4'h1}, and the matcher carries the 4-bit ``udIqWidth`` with the lookup key. In
cycle 3 each way compares the byte with the ``udCompHdr`` of its row beside the key compare, and
the stash compares it in cycle 2. A way or stash entry that matches key, symbol and PRBs but
holds another byte gives no hit. Instead the table registers a mismatch, which reaches the
matcher in cycle 4 beside the block's stage 4. The section is then dropped like an unknown one,
and ``COMP_MISMATCH`` counts in place of ``UNKNOWN_SECTION``. The compare is eight bits of
registers against four, so it settles well before the symbol and PRB compares and joins the
hit's AND beside them.

Section query
~~~~~~~~~~~~~

A write of ``SECTION_QUERY`` asks the table for the entry of one key (eAxC index, ``sectionId``
and slot tag). The query goes through the lookup pipeline in a cycle that neither a lookup nor
the insert sequence uses, so it never delays either. It reads both ways' rows and compares the
stash in its cycle 1 and samples the row states in cycle 2, as a lookup does, and so sees
the table as it stood before an insert or removal in its cycle 1. In cycle 3 the key compare of
each way, without symbols and PRBs, picks the row, and a stash match picks the entry. The
result (found, beam ID and ``udCompHdr``) is registered in the core domain and read through
``SECTION_RESULT``.

The insert sequence leaves the macros free in its planning cycles (the check of the home rows,
the plan and the move holds) and whenever no C-plane section waits, and lookups come at most
once per U-plane section. A query therefore completes a few cycles after it is written under
U-plane traffic at line rate. Under C-plane traffic at line rate, which delivers sections
faster than the table inserts them, inserts of sections whose home rows are both free can use
every cycle that lookups leave, and a query then waits until the C-plane burst has been
inserted. There is no bound for that wait in core cycles, because the interface does not bound
the length of a C-plane burst.

Tiles
-----

A tile is keyed by eAxC index, slot tag, symbol and PRB block (19 bits). The tile table has
192 entries in flops. Only what must be read at once is kept per tile, and the rest of the
lifecycle is run by a scanner that visits one tile a core cycle (a 192-cycle sweep, far shorter
than a symbol). The scanner reads a tile in one cycle, decides in the next and changes the
tile's state at the end of the cycle after that.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - Key
     - 19
     - eAxC index, slot tag, symbol, PRB block
   * - State
     - 3
     - Free, open, closing, settled, queued or left (offered to the drain and draining)
   * - Present
     - 16
     - Slots claimed by a PRB
   * - Stamp
     - 6
     - Symbol-strobe count at allocation
   * - Expired
     - 1
     - Closed by age rather than complete

The tile's tag on L1 is {expired, slot tag, eAxC index, symbol, block}, 20 bits. The slots that
a tile needs (those whose PRB number is below ``CARRIER_PRBS``) are computed at each claim from
the block and the carrier, so they need no register.

Lifecycle
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From
     - To
     - When
   * - Free
     - Open
     - A PRB of a new key finds no tile, its key is not recently queued, and a tile is free. A
       free tile is reserved one cycle ahead, so any free tile may be taken.
   * - Open
     - Closing
     - The claim in cycle 3 makes present cover needed (complete), or the scanner finds the
       strobe count at least ``max(TILE_AGE, 1)`` past the stamp (expired, at most 200 cycles
       after the strobe). A claim that completes the tile in the cycle of its expiry counts as
       complete.
   * - Closing
     - Open
     - A cancel takes back a claim of a tile that closed complete.
   * - Closing
     - Settled
     - At a scanner visit, no block command that claimed PRBs on the tile is still held by the
       dispatcher, and no cancel of the tile waits in the matcher or is in stage 1 or 2.
   * - Settled
     - Queued
     - At the next scanner visit, so at least 192 cycles after the last command was retired,
       whether or not the drain can take a tile. ``TILES_COMPLETE`` or ``TILES_EXPIRED``
       counts, and the key enters the recently queued list.
   * - Queued
     - Left
     - The tile is offered to the drain, one at a time, picked with a rotating priority, and a
       drain port takes it.
   * - Left
     - Free
     - The tile's tag has been popped on the L1 side and 16 more core cycles have passed with
       the L1 crossing running.

Writes in flight are not counted per tile. A block command stays with the dispatcher until its
last claimed PRB has been issued to the lanes (or cancelled), and the matcher keeps a list of
each link's outstanding commands. A PRB issued to the lanes is written within 192 core cycles:
a lane holds at most three jobs, each job takes four cycles, and a lane waits at most
``LANES - 1`` grants for its group, about 60 cycles at 12 lanes. The unit test of the grid
checks this bound under full contention. So once a closed tile has no outstanding command and a
full sweep has passed, every PRB taken before the close has landed. Expiry acts only on open
tiles and stops new claims from the cycle in which it happens.

The recently queued list holds the last 32 keys to be queued, each with the symbol-strobe
count at that time. A PRB whose key matches an entry queued fewer than ``TILE_AGE`` strobes ago
is late. This keeps a fragment that arrives after its tile left from opening a second copy.

Drops
~~~~~

In cycle 3, for each block request:

.. list-table::
   :header-rows: 1

   * - Tile found
     - Outcome
   * - Open, with the request's key
     - Slots not yet present are claimed. Slots already present are dropped as duplicates.
   * - Closing, queued or draining
     - Every PRB of the block is late.
   * - None, key recently queued
     - Every PRB of the block is late.
   * - None, a tile free
     - The reserved free tile is allocated and the block's PRBs are claimed.
   * - None, no tile free
     - Every PRB of the block counts in ``TILE_OVERFLOW``.

The counters are those of *Lyndenor-FHR interface*, section Tile lifecycle. A section that
matches no entry gives block commands that keep nothing, and ``UNKNOWN_SECTION`` counts once.
A section that matches an entry with another ``udCompHdr`` gives the same commands, and
``COMP_MISMATCH`` counts once instead.

Matcher pipeline hazards
~~~~~~~~~~~~~~~~~~~~~~~~

The tile table is compared in cycle 1 and written in cycle 3, so the result of the compare is
two cycles old when it is used. The matcher corrects it in two ways. The pipeline model needs
no other stall or bypass (see Protocol models).

* A request compares its key with the allocations made by the requests ahead of it in the
  cycles in which it was in stages 1 and 2. On a match it takes that tile, so two fragments of
  one new tile accepted one or two cycles apart never allocate two tiles.
* In cycle 3 a hit is taken only if the tile is open and still holds the request's key. The
  state check covers a tile that completed or expired since cycle 1. The key check covers a
  tile that was found draining in cycle 1, was freed, and was allocated to another key by a
  request ahead. A design that allocates a freed tile no earlier than the second cycle after its
  free (for example a free tile reserved one cycle ahead) meets the key condition without
  comparing the key, because no request ahead can then reuse that tile in time.

The hits of cycle 1 are registered as one bit per tile, and the hit tile's slots and state are
read with them in cycle 2 and registered, so cycle 3 decides from registers. The read in cycle 2
takes in what changes the tile at the end of that cycle (the claim, completion, allocation or
reopen of the request two ahead, and an expiry by the scanner) and a reopen by the cancel just
ahead. Cycle 3 takes in the claim of the request just ahead, so cycle 3 sees the table as it
stands. When a cancel reopens a tile that the claim just ahead of it completed, requests in the
next two cycles count that tile's PRBs as late.

A section cut on a link (a drop mark or the mac crossing leaving run) raises ``link_kill`` for
one cycle. The matcher drops that link's block requests in stages 0 to 3 and gives their command
credits back itself, because no command will ever retire them. The command visible to the
dispatcher in the kill cycle belongs to the killed section, so the dispatcher takes it, cancels
its claims with the others and retires it. Cancels clear the slots' present bits.

A tile whose every claim was cancelled stays open with nothing present until it expires, and
then leaves with every word zero and tag bit 19 set. A tile that closed complete and then has a
claim cancelled is opened again by the cancel's write, keeps its stamp and takes the missing
PRBs. It closes when they complete it, or at the scanner's next visit once its age has passed,
and then leaves with tag bit 19 set. A tile closed by age stays closed after a cancel.

L1 output
---------

Each drain port reads the 48 words of a tile in order and writes them into its L1 FIFO with
``tlast`` on beat 47. It issues a read only while the FIFO has room for every word in flight.
The FIFO's read side runs on ``clk_l1``, with the register file read registered and a skid stage
in front of the port.

The tile tag does not fit beside the data (the three register files give 138 bits, and data
and ``tlast`` take 129). It crosses once per tile in a 4-entry flop FIFO with its own Gray
pointers. The drain pushes it before beat 0, the port shows the head tag on ``tuser`` for the
tile's 48 beats, and the tag pops with the AXI4-Stream transfer of beat 47. The core side turns
each pop into a ``tile_done`` pulse, in order per port. The drain frees the tile 16 core cycles
later, and drops every free still waiting when the L1 crossing stops. A port keeps up to four
sent but unfreed tiles, and after the crossing runs again it sends each of them again from beat
0, oldest first, before it takes a new tile.

The pop must come with the transfer, not with the FIFO read of beat 47 into the output stage.
Otherwise an L1 reset that empties the output stage loses beat 47 of a tile that is already
freed, so the tile never completes on L1.

Reset assertion is synchronized, so ``l1_P_tvalid`` falls up to five ``clk_l1`` cycles after
``rst_l1_n``. A beat 47 transferred in those cycles reaches a receiver that is itself in reset.
The 16-cycle wait before a free is longer than the core side takes to see the crossing stop
(at most 12 ns from the pin), so such a tile is sent again. A tile whose beat 47 left up to
12 ns before the reset can therefore reach L1 twice, as *Lyndenor-FHR interface*, section
Resets, allows, and no tile is lost.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Registers
   * - ``clk_core``
     - Port, then OCC_core
     - 1.35 GHz (740.7 ps)
     - Every core unit, FIFO read sides toward the core, L1 FIFO write sides, counters
   * - ``clk_l1``
     - Port, then OCC_l1
     - 1.2 GHz (833.3 ps)
     - L1 FIFO read sides and the L1 ports
   * - ``clk_cfg``
     - ``clk_core`` divided by 2
     - 675 MHz (1481.5 ps)
     - AXI4-Lite slave and registers
   * - ``clk_cfg_out``
     - ``clk_cfg`` at the port
     - 675 MHz
     - None inside, it clocks the chip's AXI4-Lite master
   * - ``clk_mac``
     - Port, then a static test mux
     - 390.625 MHz (2560 ps)
     - Link parsers, link FIFO write sides
   * - ``clk_scan``
     - Port
     - 100 MHz
     - Every register in shift, the mac and cfg domains in capture

``clk_mac`` and ``clk_l1`` are asynchronous to ``clk_core``. ``clk_cfg`` is synchronous to
``clk_core``, and the configuration registers are static under traffic, so that crossing is
timed rather than synchronized. The section query crosses in the same way. A write of
``SECTION_QUERY`` flips a request bit beside the key, the core registers both and finds the
request new, and the answer stays in core registers that a read of ``SECTION_RESULT`` samples.
The core drops its answer in the cycle after it sees a new request, which is before any later
read can sample it.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - Functional
     - 0
     - 0
     - ``clk_core``, ``clk_l1``, ``clk_cfg``, ``clk_cfg_out``, ``clk_mac``
   * - Shift
     - 1
     - 1
     - ``clk_scan`` on every register, both OCCs bypassed
   * - Capture
     - 1
     - 0
     - Two pulses of ``clk_core`` and of ``clk_l1`` through the OCCs per trigger,
       ``clk_scan`` on the mac and cfg domains

Each OCC has two clock gates, one on its fast clock and one on ``clk_scan``, and an OR of the
two gated clocks. The fast gate is enabled in functional mode, and in capture only for the two
cycles that follow a synchronized rising edge of ``occ_trigger``. The scan gate is enabled in
shift only, one fast cycle after the fast gate's enable has fallen, so the two gates are never
open together. The scan gate's latch is transparent while ``clk_scan`` is low, so a change of
``scan_en`` with ``clk_scan`` held low opens or closes it without any ``clk_scan`` edge. This
matters because every ``clk_scan`` edge would also clock the mac and cfg registers.

The tester's sequence is given with its times in *Lyndenor-FHR interface*, section Test
modes. Each step and its effect:

.. list-table::
   :header-rows: 1

   * - Change
     - Tester
     - Inside each OCC
   * - Enter shift (``scan_en`` 0 to 1)
     - Holds ``clk_scan`` low, changes ``scan_en``, and keeps ``clk_scan`` low for the stated
       wait with ``clk_core`` and ``clk_l1`` running
     - The fast enable falls after two synchronizer cycles and the gate closes on the next
       low phase. One fast cycle later the scan gate opens on the low ``clk_scan``.
   * - Leave shift (``scan_en`` 1 to 0)
     - The same
     - The scan gate's enable falls at once and closes while ``clk_scan`` is low. The fast gate
       is enabled again after two synchronizers (four fast cycles), but in capture it passes no
       pulse before a trigger.
   * - Capture
     - Raises ``occ_trigger`` on a rising edge of ``clk_scan`` and waits before the next change
       of ``scan_en``
     - The edge is synchronized in two stages and detected, and the fast gate opens for exactly
       two fast cycles.

The slowest step takes five cycles of ``clk_l1`` (4.2 ns), so the 20 ns wait leaves a margin
of almost five. The ``clk_mac`` and ``clk_cfg`` test muxes are selected by ``test_mode`` alone,
which never changes under a running clock.

Resets
------

The four resets are active low at the ports. Each is synchronized in three stages in every
domain that it clears, for assertion as well as for release, because every functional flop uses
a synchronous reset and an asynchronous assertion would corrupt FIFO pointers next to logic that
still runs. The configuration reset is synchronized on ``clk_core``, changes only on edges at
which ``clk_cfg`` falls, and is held for ten more ``clk_core`` cycles after release. A copy of
it on ``clk_core``, which changes only on edges at which ``clk_cfg`` rises or is held, holds the
five AXI4-Lite handshake outputs low. The slave's registers clear only on a ``clk_cfg`` edge,
and after power-up the divider can stop ``clk_cfg`` before any edge has come, so the copy keeps
a response from the power-up state off the port. With ``test_mode`` at 1 every reset bypasses
its synchronizers.

What each reset does alone:

.. list-table::
   :header-rows: 1

   * - Reset
     - Inside the block
   * - ``rst_mac_n``
     - Resets the parsers, which skip the frame in flight to its end, and takes the mac
       crossing of all four links through the crossing reset protocol. While the crossing is not running, the dispatcher kills every link's
       sections, returns their claims as cancels, and takes nothing. Tiles, sections and
       counters stay.
   * - ``rst_core_n``
     - Resets every core unit, both tables and the counters, and takes the mac crossing and
       both L1 crossings through the protocol. The parsers skip the frame in flight to its end.
       With ``rst_cfg_n`` also asserted the ``clk_cfg`` divider stops, nine ``clk_core`` cycles
       after the pins, so that the configuration reset has reached the AXI4-Lite slave on at
       least two ``clk_cfg`` edges. After power-up its synchronizer has no known state and can
       stop the divider at once.
   * - ``rst_l1_n``
     - Resets the L1 port logic and takes both L1 crossings through the protocol. The drain
       stops, and when the crossing runs again it sends every unfreed tile of the port again
       from beat 0 with its tag, oldest first, before it takes a new tile.
   * - ``rst_cfg_n``
     - Resets the AXI4-Lite slave and the registers to their reset values. The counters and
       the core logic keep running.

Only ``rst_mac_n`` and ``rst_core_n`` together, as at power-up, clear a parser's record of
the frame in flight, because that record has no known value before them. The parsers see the
core reset through a synchronizer of their own on ``clk_mac``.

Crossing reset protocol
~~~~~~~~~~~~~~~~~~~~~~~

Every crossing (the link FIFOs between mac and core, the L1 FIFOs between core and l1) takes the
resets of both its domains. A controller per crossing gives each side a ``run`` and a ``clear``
signal in that side's clock. Each side steps through four phases, Gray coded because the other
side samples them through a two-stage synchronizer:

.. list-table::
   :header-rows: 1

   * - Phase
     - ``run``
     - ``clear``
     - The side moves on when
   * - Run
     - 1
     - 0
     - It sees a reset request (three-stage synchronizer), or the other side in Block
   * - Block
     - 0
     - 0
     - It sees the other side in Block or later
   * - Clear
     - 0
     - 1
     - The request has gone and it sees the other side in Clear or later
   * - Done
     - 0
     - 1
     - It sees the other side in Done or Run

While ``run`` is low a side neither pushes nor pops and holds its handshakes low
(``rxN_tready``, ``l1_P_tvalid``, and valid toward the core). While ``clear`` is high it zeroes
its binary and Gray pointers, its copies of the other side's pointers, and any state kept per
crossing. Both sides have stopped before either clears, and both have cleared before either
runs again, so no pointer is ever compared with a stale copy.

The core side of an L1 crossing turns the tags popped on the L1 side into ``tile_done`` pulses
only until it clears, and it enters Clear without waiting for them. The tag read pointer and
the L1 side's phase reach the core through separate synchronizers, so the pulse of a tag popped
in the L1 side's last Run cycle can be lost, and the drain sends that tile again, as
*Lyndenor-FHR interface*, section Resets, allows. The loss changes nothing, because such a
pulse would come within the 16 cycles for which the drain holds a free, and the drain drops the
frees that it holds when the crossing stops (see L1 output).

Minimum lengths
~~~~~~~~~~~~~~~

A crossing reaches Clear on both sides within eight cycles of its slower clock and four of its
faster one after the request. Each reset's minimum (given in *Lyndenor-FHR interface*, section
Resets) covers every crossing that it touches, with margin for the synchronizers.

.. list-table::
   :header-rows: 1

   * - Reset
     - Longest need
     - Need
     - Minimum
     - Margin
   * - ``rst_mac_n``
     - mac crossing, 8 x 2.56 ns + 4 x 0.741 ns
     - 23.4 ns
     - 48 ns
     - 2.0
   * - ``rst_core_n``
     - mac crossing (L1 crossings 9.6 ns)
     - 23.4 ns
     - 48 ns
     - 2.0
   * - ``rst_l1_n``
     - L1 crossing, 8 x 0.833 ns + 4 x 0.741 ns
     - 9.6 ns
     - 16 ns
     - 1.7
   * - ``rst_cfg_n``
     - Synchronizer and the stretch of five ``clk_cfg`` edges, 13 x 0.741 ns
     - 9.6 ns
     - 32 ns
     - 3.3

Floorplan
---------

Outline
~~~~~~~

The die is a 1.6:1 rectangle with the west and east edges long, and the core sits 2.16 um
inside it. The floorplan script sizes the core from the synthesized netlist for 66%
utilization, counting cells (each flop as its scan twin), tap cells and macros.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - ``fakeram_256x128`` (grid)
     - 16.72 x 84
     - 36
     - 50,561
   * - ``fakeram_256x64`` (section table)
     - 16.72 x 42
     - 2
     - 1,404
   * - ``fakeregfile_32x46`` (L1 FIFOs)
     - 6.08 x 16.8
     - 6
     - 613
   * - Total
     -
     - 44
     - 52,579

At the size given under Size the cells take 23,411 um2 and the taps about 707 um2, so the core
is 268.704 x 432.540 um (116,225 um2), the outline that the RTL freeze fixes (floorplan log of
commit 44ea265's layout).

Grid columns and band
~~~~~~~~~~~~~~~~~~~~~

The grid forms nine group columns of four macros, two below and two above a horizontal band at
mid height. Group g's macros 0 and 1 sit below the band and 2 and 3 above it. The script
derives the band from the core height less four macros (336 um) and a clearance of 4.32 um at
the north and south edges for rows and pin escapes. On the frozen core the band is 86.82 um
high.

The nine columns take 150.5 um of width. Columns 0 and 1, 2 and 3, 4 and 5, and 6 and 7 stand
back to back, 0.54 um apart, the odd column mirrored (MY) so that its pins face east, and no
macro is rotated. The two macros of a stack stand two rows (0.54 um) apart. Abutted, their M4
obstructions break the spacing rules at every shared edge, and no cell row fits in either gap.
A channel follows each pair, so each of the four channels faces the pin edges of two columns,
and column 8 faces the last channel. Of the remaining width, 27% goes to the west strip, 55% to
the four channels and 18% to the east strip. At a core 254 um wide that is a 28 um west strip,
14 um channels and a 19 um east strip.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - West strip
     - Ingress units next to their pins, the section-table macros flush with the core edge (way
       0 below the band, way 1 above it, pins facing east), the matcher at the band's west end,
       ``clk_core`` entry with OCC_core and the divider at mid height, configuration registers
       at the north-west corner
   * - Band
     - Dispatcher, lanes, crossbar and group write ports, so that no write path is longer than
       half a column
   * - East strip
     - Drain, the six register files flush with the core edge (port 0 below mid height, port 1
       above), ``clk_l1`` entry with OCC_l1

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in order along the edge
     - Share of the edge
   * - West
     - ``rx0_``, ``rx1_``, then ``clk_mac``, ``rst_mac_n``, ``clk_core``, ``rst_core_n``, then
       ``rx2_``, ``rx3_`` (south to north)
     - 3 to 24%, 25 to 46%, 47 to 53%, 54 to 75%, 76 to 97%
   * - East
     - ``l1_0_``, then ``clk_l1``, ``rst_l1_n``, then ``l1_1_``
     - 4 to 46%, 48 to 52%, 54 to 96%
   * - North
     - ``clk_cfg_out``, ``rst_cfg_n``, then ``cfg_``, then ``sym_strobe``, ``sym_slot``
       (west to east)
     - 1 to 5%, 6 to 60%, 62 to 70%
   * - South
     - ``clk_scan``, ``test_mode``, ``scan_en``, ``occ_trigger``, then ``scan_in``,
       ``scan_out``
     - 2 to 10%, 12 to 96%

A link has 75 pins in 21% of a 400 um edge, about 1.1 um apart, and an L1 port 151 pins in
42%, also about 1.1 um apart. The 106 configuration pins get 1.3 um each and the 64 scan pins
3.4 um. Every pitch is many routing tracks, so the pin edges are limited by escape routing into
the strips, not by the pin count.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - East-west
     - 0.018
     - 0.54
     - Standard-cell rails
   * - M5
     - North-south
     - 0.12
     - 5.4 (2.7 over the memories, 0.9 over the register files)
     - Straps, over the macros to reach their M4 pins
   * - M6
     - East-west
     - 0.288
     - 5.4
     - Straps
   * - M7
     - North-south
     - 0.544
     - 20, and a second pair over the register files
     - Straps between M6 and M8
   * - M8
     - East-west
     - 1.8
     - 6
     - Mesh
   * - M9
     - North-south
     - 1.8
     - 6
     - Mesh, fed from the bumps

VDD and VSS stripes of a mesh layer are 2.8 um apart, centre to centre, within each 6 um pitch,
and the two rails together cover 60% of M8 and of M9. M7 straps are at most 0.64 um wide, V6
cuts are placed at a pitch of 0.34 by 0.08 um, and V8 cuts at 0.114 um, which the DRC deck and
the stream-out need. Signals route on M2 to M7.

Static IR is judged at the workload's power at the typical corner in functional mode. Each
macro draws its own power from its Liberty view at the workload's activity, and the IR analysis
adds 2.0 mW per grid macro, 1.2 mW per section-table macro and 0.8 mW per register file
(79.2 mW in all) on top. Sign-off's power check in the whole run on commit 44ea265's layout
(run record *Integrated layout and second whole sign-off*) gives:

.. list-table::
   :header-rows: 1

   * - Load
     - Count
     - Each (mW)
     - Total (mW)
   * - Grid macros
     - 36
     - 5.77 (estimate)
     - 207.8 (estimate)
   * - Section-table macros
     - 2
     - 4.96 (estimate)
     - 9.9 (estimate)
   * - L1 register files
     - 6
     - 7.80 (estimate)
     - 46.8 (estimate)
   * - Cells, clock trees included
     - 176,170
     -
     - 59.3
   * - Total
     -
     -
     - 323.9 (estimate)

The memories have typical Liberty views only and draw 82% of the power, so the total and every
drop figure below are estimates. The first plan counted only the added 79.2 mW for the macros
and about 70 mW for the cells, about 150 mW in all. At 323.9 mW each rail carries 463 mA at
0.7 V, 2.8 W/mm2 over the core, and a register file alone draws 11 mA a rail.

The drop limit is 2.5% per rail (17.5 mV). The drop is linear in the current, so the margin of
each rail also gives the power that the layout can take with the same spread of load. The same
whole run's IR check reads:

.. list-table::
   :header-rows: 1

   * - Figure
     - VDD
     - VSS
   * - Limit
     - 17.5 mV (2.5%)
     - 17.5 mV (2.5%)
   * - Worst, at the L1 register files (estimate)
     - 16.8 mV (2.40%)
     - 16.1 mV (2.30%)
   * - Worst west of the east strip, x up to 250 um (estimate)
     - 6.7 mV
     - 7.4 mV
   * - Margin
     - 0.7 mV
     - 1.4 mV
   * - Workload power at the limit (estimate)
     - 338 mW (4% more)
     - 352 mW (9% more)

The register files set the budget of both rails, so a change of their power or of their straps
needs a new IR run. A single feed point per bump at a 50 um pitch was estimated at 2.7% at
1.6 W/mm2, so each bump feeds its rail's straps under its whole pad, and two rows of bumps lie
over the band.

The grid is sized for two loads. Over most of the core the mesh carries the current from the
bumps, and at 30% cover per rail and layer its drop stays under 8 mV. The six register files
stand in one 6 um column at the east edge and draw 66 mA a rail. Each of them is fed from two
M7 straps a rail, three M6 straps a rail and seven M5 strap pairs, so that 21 M5 to M6 vias a
rail share its current. Note that the M5 straps over a register file must end on its M4 pins,
whose ends lie 0.096 um inside the macro, or they get no via.

Bump map
~~~~~~~~

The IR feed points are derived from the routed layout's DEF with these rules. ``make bumps``
applies them and writes ``signoff/fhr.bumps.toml``, and ``make signoff`` runs it before its
sign-off step, so that the IR check always reads the bump map of the layout that it judges.

#. Bump sites lie on a square lattice of 35 um pitch. The rows stand half a pitch (17.5 um)
   either side of the band's centre line, and one column lies 12.5 um inside the core's east
   edge, where the drain and the L1 register files draw most. Every site whose 25 x 25 um pad
   lies on the die is kept.
#. Counting columns i from the east and rows j from the first row above the band's centre line
   (rows below it negative), a site is VDD when i + j is even and VSS when it is odd. Each
   rail's nearest bumps are then 49.5 um apart (diagonal), and the two rows over the band hold
   bumps of both rails.
#. Each site feeds every M9 stripe of its own net whose centre line lies inside its pad, at
   points 5 um apart along the stripe within the pad, at least one point per stripe.

The frozen die holds 8 columns and 12 rows, 96 sites, 48 per rail, with four or five M9
stripes of its rail under each pad and 990 feed points a rail. The outer rows lie 24 um from the core's
north and south edges. In the east column the register files of port 0 lie under a VDD and a
VSS site, and so do those of port 1.

The first IR run used a lattice centred on the core, whose last column lay 29 um inside the
east edge, and read 75 mV (10.8%) at the register files. A lattice with a row on the band's
centre line holds only 11 rows, whose outer rows lay 41 um from the north and south edges, and
with the grid of 20 um mesh pitch it read 49.3 mV (7.05%) at the register files and 17.8 mV
along the south edge (run record *Static IR drop at the register files*). The present grid and
lattice give the drops in the IR table above.

Clock tree
~~~~~~~~~~

The ``clk_core`` root enters at the middle of the west edge and passes OCC_core next to the port.
Clock buffers are SLVT. SRAM clock pins belong to the core tree. ``clk_l1`` enters at the middle
of the east edge with OCC_l1 beside it. The ``clk_cfg`` divider sits beside OCC_core, and its
insertion limit is 450 ps.

After global placement a script moves the OCCs, the divider and the link clock's test mux into
the rows beside their clock ports and holds each OCC's two gates and the OR after them there.
Left free, the tree builder once moved OCC_core's gate to the middle of the core, 91 ps behind
the port. OCC_core's two gates are SLVT, which takes 11 ps off the fixed part ahead of the tree,
and OCC_l1's two gates become SLVT once the trees are built.

The core tree is built by the flow's own script from the floorplan, and the tree builder never
sees it. Its structure is fixed by the outline and the macro columns, so its depth does not
change with the netlist:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Placement
   * - Spine
     - 2 SLVT BUFx16f, one every 125 um
     - along the middle of the band (y 217.5 um), from beside OCC_core's OR
   * - Ribs
     - 2 SLVT BUFx16f each, one every 110 um
     - up and down each channel and strip between the macro columns (x 26.2, 75.5, 125.5, 175.5,
       225.5 and 257.5 um), 12 ribs
   * - Taps
     - SLVT BUFx8, BUFx12 or BUFx16f by load, 127 in all
     - at the centre of up to 24 leaf cells within 50 um of one rib's region, on the rib net that
       spans their distance from the spine
   * - Padding
     - chains of BUFx2 ahead of the early taps
     - beside each tap
   * - Leaf cells
     - the clock gate clones (SLVT ICGx5), a leaf buffer for each cluster of up to 32 free
       register pins within 40 um (SLVT BUFx4f, BUFx8 or BUFx12 by count), and a BUFx12 for each
       macro
     - at their cluster's centre, within one rib's region

Each core clock gate is cloned once for each cluster of up to 32 of its registers within 40 um,
and each clone stands at its cluster's centre with the gate's enable and test enable. A gate
with two or three buffer levels below it took 99 to 150 ps, and a clone takes about 45 ps. No
cluster or tap spans a macro column, since each belongs to the region of its nearest rib, so no
branch reaches over a column or doubles back. Every register and macro pin is three cells below
the trunk. A macro's pin, alone on its leaf buffer, arrives somewhat ahead of the registers,
which spares hold cells on the memories' inputs.

The taps are then padded in four rounds, so that the latest pin below each tap arrives with the
latest tap's. A tap's arrival is taken at the start of its padding chain, so the target stays
where the trunk puts it. The rounds are timed on placement estimates that use the platform's
extraction rules: they read the taps 4.6 ps late on average (-3 to +12 ps) against the extracted
routed layout, where the plain estimate read them 30 ps late (6 to 53 ps) and left 83 ps of skew
once routed. The rules stay in force for the rest of the tree stage.

The tree builder builds the L1, link and ``clk_cfg`` trees with the specification's skew bound
of 60 ps. It counts its own reserve for routing inside the bound, and at 45 ps it built a tree
36 ps later. The ``clk_cfg`` tree is built again with clusters of up to 64 sinks within 100 um,
since the stock clusters put the ``clk_cfg_out`` pin six levels behind the test mux and over
450 ps. After the trees the ``clk_cfg`` divider moves onto the ``clk_core`` port, and the
divider's synchronizer, the configuration reset and its copy for the AXI4-Lite port move onto a
small tree of their own below one buffer beside it, since the reset stretcher and the copy sample
the divider. Left on the core tree, 300 ps after the divider, the stretcher needed about 180 ps
of hold cells at its input, and the copy loaded the divider's output with hold cells. The small
tree keeps the stretcher's clock edge sharp, since it stands 190 um from the buffer. The nets
from the divider to its test mux drive only the next cell of that path, and their other loads
sit behind a buffer of their own, because the gate's enable on the weak inverter before the mux
once made ``clk_cfg`` 92 ps later. The ``clk_cfg_out`` port's buffer hangs on the ``clk_cfg``
tree's net one level above its leaf, since as a leaf in the north-west corner it was the domain's
latest sink.

``clk_scan`` is buffered from its pin at the west end of the south edge by held SLVT buffers,
because the flow's constraints hold it low and never build it as a clock. Each OCC's scan gate
has a run of its own from the pin, one buffer every 120 um at most: north along the west edge to
OCC_core (204 um, 2 buffers), and east along the south edge and north up the east strip to OCC_l1
(479 um, 4 buffers). A BUFx16f stage at SS costs 0.41 ps/um over 100 um of wire against
0.49 ps/um over 60 um. The test muxes of ``clk_mac`` and ``clk_cfg`` stay on a run that
placement builds with one buffer every 70 um, from which timing-driven placement's own buffers
are removed first.

On the routed layout the core tree reads 370.7 ps in func and capture, with 50.4 ps of
skew, and 449.8 ps in shift, where ``clk_scan``'s run to OCC_core comes ahead of the same
tree. L1 reads 166.4 ps in func and 338.1 ps in shift, and ``clk_cfg`` 425.4 ps in func
and 385.1 ps in shift.

The scan chains are re-ordered after the tree and before its hold repair, so that consecutive
flops share a clock leaf and a chain passes to another leaf only where it must, visiting the
leaves depth first through the tree with the latest branch first. A link within one leaf meets
hold with the fast corner's 10 ps uncertainty more often than a link across leaves, which
carries the 5% derate of the branches that the two flops do not share. Each chain keeps its
domain and its scan port pair, its length stays within one flop of the stitcher's, and it ends
on no synchronizer stage. Setup is
first repaired at the end of detailed placement with ideal clocks, so that the tree starts from a
design within about 5% of the period. Timing is repaired again after the tree, with the port
budgets taken from the tree's own arrivals, setup at the slow corner and hold at the fast one.
There and at global route the hold repair pads only the ends that miss the 10 ps margin; ends
that meet it get no cell, since the routed repairs judge them again on extracted wires (the
padding of met ends took 6,555 hold cells at global route, run record *Hold cells and the scan
chains*). Global route times its repairs on wires estimated from the extraction rules, because
its plain estimate put the upper clock trunks about 18 ps late at the memories and padded their
inputs (1,646 cells on release 1.2). Once routed, each mode is repaired on the extracted wires with its own constraints, functional
first, then capture and shift, which the flow's own constraints never time, capture again,
because shift's hold cells can slow the reset ports' paths that only capture bounds, and
functional mode last. Every mode is checked at the end. The routed repairs aim setup 5 ps past
zero in func and capture and pad hold 10 ps past the 10 ps uncertainty. Both margins come from
the endpoint correlation of release 1.2's routed layout with sign-off: among the ends within 50 ps
of failing, the flow read setup at most 3.6 ps and hold at most 7.5 ps better than sign-off, and
each margin adds a third as a guard. The tree stage and global route keep setup 0 and hold 10 ps,
since their estimates err by about 40 ps either way and the routed repairs carry the guard. Slew and load are judged there with each mode's case analysis
lifted, because a net that case analysis holds constant gets no slew in the timer, while
sign-off reads it (the inverted ``test_mode`` that feeds the clock bypasses was found so).

Routing layers
~~~~~~~~~~~~~~

Signals route on M2 to M7. Global routing keeps a quarter of the M2 to M4 tracks for the
detailed router's pin access, and a tenth of M5 to M7. Over the memories only M5 to M7 are free,
and M6 carries every east-west wire there, so a quarter on M6 left the first layout with 1,449
tracks of global-route overflow, 1,286 of them on M6 over the grid columns, while the detailed
router finished the same nets with no violation outside the memory edges.

Scan chains
~~~~~~~~~~~

The 32 chains are stitched by location after global placement, each inside one clock domain, so
that no chain needs a lockup latch. A domain gets chains in proportion to its scan flops, at
least one. Within a domain the flops are cut into stripes of equal count across the core's
width, one chain a stripe, and each chain runs north through the west half of its stripe and
back south through the east half. The chains are then given to the scan port pairs from west to
east, and ``scan_in[i]`` and ``scan_out[i]`` stand side by side on the south edge. The clock
unit's flops (OCC controls and reset synchronizers) are not scanned. No chain ends on a
synchronizer stage, whose output must reach only the next stage and the next scan input.

The scan-flop swap qualifies ``scan_en`` with ``test_mode`` in one AND gate (``scan_en_gate``),
which placement sets in the first row between the two pins. Its output drives the SE pin of
every scan flop and the test enable of every inferred clock gate outside the clock unit, so
``scan_en`` has no effect while ``test_mode`` is 0. The layout's constraints hold the gate's
``test_mode`` input at 1, so that its output follows the free ``scan_en`` and repair buffers it.
The mode constraints hold it at 0 in func and capture and at 1 in shift.

The layout's constraints leave ``scan_en`` free, so that hold is repaired on the shift paths
(each scan input, timed at the functional clock of its domain). Setup on a scan input is not
repaired, because the chains shift at 10 ns. The stitcher writes the chain, domain and length of
each chain to ``scan_chains.csv`` among the flow's reports.

Protocol models
---------------

The tile lifecycle and the matcher pipeline are model-checked in Murphi, and ``make model``
builds and runs both models (outside CI). Each model is written at the smallest size at which requests collide, with
idle fields undefined. A message or event that arrives in a state that does not expect it is an
error.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - Checks
   * - Tile lifecycle
     - 2 tiles of 2 slots, 2 keys, 2 write lanes, 1 drain port keeping 2 unfreed tiles, an L1
       FIFO of 2 beats, a 2-entry tag FIFO and an output stage
     - A slot is written only while its tile is open or closing and the slot is claimed. A tile
       is queued only with no claim in flight, and the drain never reads a slot before its
       write landed. Beats leave in order under their own tag, no tile is delivered twice or
       freed before its tag popped, write counts match the claims, one live tile per key, and
       from every state all tiles can be freed. A tile queued as complete has every slot
       present.
   * - Matcher pipeline
     - 2 links, 2 keys, 2 tiles of 2 slots, 1 command credit per link, stages 0 to 3, the
       command register and the dispatcher's command FIFOs
     - No two live tiles share a key, no claim on a tile that is not open or holds another
       key, every accepted header gives its block commands exactly once and in order (none from
       a killed section), credits match the blocks in flight, write counts match the claims,
       and from every state every header can be finished and every tile freed.

.. list-table:: Results with 4 threads
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - Tile lifecycle
     - 30,431
     - 268,239
     - under 1 s
     - No error
   * - Matcher pipeline
     - 5,677,566
     - 35,823,342
     - about 140 s
     - No error

What the models leave out:

* Both: PRB data, the lanes' timing and the section lookup. Symbol strobes and tile ages are
  replaced by an expiry that may happen in any state, and the 32-entry recently freed list by a
  bit per key that may be forgotten at any time, which also covers an entry pushed out by newer
  ones.
* Tile lifecycle: a tile has 2 slots of one beat each instead of 16 slots of three words, and
  fragments are handled atomically. The pipeline is in the other model. The model's core side
  waits for every popped tag before it clears, but the design does not wait for popped tags, so
  in the design that tile may reach L1 once more.
* Matcher pipeline: one credit per link instead of four keeps the run to a few minutes. A link
  then never has two headers in the pipeline, so the collisions are made between the two links,
  which the bypass treats the same way. A header touches one PRB of one block, or the last PRB
  of one block and the first of the next. The dispatcher retires a command in one step with its
  writes acknowledged at once, the cancels of a kill are applied in the kill cycle rather than
  one a cycle, and the drain takes and frees a queued tile in one step.

Each rule that the models needed has a constant that turns it off. The runner checks that each
such configuration still fails with its counterexample, so you can read the trace of any of
them in the build folder after ``make model``. Each counterexample is also a testbench test.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Counterexample
     - Testbench test and expected outcome
   * - Lifecycle, core side clears before it has seen every popped tag
     - A tile's last beat leaves, the L1 reset clears the unseen pop, and the drain sends the
       tile again (tile delivered twice)
     - Assert ``rst_l1_n`` for 16 ns at each of the first eight ``clk_l1`` cycles after the
       transfer of beat 47 of a tile. That tile may appear once more, whole, from beat 0 with
       its tag. Tiles whose beat 47 had not been transferred appear again from beat 0 with
       their tags.
   * - Lifecycle, a cancel leaves a tile that closed complete closed
     - A tile closes complete on its claims, a cut takes one back, and the tile is queued
       complete with a slot empty
     - The bench run ``cancel_reopen``: a section cut after ten whole PRBs, whose other six
       PRBs come 1,500 core cycles later. The tile leaves complete with all sixteen PRBs.
   * - Lifecycle, tag pops when beat 47 is read into the output stage
     - Beat 47 waits in the output stage under a low ``l1_P_tready``, the tile is freed, and
       the L1 reset empties the stage (tile lost)
     - Hold ``l1_P_tready`` low while beat 47 of a tile is offered, then assert ``rst_l1_n``.
       The tile appears again whole after the reset, and every tile expected reaches L1.
   * - Matcher, no comparison with allocations ahead
     - Two headers for one new key accepted a cycle apart both miss and allocate two tiles
     - Send two sections of one eAxC, slot, symbol and PRB block (PRBs 0 to 3 and 4 to 7), on
       two links and then back to back on one link, accepted one and two cycles apart. One
       tile leaves with all eight PRBs, and no PRB counts as duplicate, late or overflow.
   * - Matcher, cycle 1 state used in cycle 3
     - A tile found open in cycle 1 expires before cycle 3 and is claimed anyway
     - With ``TILE_AGE`` 1, let a symbol strobe expire an open tile one or two cycles after a
       further section of that tile is accepted. Its PRBs count in ``LATE_PRB`` and are not
       written, and the tile leaves expired with only the earlier PRBs.
   * - Matcher, state read again but not the key
     - A tile found in cycle 1 is freed and allocated to another key by the request ahead, and
       the request claims into it
     - With all other tiles in use, send a late fragment of a draining tile so that the tile is
       freed in its cycle 1 or 2 while the header ahead opens a new key. The late PRBs count in
       ``LATE_PRB``, and the new tile leaves with only its own PRBs.
   * - Matcher, killed requests keep their credit
     - A request killed in stage 1 leaves the link one credit short, and after four such kills
       the link stalls
     - Cut sections on one link so that the cut lands 1 to 5 cycles after the header accept,
       at least five times (short frames, or ``rst_mac_n`` at 48 ns), then send line-rate
       traffic. No link stalls, and every later section's tiles reach L1.
   * - Matcher, the command register of a killed link reaches the dispatcher
     - The command visible in the kill cycle is queued after the cancels, so the next section's
       PRBs would use it
     - The same test with the cut in the fourth cycle after the accept. No PRB of the killed
       section is written beyond those whole before the cut, and the next section's PRBs land
       in their own tile.

RTL freeze
----------

The RTL is frozen at commit bcf8e2e. The freeze fixes the outline that the floorplan script
derived from that commit's netlist at 66% utilization and 1.6:1 (height over width):

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
   * - Die
     - 273.024
     - 436.860
   * - Core, 2.16 um inside the die
     - 268.704
     - 432.540

The flow keeps this core (``FROZEN_CORE_UM``) and prints what the netlist alone would size.
After the freeze an RTL change needs a reason from a report, a review or a failing test, named
in its commit.

Open figures
------------

``LANES`` (7), the cell count, the band height, the utilization reached, skew and insertion per
domain, the static IR drop and the measured throughput are recorded with the runs that made
them. Figures that rest on the macros' typical Liberty views carry a 10% derate in timing and
are estimates.
