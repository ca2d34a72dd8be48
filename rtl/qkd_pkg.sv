// Shared sizes and codes of the host packets and events.
package qkd_pkg;

  // PACKET TYPES
  localparam logic [3:0] PKT_START        = 4'd1;
  localparam logic [3:0] PKT_BASIS        = 4'd2;
  localparam logic [3:0] PKT_MASK         = 4'd2;
  localparam logic [3:0] PKT_PARITY       = 4'd3;
  localparam logic [3:0] PKT_SYNDROME     = 4'd4;
  localparam logic [3:0] PKT_TAG          = 4'd5;
  localparam logic [3:0] PKT_LENGTH       = 4'd6;
  localparam logic [3:0] PKT_CONFIG       = 4'd7;
  localparam logic [3:0] PKT_SEED_CHANGE  = 4'd8;
  localparam logic [3:0] PKT_SEED_WRITE   = 4'd9;
  localparam logic [3:0] PKT_SEED_RELEASE = 4'd10;
  localparam logic [3:0] PKT_TABLE_WRITE  = 4'd11;
  localparam logic [3:0] PKT_TABLE_COMMIT = 4'd12;
  localparam logic [3:0] PKT_PERM_SELECT  = 4'd13;
  localparam logic [3:0] PKT_EVENT        = 4'd14;

  // EVENT CODES
  localparam logic [3:0] EV_STARTED       = 4'd0;
  localparam logic [3:0] EV_ABANDONED     = 4'd1;
  localparam logic [3:0] EV_DROPPED       = 4'd2;
  localparam logic [3:0] EV_VERIFY_FAILED = 4'd3;
  localparam logic [3:0] EV_DISCARDED     = 4'd4;
  localparam logic [3:0] EV_SEED_STOPPED  = 4'd5;
  localparam logic [3:0] EV_HASH_DONE     = 4'd6;
  localparam logic [3:0] EV_RECON_DONE    = 4'd7;
  localparam logic [3:0] EV_REPLAY        = 4'd8;

  // DROP REASONS
  localparam logic [3:0] DROP_MALFORMED   = 4'd1;
  localparam logic [3:0] DROP_UNEXPECTED  = 4'd2;
  localparam logic [3:0] DROP_IN_USE      = 4'd3;
  localparam logic [3:0] DROP_NOT_STARTED = 4'd4;
  localparam logic [3:0] DROP_OVERFLOW    = 4'd5;

  // ABANDON CAUSES
  localparam logic [15:0] CAUSE_DET_RESET  = 16'd1;
  localparam logic [15:0] CAUSE_HOST_RESET = 16'd2;

  // REGISTERS
  localparam logic [3:0] REG_VERIFY_KEY_LO = 4'd0;
  localparam logic [3:0] REG_VERIFY_KEY_HI = 4'd1;

  // SIZES
  localparam int BLOCK_BITS    = 4096;
  localparam int GROUPS        = 512;
  localparam int MAX_OUT_BITS  = 2048;
  localparam int MIN_OUT_BITS  = 256;
  localparam int SEED_WORDS    = 192;

endpackage
