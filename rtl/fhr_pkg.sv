// Lyndenor-FHR package

package fhr_pkg;

  // sizes
  localparam int LINKS = 4;
  localparam int TILES = 192;
  localparam int GROUPS = 9;
  localparam int GROUP_MACROS = 4;
  localparam int L1_PORTS = 2;
  localparam int EAXC_ENTRIES = 64;
  localparam int CARRIERS = 4;
  localparam int TAG_BITS = 20;

  // configuration from the register file, static under traffic
  typedef struct packed {
    logic [EAXC_ENTRIES-1:0]       eaxc_valid;
    logic [EAXC_ENTRIES-1:0][1:0]  eaxc_carrier;
    logic [EAXC_ENTRIES-1:0][15:0] eaxc_id;
    logic [CARRIERS-1:0][8:0]      carrier_prbs;
    logic [5:0]                    tile_age;
    logic [1:0]                    section_slots;
  } cfg_t;

  // C-plane section record, one per section of a C-plane frame
  typedef struct packed {
    logic [15:0] eaxc_id;
    logic [11:0] section_id;
    logic [3:0]  slot_tag;
    logic [3:0]  start_symbol;
    logic [3:0]  num_symbol;
    logic [9:0]  start_prb;
    logic [7:0]  num_prb;
    logic [14:0] beam_id;
    logic [7:0]  comp_hdr;
  } cplane_rec_t;

  // C-plane FIFO entry; drop marks a malformed C-plane frame and carries no record
  typedef struct packed {
    logic        drop;
    cplane_rec_t rec;
  } cplane_entry_t;

  // U-plane FIFO entry kinds
  typedef enum logic [1:0] {
    U_HEADER = 2'd0,
    U_DATA   = 2'd1,
    U_DROP   = 2'd2
  } uplane_kind_t;

  // U-plane section header, carried in the data field of a U_HEADER entry
  typedef struct packed {
    logic [5:0]  spare;
    logic [15:0] eaxc_id;
    logic [3:0]  slot_tag;
    logic [3:0]  symbol;
    logic [11:0] section_id;
    logic [9:0]  start_prb;
    logic [7:0]  num_prb;
    logic [3:0]  width;
  } uplane_hdr_t;

  // U-plane FIFO entry; a U_DATA entry holds payload bytes of the current section,
  // byte 0 in bits 7:0, and bytes gives the valid bytes less one
  typedef struct packed {
    uplane_kind_t kind;
    logic [2:0]   bytes;
    logic [63:0]  data;
  } uplane_word_t;

  // section header offered to the matcher, once its first PRB is staged
  typedef struct packed {
    logic [5:0]  eaxc;
    logic [3:0]  slot_tag;
    logic [3:0]  symbol;
    logic [11:0] section_id;
    logic [9:0]  start_prb;
    logic [7:0]  num_prb;
    logic [8:0]  carrier_prbs;
    logic [3:0]  width;
  } match_req_t;

  // section-table lookup key, with the udIqWidth of the U-plane section
  typedef struct packed {
    logic [5:0]  eaxc;
    logic [11:0] section_id;
    logic [3:0]  slot_tag;
    logic [3:0]  symbol;
    logic [9:0]  start_prb;
    logic [7:0]  num_prb;
    logic [3:0]  width;
  } sect_key_t;

  // section query from the configuration port
  typedef struct packed {
    logic [3:0]  slot_tag;
    logic [11:0] section_id;
    logic [5:0]  eaxc;
  } query_key_t;

  // one command per PRB block of an accepted section, in block order
  typedef struct packed {
    logic [7:0]  tile;
    logic [15:0] keep;
  } block_cmd_t;

  // claimed PRBs that will never be written
  typedef struct packed {
    logic [7:0]  tile;
    logic [15:0] slots;
  } cancel_t;

  // word job: exponent and four packed REs, first stream byte in data[127:120]
  typedef struct packed {
    logic [3:0]   exponent;
    logic [3:0]   width;
    logic [127:0] data;
    logic [7:0]   tile;
    logic [3:0]   slot;
    logic [1:0]   word;
  } lane_job_t;

  // grid macro address
  typedef struct packed {
    logic [3:0] group;
    logic [1:0] macro;
    logic [7:0] row;
  } grid_addr_t;

  // finished grid word from a lane
  typedef struct packed {
    logic [127:0] data;
    grid_addr_t   addr;
    logic [7:0]   tile;
  } grid_wr_t;

  // queued tile handed to the drain
  typedef struct packed {
    logic [7:0]          tile;
    logic [TAG_BITS-1:0] tag;
    logic [15:0]         present;
  } drain_tile_t;

endpackage
