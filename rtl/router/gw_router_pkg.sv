// Router and packer definitions

package gw_router_pkg;

  // CAN receive FIFO word 0, followed by the timestamp and the payload words
  typedef struct packed {
    logic [18:0] reserved;  // 63:45
    logic [3:0]  dlc;       // 44:41 DLC as received
    logic [6:0]  length;    // 40:34 payload bytes, 0 for a remote frame
    logic        esi;       // 33
    logic        brs;       // 32
    logic        fdf;       // 31
    logic        rtr;       // 30
    logic        ide;       // 29
    logic [28:0] id;        // 28:0  an 11-bit ID sits in 10:0
  } can_entry_word_t;

  typedef enum logic [2:0] {
    CLOSE_TIMER    = 3'd0,
    CLOSE_FULL     = 3'd1,
    CLOSE_NO_FIT   = 3'd2,
    CLOSE_ORDERING = 3'd3,
    CLOSE_OVERSIZE = 3'd4
  } close_reason_e;

  typedef enum logic [1:0] {
    TABLE_ARRAY0   = 2'd0,
    TABLE_ARRAY1   = 2'd1,
    TABLE_OVERFLOW = 2'd2
  } table_target_e;

  localparam int ENTRY_SIZE_W = 9;   // entry bytes, at most 8 + 256
  localparam int FLUSH_W      = 20;

endpackage
