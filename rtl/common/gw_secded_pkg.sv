// SECDED check matrix

package gw_secded_pkg;

  localparam int DATA_W  = 64;
  localparam int CHECK_W = 8;
  localparam int CODE_W  = DATA_W + CHECK_W;

  // Build the Hsiao columns
  // Data bits 0 to 55 take the 56 weight-3 columns in ascending order and bits 56 to 63 take 8'h1F rotated left
  // by 0 to 7, so every row of the matrix holds exactly 26 data bits and the XOR trees stay balanced.
  function automatic logic [DATA_W-1:0][CHECK_W-1:0] make_columns();
    logic [DATA_W-1:0][CHECK_W-1:0] columns;
    logic [CHECK_W-1:0] rotated;
    int count;
    count = 0;
    for (int value = 0; value < 256; value++) begin
      if ($countones(value[CHECK_W-1:0]) == 3) begin
        columns[count] = value[CHECK_W-1:0];
        count++;
      end
    end
    rotated = 8'h1F;
    for (int i = 56; i < DATA_W; i++) begin
      columns[i] = rotated;
      rotated = {rotated[CHECK_W-2:0], rotated[CHECK_W-1]};
    end
    return columns;
  endfunction

  localparam logic [DATA_W*CHECK_W-1:0] COLUMN_BITS = make_columns();

  // Compute check bits
  function automatic logic [CHECK_W-1:0] check_bits(input logic [DATA_W-1:0] data);
    logic [CHECK_W-1:0] check;
    check = '0;
    for (int i = 0; i < DATA_W; i++) begin
      check ^= data[i] ? COLUMN_BITS[i*CHECK_W +: CHECK_W] : '0;
    end
    return check;
  endfunction

endpackage
