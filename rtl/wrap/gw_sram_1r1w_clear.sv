// Two-port SRAM wrapper with a cleared read

module gw_sram_1r1w_clear #(
  parameter int ADDR_W = 9,
  parameter int DATA_W = 72
) (
  input  logic              wr_clk,
  input  logic              wr_en,
  input  logic [ADDR_W-1:0] wr_addr,
  input  logic [DATA_W-1:0] wr_data,

  input  logic              rd_clk,
  input  logic              rd_en,
  input  logic              rd_clear,
  input  logic [ADDR_W-1:0] rd_addr,
  output logic [DATA_W-1:0] rd_data
);

  // A cleared read loads zero into the output register, which the block RAM does with its output reset and the
  // chip with a gate after the macro. The clear wins over the enable.
  (* no_rw_check *)
  logic [DATA_W-1:0] memory [2**ADDR_W];

  // Write port
  always_ff @(posedge wr_clk) begin
    if (wr_en) begin
      memory[wr_addr] <= wr_data;
    end
  end

  // Read port, output held between reads
  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_data <= '0;
    end else if (rd_en) begin
      rd_data <= memory[rd_addr];
    end
  end

endmodule
