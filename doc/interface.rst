Lyndenor-FHR interface
======================

Lyndenor-FHR receives O-RAN split-7.2 uplink traffic on four AXI4-Stream links, matches
U-plane fragments to the C-plane sections that announced them, expands the block floating
point PRBs to 16-bit I and Q, and sends each 16-PRB tile of one eAxC stream and symbol out of
one of two 128-bit L1 ports. This document gives what you see at the ports and registers. It
is enough to build a bit-exact model of the block, apart from the points where it says that
the order is free.

Ports
-----

Every port is a scalar or a packed vector of the top module ``fhr_top``. ``N`` is the link
number (0 to 3) and ``P`` the L1 port number (0 or 1).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 1.35 GHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``clk_mac``
     - in
     - 1
     -
     - Link clock, 390.625 MHz
   * - ``rst_mac_n``
     - in
     - 1
     - async
     - Link reset, active low, common to the four links
   * - ``rxN_tdata``
     - in
     - 64
     - clk_mac
     - Frame bytes, byte 0 of a beat in bits 7:0
   * - ``rxN_tkeep``
     - in
     - 8
     - clk_mac
     - Byte enables, contiguous from bit 0
   * - ``rxN_tlast``
     - in
     - 1
     - clk_mac
     - Last beat of a frame
   * - ``rxN_tvalid``
     - in
     - 1
     - clk_mac
     - Beat valid
   * - ``rxN_tready``
     - out
     - 1
     - clk_mac
     - Beat accepted when high with ``rxN_tvalid``
   * - ``clk_l1``
     - in
     - 1
     -
     - L1 clock, 1.2 GHz
   * - ``rst_l1_n``
     - in
     - 1
     - async
     - L1 reset, active low
   * - ``l1_P_tdata``
     - out
     - 128
     - clk_l1
     - One grid word, four resource elements
   * - ``l1_P_tuser``
     - out
     - 20
     - clk_l1
     - Tile tag, constant over the 48 beats of a tile
   * - ``l1_P_tlast``
     - out
     - 1
     - clk_l1
     - Beat 47 of a tile
   * - ``l1_P_tvalid``
     - out
     - 1
     - clk_l1
     - Beat valid
   * - ``l1_P_tready``
     - in
     - 1
     - clk_l1
     - Beat accepted when high with ``l1_P_tvalid``
   * - ``clk_cfg_out``
     - out
     - 1
     -
     - Configuration clock, ``clk_core`` divided by 2 (``clk_scan`` in test modes)
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - Configuration reset, active low
   * - ``cfg_awaddr``, ``cfg_araddr``
     - in
     - 12
     - clk_cfg_out
     - AXI4-Lite byte addresses
   * - ``cfg_awvalid``, ``cfg_awready``, ``cfg_wvalid``, ``cfg_wready``, ``cfg_bvalid``,
       ``cfg_bready``, ``cfg_arvalid``, ``cfg_arready``, ``cfg_rvalid``, ``cfg_rready``
     - 
     - 1
     - clk_cfg_out
     - AXI4-Lite handshakes (``*ready`` out on AW, W and AR, ``*valid`` out on B and R)
   * - ``cfg_wdata``, ``cfg_rdata``
     - in, out
     - 32
     - clk_cfg_out
     - Write and read data
   * - ``cfg_wstrb``
     - in
     - 4
     - clk_cfg_out
     - Byte strobes
   * - ``cfg_bresp``, ``cfg_rresp``
     - out
     - 2
     - clk_cfg_out
     - ``OKAY`` (0) or ``SLVERR`` (2)
   * - ``sym_strobe``
     - in
     - 1
     - clk_core
     - One-cycle pulse at the start of every air-interface symbol, at least 200 core cycles
       after the previous pulse
   * - ``sym_slot``
     - in
     - 8
     - clk_core
     - Air-interface slot count, modulo 256; it changes only in a cycle of ``sym_strobe``
   * - ``clk_scan``
     - in
     - 1
     -
     - Scan clock, 100 MHz, test modes only
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in functional mode, 1 in scan shift and capture
   * - ``scan_en``
     - in
     - 1
     - clk_scan
     - 1 in scan shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 32
     - clk_scan
     - Scan chain ends
   * - ``occ_trigger``
     - in
     - 1
     - clk_scan
     - A rising edge asks both clock controllers for one capture burst

