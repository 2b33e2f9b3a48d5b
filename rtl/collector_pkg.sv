// Collector types and constants

package collector_pkg;

  localparam int ENGINES = 4;
  localparam int CTU_BEATS = 163;
  localparam int RECORD_BEATS = 35;
  localparam int QUEUE_BEATS = 99;
  localparam int QUEUE_SLOTS = 5;
  localparam int SLOT_ENTRIES = 100;
  localparam int STRENGTH_BEATS = 3;
  localparam int LEFT_SLOTS = 16;
  localparam int MAX_COLS = 32;
  localparam int MAX_ROWS = 64;
  localparam int WINDOW_ROWS = 8;

  // beat index boundaries
  localparam int FIRST_TOP = 35;
  localparam int FIRST_LEFT = 67;
  localparam int FIRST_BOTTOM = 99;
  localparam int FIRST_RIGHT = 131;

  // beat type codes
  localparam logic [3:0] TYPE_HEAD = 4'h1;
  localparam logic [3:0] TYPE_RECORD = 4'h2;
  localparam logic [3:0] TYPE_TOP = 4'h4;
  localparam logic [3:0] TYPE_LEFT = 4'h5;
  localparam logic [3:0] TYPE_BOTTOM = 4'h6;
  localparam logic [3:0] TYPE_RIGHT = 4'h7;

  // configuration set of one picture parity
  typedef struct packed {
    logic [5:0] width;
    logic [6:0] height;
    logic [31:0] tile_cols;
    logic [63:0] tile_rows;
    logic [31:0] subpic_cols;
    logic [63:0] subpic_rows;
    logic across_tiles;
    logic across_subpics;
    logic across_slices;
  } config_set_t;

  // one APB-to-core transfer
  typedef struct packed {
    logic commit;
    logic parity;
    config_set_t set;
    logic mon_enable;
    logic [7:0] mon_threshold;
    logic [8:0] error_clear;
  } config_transfer_t;

  // edge flags of one CTU edge
  typedef struct packed {
    logic picture;
    logic tile;
    logic subpic;
  } edge_map_t;

  // a released CTU, from the tracker to the readout
  typedef struct packed {
    logic [1:0] engine;
    logic [2:0] slot;
    logic [15:0] seq;
    logic [5:0] row;
    logic [4:0] col;
    logic parity;
    logic has_left;
    logic has_top;
    logic [3:0] left_slot;
    logic top_buffer;
    edge_map_t left_edge;
    edge_map_t top_edge;
    logic across_tiles;
    logic across_subpics;
    logic across_slices;
  } release_t;

endpackage
