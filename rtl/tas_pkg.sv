// ------------------------------------------------------------------
// tas_pkg.sv   shared sizes and frame codes
// ------------------------------------------------------------------

package tas_pkg;

  // Sizes
  localparam int RINGS       = 64;
  localparam int RING_BITS   = 6;
  localparam int SLOTS       = 4;
  localparam int CLASS_BITS  = 3;

  // Ring frame kinds
  localparam logic [1:0] KIND_READ     = 2'd0;
  localparam logic [1:0] KIND_WRITE    = 2'd1;
  localparam logic [1:0] KIND_RESPONSE = 2'd2;
  localparam logic [1:0] KIND_EVENT    = 2'd3;

  // Response status
  localparam logic [1:0] STATUS_OK    = 2'd0;
  localparam logic [1:0] STATUS_BUSY  = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;
  localparam logic [1:0] STATUS_RESET = 2'd3;

  // Descriptor length field
  localparam int LENGTH_LSB = 64;
  localparam int LENGTH_MSB = 79;

endpackage
