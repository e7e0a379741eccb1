// CAN-FD frame processor

module gw_can_frame_proc
  import gw_can_pkg::*;
#(
  parameter int CHANNELS = 8
) (
  input  logic                 proto_clk,
  input  logic                 proto_rst_n,
  input  logic [63:0]          proto_time,
  input  can_config_t          channel_config [CHANNELS],
  input  logic [CHANNELS-1:0]  run,
  output logic [CHANNELS-1:0]  halted,

  // Front ends
  output logic [CHANNELS-1:0]  visit,
  input  logic [CHANNELS-1:0]  sample_valid,
  input  logic [CHANNELS-1:0]  sample_bit,
  input  logic [CHANNELS-1:0]  sample_parity,
  input  can_bit_event_e       sample_event [CHANNELS],
  input  logic [6:0]           tdc_value [CHANNELS],
  output logic [CHANNELS-1:0]  desc_write,
  output can_bit_desc_t        desc,
  output logic [CHANNELS-1:0]  error_passive,

  // Receive FIFO
  output logic                 rx_write,
  output logic                 rx_commit,
  output logic                 rx_abort,
  output logic [CHANNEL_W-1:0] rx_channel,
  output logic [63:0]          rx_word,
  input  logic [CHANNELS-1:0]  rx_room,

  // Transmit FIFO
  output logic                 tx_read,
  output logic [CHANNEL_W-1:0] tx_channel,
  output logic [3:0]           tx_offset,
  input  logic [63:0]          tx_data,
  input  logic [CHANNELS-1:0]  tx_pending,
  output logic                 tx_release,
  output logic [CHANNEL_W-1:0] tx_release_channel,
  output logic [3:0]           tx_release_words,

  // Status and events
  output can_status_t          status,
  output logic [CHANNEL_W-1:0] status_channel,
  output logic                 event_valid,
  output logic [CHANNEL_W-1:0] event_channel,
  output can_event_e           event_code
);

  // Field of the next bit that is not a stuff bit
  typedef enum logic [4:0] {
    ST_OFF           = 5'd0,
    ST_INTEGRATE     = 5'd1,
    ST_BUS_OFF       = 5'd2,
    ST_IDLE          = 5'd3,
    ST_INTERMISSION  = 5'd4,
    ST_SUSPEND       = 5'd5,
    ST_SOF           = 5'd6,
    ST_ID_BASE       = 5'd7,
    ST_SRR_RTR       = 5'd8,
    ST_IDE           = 5'd9,
    ST_ID_EXT        = 5'd10,
    ST_RTR_EXT       = 5'd11,
    ST_FDF           = 5'd12,
    ST_R0            = 5'd13,
    ST_RES           = 5'd14,
    ST_BRS           = 5'd15,
    ST_ESI           = 5'd16,
    ST_DLC           = 5'd17,
    ST_DATA          = 5'd18,
    ST_STUFF_COUNT   = 5'd19,
    ST_CRC           = 5'd20,
    ST_CRC_DELIM     = 5'd21,
    ST_ACK_SLOT      = 5'd22,
    ST_ACK_DELIM     = 5'd23,
    ST_EOF           = 5'd24,
    ST_ERROR_FLAG    = 5'd25,
    ST_OVERLOAD_FLAG = 5'd26,
    ST_FLAG_WAIT     = 5'd27,
    ST_DELIMITER     = 5'd28
  } field_e;

  typedef enum logic [1:0] {
    PENDING_NONE    = 2'd0,
    PENDING_PASSIVE = 2'd1,
    PENDING_BUS_OFF = 2'd2
  } pending_e;

  // One channel's context, a row of the context RAM
  typedef struct packed {
    field_e          field;
    logic [8:0]      count;
    logic [8:0]      data_index;     // next data bit
    logic [1:0]      lookahead;      // next two data bits to send, the nearer in bit 0
    logic            run_value;
    logic [2:0]      run_length;     // 5 marks the next bit as a stuff bit
    logic [2:0]      stuff_count;
    logic [14:0]     crc15;
    logic [16:0]     crc17;
    logic [20:0]     crc21;
    logic            crc_ok;
    logic            count_error;
    logic [28:0]     id;
    logic            ide;
    logic            srr;
    logic            rtr;
    logic            fdf;
    logic            brs;
    logic            esi;
    logic [3:0]      dlc;
    logic [5:0]      last_byte;      // payload bytes less one
    logic            crc_long;       // CRC-21
    logic [6:0]      tx_length;
    logic            transmitter;
    logic            start;
    logic            abandon;
    logic            drop;
    logic            rx_open;
    logic            stamp_pending;
    logic            flag_passive;
    logic            flag_error;
    logic [8:0]      tec;
    logic [7:0]      rec;
    can_last_error_e last_error;
    pending_e        pending;
    logic [63:0]     word;
  } context_t;

  typedef struct packed {
    field_e     field;
    logic [8:0] count;
    logic       closing;        // last bit of intermission, EOF or a delimiter
    logic       fixed_stuff;    // a fixed stuff bit follows
  } step_t;

  localparam logic [14:0] CRC15_POLY = 15'h4599;
  localparam logic [16:0] CRC17_POLY = 17'h3685B;
  localparam logic [20:0] CRC21_POLY = 21'h302899;
  localparam logic [16:0] CRC17_INIT = 17'h10000;
  localparam logic [20:0] CRC21_INIT = 21'h100000;

  localparam can_bit_spec_t RECESSIVE_SPEC = '{tx: 1'b1, compare: 1'b0, arbitration: 1'b0, check: CAN_CHECK_NONE,
                                               expect_value: 1'b1, hard_sync: 1'b0, brs: 1'b0,
                                               crc_delimiter: 1'b0, tdc_measure: 1'b0};

  // Fields from the identifier to the data field. Listed members, unlike a range, map to plain LUTs.
  function automatic logic header_or_data(input field_e field);
    return field inside {ST_ID_BASE, ST_SRR_RTR, ST_IDE, ST_ID_EXT, ST_RTR_EXT, ST_FDF, ST_R0, ST_RES, ST_BRS, ST_ESI,
                         ST_DLC, ST_DATA};
  endfunction

  // Shift a CRC register by one bit
  function automatic logic [14:0] crc15_feed(input logic [14:0] crc, input logic value);
    return {crc[13:0], 1'b0} ^ ((crc[14] ^ value) ? CRC15_POLY : 15'd0);
  endfunction

  function automatic logic [16:0] crc17_feed(input logic [16:0] crc, input logic value);
    return {crc[15:0], 1'b0} ^ ((crc[16] ^ value) ? CRC17_POLY : 17'd0);
  endfunction

  function automatic logic [20:0] crc21_feed(input logic [20:0] crc, input logic value);
    return {crc[19:0], 1'b0} ^ ((crc[20] ^ value) ? CRC21_POLY : 21'd0);
  endfunction

  // Convert between DLC and payload length
  function automatic logic [6:0] dlc_length(input logic [3:0] dlc, input logic fdf);
    if (dlc <= 4'd8) return 7'(dlc);
    if (!fdf) return 7'd8;
    case (dlc)
      4'd9:    return 7'd12;
      4'd10:   return 7'd16;
      4'd11:   return 7'd20;
      4'd12:   return 7'd24;
      4'd13:   return 7'd32;
      4'd14:   return 7'd48;
      default: return 7'd64;
    endcase
  endfunction

  function automatic logic [3:0] length_dlc(input logic [6:0] length);
    if (length <= 7'd8)  return 4'(length);
    if (length <= 7'd12) return 4'd9;
    if (length <= 7'd16) return 4'd10;
    if (length <= 7'd20) return 4'd11;
    if (length <= 7'd24) return 4'd12;
    if (length <= 7'd32) return 4'd13;
    if (length <= 7'd48) return 4'd14;
    return 4'd15;
  endfunction

  // Gray-coded stuff count with even parity
  function automatic logic [3:0] stuff_code(input logic [2:0] count);
    logic [2:0] gray;
    gray = count ^ (count >> 1);
    return {gray, ^gray};
  endfunction

  // Words of a stored transmit frame, header included
  function automatic logic [3:0] frame_words(input logic [6:0] length);
    logic [6:0] bounded;
    bounded = length > 7'd64 ? 7'd64 : length;
    return 4'd1 + 4'((bounded + 7'd7) >> 3);
  endfunction

  // The field functions take whole contexts and use a few fields of each
  /* verilator lint_off UNUSEDSIGNAL */

  // Step the field sequence by one bit that is not a stuff bit
  function automatic step_t step_field(input context_t c, input logic value, input logic passive);
    step_t      s;
    logic [3:0] dlc;
    logic [8:0] flag_count;
    logic       flag_restart;
    s.field       = c.field;
    s.count       = c.count + 9'd1;
    s.fixed_stuff = 1'b0;
    s.closing     = (c.field == ST_INTERMISSION && c.count == 9'd1) || (c.field == ST_EOF && c.count == 9'd5) ||
                    (c.field == ST_DELIMITER && c.count == 9'd6);
    dlc           = {c.dlc[2:0], value};
    flag_restart  = c.flag_passive && c.field == ST_ERROR_FLAG && c.count != 9'd0 && value != c.run_value;
    flag_count    = flag_restart ? 9'd1 : c.count + 9'd1;
    case (c.field)
      ST_OFF:       s.count = c.count;
      ST_INTEGRATE: begin
        if (!value) s.count = 9'd0;
        else if (c.count == 9'd10) begin
          s.field = ST_IDLE;
          s.count = 9'd0;
        end
      end
      ST_BUS_OFF: begin
        if (!value || c.count == 9'd10) s.count = 9'd0;
        if (value && c.count == 9'd10 && c.rec == 8'd127) s.field = ST_IDLE;
      end
      ST_IDLE, ST_INTERMISSION, ST_SUSPEND: begin
        if (c.field == ST_INTERMISSION && c.count != 9'd2) begin
          s.count = c.count + 9'd1;
        end else if (!value) begin
          s.field = ST_ID_BASE;
          s.count = 9'd0;
        end else if (c.field == ST_SUSPEND && c.count != 9'd7) begin
          s.count = c.count + 9'd1;
        end else if (c.start) begin
          s.field = ST_SOF;
          s.count = 9'd0;
        end else if (c.field == ST_INTERMISSION && passive && c.transmitter) begin
          s.field = ST_SUSPEND;
          s.count = 9'd0;
        end else begin
          s.field = ST_IDLE;
          s.count = 9'd0;
        end
      end
      ST_SOF: begin
        s.field = ST_ID_BASE;
        s.count = 9'd0;
      end
      ST_ID_BASE: if (c.count == 9'd10) s.field = ST_SRR_RTR;
      ST_SRR_RTR: s.field = ST_IDE;
      ST_IDE: begin
        s.field = value ? ST_ID_EXT : ST_FDF;
        s.count = 9'd0;
      end
      ST_ID_EXT:  if (c.count == 9'd17) s.field = ST_RTR_EXT;
      ST_RTR_EXT: s.field = ST_FDF;
      ST_FDF: begin
        s.field = value ? ST_RES : (c.ide ? ST_R0 : ST_DLC);
        s.count = 9'd0;
      end
      ST_R0, ST_ESI: begin
        s.field = ST_DLC;
        s.count = 9'd0;
      end
      ST_RES: s.field = ST_BRS;
      ST_BRS: s.field = ST_ESI;
      ST_DLC: begin
        if (c.count == 9'd3) begin
          s.count = 9'd0;
          if (!c.rtr && dlc != 4'd0) begin
            s.field = ST_DATA;
          end else begin
            s.field       = c.fdf ? ST_STUFF_COUNT : ST_CRC;
            s.fixed_stuff = c.fdf;
          end
        end
      end
      ST_DATA: begin
        if (c.data_index[8:3] == c.last_byte && c.data_index[2:0] == 3'd7) begin
          s.field       = c.fdf ? ST_STUFF_COUNT : ST_CRC;
          s.count       = 9'd0;
          s.fixed_stuff = c.fdf;
        end
      end
      ST_STUFF_COUNT: begin
        if (c.count == 9'd3) begin
          s.field       = ST_CRC;
          s.count       = 9'd0;
          s.fixed_stuff = 1'b1;
        end
      end
      ST_CRC: begin
        if (c.count == (!c.fdf ? 9'd14 : c.crc_long ? 9'd20 : 9'd16)) begin
          s.field = ST_CRC_DELIM;
          s.count = 9'd0;
        end else begin
          s.fixed_stuff = c.fdf && c.count[1:0] == 2'd3;
        end
      end
      ST_CRC_DELIM: s.field = ST_ACK_SLOT;
      ST_ACK_SLOT:  s.field = ST_ACK_DELIM;
      ST_ACK_DELIM: begin
        s.field = (!c.transmitter && !c.crc_ok) ? ST_ERROR_FLAG : ST_EOF;
        s.count = 9'd0;
      end
      ST_EOF: begin
        if (c.count == 9'd6) begin
          s.field = ST_INTERMISSION;
          s.count = 9'd0;
        end
      end
      ST_ERROR_FLAG, ST_OVERLOAD_FLAG: begin
        s.count = flag_count;
        if (!flag_restart && c.count == 9'd5) begin
          s.field = ST_FLAG_WAIT;
          s.count = 9'd0;
        end
      end
      ST_FLAG_WAIT: begin
        if (value) begin
          s.field = ST_DELIMITER;
          s.count = 9'd1;
        end else begin
          // Bit 3 stays set from the eighth dominant bit on, so the count never returns to the first bit's zero
          s.count = {5'd0, c.count[3] || c.count[2:0] == 3'd7, c.count[2:0] + 3'd1};
        end
      end
      ST_DELIMITER: begin
        if (c.count == 9'd7) begin
          s.field = ST_INTERMISSION;
          s.count = 9'd0;
        end
      end
      default: s.count = c.count;
    endcase
    return s;
  endfunction

  // Describe a bit that is not a stuff bit
  function automatic can_bit_spec_t field_spec(input step_t s, input context_t c, input logic value,
                                               input logic after_field, input logic passive,
                                               input can_config_t settings);
    can_bit_spec_t spec;
    logic          sending, pre_frame;
    logic [14:0]   crc15_next;
    logic [16:0]   crc17_next;
    logic [20:0]   crc21_next;
    logic [3:0]    code;

    spec       = RECESSIVE_SPEC;
    pre_frame  = c.field inside {ST_IDLE, ST_INTERMISSION, ST_SUSPEND};
    sending    = pre_frame ? (s.field == ST_SOF || (c.start && c.field == ST_INTERMISSION && !value)) :
                             c.transmitter;
    crc15_next = after_field ? crc15_feed(c.crc15, value) : c.crc15;
    crc17_next = after_field ? crc17_feed(c.crc17, value) : c.crc17;
    crc21_next = after_field ? crc21_feed(c.crc21, value) : c.crc21;
    code       = stuff_code(c.stuff_count);

    // Pick the value a transmitter sends
    case (s.field)
      ST_SOF:              spec.tx = 1'b0;
      ST_ID_BASE, ST_ID_EXT:
        spec.tx = (c.field inside {ST_ID_BASE, ST_ID_EXT} && after_field) ? c.id[27] : c.id[28];
      ST_SRR_RTR:          spec.tx = c.ide || (!c.fdf && c.rtr);
      ST_IDE:              spec.tx = c.ide;
      ST_RTR_EXT:          spec.tx = !c.fdf && c.rtr;
      ST_FDF:              spec.tx = c.fdf;
      ST_R0, ST_RES:       spec.tx = 1'b0;
      ST_BRS:              spec.tx = c.brs;
      ST_ESI:              spec.tx = passive;
      ST_DLC:              spec.tx = (c.field == ST_DLC && after_field) ? c.dlc[2] : c.dlc[3];
      ST_DATA:             spec.tx = (c.field == ST_DATA && after_field) ? c.lookahead[1] : c.lookahead[0];
      ST_STUFF_COUNT:      spec.tx = code[2'd3 - s.count[1:0]];
      ST_CRC:              spec.tx = !c.fdf ? crc15_next[14] : c.crc_long ? crc21_next[20] : crc17_next[16];
      default:             spec.tx = 1'b1;
    endcase
    if (!sending) spec.tx = 1'b1;

    spec.compare     = sending && (s.field == ST_SOF || header_or_data(s.field) ||
                                   s.field inside {ST_STUFF_COUNT, ST_CRC, ST_CRC_DELIM, ST_EOF} ||
                                   (s.field == ST_ACK_DELIM && !c.fdf));
    spec.arbitration = sending && s.field inside {ST_ID_BASE, ST_SRR_RTR, ST_IDE, ST_ID_EXT, ST_RTR_EXT};
    spec.hard_sync   = s.field inside {ST_OFF, ST_INTEGRATE, ST_BUS_OFF, ST_IDLE, ST_SUSPEND, ST_SOF} ||
                       (s.field == ST_INTERMISSION && s.closing);

    // Add the checks of the field
    case (s.field)
      ST_FDF: begin
        if (!settings.fd_enable) begin
          spec.check        = CAN_CHECK_FORM;
          spec.expect_value = 1'b0;
        end
      end
      ST_RES: begin
        spec.check        = CAN_CHECK_FORM;
        spec.expect_value = 1'b0;
        spec.tdc_measure  = sending;
      end
      ST_BRS:       spec.brs = 1'b1;
      ST_CRC_DELIM: begin
        spec.check         = CAN_CHECK_FORM;
        spec.crc_delimiter = c.fdf;
      end
      ST_ACK_SLOT: begin
        if (sending && !settings.loopback) begin
          spec.check        = CAN_CHECK_ACK;
          spec.expect_value = 1'b0;
        end else if ((sending || c.crc_ok) && !settings.listen_only) begin
          spec.tx      = 1'b0;
          spec.compare = 1'b1;
        end
      end
      ST_ACK_DELIM: if (!c.fdf) spec.check = CAN_CHECK_FORM;
      ST_EOF:       spec.check = (s.closing && !sending) ? CAN_CHECK_OVERLOAD : CAN_CHECK_FORM;
      ST_INTERMISSION: if (!s.closing) spec.check = CAN_CHECK_OVERLOAD;
      ST_DELIMITER: spec.check = s.closing ? CAN_CHECK_OVERLOAD : CAN_CHECK_FORM;
      ST_ERROR_FLAG: begin
        spec.tx      = c.field == ST_ERROR_FLAG ? c.flag_passive : passive;
        spec.compare = !spec.tx;
      end
      ST_OVERLOAD_FLAG: begin
        spec.tx      = 1'b0;
        spec.compare = 1'b1;
      end
      default: ;
    endcase
    return spec;
  endfunction

  // Describe a stuff bit that follows a bit of the given value
  function automatic can_bit_spec_t stuff_spec(input logic value, input logic sending);
    can_bit_spec_t spec;
    spec              = RECESSIVE_SPEC;
    spec.tx           = sending ? !value : 1'b1;
    spec.compare      = sending;
    spec.check        = CAN_CHECK_STUFF;
    spec.expect_value = !value;
    return spec;
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

  // Visit the channels in a fixed round robin. A visit takes the sampled bit and reads the context in its
  // first cycle, works on them in the second, and describes the bit after next and writes the context back in
  // the third.
  //
  // At most one sampled bit waits. Sample point k falls at most CHANNELS - 1 cycles before the first cycle of
  // the channel's visit, which takes a bit sampled in that very cycle too. The description of bit k + 2 leaves
  // the third stage registered, so it reaches the front end at most CHANNELS + 2 cycles after sample point k.
  // The front end takes it up to the last cycle of phase 2 of bit k + 1, which is at least one cycle after
  // sample point k + 1. Sample points are at least 10 cycles apart (a data bit less its jump width, and the
  // nominal timing must keep the same distance), so CHANNELS + 2 <= 11 holds for 8 and 9 channels, and bit k
  // is taken before sample point k + 1. The front end asserts both in simulation.
  localparam int SLOT_W = $clog2(CHANNELS);

  logic [SLOT_W-1:0] slot, slot_work, slot_describe, fetch_slot;
  logic [3:0]        fetch_row;

  assign fetch_row = 4'(fetch_slot);

  always_ff @(posedge proto_clk or negedge proto_rst_n) begin
    if (!proto_rst_n) begin
      slot          <= '0;
      slot_work     <= SLOT_W'(CHANNELS - 1);
      slot_describe <= SLOT_W'(CHANNELS - 2);
      fetch_slot    <= SLOT_W'(2);
    end else begin
      slot          <= slot == SLOT_W'(CHANNELS - 1) ? '0 : slot + 1'b1;
      slot_work     <= slot;
      slot_describe <= slot_work;
      fetch_slot    <= fetch_slot == SLOT_W'(CHANNELS - 1) ? '0 : fetch_slot + 1'b1;
    end
  end

  always_comb begin
    visit = '0;
    visit[slot] = 1'b1;
  end

  // Context RAM, step RAM and fetch RAM, read without a clock
  context_t   context_ram [16];
  step_t      step_ram [16][2];
  step_t      step_next [2];
  logic [5:0] fetch_ram [16];
  logic [CHANNELS-1:0] fresh;

  // Take the sampled bit and the context
  context_t       ctx, next;
  logic           have_sample, value, value_parity;
  can_bit_event_e outcome;

  always_ff @(posedge proto_clk or negedge proto_rst_n) begin
    if (!proto_rst_n) begin
      have_sample  <= 1'b0;
      value        <= 1'b1;
      value_parity <= 1'b0;
      outcome      <= CAN_BIT_OK;
    end else begin
      have_sample  <= sample_valid[slot];
      value        <= sample_bit[slot];
      value_parity <= sample_parity[slot];
      outcome      <= sample_event[slot];
    end
  end

  // Take the field steps for both values of the sampled bit from the step RAM, where the third stage of the last
  // visit left them, and step the CRCs in the first cycle already, so this cycle depends on the RAMs alone and the
  // front end only feeds registers
  context_t    ctx_read;
  /* verilator lint_off UNUSEDSIGNAL */
  step_t       stepped, stepped_dominant, stepped_recessive;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [14:0] crc15_base, crc15_fed;
  logic [16:0] crc17_base, crc17_fed;
  logic [20:0] crc21_base, crc21_fed;
  logic [1:0]  crc15_zero, crc17_zero, crc21_zero;

  assign ctx_read = context_ram[4'(slot)];

  always_ff @(posedge proto_clk) begin
    ctx               <= ctx_read;
    stepped_dominant  <= step_ram[4'(slot)][0];
    stepped_recessive <= step_ram[4'(slot)][1];
    crc15_base        <= crc15_feed(ctx_read.crc15, 1'b0);
    crc17_base        <= crc17_feed(ctx_read.crc17, 1'b0);
    crc21_base        <= crc21_feed(ctx_read.crc21, 1'b0);
    crc15_zero        <= {crc15_feed(ctx_read.crc15, 1'b0) == CRC15_POLY, crc15_feed(ctx_read.crc15, 1'b0) == 15'd0};
    crc17_zero        <= {crc17_feed(ctx_read.crc17, 1'b0) == CRC17_POLY, crc17_feed(ctx_read.crc17, 1'b0) == 17'd0};
    crc21_zero        <= {crc21_feed(ctx_read.crc21, 1'b0) == CRC21_POLY, crc21_feed(ctx_read.crc21, 1'b0) == 21'd0};
  end

  assign stepped   = value ? stepped_recessive : stepped_dominant;
  assign crc15_fed = crc15_base ^ (value ? CRC15_POLY : 15'd0);
  assign crc17_fed = crc17_base ^ (value ? CRC17_POLY : 17'd0);
  assign crc21_fed = crc21_base ^ (value ? CRC21_POLY : 21'd0);

  /* verilator lint_off UNUSEDSIGNAL */
  can_config_t config_now;
  /* verilator lint_on UNUSEDSIGNAL */

  assign config_now  = channel_config[slot_work];

  // Work of one visit
  logic            passive_old, passive_new;
  logic            halt_now;
  logic            write_word, commit_now, abort_now;
  logic [63:0]     word_out;
  logic            release_now;
  logic [3:0]      release_words;
  logic            event_now;
  can_event_e      event_now_code;
  pending_e        transition;
  logic            fetch_valid, fetch_load, fetched_load;
  logic [3:0]      fetch_offset;
  logic [1:0]      load_delay;
  logic            tx_load;
  can_bit_desc_t   desc_next;
  /* verilator lint_off UNUSEDSIGNAL */
  can_tx_header_t  header;
  /* verilator lint_on UNUSEDSIGNAL */
  logic            is_error, crc_error, stuff_now, fixed_region;
  logic [6:0]      length_now;
  logic [9:0]      fetch_index;
  logic [5:0]      fetch_position;
  logic            fetch_bit;
  logic [63:0]     word_shifted;
  logic            tec_plus8;
  logic            rec_plus8, rec_plus1;
  logic            count_errors;
  logic            decide;
  logic            header_read;
  logic [1:0]      read_delay;
  logic            header_bad;

  always_comb begin
    next           = ctx;
    halt_now       = halted[slot_work];
    write_word     = 1'b0;
    commit_now     = 1'b0;
    abort_now      = 1'b0;
    word_out       = proto_time;
    release_now    = 1'b0;
    release_words  = frame_words(ctx.tx_length);
    event_now      = 1'b0;
    event_now_code = CAN_EVENT_RX_FRAME;
    transition     = PENDING_NONE;
    header         = can_tx_header_t'(tx_data);
    header_read    = read_delay[1] && tx_pending[slot_work];
    fetched_load   = load_delay[1];
    is_error       = 1'b0;
    crc_error      = 1'b0;
    tec_plus8      = 1'b0;
    rec_plus8      = 1'b0;
    rec_plus1      = 1'b0;
    decide         = 1'b0;
    header_bad     = 1'b0;
    count_errors   = !config_now.listen_only;
    passive_old    = ctx.tec > 9'd127 || ctx.rec > 8'd127;
    stuff_now      = ctx.run_length == 3'd5;
    fixed_region   = ctx.fdf && ctx.field inside {ST_STUFF_COUNT, ST_CRC};
    length_now     = 7'd0;

    // Shift a received bit into the byte lane of the data index, so the first bit of a byte ends in its bit 7
    for (int lane = 0; lane < 8; lane++)
      word_shifted[8*lane +: 8] = ctx.data_index[5:3] == 3'(lane) ? {ctx.word[8*lane +: 7], value} :
                                                                  ctx.word[8*lane +: 8];

    // Take the word fetched for this visit
    fetch_index    = 10'(ctx.data_index) + 10'd2;
    fetch_position = {fetch_index[5:3], 3'd7 - fetch_index[2:0]};
    fetch_bit      = tx_data[fetch_position] && fetch_index[9:3] < 7'(ctx.tx_length);

    if (!fresh[slot_work]) begin
      next       = '0;
      next.field = ST_OFF;
      halt_now   = 1'b1;
    end else if (!run[slot_work]) begin
      if (ctx.rx_open) abort_now = 1'b1;
      next.field         = ST_OFF;
      next.count         = 9'd0;
      next.rx_open       = 1'b0;
      next.stamp_pending = 1'b0;
      next.transmitter   = 1'b0;
      next.start         = 1'b0;
      halt_now           = 1'b1;
    end else if (ctx.field == ST_OFF) begin
      next.field         = ctx.tec > 9'd255 ? ST_BUS_OFF : ST_INTEGRATE;
      next.count         = 9'd0;
      next.run_length    = 3'd0;
      next.abandon       = 1'b0;
      next.drop          = 1'b0;
      next.pending       = PENDING_NONE;
      if (ctx.tec > 9'd255) next.rec = 8'd0;
      halt_now           = 1'b0;
    end else begin
      // Write the time stamp one visit after the header word
      if (ctx.stamp_pending) begin
        write_word         = 1'b1;
        word_out           = proto_time;
        next.stamp_pending = 1'b0;
      end

      // Load the first payload bits while the header is sent
      if (fetched_load) next.lookahead = {tx_data[6], tx_data[7]};

      if (have_sample) begin
        next.start = 1'b0;
        is_error   = outcome inside {CAN_BIT_ERROR, CAN_BIT_STUFF, CAN_BIT_FORM, CAN_BIT_ACK};

        if (outcome == CAN_BIT_LOST) begin
          next.transmitter = 1'b0;
          event_now        = 1'b1;
          event_now_code   = CAN_EVENT_ARBITRATION;
          if (config_now.one_shot) next.abandon = 1'b1;
        end

        if (is_error || outcome == CAN_BIT_OVERLOAD) begin
          // The front end has started the flag at the next bit
          next.count      = 9'd0;
          next.run_length = 3'd0;
        end else if (stuff_now) begin
          next.run_value  = value;
          next.run_length = fixed_region ? 3'd0 : 3'd1;
          if (!fixed_region) begin
            next.crc17       = crc17_fed;
            next.crc21       = crc21_fed;
            next.stuff_count = ctx.stuff_count + 3'd1;
          end
        end else begin
          next.field = stepped.field;
          next.count = stepped.count;

          // Keep the stuff run
          if (header_or_data(ctx.field) || (ctx.field == ST_CRC && !ctx.fdf)) begin
            next.run_value  = value;
            next.run_length = (value == ctx.run_value) ? ctx.run_length + 3'd1 : 3'd1;
          end else begin
            next.run_value  = value;
            next.run_length = 3'd0;
          end
          if (stepped.fixed_stuff) next.run_length = 3'd5;

          // Feed the CRCs
          if (header_or_data(ctx.field)) begin
            next.crc15 = crc15_fed;
            next.crc17 = crc17_fed;
            next.crc21 = crc21_fed;
          end else if (ctx.field inside {ST_STUFF_COUNT, ST_CRC}) begin
            next.crc15 = crc15_fed;
            next.crc17 = crc17_fed;
            next.crc21 = crc21_fed;
          end

          case (ctx.field)
            ST_INTEGRATE: ;
            ST_BUS_OFF: begin
              if (value && ctx.count == 9'd10) begin
                next.rec = ctx.rec + 8'd1;
                if (ctx.rec == 8'd127) begin
                  next.tec       = 9'd0;
                  next.rec       = 8'd0;
                  event_now      = 1'b1;
                  event_now_code = CAN_EVENT_RECOVERED;
                end
              end
            end
            ST_IDLE, ST_INTERMISSION, ST_SUSPEND, ST_SOF: begin
              if (stepped.field == ST_ID_BASE) begin
                // Start a frame at this SOF
                next.transmitter   = ctx.field == ST_SOF ||
                                     (ctx.field == ST_INTERMISSION && ctx.start);
                next.crc15         = 15'd0;
                next.crc17         = crc17_feed(CRC17_INIT, 1'b0);
                next.crc21         = crc21_feed(CRC21_INIT, 1'b0);
                next.run_value     = 1'b0;
                next.run_length    = 3'd1;
                next.stuff_count   = 3'd0;
                next.count_error   = 1'b0;
                next.crc_ok        = 1'b0;
                next.data_index    = 9'd0;
                next.drop          = !rx_room[slot_work];
                next.rx_open       = 1'b0;
              end else if (stepped.field == ST_SOF) begin
                next.transmitter = 1'b1;
              end else if (stepped.field inside {ST_IDLE, ST_SUSPEND}) begin
                next.transmitter = 1'b0;
              end
            end
            ST_ID_BASE, ST_ID_EXT: next.id = {ctx.id[27:0], value};
            ST_SRR_RTR: next.srr = value;
            ST_IDE: begin
              next.ide = value;
              if (!value) next.rtr = ctx.srr;
            end
            ST_RTR_EXT: next.rtr = value;
            ST_FDF: begin
              next.fdf = value;
              if (value) next.rtr = 1'b0;
              else begin
                next.brs = 1'b0;
                next.esi = 1'b0;
              end
            end
            ST_BRS: next.brs = value;
            ST_ESI: next.esi = value;
            ST_DLC: begin
              next.dlc = {ctx.dlc[2:0], value};
              if (ctx.count == 9'd3) begin
                length_now         = ctx.rtr ? 7'd0 : dlc_length(next.dlc, ctx.fdf);
                next.last_byte     = 6'(length_now - 7'd1);
                next.crc_long      = length_now > 7'd16;
                next.data_index    = 9'd0;
                next.word          = '0;
                next.rx_open       = !ctx.drop && (!ctx.transmitter || config_now.loopback);
                next.stamp_pending = next.rx_open;
                write_word         = next.rx_open;
                word_out           = '0;
                word_out[28:0]     = ctx.ide ? ctx.id : {18'd0, ctx.id[10:0]};
                word_out[29]       = ctx.ide;
                word_out[30]       = ctx.rtr;
                word_out[31]       = ctx.fdf;
                word_out[32]       = ctx.brs;
                word_out[33]       = ctx.esi;
                word_out[40:34]    = length_now;
                word_out[44:41]    = next.dlc;
              end
            end
            ST_DATA: begin
              next.word                = word_shifted;
              next.data_index          = ctx.data_index + 9'd1;
              next.lookahead           = {fetch_bit, ctx.lookahead[1]};
              if (ctx.data_index[5:0] == 6'd63 || stepped.field != ST_DATA) begin
                write_word = ctx.rx_open;
                word_out   = next.word;
                next.word  = '0;
              end
            end
            ST_STUFF_COUNT: begin
              if (value != stuff_code(ctx.stuff_count)[2'd3 - ctx.count[1:0]]) next.count_error = 1'b1;
            end
            ST_CRC: begin
              if (stepped.field == ST_CRC_DELIM) begin
                next.crc_ok = !ctx.count_error && (!ctx.fdf ? crc15_zero[value] :
                                                   ctx.crc_long ? crc21_zero[value] : crc17_zero[value]);
              end
            end
            ST_ACK_DELIM: crc_error = !ctx.transmitter && !ctx.crc_ok;
            ST_EOF: begin
              if (ctx.count == 9'd5) begin
                if (ctx.rx_open) begin
                  commit_now     = 1'b1;
                  next.rx_open   = 1'b0;
                  event_now      = 1'b1;
                  event_now_code = CAN_EVENT_RX_FRAME;
                end else if (ctx.drop && !ctx.transmitter) begin
                  event_now      = 1'b1;
                  event_now_code = CAN_EVENT_RX_DROPPED;
                end
                if (!ctx.transmitter && count_errors) begin
                  if (ctx.rec > 8'd127) next.rec = 8'd127;
                  else if (ctx.rec != 8'd0) next.rec = ctx.rec - 8'd1;
                end
              end
              if (ctx.count == 9'd6 && ctx.transmitter) begin
                if (count_errors && ctx.tec != 9'd0) next.tec = ctx.tec - 9'd1;
                event_now      = 1'b1;
                event_now_code = CAN_EVENT_TX_FRAME;
                release_now    = 1'b1;
                release_words  = frame_words(ctx.tx_length);
                next.abandon   = 1'b0;
              end
            end
            ST_FLAG_WAIT: begin
              if (!value) begin
                if (ctx.count == 9'd0 && ctx.flag_error && !ctx.transmitter) rec_plus8 = 1'b1;
                if (ctx.count[2:0] == 3'd7) begin
                  if (ctx.transmitter) tec_plus8 = 1'b1;
                  else rec_plus8 = 1'b1;
                end
              end
            end
            default: ;
          endcase
        end

        // Take an error found here or in the front end
        if (is_error || crc_error) begin
          event_now = 1'b1;
          case (outcome)
            CAN_BIT_ERROR: begin
              event_now_code  = CAN_EVENT_BIT_ERROR;
              next.last_error = value ? CAN_LEC_BIT0 : CAN_LEC_BIT1;
            end
            CAN_BIT_STUFF: begin
              event_now_code  = CAN_EVENT_STUFF_ERROR;
              next.last_error = CAN_LEC_STUFF;
            end
            CAN_BIT_FORM: begin
              event_now_code  = CAN_EVENT_FORM_ERROR;
              next.last_error = CAN_LEC_FORM;
            end
            CAN_BIT_ACK: begin
              event_now_code  = CAN_EVENT_ACK_ERROR;
              next.last_error = CAN_LEC_ACK;
            end
            default: begin
              event_now_code  = CAN_EVENT_CRC_ERROR;
              next.last_error = CAN_LEC_CRC;
            end
          endcase

          if (ctx.transmitter) begin
            if (!(passive_old && outcome == CAN_BIT_ACK)) tec_plus8 = 1'b1;
          end else if (outcome == CAN_BIT_ERROR &&
                       ((ctx.field == ST_ERROR_FLAG && !ctx.flag_passive) || ctx.field == ST_OVERLOAD_FLAG)) begin
            rec_plus8 = 1'b1;
          end else begin
            rec_plus1 = 1'b1;
          end

          if (ctx.rx_open) abort_now = 1'b1;
          next.rx_open       = 1'b0;
          next.stamp_pending = 1'b0;
          write_word         = 1'b0;
          if (ctx.transmitter && config_now.one_shot) next.abandon = 1'b1;
          next.field        = ST_ERROR_FLAG;
          next.count        = 9'd0;
          next.flag_passive = passive_old;
          next.flag_error   = 1'b1;
        end else if (outcome == CAN_BIT_OVERLOAD) begin
          event_now         = 1'b1;
          event_now_code    = CAN_EVENT_OVERLOAD;
          next.field        = ST_OVERLOAD_FLAG;
          next.count        = 9'd0;
          next.flag_passive = 1'b0;
          next.flag_error   = 1'b0;
        end

        // Apply the error counters. The sums and their limits come from the context alone, so they are ready
        // when the conditions are.
        if (count_errors && tec_plus8) next.tec = ctx.tec + 9'd8;
        if (count_errors && rec_plus8) next.rec = ctx.rec > 8'd247 ? 8'd255 : ctx.rec + 8'd8;
        else if (count_errors && rec_plus1) next.rec = ctx.rec == 8'd255 ? 8'd255 : ctx.rec + 8'd1;
        if (count_errors && tec_plus8 && ctx.tec > 9'd247) begin
          next.field       = ST_BUS_OFF;
          next.count       = 9'd0;
          next.rec         = 8'd0;
          next.rx_open     = 1'b0;
          transition       = PENDING_BUS_OFF;
        end else if (count_errors && !passive_old &&
                     ((tec_plus8 && ctx.tec > 9'd119) || (rec_plus8 && ctx.rec > 8'd119) ||
                      (rec_plus1 && ctx.rec == 8'd127))) begin
          transition = PENDING_PASSIVE;
        end

        // Decide whether to send a frame after the next bit
        decide = ctx.field inside {ST_IDLE, ST_INTERMISSION, ST_SUSPEND} && outcome == CAN_BIT_OK && !stuff_now &&
                 (stepped.field == ST_IDLE || (stepped.field == ST_INTERMISSION && stepped.count == 9'd2) ||
                  (stepped.field == ST_SUSPEND && stepped.count == 9'd7));
        header_bad = (header.fdf && !config_now.fd_enable) || (!header.fdf && !header.rtr && header.length > 7'd8) ||
                     header.length > 7'd64;
        if (decide && header_read && (ctx.abandon || header_bad)) begin
          release_now    = 1'b1;
          release_words  = frame_words(header.length);
          event_now      = 1'b1;
          event_now_code = CAN_EVENT_TX_ABANDONED;
          next.abandon   = 1'b0;
        end else if (decide && header_read && !config_now.listen_only &&
                     !(stepped.field == ST_INTERMISSION && passive_old && ctx.transmitter)) begin
          next.start     = 1'b1;
          next.id        = header.ide ? header.id : {header.id[10:0], 18'd0};
          next.ide       = header.ide;
          next.rtr       = header.rtr && !header.fdf;
          next.fdf       = header.fdf;
          next.brs       = header.brs && header.fdf;
          next.dlc       = (header.rtr && !header.fdf) ? header.dlc : length_dlc(header.length);
          next.tx_length = header.length;
        end
      end
    end

    // Report one event, and hold a state change that meets another event
    passive_new = next.tec > 9'd127 || next.rec > 8'd127;
    if (event_now) begin
      if (transition != PENDING_NONE) next.pending = transition;
    end else if (ctx.pending != PENDING_NONE && fresh[slot_work] && !halt_now) begin
      event_now      = 1'b1;
      event_now_code = ctx.pending == PENDING_BUS_OFF ? CAN_EVENT_BUS_OFF : CAN_EVENT_ERROR_PASSIVE;
      next.pending   = transition;
    end else if (transition != PENDING_NONE) begin
      event_now      = 1'b1;
      event_now_code = transition == PENDING_BUS_OFF ? CAN_EVENT_BUS_OFF : CAN_EVENT_ERROR_PASSIVE;
    end

  end

  /* verilator lint_off UNUSEDSIGNAL */
  // Describe the bit after the next one, for each value of the next one
  function automatic can_bit_spec_t next_spec(input context_t c, input step_t s, input logic bit_value,
                                              input logic passive, input can_config_t settings);
    step_t         target;
    logic          next_is_stuff, dynamic_stuff;
    can_bit_spec_t spec;
    next_is_stuff = c.run_length == 3'd5;
    dynamic_stuff = (c.field == ST_SOF || header_or_data(c.field) || (c.field == ST_CRC && !c.fdf)) &&
                    c.run_length == 3'd4 && c.run_value == bit_value;

    // After a stuff bit the field does not move on
    target         = s;
    if (next_is_stuff) begin
      target.field   = c.field;
      target.count   = c.count;
      target.closing = (c.field == ST_INTERMISSION && c.count == 9'd2) || (c.field == ST_EOF && c.count == 9'd6) ||
                       (c.field == ST_DELIMITER && c.count == 9'd7);
    end
    spec = field_spec(target, c, bit_value, !next_is_stuff, passive, settings);
    if (!next_is_stuff && (s.fixed_stuff || dynamic_stuff)) spec = stuff_spec(bit_value, c.transmitter);
    return spec;
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

  // Register what the description of the bit after next needs
  context_t    described;
  logic        describe_valid, describe_off, describe_passive, describe_parity;
  can_config_t describe_config;

  always_ff @(posedge proto_clk or negedge proto_rst_n) begin
    if (!proto_rst_n) begin
      describe_valid   <= 1'b0;
      describe_off     <= 1'b1;
      describe_passive <= 1'b0;
      describe_parity  <= 1'b0;
    end else begin
      describe_valid   <= have_sample;
      describe_parity  <= value_parity;
      describe_off     <= halt_now || next.field == ST_OFF;
      describe_passive <= passive_new;
    end
  end

  always_ff @(posedge proto_clk) described <= next;

  assign describe_config = channel_config[slot_describe];

  // Ask for the transmit word of the next visit
  always_comb begin
    fetch_valid  = !describe_off && !describe_config.listen_only;
    fetch_load   = 1'b0;
    fetch_offset = 4'd0;
    if (described.start ||
        (described.transmitter && (described.field == ST_SOF || header_or_data(described.field)) &&
         described.field != ST_DATA)) begin
      fetch_offset = 4'd1;
      fetch_load   = 1'b1;
    end else if (described.transmitter && described.field == ST_DATA) begin
      fetch_offset = 4'd1 + 4'((10'(described.data_index) + 10'd2) >> 6);
      if (fetch_offset > 4'd8) fetch_offset = 4'd8;
    end
  end

  // Pack a bit spec for the front end
  function automatic can_bit_code_t encode_spec(input can_bit_spec_t spec);
    can_bit_code_t code;
    code.tx    = spec.tx;
    code.drive = spec.arbitration ? CAN_DRIVE_ARBITER : spec.compare ? CAN_DRIVE_COMPARE : CAN_DRIVE_ONLY;
    case (spec.check)
      CAN_CHECK_STUFF:    code.test = spec.expect_value ? CAN_TEST_STUFF_1 : CAN_TEST_STUFF_0;
      CAN_CHECK_FORM:     code.test = spec.tdc_measure ? CAN_TEST_RES :
                                      spec.expect_value ? CAN_TEST_FORM_1 : CAN_TEST_FORM_0;
      CAN_CHECK_ACK:      code.test = CAN_TEST_ACK;
      CAN_CHECK_OVERLOAD: code.test = CAN_TEST_OVERLOAD;
      default:            code.test = CAN_TEST_NONE;
    endcase
    code.shift = spec.hard_sync ? CAN_SHIFT_HARD_SYNC : spec.brs ? CAN_SHIFT_BRS :
                 spec.crc_delimiter ? CAN_SHIFT_CRC_DELIMITER : CAN_SHIFT_NONE;
    return code;
  endfunction

  always_comb begin
    desc_next.parity          = describe_parity;
    step_next[0]              = step_field(described, 1'b0, describe_passive);
    step_next[1]              = step_field(described, 1'b1, describe_passive);
    desc_next.after_dominant  = encode_spec(next_spec(described, step_next[0], 1'b0, describe_passive, describe_config));
    desc_next.after_recessive = encode_spec(next_spec(described, step_next[1], 1'b1, describe_passive,
                                                      describe_config));
    if (describe_off) begin
      desc_next.after_dominant  = encode_spec(RECESSIVE_SPEC);
      desc_next.after_recessive = encode_spec(RECESSIVE_SPEC);
    end
  end

  // Write back the context and register every output
  always_ff @(posedge proto_clk) begin
    context_ram[4'(slot_describe)]    <= described;
    step_ram[4'(slot_describe)]       <= step_next;
    fetch_ram[4'(slot_describe)]      <= {fetch_valid, fetch_load, fetch_offset};
  end

  always_ff @(posedge proto_clk or negedge proto_rst_n) begin
    if (!proto_rst_n) begin
      fresh              <= '0;
      halted             <= '1;
      error_passive      <= '0;
      desc_write         <= '0;
      desc               <= '0;
      rx_write           <= 1'b0;
      rx_commit          <= 1'b0;
      rx_abort           <= 1'b0;
      rx_channel         <= '0;
      rx_word            <= '0;
      tx_read            <= 1'b0;
      tx_load            <= 1'b0;
      read_delay         <= '0;
      load_delay         <= '0;
      tx_channel         <= '0;
      tx_offset          <= '0;
      tx_release         <= 1'b0;
      tx_release_channel <= '0;
      tx_release_words   <= '0;
      status             <= '0;
      status_channel     <= '0;
      event_valid        <= 1'b0;
      event_channel      <= '0;
      event_code         <= CAN_EVENT_RX_FRAME;
    end else begin
      fresh[slot_work]         <= 1'b1;
      halted[slot_work]        <= halt_now;
      error_passive[slot_describe] <= describe_passive;

      desc_write                <= '0;
      desc_write[slot_describe] <= describe_valid;
      desc                      <= desc_next;

      rx_write   <= write_word && !abort_now;
      rx_commit  <= commit_now;
      rx_abort   <= abort_now;
      rx_channel <= CHANNEL_W'(slot_work);
      rx_word    <= word_out;

      tx_read    <= fetch_ram[fetch_row][5] && tx_pending[fetch_slot];
      tx_load    <= fetch_ram[fetch_row][4];
      read_delay <= {read_delay[0], tx_read};
      load_delay <= {load_delay[0], tx_load && tx_read};
      tx_channel <= CHANNEL_W'(fetch_slot);
      tx_offset  <= fetch_ram[fetch_row][3:0];

      tx_release         <= release_now;
      tx_release_channel <= CHANNEL_W'(slot_work);
      tx_release_words   <= release_words;

      status.reserved    <= '0;
      status.tdc_value   <= tdc_value[slot_describe];
      status.last_error  <= described.last_error;
      status.error_state <= described.field == ST_BUS_OFF ? CAN_BUS_OFF :
                            describe_passive ? CAN_ERROR_PASSIVE : CAN_ERROR_ACTIVE;
      status.tec         <= described.tec;
      status.rec         <= described.rec;
      status_channel     <= CHANNEL_W'(slot_describe);

      event_valid   <= event_now;
      event_channel <= CHANNEL_W'(slot_work);
      event_code    <= event_now_code;
    end
  end

`ifndef SYNTHESIS
  // One action on the receive FIFO per cycle
  always_ff @(posedge proto_clk) begin
    if (proto_rst_n && 32'(rx_write) + 32'(rx_commit) + 32'(rx_abort) > 1)
      $error("gw_can_frame_proc: more than one receive FIFO action in a cycle");
  end
`endif

endmodule
