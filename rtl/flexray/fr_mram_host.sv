// Message RAM host port

module fr_mram_host #(
  parameter int ADDR_W      = 12,
  parameter int HOLD_CYCLES = 64
) (
  input  logic              clk,
  input  logic              rst_n,

  // Register bus slave
  input  logic              reg_req,
  input  logic              reg_write,
  input  logic [15:0]       reg_addr,
  input  logic [31:0]       reg_wdata,
  output logic              reg_ack,
  output logic [31:0]       reg_rdata,
  output logic              reg_error,

  // Request to the arbiters
  output logic              host_valid,
  output logic              host_full,
  output logic              host_read,
  output logic [ADDR_W-1:0] host_addr,
  output logic [63:0]       host_data,
  output logic [7:0]        host_byte_enable,
  input  logic              host_grant,

  // Read return
  input  logic              host_return,
  input  logic [63:0]       host_return_data,
  input  logic              host_return_double,

  // Status and registers
  input  logic              init_done,
  input  logic [31:0]       corrected_count,
  input  logic [31:0]       detected_count,
  input  logic [31:0]       aborted_count,
  input  logic [ADDR_W-1:0] error_addr,
  input  logic              error_double,
  output logic [2:0]        count_clear,
  output logic              inject_armed,
  output logic [ADDR_W-1:0] inject_addr,
  output logic [71:0]       inject_mask,
  input  logic              inject_fired
);

  localparam int HOLD_W = $clog2(HOLD_CYCLES + 1);

  // Register offsets
  localparam logic [14:0] STATUS          = 15'h0000;
  localparam logic [14:0] CORRECTED_COUNT = 15'h0004;
  localparam logic [14:0] DETECTED_COUNT  = 15'h0008;
  localparam logic [14:0] ABORTED_COUNT   = 15'h000C;
  localparam logic [14:0] INJECT_CONTROL  = 15'h0010;
  localparam logic [14:0] INJECT_BITS     = 15'h0014;
  localparam logic [14:0] ERROR_ADDRESS   = 15'h0018;

  logic              hold_valid;
  logic [ADDR_W-1:0] hold_addr;
  logic [31:0]       hold_low;
  logic [HOLD_W-1:0] hold_age;
  logic              read_pending;
  logic              read_high;
  logic              busy;

  logic              ram_window;
  logic [ADDR_W-1:0] word;
  logic              high_half;
  logic              flush_hold;
  logic              take_low;
  logic              take_high;
  logic              take_read;
  logic              take_register;
  logic              take_refused;
  logic [6:0]        inject_first;
  logic [6:0]        inject_second;
  logic              inject_two;

  // Step the counter in plain logic
  // A carry chain this short costs more cells than the gates once it is padded.
  function automatic logic [HOLD_W-1:0] plus_one(input logic [HOLD_W-1:0] value);
    logic carry;
    carry = 1'b1;
    for (int b = 0; b < HOLD_W; b++) begin
      plus_one[b] = value[b] ^ carry;
      carry       = carry && value[b];
    end
  endfunction

  // Decode the access
  assign ram_window = !reg_addr[15];
  assign word       = reg_addr[ADDR_W+2:3];
  assign high_half  = reg_addr[2];

  // Decide what this cycle does
  // The request register holds one access, so every RAM access waits while it is full. A held low half is flushed
  // as a read-modify-write before anything other than its own high half, and after HOLD_CYCLES idle cycles. RAM
  // accesses are refused during initialization, which outlasts the bus time-out of 256 cycles.
  always_comb begin
    take_low      = 1'b0;
    take_high     = 1'b0;
    take_read     = 1'b0;
    take_register = 1'b0;
    take_refused  = 1'b0;
    flush_hold    = 1'b0;
    if (reg_req && !busy && !reg_ack) begin
      if (!ram_window) begin
        take_register = 1'b1;
      end else if (!init_done) begin
        take_refused = 1'b1;
      end else if (!host_valid) begin
        if (reg_write && !high_half) begin
          take_low   = 1'b1;
          flush_hold = hold_valid;
        end else if (reg_write && hold_valid && hold_addr != word) begin
          flush_hold = 1'b1;
        end else if (reg_write) begin
          take_high = 1'b1;
        end else if (hold_valid) begin
          flush_hold = 1'b1;
        end else begin
          take_read = 1'b1;
        end
      end
    end else if (hold_valid && !host_valid && hold_age == HOLD_W'(HOLD_CYCLES)) begin
      flush_hold = 1'b1;
    end
  end

  // Load the request register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_valid <= 1'b0;
      host_full  <= 1'b0;
      host_read  <= 1'b0;
    end else if (flush_hold || take_high || take_read) begin
      host_valid <= 1'b1;
      host_full  <= take_high && hold_valid;
      host_read  <= take_read;
    end else if (host_grant) begin
      host_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    // A flush keeps the old high half of the data, which its byte enables leave out of the merge.
    if (flush_hold) begin
      host_addr        <= hold_addr;
      host_data[31:0]  <= hold_low;
      host_byte_enable <= 8'h0F;
    end else if (take_high) begin
      host_addr        <= word;
      host_data        <= {reg_wdata, hold_low};
      host_byte_enable <= hold_valid ? 8'hFF : 8'hF0;
    end else if (take_read) begin
      host_addr        <= word;
      host_byte_enable <= 8'h00;
    end
  end

  // Hold the low half
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_age   <= '0;
    end else begin
      if (take_low) begin
        hold_valid <= 1'b1;
      end else if (flush_hold || take_high) begin
        hold_valid <= 1'b0;
      end

      if (take_low || !hold_valid) begin
        hold_age <= '0;
      end else if (hold_age != HOLD_W'(HOLD_CYCLES)) begin
        hold_age <= plus_one(hold_age);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_low) begin
      hold_addr <= word;
      hold_low  <= reg_wdata;
    end
  end

  // Track the host read in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_high    <= 1'b0;
    end else if (take_read) begin
      read_pending <= 1'b1;
      read_high    <= high_half;
    end else if (host_return) begin
      read_pending <= 1'b0;
    end
  end

  assign busy = read_pending;

  // Answer the access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
      reg_error <= 1'b0;
    end else begin
      reg_ack   <= take_low || take_high || take_register || take_refused || (read_pending && host_return);
      reg_rdata <= '0;
      reg_error <= take_refused;
      if (read_pending && host_return) begin
        reg_rdata <= read_high ? host_return_data[63:32] : host_return_data[31:0];
        reg_error <= host_return_double;
      end else if (take_register) begin
        case (reg_addr[14:0])
          STATUS:          reg_rdata <= {30'b0, hold_valid, init_done};
          CORRECTED_COUNT: reg_rdata <= corrected_count;
          DETECTED_COUNT:  reg_rdata <= detected_count;
          ABORTED_COUNT:   reg_rdata <= aborted_count;
          INJECT_CONTROL:  reg_rdata <= {15'b0, inject_armed, 4'b0, 12'(inject_addr)};
          INJECT_BITS:     reg_rdata <= {16'b0, inject_two, inject_second, 1'b0, inject_first};
          ERROR_ADDRESS:   reg_rdata <= {15'b0, error_double, 4'b0, 12'(error_addr)};
          default:         reg_error <= 1'b1;
        endcase
      end
    end
  end

  // Write the registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_clear   <= '0;
      inject_armed  <= 1'b0;
      inject_addr   <= '0;
      inject_first  <= '0;
      inject_second <= '0;
      inject_two    <= 1'b0;
    end else begin
      count_clear <= '0;
      if (inject_fired) begin
        inject_armed <= 1'b0;
      end
      if (take_register && reg_write) begin
        case (reg_addr[14:0])
          CORRECTED_COUNT: count_clear[0] <= 1'b1;
          DETECTED_COUNT:  count_clear[1] <= 1'b1;
          ABORTED_COUNT:   count_clear[2] <= 1'b1;
          INJECT_CONTROL: begin
            inject_addr  <= reg_wdata[ADDR_W-1:0];
            inject_armed <= reg_wdata[16];
          end
          INJECT_BITS: begin
            inject_first  <= reg_wdata[6:0];
            inject_second <= reg_wdata[14:8];
            inject_two    <= reg_wdata[15];
          end
          default: ;
        endcase
      end
    end
  end

  // Form the flip mask
  always_comb begin
    inject_mask = '0;
    if (inject_first < 7'd72) inject_mask[inject_first] = 1'b1;
    if (inject_two && inject_second < 7'd72) inject_mask[inject_second] = 1'b1;
  end

endmodule
