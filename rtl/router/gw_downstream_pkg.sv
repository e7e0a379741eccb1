// Downstream path definitions

package gw_downstream_pkg;

  localparam int DOWN_KEY_W    = 38;
  localparam int DOWN_INDEX_W  = 10;

  // Key bits that each choice array leaves out, because its bucket index determines them
  localparam logic [DOWN_KEY_W-1:0] DOWN_IMPLIED_FIRST  = 38'h0_0000_03FF;
  localparam logic [DOWN_KEY_W-1:0] DOWN_IMPLIED_SECOND = 38'h0_0000_0E7F;
  localparam int DOWN_STORED_KEY_W = DOWN_KEY_W - DOWN_INDEX_W;

  // Records of table answers waiting for the output, per uplink
  localparam int DOWN_RECORDS = 16;

  // Table result, bits 6:0 of the result word. Bit 7 gives the kind, which the destination bus implies.
  typedef struct packed {
    logic [1:0] cluster;   // 6:5  FlexRay cluster, zero for CAN
    logic [4:0] target;    // 4:0  CAN channel or FlexRay transmit buffer
  } down_result_t;

  // FlexRay transmit queue word 0, with its fields where can_tx_header_t has the like ones. The payload follows in
  // ceil(length / 8) words, byte k in bits 8(k mod 8) + 7 down.
  typedef struct packed {
    logic [11:0] reserved_high;     // 63:52
    logic        uplink;            // 51
    logic [5:0]  cycle;             // 50:45
    logic [2:0]  reserved_dlc;      // 44:42
    logic [7:0]  length;            // 41:34
    logic [3:0]  reserved_flags;    // 33:30
    logic        message_id_valid;  // 29
    logic [1:0]  reserved_id;       // 28:27
    logic [10:0] frame_id;          // 26:16
    logic [15:0] message_id;        // 15:0
  } flexray_queue_header_t;

endpackage
