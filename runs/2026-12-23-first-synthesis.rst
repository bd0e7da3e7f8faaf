First synthesis at full size
============================

The first synthesis of the complete RTL (commit 907c27f, ``LANES`` = 8, slow corner, every
register kept) gave 184,898 cells, of which 38,819 registers, and 77,958 um2 of cell area, more
than twice the 84,000 placed cells that the plan aims at. Per-unit synthesis with the same
libraries showed where the cells went:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Planned cells
   * - Matcher and tile table
     - about 73,000
     - 13,200
     - 16,000
   * - Link ingress, four
     - 44,200
     - 11,380
     - 14,000
   * - Dispatcher
     - 24,500
     - 3,515
     - 5,000
   * - Section table
     - 17,800
     - 2,824
     - 6,000
   * - Lanes, eight
     - 21,600
     - 4,648
     - 28,000 with the crossbar
   * - Grid with the write crossbar
     - 16,900
     - 2,738
     - 10,000 with the drain and L1 outputs
   * - Configuration
     - 7,400
     - 1,767
     - 3,000 with the clocks

Two causes account for most of the excess. On ASAP7 the only scan flop has an inverted output,
so a register costs a flop and an inverter, and a register with an enable adds a hold
multiplexer of about three cells a bit, because the synthesis script keeps every register of
the source and so turns no enable into a clock gate. And several units had per-entry logic where
shared logic serves: per-tile age counters and up to nine write acknowledgements a cycle per
tile in the matcher, four eAxC lookups in the dispatcher, per-row age counters in the section
table.

Fixes that followed, each in its own commit: the matcher keeps a stamp per tile and sweeps the
table one tile a cycle (73,000 to about 34,000 cells); the ingress writes FIFO rows through
clock gates and parses with one byte shifter (11,000 to 5,000 cells a link); the dispatcher
shares one lookup (24,500 to 11,600); the section table keeps slot stamps in the macro rows
(17,800 to 8,200); the lanes, grid read registers and drain use clock gates (2,700 to 1,800 a
lane). The whole block came to 140,900 cells after the first three and 132,500 after the clock
gates in the data path, still at ``LANES`` = 8.

Not settled by this record: the lane count, which follows the last area figure, and timing, which
the synthesis estimate missed by 188 to 250 ps on the dispatcher's eAxC lookup and on the
path from the link data to ``rx*_tready``.