The AXI4-Lite interface has no ``cfg_awprot`` or ``cfg_arprot``. Its data width is 32 bits
and its address width 12.

Link frames
-----------

A frame is one AXI4-Stream packet, from the first valid beat to the beat with ``rxN_tlast``.
It is in flight from the transfer of its first beat to the transfer of its last.
Every beat but the last has all eight bytes valid. The MAC has removed the preamble and the
frame check sequence. At line rate the link gives one beat every ``clk_mac`` cycle within a
frame and leaves at least three idle cycles between frames (the 24 bytes of frame check
sequence, preamble and gap that 25GbE spends between frames). The block takes U-plane frames
at line rate on all four links, with sections of any size and mantissas of 6 bits or more,
without holding a link back.

The block accepts these frames:

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Accepted values
   * - 0 to 11
     - Destination and source addresses
     - any
   * - 12 to 15
     - Optional 802.1Q tag, present when bytes 12 and 13 are 0x81 0x00
     - any tag control
   * - next 2
     - EtherType
     - 0xAE 0xFE (eCPRI)
   * - next 4
     - eCPRI common header: revision (byte 0 bits 7:4), C bit (byte 0 bit 0), message type
       (byte 1), payload size (bytes 2 and 3)
     - revision 1, C 0, message type 0 (IQ data, U-plane) or 2 (real-time control, C-plane);
       the payload size is not checked
   * - next 2
     - ``ecpriRtcid`` or ``ecpriPcid``, the eAxC ID, most significant byte first
     - any
   * - next 2
     - ``ecpriSeqid``
     - not checked

Multi-byte fields are big-endian, and bit 7 of a byte is its most significant bit. Fields
that straddle bytes follow the O-RAN control, user and synchronization plane
specification, section 5.4 (user plane) and section 5.4.4 (control plane section type 1).

U-plane frames
~~~~~~~~~~~~~~

After the eCPRI header comes the 4-byte application header: data direction, payload version
and filter index in byte 0, ``frameId`` in byte 1, and ``subframeId`` (4 bits), ``slotId``
(6 bits) and ``symbolId`` (6 bits) in bytes 2 and 3. Only ``symbolId`` is checked, and it
must be 0 to 13. Sections follow until the end of the frame, each with this 6-byte header and
its PRBs:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Rule
   * - 12
     - ``sectionId``
     - any
   * - 1
     - ``rb``
     - must be 0
   * - 1
     - ``symInc``
     - not used
   * - 10
     - ``startPrbu``
     - any
   * - 8
     - ``numPrbu``
     - 1 to 255; 0 is not supported
   * - 4
     - ``udIqWidth``
     - mantissa width W, 1 to 15, or 0 for 16; W must be 6 to 16
   * - 4
     - ``udCompMeth``
     - must be 1 (block floating point)
   * - 8
     - reserved
     - not checked

Each PRB then has ``3W + 1`` bytes: the ``udCompParam`` byte, whose bits 3:0 are the
exponent, and 24 values of W bits, packed from the most significant bit of the first byte
on, in the order I0, Q0, I1, Q1 up to Q11. The next section header starts right after the
last byte of the previous section's last PRB.

C-plane frames
~~~~~~~~~~~~~~

After the eCPRI header comes an 8-byte header: byte 0 (not checked), ``frameId``, then
``subframeId`` (4 bits), ``slotId`` (6 bits) and ``startSymbolId`` (6 bits, must be 0 to
13), then ``numberOfSections`` (1 byte), ``sectionType`` (must be 1), ``udCompHdr`` and a
reserved byte. Then ``numberOfSections`` sections of 8 bytes follow: ``sectionId`` (12
bits), ``rb`` (must be 0), ``symInc``, ``startPrbc`` (10 bits), ``numPrbc`` (8 bits),
``reMask`` (12 bits, not used), ``numSymbol`` (4 bits), ``ef`` (must be 0) and ``beamId``
(15 bits). Bytes after the last section are ignored.

Dropped frames
~~~~~~~~~~~~~~

