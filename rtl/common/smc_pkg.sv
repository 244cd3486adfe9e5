package smc_pkg;

  // sizes
  // merge entries per tile and probes waiting for one
  localparam int ENTRIES_PER_TILE = 56;
  localparam int PROBE_BUFFER = 24;
  localparam int TILES = 8;
  localparam int QUADS = 4;
  localparam int SLOTS = 32;
  localparam int ENTRY_BITS = 6;
  localparam int SLOT_BITS = 5;
  localparam int TILE_BITS = 3;

  localparam int PROBE_BITS = 128;
  localparam int QPROBE_BITS = 80;
  localparam int PRESP_BITS = 48;
  localparam int CRESP_BITS = 96;
  localparam int BEAT_BITS = 256;
  localparam int TAG_BITS = 9;

  localparam int PROBE_CREDITS = 8;
  localparam int LINK_BEATS = 5;

  // opcodes
  // the whole table is kept, although the RTL decodes only the range that reserves a slot
  // verilator lint_off UNUSEDPARAM
  localparam logic [3:0] OP_QUERY = 4'd0;
  localparam logic [3:0] OP_MAKE_INVALID = 4'd1;
  localparam logic [3:0] OP_SHARED = 4'd2;
  localparam logic [3:0] OP_CLEAN = 4'd3;
  localparam logic [3:0] OP_UNIQUE = 4'd4;
  localparam logic [3:0] OP_CLEAN_INVALID = 4'd5;
  // verilator lint_on UNUSEDPARAM

  function automatic logic reserves_slot(input logic [3:0] opcode);
    return (opcode >= OP_SHARED) && (opcode <= OP_CLEAN_INVALID);
  endfunction

  // probe, home to tile
  typedef struct packed {
    logic [1:0] reserved;
    logic [5:0] requester;
    logic [3:0] opcode;
    logic [11:0] txn_id;
    logic [39:0] address;
    logic [63:0] sharers;
  } probe_t;

  // quadrant probe
  typedef struct packed {
    logic [4:0] reserved;
    logic [SLOT_BITS-1:0] slot;
    logic generation;
    logic [ENTRY_BITS-1:0] entry;
    logic [TILE_BITS-1:0] tile;
    logic [15:0] sub_vector;
    logic [3:0] opcode;
    logic [39:0] address;
  } qprobe_t;

  // partial response
  typedef struct packed {
    logic [19:0] reserved;
    logic error;
    logic data;
    logic [15:0] sub_vector;
    logic generation;
    logic [ENTRY_BITS-1:0] entry;
    logic [TILE_BITS-1:0] tile;
  } presp_t;

  // combined response
  typedef struct packed {
    logic [5:0] reserved;
    logic [5:0] requester;
    logic [3:0] opcode;
    logic err_data_repeat;
    logic err_data_no_slot;
    logic err_quadrant;
    logic data;
    logic [63:0] sharers;
    logic [11:0] txn_id;
  } cresp_t;

  // data beat tag
  typedef struct packed {
    logic beat;
    logic [SLOT_BITS-1:0] slot;
    logic [TILE_BITS-1:0] tile;
  } beat_tag_t;

endpackage
