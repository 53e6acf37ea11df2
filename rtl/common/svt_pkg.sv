// Sizes and word codes shared by the top and the partitions.
package svt_pkg;

  // FIT LANES
  localparam int FIT_LANES = 2;

  // WIDTHS
  localparam int STRIP_W = 32;
  localparam int SEED_W = 48;
  localparam int FIT_W = 90;
  localparam int TRACK_W = 64;
  localparam int CFG_ADDR_W = 10;
  localparam int CFG_DATA_W = 64;
  localparam int LAYERS = 5;

  // STRIP WORD KINDS
  localparam logic [1:0] STRIP_HIT = 2'b00;
  localparam logic [1:0] STRIP_BEGIN = 2'b01;
  localparam logic [1:0] STRIP_END = 2'b10;
  localparam logic [1:0] STRIP_ABORT = 2'b11;  // inside the chip only

  // SEED STREAM TYPES
  localparam logic [2:0] SEED_SEED = 3'b000;
  localparam logic [2:0] SEED_BEGIN = 3'b001;
  localparam logic [2:0] SEED_END = 3'b010;
  localparam logic [2:0] SEED_CFG_HEADER = 3'b011;
  localparam logic [2:0] SEED_CFG_PAYLOAD = 3'b100;
  localparam logic [2:0] SEED_ABORT = 3'b101;  // inside the chip only

  // ABORT WORDS
  localparam int LINK_RESET_BIT = 0;  // set on the abort words of a link reset, strip and seed alike
  localparam int LINK_JOIN_BIT = 1;   // strip abort of a link reset that shares the waiting seed abort of an earlier one

  // FIT WORD KINDS
  localparam logic [1:0] FIT_FIT = 2'b00;
  localparam logic [1:0] FIT_END = 2'b01;
  localparam logic [1:0] FIT_EMPTY = 2'b10;

  // TRACK WORD KINDS
  localparam logic [1:0] TRACK_TRACK = 2'b00;
  localparam logic [1:0] TRACK_END = 2'b01;

  // PARTITION SIZES
  localparam int HIT_BUFFERS = 2;
  localparam int SUPERSTRIPS = 32;
  localparam int SLOTS = 8;
  localparam int SEED_QUEUE_DEPTH = 8;
  localparam int MAX_COMBINATIONS = 64;
  localparam int CONST_WORDS = 12;
  localparam int ROAD_PARAMS = 15;
  localparam int FIT_CREDITS = 5;  // fit port register and the words queued behind it

  // SEED QUEUE KINDS
  localparam logic [1:0] QUEUE_SEED = 2'd0;
  localparam logic [1:0] QUEUE_BEGIN = 2'd1;
  localparam logic [1:0] QUEUE_END = 2'd2;
  localparam logic [1:0] QUEUE_ABORT = 2'd3;

  // HIT STORE COMMANDS
  localparam logic [1:0] STORE_NONE = 2'd0;
  localparam logic [1:0] STORE_CLEAR = 2'd1;
  localparam logic [1:0] STORE_COMMIT = 2'd2;
  localparam logic [1:0] STORE_DROP = 2'd3;

  // ROAD BUFFER ENTRY KINDS
  localparam logic [1:0] ENTRY_ROAD = 2'd0;
  localparam logic [1:0] ENTRY_EMPTY = 2'd1;
  localparam logic [1:0] ENTRY_END = 2'd2;

endpackage
