// CAN-FD definitions

package gw_can_pkg;

  localparam int GROUP_CHANNELS_MAX = 9;
  localparam int CHANNEL_W          = 4;    // channel index within a group

  // FIFO sizes in 64-bit words
  localparam int RX_FIFO_WORDS  = 128;      // 1 KB
  localparam int TX_FIFO_WORDS  = 512;      // 4 KB
  localparam int RX_FRAME_WORDS_MAX = 10;   // header, timestamp, 64 payload bytes
  localparam int TX_FRAME_WORDS_MAX = 9;    // header, 64 payload bytes
  localparam int TX_FRAME_BYTES_MAX = 72;

  // Channel configuration, written only while the channel is halted
  typedef struct packed {
    logic        fd_enable;          // FD frames are sent and accepted
    logic        listen_only;        // no dominant bit is ever driven
    logic        loopback;           // TXD is looped to the receiver inside, the pin stays recessive
    logic        one_shot;           // no automatic retransmission
    logic        tdc_enable;         // transmitter delay compensation in the data phase
    logic [6:0]  tdc_offset;         // cycles from the measured delay to the secondary sample point
    logic [7:0]  nominal_prescaler;  // proto_clk cycles per quantum, minus 1
    logic [7:0]  nominal_tseg1;      // propagation and phase 1 segments in quanta, minus 1
    logic [6:0]  nominal_tseg2;      // phase 2 segment in quanta, minus 1
    logic [6:0]  nominal_sjw;        // resynchronization jump width in quanta, minus 1
    logic [4:0]  data_prescaler;
    logic [4:0]  data_tseg1;
    logic [3:0]  data_tseg2;
    logic [3:0]  data_sjw;
  } can_config_t;

  typedef enum logic [1:0] {
    CAN_ERROR_ACTIVE  = 2'd0,
    CAN_ERROR_PASSIVE = 2'd1,
    CAN_BUS_OFF       = 2'd2
  } can_error_state_e;

  typedef enum logic [2:0] {
    CAN_LEC_NONE  = 3'd0,
    CAN_LEC_STUFF = 3'd1,
    CAN_LEC_FORM  = 3'd2,
    CAN_LEC_ACK   = 3'd3,
    CAN_LEC_BIT1  = 3'd4,   // recessive sent, dominant seen
    CAN_LEC_BIT0  = 3'd5,   // dominant sent, recessive seen
    CAN_LEC_CRC   = 3'd6
  } can_last_error_e;

  // Channel status, kept by the frame processor
  typedef struct packed {
    logic [2:0]       reserved;      // 31:29
    logic [6:0]       tdc_value;     // 28:22 measured transmitter delay in cycles
    can_last_error_e  last_error;    // 21:19
    can_error_state_e error_state;   // 18:17
    logic [8:0]       tec;           // 16:8
    logic [7:0]       rec;           // 7:0
  } can_status_t;

  // Frame processor events, one per cycle at most
  typedef enum logic [3:0] {
    CAN_EVENT_RX_FRAME      = 4'd0,   // frame received and committed to the receive FIFO
    CAN_EVENT_RX_DROPPED    = 4'd1,   // frame received while the receive FIFO had no room
    CAN_EVENT_TX_FRAME      = 4'd2,   // frame sent and acknowledged
    CAN_EVENT_TX_ABANDONED  = 4'd3,   // one-shot frame not acknowledged, or lost, and released
    CAN_EVENT_ARBITRATION   = 4'd4,   // arbitration lost
    CAN_EVENT_BIT_ERROR     = 4'd5,
    CAN_EVENT_STUFF_ERROR   = 4'd6,
    CAN_EVENT_FORM_ERROR    = 4'd7,
    CAN_EVENT_CRC_ERROR     = 4'd8,
    CAN_EVENT_ACK_ERROR     = 4'd9,
    CAN_EVENT_OVERLOAD      = 4'd10,
    CAN_EVENT_ERROR_PASSIVE = 4'd11,
    CAN_EVENT_BUS_OFF       = 4'd12,
    CAN_EVENT_RECOVERED     = 4'd13
  } can_event_e;

  // Transmit FIFO word 0. The payload follows in ceil(length / 8) words, byte k in bits 8(k mod 8) + 7 down.
  typedef struct packed {
    logic        bus_share;  // 63    written by the router into the bus share
    logic [17:0] reserved;   // 62:45
    logic [3:0]  dlc;        // 44:41 remote frames only
    logic [6:0]  length;     // 40:34 payload bytes, 0 to 64
    logic        esi;        // 33    ignored on transmission
    logic        brs;        // 32
    logic        fdf;        // 31
    logic        rtr;        // 30
    logic        ide;        // 29
    logic [28:0] id;         // 28:0  an 11-bit ID sits in 10:0
  } can_tx_header_t;

  // Checks that the front end applies at a bit's sample point
  typedef enum logic [2:0] {
    CAN_CHECK_NONE     = 3'd0,
    CAN_CHECK_STUFF    = 3'd1,   // a stuff bit, expected value in expect_value
    CAN_CHECK_FORM     = 3'd2,   // a fixed-form bit, expected value in expect_value
    CAN_CHECK_ACK      = 3'd3,   // the transmitter's ACK slot, dominant expected
    CAN_CHECK_OVERLOAD = 3'd4    // recessive expected, a dominant bit starts an overload flag
  } can_check_e;

  // One bit as the frame processor hands it to the front end
  typedef struct packed {
    logic       tx;              // value to send, 1 = recessive
    logic       compare;         // bit error when the bus differs from tx
    logic       arbitration;     // recessive sent and dominant seen is a lost arbitration
    can_check_e check;
    logic       expect_value;
    logic       hard_sync;       // a falling edge restarts the bit
    logic       brs;             // switch to the data timing at the sample point when recessive
    logic       crc_delimiter;   // switch back to the nominal timing at the sample point
    logic       tdc_measure;     // measure the transmitter delay from this bit's start
  } can_bit_spec_t;

  // A bit spec in the form the front end stores. The timing changes exclude each other, and each check has one
  // expected value except the stuff and form checks, which take two codes each.
  typedef enum logic [1:0] {
    CAN_DRIVE_ONLY    = 2'd0,   // send, never compare
    CAN_DRIVE_COMPARE = 2'd1,
    CAN_DRIVE_ARBITER = 2'd2    // compare, and recessive sent with dominant seen loses arbitration
  } can_drive_e;

  typedef enum logic [2:0] {
    CAN_TEST_NONE     = 3'd0,
    CAN_TEST_STUFF_0  = 3'd1,
    CAN_TEST_STUFF_1  = 3'd2,
    CAN_TEST_FORM_0   = 3'd3,
    CAN_TEST_FORM_1   = 3'd4,
    CAN_TEST_ACK      = 3'd5,   // dominant expected
    CAN_TEST_OVERLOAD = 3'd6,   // recessive expected
    CAN_TEST_RES      = 3'd7    // form check for dominant, and the transmitter delay is measured from here
  } can_test_e;

  typedef enum logic [1:0] {
    CAN_SHIFT_NONE          = 2'd0,
    CAN_SHIFT_HARD_SYNC     = 2'd1,
    CAN_SHIFT_BRS           = 2'd2,
    CAN_SHIFT_CRC_DELIMITER = 2'd3
  } can_shift_e;

  typedef struct packed {
    logic       tx;
    can_drive_e drive;
    can_test_e  test;
    can_shift_e shift;
  } can_bit_code_t;

  // Two forms of a bit, chosen by the value of the bit before it. The parity is that of the sampled bit the
  // description answers, so the front end can tell a late answer from an early one.
  typedef struct packed {
    logic          parity;
    can_bit_code_t after_recessive;
    can_bit_code_t after_dominant;
  } can_bit_desc_t;

  // Outcome of a sample point, reported with the sampled bit
  typedef enum logic [2:0] {
    CAN_BIT_OK       = 3'd0,
    CAN_BIT_ERROR    = 3'd1,
    CAN_BIT_STUFF    = 3'd2,
    CAN_BIT_FORM     = 3'd3,
    CAN_BIT_ACK      = 3'd4,
    CAN_BIT_OVERLOAD = 3'd5,
    CAN_BIT_LOST     = 3'd6
  } can_bit_event_e;

endpackage
