// Uplink receiver definitions

package gw_mac_rx_pkg;

  // Outcome of a received frame, also the discard counter index plus one
  typedef enum logic [3:0] {
    REASON_GOOD      = 4'd0,
    REASON_FCS       = 4'd1,
    REASON_RUNT      = 4'd2,
    REASON_TOO_LONG  = 4'd3,
    REASON_SYMBOL    = 4'd4,
    REASON_OVERFLOW  = 4'd5,
    REASON_RESET     = 4'd6,
    REASON_ADDRESS   = 4'd7,
    REASON_ETHERTYPE = 4'd8
  } reason_e;

  localparam int DISCARD_REASONS = 8;

  // Frame sizes from the destination address to the FCS
  localparam int MIN_FRAME_BYTES = 64;
  localparam int MAX_FRAME_BYTES = 1518;
  localparam int HEADER_BYTES    = 14;
  localparam int FCS_BYTES       = 4;

  // Record word that leads every frame in the bridge
  typedef struct packed {
    logic [7:0]  skipped;
    logic [3:0]  reserved;
    reason_e     reason;
    logic [15:0] length;
  } record_t;

endpackage
