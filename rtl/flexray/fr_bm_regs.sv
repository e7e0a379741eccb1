// Buffer manager registers

module fr_bm_regs #(
  parameter int COUNTERS  = 16,
  parameter int COUNTER_W = 16
) (
  input  logic                core_clk,
  input  logic                core_rst_n,

  input  logic                reg_req,
  input  logic                reg_write,
  input  logic [15:0]         reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic                reg_ack,
  output logic [31:0]         reg_rdata,
  output logic                reg_error,

  output logic                receive_enable,
  output logic                verify_enable,
  output logic                transmit_enable,
  output logic [10:0]         lead,
  input  logic [31:0]         status,
  input  logic [COUNTERS-1:0] events
);

  localparam logic [15:0] CONTROL       = 16'h1000;
  localparam logic [15:0] SNAPSHOT_LEAD = 16'h1004;
  localparam logic [15:0] STATUS        = 16'h1008;
  localparam logic [15:0] COUNTER_BASE  = 16'h1010;

  localparam int INDEX_W   = $clog2(COUNTERS);
  localparam int PENDING_W = $clog2(COUNTERS + 1);

  logic                 busy;
  logic                 take;
  logic                 counter_hit;
  logic [INDEX_W-1:0]   counter_index;
  logic [13:0]          counter_offset;
  logic                 clear_write;

  // Counter bank
  logic [INDEX_W-1:0]   service;
  logic [INDEX_W-1:0]   update;
  logic                 update_valid;
  logic [COUNTER_W-1:0] stored;
  logic [COUNTER_W-1:0] base;
  logic [COUNTER_W:0]   sum;
  logic [COUNTER_W-1:0] updated;
  logic [PENDING_W-1:0] pending [COUNTERS];
  logic [COUNTERS-1:0]  clearing;
  logic                 reading;
  logic [INDEX_W-1:0]   read_index;

  assign take          = reg_req && !busy;
  // Decode the counter window
  // One subtraction on the word address gives both the hit and the index, so no wide compare chains are built.
  assign counter_offset = reg_addr[15:2] - COUNTER_BASE[15:2];
  assign counter_index  = counter_offset[INDEX_W-1:0];
  assign counter_hit    = counter_offset[13:INDEX_W] == '0 && 32'(counter_offset[INDEX_W-1:0]) < COUNTERS
                          && reg_addr[1:0] == 2'b00;
  assign clear_write   = take && reg_write && counter_hit;

  // Answer one access per request
  // The request stays high for a cycle after the acknowledge because the cluster registers it, so a new access
  // is taken only after the request has dropped.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      busy            <= 1'b0;
      reg_ack         <= 1'b0;
      reg_rdata       <= '0;
      reg_error       <= 1'b0;
      receive_enable  <= 1'b1;
      verify_enable   <= 1'b1;
      transmit_enable <= 1'b1;
      lead            <= 11'd2;
      reading         <= 1'b0;
      read_index      <= '0;
    end else begin
      reg_ack   <= take && !(counter_hit && !reg_write);
      reg_error <= 1'b0;
      reg_rdata <= '0;
      if (take) busy <= 1'b1;
      else if (!reg_req) busy <= 1'b0;

      // Answer a counter read when the counter is next written back
      if (reading && update_valid && update == read_index) begin
        reading   <= 1'b0;
        reg_ack   <= 1'b1;
        reg_rdata <= 32'(updated);
      end

      if (take) begin
        if (reg_addr == CONTROL) begin
          reg_rdata <= {29'd0, transmit_enable, verify_enable, receive_enable};
          if (reg_write) {transmit_enable, verify_enable, receive_enable} <= reg_wdata[2:0];
        end else if (reg_addr == SNAPSHOT_LEAD) begin
          reg_rdata <= {21'd0, lead};
          if (reg_write) lead <= reg_wdata[10:0];
        end else if (reg_addr == STATUS) begin
          reg_rdata <= status;
          reg_error <= reg_write;
        end else if (counter_hit) begin
          reading    <= !reg_write;
          read_index <= counter_index;
        end else begin
          reg_error <= 1'b1;
        end
      end
    end
  end

  logic unused;
  assign unused = ^reg_wdata[31:11];

  // Count events, a write clears
  // The bank adds each counter's pending events once every COUNTERS cycles, so a register read waits up to
  // COUNTERS + 1 cycles for its counter. The counter read is never the one written back in the same cycle.
  gw_sram_1r1w #(.ADDR_W(INDEX_W), .DATA_W(COUNTER_W)) bank (
    .wr_clk(core_clk), .wr_en(update_valid), .wr_addr(update), .wr_data(updated),
    .rd_clk(core_clk), .rd_en(1'b1), .rd_addr(service), .rd_data(stored)
  );

  assign base    = clearing[update] ? '0 : stored;
  assign sum     = {1'b0, base} + (COUNTER_W + 1)'(pending[update]);
  assign updated = sum[COUNTER_W] ? '1 : sum[COUNTER_W-1:0];

  // Add one event to a pending count
  // The count is kept in plain logic because a carry chain for so few bits costs more than the gates.
  function automatic logic [PENDING_W-1:0] add_event(input logic [PENDING_W-1:0] value, input logic event_bit);
    logic carry;
    carry = event_bit;
    for (int b = 0; b < PENDING_W; b++) begin
      add_event[b] = value[b] ^ carry;
      carry        = carry && value[b];
    end
  endfunction

  // Step through the bank and gather events
  // Every counter starts as clearing because the bank has no reset.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      service      <= '0;
      update       <= '0;
      update_valid <= 1'b0;
      clearing     <= '1;
      for (int i = 0; i < COUNTERS; i++) pending[i] <= '0;
    end else begin
      service      <= service == INDEX_W'(COUNTERS - 1) ? '0 : service + 1'b1;
      update       <= service;
      update_valid <= 1'b1;

      for (int i = 0; i < COUNTERS; i++) begin
        if (update_valid && update == INDEX_W'(i)) begin
          pending[i]  <= PENDING_W'(events[i]);
          clearing[i] <= 1'b0;
        end else begin
          pending[i] <= add_event(pending[i], events[i]);
        end
        if (clear_write && counter_index == INDEX_W'(i)) begin
          pending[i]  <= '0;
          clearing[i] <= 1'b1;
        end
      end
    end
  end

endmodule
