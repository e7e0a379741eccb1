// Register bus decoder

module gw_regbus_decoder #(
  parameter int          SLAVES = 4,
  parameter logic [16*SLAVES-1:0] WINDOW_BASE = {SLAVES{16'h0000}},
  parameter logic [16*SLAVES-1:0] WINDOW_MASK = {SLAVES{16'hFFFF}},
  parameter int          TIMEOUT = 256
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  // Master side
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [31:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic [1:0]  reg_status,

  // Slave side, byte address within the 64 KB window
  output logic [SLAVES-1:0] slave_req,
  output logic              slave_write,
  output logic [15:0]       slave_addr,
  output logic [31:0]       slave_wdata,
  input  logic [SLAVES-1:0] slave_ack,
  input  logic [31:0]       slave_rdata [SLAVES],
  input  logic [SLAVES-1:0] slave_error
);

  logic [SLAVES-1:0] hit;
  logic [$clog2(TIMEOUT+1)-1:0] timer;
  logic        active;
  logic [SLAVES-1:0] selected;

  // Match the windows
  // Slave 0 takes the most significant 16 bits of WINDOW_BASE and WINDOW_MASK, so a list reads in slave order.
  always_comb begin
    for (int index = 0; index < SLAVES; index++) begin
      hit[index] = (reg_addr[31:16] & WINDOW_MASK[16*(SLAVES-1-index) +: 16])
                   == WINDOW_BASE[16*(SLAVES-1-index) +: 16];
    end
  end

  assign slave_write = reg_write;
  assign slave_addr  = reg_addr[15:0];
  assign slave_wdata = reg_wdata;
  assign slave_req   = active ? selected : '0;

  // Return the answer of the selected slave, or an error
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      active     <= 1'b0;
      selected   <= '0;
      timer      <= '0;
      reg_ack    <= 1'b0;
      reg_rdata  <= '0;
      reg_status <= '0;
    end else begin
      reg_ack <= 1'b0;
      if (!active && reg_req && !reg_ack) begin
        if (hit == '0) begin
          reg_ack    <= 1'b1;
          reg_rdata  <= 32'hDEAD_DEAD;
          reg_status <= 2'd1;
        end else begin
          active   <= 1'b1;
          selected <= hit & ~(hit - 1'b1);
          timer    <= '0;
        end
      end else if (active) begin
        timer <= timer + 1'b1;
        if ((slave_ack & selected) != '0) begin
          active     <= 1'b0;
          reg_ack    <= 1'b1;
          reg_rdata  <= '0;
          reg_status <= ((slave_error & selected) != '0) ? 2'd1 : 2'd0;
          for (int index = 0; index < SLAVES; index++) begin
            if (selected[index]) reg_rdata <= slave_rdata[index];
          end
        end else if (timer == TIMEOUT[$bits(timer)-1:0]) begin
          active     <= 1'b0;
          reg_ack    <= 1'b1;
          reg_rdata  <= 32'hDEAD_DEAD;
          reg_status <= 2'd2;
        end
      end
    end
  end

endmodule
