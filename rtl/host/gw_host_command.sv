// Host command engine

module gw_host_command (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        host_in_reset,

  // Command bytes from the host
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [7:0]  cmd_data,

  // Reply bytes to the host, bit 8 marks the fields of a trace read
  output logic        reply_valid,
  input  logic        reply_ready,
  output logic [8:0]  reply_data,

  // Register bus master
  output logic        reg_req,
  output logic        reg_write,
  output logic [31:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic [1:0]  reg_status,

  output logic [15:0] bad_opcode_count
);

  localparam logic [7:0] OP_WRITE       = 8'h01;
  localparam logic [7:0] OP_BURST_WRITE = 8'h03;
  localparam logic [7:0] OP_BURST_READ  = 8'h04;
  localparam logic [7:0] OP_TRACE_READ  = 8'h05;
  localparam logic [7:0] TYPE_READ      = 8'h81;
  localparam logic [7:0] TYPE_WRITE     = 8'h82;
  localparam logic [7:0] TYPE_ERROR     = 8'hEF;

  typedef enum logic [3:0] {
    OPCODE,
    TAG,
    ADDRESS,
    COUNT,
    WRITE_DATA,
    ACCESS,
    REPLY_HEADER,
    REPLY_WORD,
    REPLY_STATUS,
    TRACE_FIELDS
  } state_e;

  state_e      state;
  logic [7:0]  opcode;
  logic [7:0]  tag;
  logic [31:0] address;
  logic [15:0] count;
  logic [15:0] remaining;
  logic [1:0]  byte_index;
  logic [31:0] word;
  logic [1:0]  status;
  logic [1:0]  header_index;
  logic        is_write;
  logic        is_burst;
  logic        is_trace;
  logic        header_sent;
  logic [15:0] reply_length;

  assign is_write = opcode == OP_WRITE || opcode == OP_BURST_WRITE;
  assign is_burst = opcode == OP_BURST_WRITE || opcode == OP_BURST_READ;
  assign is_trace = opcode == OP_TRACE_READ;

  // Accept command bytes only while parsing
  assign cmd_ready = !host_in_reset &&
                     (state == OPCODE || state == TAG || state == ADDRESS || state == COUNT ||
                      state == WRITE_DATA);

  // Reply length counts the data words and the status byte
  assign reply_length = (opcode == TYPE_ERROR || is_write) ? 16'd1 : {count[13:0], 2'b00} + 16'd1;

  // Build the reply byte for the current state
  // A trace read is answered by the host side, so its tag, first page and count are passed on marked.
  always_comb begin
    reply_data = 9'h000;
    case (state)
      REPLY_HEADER: begin
        case (header_index)
          2'd0: reply_data[7:0] = (opcode == TYPE_ERROR) ? TYPE_ERROR : is_write ? TYPE_WRITE : TYPE_READ;
          2'd1: reply_data[7:0] = tag;
          2'd2: reply_data[7:0] = reply_length[15:8];
          default: reply_data[7:0] = reply_length[7:0];
        endcase
      end
      REPLY_WORD:   reply_data[7:0] = word[31:24];
      REPLY_STATUS: reply_data[7:0] = (opcode == TYPE_ERROR) ? 8'h01 : {6'd0, status};
      TRACE_FIELDS: reply_data      = {1'b1, header_sent ? address[31:24] : tag};
      default:      reply_data      = 9'h000;
    endcase
  end

  assign reply_valid = state == REPLY_HEADER || state == REPLY_WORD || state == REPLY_STATUS ||
                       state == TRACE_FIELDS;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state            <= OPCODE;
      opcode           <= '0;
      tag              <= '0;
      address          <= '0;
      count            <= '0;
      remaining        <= '0;
      byte_index       <= '0;
      word             <= '0;
      status           <= '0;
      header_index     <= '0;
      header_sent      <= 1'b0;
      reg_req          <= 1'b0;
      reg_write        <= 1'b0;
      reg_addr         <= '0;
      reg_wdata        <= '0;
      bad_opcode_count <= '0;
    end else begin
      case (state)
        OPCODE: begin
          byte_index  <= '0;
          status      <= '0;
          count       <= 16'd1;
          header_sent <= 1'b0;
          if (cmd_valid && cmd_ready) begin
            opcode <= cmd_data;
            if (cmd_data >= OP_WRITE && cmd_data <= OP_TRACE_READ) begin
              state <= TAG;
            end else begin
              // Answer an unknown opcode with an error packet and resynchronize on the next byte
              opcode           <= TYPE_ERROR;
              tag              <= cmd_data;
              header_index     <= '0;
              bad_opcode_count <= bad_opcode_count + 16'd1;
              state            <= REPLY_HEADER;
            end
          end
        end

        TAG: begin
          if (cmd_valid && cmd_ready) begin
            tag   <= cmd_data;
            state <= ADDRESS;
          end
        end

        ADDRESS: begin
          if (cmd_valid && cmd_ready) begin
            address    <= {address[23:0], cmd_data};
            byte_index <= byte_index + 2'd1;
            if (byte_index == 2'd3) begin
              byte_index <= '0;
              if (is_trace) begin
                state <= TRACE_FIELDS;
              end else if (is_burst) begin
                state <= COUNT;
              end else if (is_write) begin
                state <= WRITE_DATA;
              end else begin
                remaining <= 16'd1;
                state     <= ACCESS;
              end
            end
          end
        end

        COUNT: begin
          if (cmd_valid && cmd_ready) begin
            count      <= {count[7:0], cmd_data};
            byte_index <= byte_index + 2'd1;
            if (byte_index == 2'd1) begin
              byte_index   <= '0;
              // Ignore the top two count bits so the reply length fits 16 bits
              count        <= {2'b00, count[5:0], cmd_data};
              remaining    <= {2'b00, count[5:0], cmd_data};
              header_index <= '0;
              if ({count[5:0], cmd_data} == 14'd0) begin
                state <= REPLY_HEADER;
              end else if (is_write) begin
                state <= WRITE_DATA;
              end else begin
                state <= ACCESS;
              end
            end
          end
        end

        WRITE_DATA: begin
          if (cmd_valid && cmd_ready) begin
            word       <= {word[23:0], cmd_data};
            byte_index <= byte_index + 2'd1;
            if (byte_index == 2'd3) begin
              byte_index <= '0;
              if (!is_burst) remaining <= 16'd1;
              state <= ACCESS;
            end
          end
        end

        // Run one register access
        ACCESS: begin
          if (!reg_req) begin
            reg_req   <= 1'b1;
            reg_write <= is_write;
            reg_addr  <= address;
            reg_wdata <= word;
          end else if (reg_ack) begin
            reg_req      <= 1'b0;
            address      <= address + 32'd4;
            remaining    <= remaining - 16'd1;
            header_index <= '0;
            if (reg_status > status) status <= reg_status;
            if (!is_write) word <= reg_rdata;
            if (is_write) begin
              state <= state_e'((remaining == 16'd1) ? REPLY_HEADER : WRITE_DATA);
            end else begin
              state <= state_e'(header_sent ? REPLY_WORD : REPLY_HEADER);
            end
          end
        end

        // Send the reply, or drop it while the host side is in reset
        REPLY_HEADER: begin
          if (host_in_reset) begin
            state <= OPCODE;
          end else if (reply_ready) begin
            header_index <= header_index + 2'd1;
            if (header_index == 2'd3) begin
              byte_index  <= '0;
              header_sent <= 1'b1;
              if (opcode == TYPE_ERROR || is_write || count == 16'd0) begin
                state <= REPLY_STATUS;
              end else begin
                state <= REPLY_WORD;
              end
            end
          end
        end

        // Stream a read word and fetch the next one of a burst
        REPLY_WORD: begin
          if (host_in_reset) begin
            state <= OPCODE;
          end else if (reply_ready) begin
            word       <= {word[23:0], 8'h00};
            byte_index <= byte_index + 2'd1;
            if (byte_index == 2'd3) begin
              byte_index <= '0;
              if (remaining == 16'd0) begin
                state <= REPLY_STATUS;
              end else begin
                state <= ACCESS;
              end
            end
          end
        end

        REPLY_STATUS: begin
          if (host_in_reset || reply_ready) begin
            state <= OPCODE;
          end
        end

        // Pass the tag, then first page and count as they came
        TRACE_FIELDS: begin
          if (host_in_reset) begin
            state <= OPCODE;
          end else if (reply_ready) begin
            if (!header_sent) begin
              header_sent <= 1'b1;
            end else begin
              address    <= {address[23:0], 8'h00};
              byte_index <= byte_index + 2'd1;
              if (byte_index == 2'd3) state <= OPCODE;
            end
          end
        end

        default: state <= OPCODE;
      endcase

      // Abandon a half-parsed command when the host side resets
      if (host_in_reset && (state == TAG || state == ADDRESS || state == COUNT || state == WRITE_DATA)) begin
        state <= OPCODE;
      end
    end
  end

endmodule
