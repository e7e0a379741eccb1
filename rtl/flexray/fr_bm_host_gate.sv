// Message RAM host gate

module fr_bm_host_gate (
  input  logic        core_clk,
  input  logic        core_rst_n,

  // Host side
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_error,

  // Message RAM side
  output logic        ram_req,
  output logic        ram_write,
  output logic [15:0] ram_addr,
  output logic [31:0] ram_wdata,
  input  logic        ram_ack,
  input  logic [31:0] ram_rdata,
  input  logic        ram_error,

  // Snapshot lock
  input  logic        lock_request,
  input  logic [4:0]  lock_buffer,
  output logic        lock_granted
);

  logic forwarding;
  logic fencing;
  logic posted;
  logic locked_hit;
  logic pair_high;
  logic host_start;
  logic pair_open;
  logic [11:0] pair_word;
  logic [6:0] pair_wait;

  // Step the counter in plain logic
  // A carry chain this short costs more cells than the gates once it is padded.
  function automatic logic [7-1:0] plus_one(input logic [7-1:0] value);
    logic carry;
    carry = 1'b1;
    for (int b = 0; b < 7; b++) begin
      plus_one[b] = value[b] ^ carry;
      carry       = carry && value[b];
    end
  endfunction

  // Hold back host accesses to the locked buffer
  assign locked_hit = !reg_addr[15] && !reg_addr[14] && reg_addr[13:9] == lock_buffer;
  assign pair_high  = pair_open && reg_write && !reg_addr[15] && reg_addr[2] && reg_addr[14:3] == pair_word;
  assign host_start = reg_req && !forwarding && !fencing && !reg_ack
                      && (!lock_request || (lock_granted ? !locked_hit : pair_high));

  assign ram_req   = fencing || forwarding || host_start;
  assign ram_write = !fencing && reg_write;
  assign ram_addr  = fencing ? {2'b00, lock_buffer, 9'd0} : reg_addr;
  assign ram_wdata = reg_wdata;

  assign reg_ack   = ram_ack && !fencing;
  assign reg_rdata = ram_rdata;
  assign reg_error = ram_error;

  // Track accesses and the fence read
  // The RAM port acknowledges a write before it reaches the array, so a fence read is sent before a lock
  // whenever a write was acknowledged since the last read. Its answer proves every earlier write granted.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      forwarding   <= 1'b0;
      fencing      <= 1'b0;
      posted       <= 1'b0;
      lock_granted <= 1'b0;
      pair_open    <= 1'b0;
      pair_word    <= '0;
      pair_wait    <= '0;
    end else begin
      if (ram_ack) begin
        forwarding <= 1'b0;
        fencing    <= 1'b0;
      end else if (host_start) begin
        forwarding <= 1'b1;
      end

      if (ram_ack && !fencing && !reg_addr[15] && reg_write) begin
        posted <= 1'b1;
      end else if (ram_ack && (fencing || !reg_addr[15] && !reg_write)) begin
        posted <= 1'b0;
      end

      // Let the high half of an open pair through first, so the fence does not split the word
      if (ram_ack && !fencing && !reg_addr[15] && reg_write && !reg_addr[2]) begin
        pair_open <= 1'b1;
        pair_word <= reg_addr[14:3];
      end else if (ram_ack) begin
        pair_open <= 1'b0;
      end

      if (lock_request && !lock_granted && pair_open) begin
        if (pair_wait != 7'd64) pair_wait <= plus_one(pair_wait);
      end else begin
        pair_wait <= '0;
      end

      if (lock_request && !lock_granted && !forwarding && !fencing && !ram_ack && !host_start && posted
          && (!pair_open || pair_wait == 7'd64)) begin
        fencing <= 1'b1;
      end

      if (!lock_request) begin
        lock_granted <= 1'b0;
      end else if (!forwarding && !fencing && !posted && !ram_ack) begin
        lock_granted <= 1'b1;
      end
    end
  end

endmodule
