// ---------------------------------------------------------------------------
// rpe_pkg.sv    Shared sizes and constants of rpe
// ---------------------------------------------------------------------------
package rpe_pkg;

  // ---------------------------------------------------------------------------
  // Evaluator size
  // ---------------------------------------------------------------------------
  // Only 2, 4 and 8 divide the 16 layers evenly, and rpe stops
  // elaboration for any other value.
  localparam int LANES           = 2;

  // ---------------------------------------------------------------------------
  // Start-up after a core reset
  // ---------------------------------------------------------------------------
  // FIRST_EDGE is the first core edge at which a unit's own reset register
  // is high, after two edges in rpe_reset_sync and one in the unit.
  localparam int FIRST_EDGE      = 3;
  localparam int INIT_LENGTH     = 256;
  localparam int READY_EDGE      = 272;

  // ---------------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------------
  localparam logic [5:0]  RING_NODE_ADDRESS   = 6'h05;
  localparam int          RING_LATENCY        = 10;
  localparam logic [15:0] NODE_STATUS_ADDRESS = 16'hFF00;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  localparam logic [31:0] BLOCK_ID            = 32'h52504531;

endpackage
