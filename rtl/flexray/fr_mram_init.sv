// Message RAM initialization

module fr_mram_init #(
  parameter int BANK_ADDR_W = 9
) (
  input  logic                   clk,
  input  logic                   rst_n,
  output logic                   init_write,
  output logic [BANK_ADDR_W-1:0] init_addr,
  output logic                   init_done
);

  // Step the counter in plain logic
  // A carry chain this short costs more cells than the gates once it is padded.
  function automatic logic [BANK_ADDR_W-1:0] plus_one(input logic [BANK_ADDR_W-1:0] value);
    logic carry;
    carry = 1'b1;
    for (int b = 0; b < BANK_ADDR_W; b++) begin
      plus_one[b] = value[b] ^ carry;
      carry       = carry && value[b];
    end
  endfunction

  // Walk every bank row once after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_addr <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_addr <= plus_one(init_addr);
      init_done <= init_addr == '1;
    end
  end

  assign init_write = !init_done;

endmodule
