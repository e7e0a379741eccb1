// SECDED decoder

module gw_secded_decode
  import gw_secded_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              enable,
  input  logic [CODE_W-1:0] code,
  output logic [DATA_W-1:0] data,
  output logic              single_error,
  output logic              double_error
);

  logic [CHECK_W-1:0] syndrome;
  logic [DATA_W-1:0]  flip;
  logic               correctable;

  // Form the syndrome
  assign syndrome = check_bits(code[DATA_W-1:0]) ^ code[CODE_W-1:DATA_W];

  // Locate a data bit
  always_comb begin
    for (int i = 0; i < DATA_W; i++) begin
      flip[i] = syndrome == COLUMN_BITS[i*CHECK_W +: CHECK_W];
    end
  end

  // Classify the syndrome
  // An odd syndrome that matches no column (weight 3 or 5 unused, or 7) comes from three or more flipped bits and
  // is reported as a double error.
  assign correctable = ^syndrome && ($countones(syndrome) == 1 || |flip);

  // Register the result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      single_error <= 1'b0;
      double_error <= 1'b0;
    end else if (enable) begin
      single_error <= correctable;
      double_error <= syndrome != '0 && !correctable;
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      data <= code[DATA_W-1:0] ^ flip;
    end
  end

endmodule