A frame is dropped from the first byte that breaks a rule above to its end, and
``MALFORMED`` counts one. The sections of the frame before that byte stand. A frame whose
eAxC ID is in no valid entry of ``EAXC_MAP`` is dropped whole, and ``UNKNOWN_EAXC`` counts
one for each of its sections.

A frame that ends inside a header, or before ``numberOfSections`` sections, counts one in
``MALFORMED``, and its whole sections stand. A U-plane section whose PRBs are cut short by
the frame's end keeps the PRBs that arrived whole, and ``MALFORMED`` counts one. A U-plane
section cut before its first whole PRB writes nothing and does not count in
``UPLANE_SECTIONS``.

Bytes after the last U-plane section, such as the padding of a short Ethernet frame, are read
as a section header. A frame padded with zeros therefore counts one in ``MALFORMED`` and keeps
its sections. One section of one PRB at W = 6, for example, makes a frame of 51 bytes, which
a MAC pads to the minimum length.

Sections and tiles
------------------

Each C-plane section becomes an entry of the section table, keyed by eAxC index (the
``EAXC_MAP`` entry that holds the frame's eAxC ID), ``sectionId`` and slot tag, and holding the
section's ``beamId`` and the frame's ``udCompHdr``. The slot tag
is ``{subframeId[1:0], slotId[1:0]}``. It tells apart any two slots less than four slots
apart, so that the sections and tiles of one slot never take PRBs of the next. An entry with
the key of a live entry replaces it. An entry covers the symbols ``startSymbolId`` to
``startSymbolId + numSymbol - 1`` (``numSymbol`` 0 counts as 1) and the PRBs ``startPrbc``
to ``startPrbc + numPrbc - 1`` (``numPrbc`` 0 means every PRB from ``startPrbc`` up).

A U-plane section matches an entry when the eAxC index, ``sectionId`` and slot tag are
equal, its ``symbolId`` lies in the entry's symbols, and all its PRBs lie in the entry's
PRBs. A section that matches no entry is dropped whole, and ``UNKNOWN_SECTION`` counts one.
A section that matches an entry whose ``udCompHdr`` differs from the section's own
``udCompHdr`` byte (``udIqWidth`` in bits 7:4, ``udCompMeth`` in bits 3:0) is dropped whole, and
``COMP_MISMATCH`` counts one instead. A section whose PRBs reach the carrier's PRB count
(``CARRIER_PRBS``) or beyond is dropped whole, and ``MALFORMED`` counts one. The rules of the
U-plane section header come first, so a section that breaks one of them counts in
``MALFORMED`` and is never compared. Every dropped section that the matcher took still counts
in ``UPLANE_SECTIONS``.

A PRB with number ``n`` belongs to the tile keyed by eAxC index, slot tag, ``symbolId`` and
block ``n div 16``, in slot ``n mod 16``. A tile is allocated by its first PRB. It needs
every slot whose PRB number is below the carrier's PRB count, so the last tile of a carrier
of 273 PRBs needs one PRB.

Tile lifecycle
~~~~~~~~~~~~~~

A tile is open while it takes PRBs. It closes when every PRB that it needs is present
(complete), or when ``TILE_AGE`` symbol strobes have passed since its allocation (expired). A
strobe in the cycle of the allocation counts. PRBs count as present from the acceptance of
their section's header, so a tile that closed complete and then loses PRBs to a cut frame or a
reset (see Dropped frames and Resets) opens again, with its age still counted from its
allocation, and takes those PRBs when they arrive. If its age has already passed, it closes
expired at most 200 core cycles after the cut. A PRB of such a tile that is accepted within two
core cycles of the cut can count in ``LATE_PRB``. The tile table is swept one tile a core cycle,
so an expired tile closes at most 200 core cycles after the strobe that ends its age. Once
every PRB taken before the close is written, the tile is queued for an L1 port, at most 600
core cycles after the later of its close and the write of the last of those PRBs, and
``TILES_COMPLETE`` or ``TILES_EXPIRED`` counts it then. A tile
leaves whole, as 48 beats, on one port. Which port takes a tile, and the order of tiles, are
free, but the beats of one tile are never interleaved with another's on a port.

These PRBs are dropped and counted, and their data never reaches L1:

.. list-table::
   :header-rows: 1

   * - Case
     - Counter
   * - A PRB whose slot in its open tile is already present
     - ``DUPLICATE_PRB``
   * - A PRB whose tile has closed but has not left yet, or whose key is among the last 32
       tiles to be queued and was queued fewer than ``TILE_AGE`` symbol strobes ago
     - ``LATE_PRB``
   * - A PRB that needs a new tile when all 192 are in use
     - ``TILE_OVERFLOW``

A C-plane section that finds no room in the table is dropped, and ``SECTION_OVERFLOW``
counts one. No link is ever held back for lack of room in the section table or the tile
table. Every entry of the section table is removed at the ``SECTION_SLOTS``-th change of
``sym_slot`` after it was written. The table inserts one C-plane section at a time, in about
four core cycles (two to five, or up to 13 when entries must move to make room), and U-plane
lookups go first. C-plane sections that arrive faster hold their links back.

L1 output
~~~~~~~~~

Beat ``b`` of a tile (0 to 47) carries word ``b mod 3`` of the PRB in slot ``b div 3``. Word
``k`` holds resource elements ``4k`` to ``4k + 3``. Element ``r`` of a word (0 to 3) lies in
bits ``32r + 31`` to ``32r``, Q in the upper and I in the lower 16 bits. Each value is the
sign-extended W-bit mantissa shifted left by the exponent and saturated to the 16-bit range
-32768 to 32767. The words of a slot that is not present are zero.

.. list-table:: ``l1_P_tuser``
   :header-rows: 1

   * - Bits
     - Field
   * - 4:0
     - PRB block
   * - 8:5
     - ``symbolId``
   * - 14:9
     - eAxC index
   * - 18:15
     - slot tag
   * - 19
     - 1 if the tile expired, 0 if it completed

The port holds ``l1_P_tvalid`` and the beat until ``l1_P_tready`` is high.

Registers
---------

Registers are 32 bits wide and word aligned. An access to an address that is not in the
table, or a write to a read-only register, answers ``SLVERR`` and changes nothing; a read
of such an address gives 0. Byte strobes apply to writes. Unlisted bits read 0, and writes to
them are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``VERSION``
     - RO
     - 0x46480100
     - Block identifier and version
   * - 0x004
     - ``LANES``
     - RO
     - lanes built
     - Bits 3:0, the number of decompress lanes
   * - 0x010
     - ``TILE_AGE``
     - RW
     - 14
     - Bits 5:0, tile expiry age in symbol strobes, 1 to 55 (0 acts as 1)
   * - 0x014
     - ``SECTION_SLOTS``
     - RW
     - 2
     - Bits 1:0, section lifetime in slot changes, 1 to 3 (0 acts as 1)
   * - 0x020 + 4c
     - ``CARRIER_PRBS[c]``, c = 0 to 3
     - RW
     - 273
     - Bits 8:0, PRBs of carrier c, 1 to 273
   * - 0x030
     - ``SECTION_QUERY``
     - RW
     - 0
     - Bits 5:0 eAxC index, bits 17:6 ``sectionId``, bits 21:18 slot tag. Each write starts
       one lookup of this key.
   * - 0x034
     - ``SECTION_RESULT``
     - RO
     - 0
     - Bit 31 done, bit 30 found, bits 22:8 beam ID, bits 7:0 ``udCompHdr`` of the entry found
   * - 0x100 + 4i
     - ``EAXC_MAP[i]``, i = 0 to 63
     - RW
     - 0
     - Bit 31 valid, bits 25:24 carrier, bits 15:0 eAxC ID of eAxC index i. If two valid
       entries hold one eAxC ID, the entry with the lower index is used.
   * - 0x200
     - ``CPLANE_SECTIONS``
     - RO
     - 0
     - C-plane sections written into the section table
   * - 0x204
     - ``SECTION_OVERFLOW``
     - RO
     - 0
     - C-plane sections dropped for lack of room
   * - 0x208
     - ``UNKNOWN_EAXC``
     - RO
     - 0
     - Sections of frames whose eAxC ID is not mapped
   * - 0x20C
     - ``MALFORMED``
     - RO
     - 0
     - Frames and U-plane sections dropped by the rules above
   * - 0x210
     - ``UNKNOWN_SECTION``
     - RO
     - 0
     - U-plane sections that matched no section
   * - 0x214
     - ``DUPLICATE_PRB``
     - RO
     - 0
     - PRBs dropped as duplicates
   * - 0x218
     - ``LATE_PRB``
     - RO
     - 0
     - PRBs dropped as late
   * - 0x21C
     - ``TILE_OVERFLOW``
     - RO
     - 0
     - PRBs dropped for lack of a free tile
   * - 0x220
     - ``TILES_COMPLETE``
     - RO
     - 0
     - Tiles queued complete
   * - 0x224
     - ``TILES_EXPIRED``
     - RO
     - 0
     - Tiles queued expired
   * - 0x228
     - ``PRBS_WRITTEN``
     - RO
     - 0
     - PRBs written into the grid
   * - 0x22C
     - ``UPLANE_SECTIONS``
     - RO
     - 0
     - U-plane sections taken by the matcher, matched or not
   * - 0x230
     - ``COMP_MISMATCH``
     - RO
     - 0
     - U-plane sections whose ``udCompHdr`` differs from that of the section they matched
   * - 0x300
     - ``STATUS``
     - RO
     - 0
     - Bits 7:0, tiles in use

A write of ``SECTION_QUERY`` clears ``SECTION_RESULT`` to 0 and starts a lookup of the key in
the section table. The symbol and PRBs are not compared. Once the lookup has finished, done
is 1, found is 1 if a live entry holds the key, and then the beam ID and ``udCompHdr`` are that
entry's (otherwise they read 0). The lookup takes a cycle that the table does not need for
U-plane lookups and C-plane inserts, so U-plane and C-plane traffic are never held back by it.
The lookup starts in the first core cycle after the write in which the table has neither a
U-plane lookup nor an insert step, and done is set three core cycles later. With no C-plane
section waiting that is within a few core cycles. While C-plane sections arrive faster than the
table inserts them, which only C-plane traffic near line rate does, the lookup waits until
they have been inserted, so poll done until it is 1. ``rst_cfg_n`` clears ``SECTION_RESULT``, and
a lookup in flight at that time gives no result.

Counters wrap at 2\ :sup:`32`. They count in the core clock, are cleared by ``rst_core_n``
and are not cleared by ``rst_cfg_n``. ``EAXC_MAP``, ``CARRIER_PRBS`` and ``SECTION_SLOTS``
may be changed only while no frame is in flight on any link. A change under traffic, or while
sections of frames that have ended still wait in the block, can apply to part of a frame. An
open tile takes a new ``CARRIER_PRBS`` with its next PRB.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A C-plane insert and a U-plane lookup of the same key in one cycle
     - The lookup sees the table as it stood before the insert. The lookup's section
       counts in ``UNKNOWN_SECTION`` if no older entry matches. A C-plane section is in the
       table at most one ``clk_mac`` cycle and 23 core cycles (19.6 ns) after the transfer of
       the last beat of its frame, while no other C-plane section waits. Each U-plane lookup
       in that time can add two core cycles.
   * - Two PRBs of one tile in flight
     - Both are written. The order of their writes is free. A PRB whose slot is already
       present or in flight is a duplicate. Sections of one link are matched in the order in
       which they arrive, so of two PRBs of one slot from one link the earlier is written.
   * - A drain read and a lane write on one macro in one cycle
     - The write goes first. The read is made in a later cycle. Data on L1 is the same.
   * - Expiry against a write in flight
     - The tile takes no PRB from the cycle in which it expires. PRBs taken before are
       written before the tile is queued, and reach L1.
   * - An AXI4-Lite write and read of one register in one cycle
     - The read returns the value from before the write.
   * - A counter read while it counts
     - The read returns the count up to the cycle before the read's sample, or
       including it. Either is correct, and the next read includes it.
   * - Tile complete and expired in one cycle
     - The tile counts as complete, with ``tuser`` bit 19 at 0.
   * - A section-table entry removed at a ``sym_slot`` change while a U-plane section
       looks it up
     - The lookup sees the table as it stood before the removal.
   * - A ``SECTION_QUERY`` lookup and a C-plane insert, or a removal at a ``sym_slot``
       change, of the same key in one cycle
     - The query sees the table as it stood before the insert or the removal.

Resets
------

Each reset is asserted asynchronously and acts on its domain, and on both sides of every
crossing that the domain shares. Every clock must run while a reset is asserted. A reset must
be held for at least the minimum length below, and is then released with no other
condition.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - Minimum length
   * - ``rst_mac_n``
     - The four link parsers, the link FIFOs on both sides, and each link's sections in
       flight in the core. PRBs of those sections that were taken but not written are
       removed from their tiles. A frame in flight on a link is dropped to its end, unless
       ``rst_core_n`` is asserted with it.
     - 48 ns
   * - ``rst_core_n``
     - The section table, the tile table, every unit in the core, the counters, the link
       FIFOs and the L1 FIFOs on both sides. A frame in flight on a link is dropped to its
       end, unless ``rst_mac_n`` is asserted with it, and a tile that had started on a port is
       not sent again.
     - 48 ns
   * - ``rst_l1_n``
     - The L1 FIFOs on both sides. Tiles that had started on a port but whose last beat had
       not left at least 12 ns before the assertion are sent again from beat 0, with their
       tags. A tile whose last beat left in those 12 ns can therefore reach L1 twice.
     - 16 ns
   * - ``rst_cfg_n``
     - The AXI4-Lite slave and the registers, which return to their reset values.
     - 32 ns

Assertion is synchronized in every domain, so the logic behind a port enters reset a few
cycles of its clock after the reset pin falls. ``rxN_tready`` falls at most 5 ``clk_mac``
cycles after ``rst_mac_n`` or ``rst_core_n`` falls, ``l1_P_tvalid`` at most 5 ``clk_l1``
cycles after ``rst_l1_n`` or ``rst_core_n`` falls, and ``cfg_awready``, ``cfg_wready`` and
``cfg_arready``, and with them ``cfg_bvalid`` and ``cfg_rvalid``, at most 3 ``clk_cfg_out``
periods after ``rst_cfg_n`` falls, also while ``clk_cfg_out`` is held. A transfer made
in those cycles belongs to the traffic that the reset discards: a link beat is dropped with
the rest of its frame, an L1 tile is sent again, and an AXI4-Lite write may or may not take
effect before the registers return to their reset values. The handshakes then stay low
until both sides of every crossing behind the port are running again. A transfer may start
in the first cycle in which the handshake is high again.

A link drops the frame that it was taking at the reset up to and including its next beat with
``rxN_tlast``. A MAC that is itself reset with ``rst_mac_n`` and abandons its frame therefore
loses its next frame as well. After ``rst_mac_n`` and ``rst_core_n`` asserted together, as at
power-up, every link takes its next beat as the first of a frame, so the MAC must then start
a new frame. Whether ``MALFORMED`` counts a frame
cut by ``rst_mac_n`` or ``rst_core_n``, including one that was taken whole but not yet
parsed, is free.

Test modes
----------

With ``test_mode`` at 0 the block ignores ``clk_scan``, ``scan_en``, ``scan_in`` and
``occ_trigger``, which may toggle. After ``rst_core_n`` and ``rst_cfg_n`` are both
asserted, ``clk_cfg_out`` gives at most five more rising edges, so that the AXI4-Lite slave
takes its reset, and is then held low until either is released.

With ``test_mode`` at 1 the resets bypass their synchronizers, so the tester drives them
directly. The tester changes a reset only on a falling edge of ``clk_scan``, and never on the
falling edge that follows the rising edge that raises ``occ_trigger``. In scan shift (``scan_en`` at 1) every register runs on ``clk_scan``. In capture
(``scan_en`` at 0) a rising edge of ``occ_trigger`` gives exactly two pulses of
``clk_core`` to the core registers and two of ``clk_l1`` to the L1 registers, and the
``clk_mac`` and ``clk_cfg`` registers capture on ``clk_scan``.

The tester changes ``scan_en`` only with ``clk_scan`` held low, and holds it low for
20 ns after the change while ``clk_core`` and ``clk_l1`` run. It raises ``occ_trigger`` on
a rising edge of ``clk_scan`` and waits 20 ns before the next change of ``scan_en``.
