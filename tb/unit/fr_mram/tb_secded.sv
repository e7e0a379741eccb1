// SECDED encoder and decoder test

module tb_secded;
  import gw_secded_pkg::*;

  logic              clk;
  logic              rst_n;
  logic [DATA_W-1:0] data_in;
  logic [CODE_W-1:0] code;
  logic [CODE_W-1:0] corrupted;
  logic [DATA_W-1:0] data_out;
  logic              single_error;
  logic              double_error;
  int                errors = 0;
  int                decodes = 0;

  gw_secded_encode encoder (.data(data_in), .code);

  gw_secded_decode decoder (
    .clk, .rst_n, .enable(1'b1), .code(corrupted), .data(data_out), .single_error, .double_error
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Decode one word and compare
  task automatic check(input logic [CODE_W-1:0] mask, input int flipped, input string what);
    corrupted = code ^ mask;
    @(posedge clk);
    #1;
    decodes++;
    if (flipped == 0 && (data_out !== data_in || single_error || double_error) ||
        flipped == 1 && (data_out !== data_in || !single_error || double_error) ||
        flipped == 2 && (single_error || !double_error)) begin
      if (errors < 10) begin
        $display("ERROR %s: data %h mask %h gave %h single %0b double %0b", what, data_in, mask, data_out,
                 single_error, double_error);
      end
      errors++;
    end
  endtask

  // Check the matrix itself
  task automatic check_matrix();
    int row_weight [CHECK_W];
    for (int r = 0; r < CHECK_W; r++) row_weight[r] = 0;
    for (int i = 0; i < DATA_W; i++) begin
      logic [CHECK_W-1:0] column;
      column = COLUMN_BITS[i*CHECK_W +: CHECK_W];
      if ($countones(column) % 2 == 0 || $countones(column) == 1) begin
        $display("ERROR matrix: column %0d is %h", i, column);
        errors++;
      end
      for (int j = 0; j < i; j++) begin
        if (column == COLUMN_BITS[j*CHECK_W +: CHECK_W]) begin
          $display("ERROR matrix: columns %0d and %0d are equal", j, i);
          errors++;
        end
      end
      for (int r = 0; r < CHECK_W; r++) row_weight[r] += int'(column[r]);
    end
    for (int r = 0; r < CHECK_W; r++) begin
      if (row_weight[r] != 26) begin
        $display("ERROR matrix: row %0d has %0d data bits", r, row_weight[r]);
        errors++;
      end
    end
    $display("matrix: 64 distinct odd columns, 26 data bits in every row");
  endtask

  // Pick a data word
  function automatic logic [DATA_W-1:0] pattern(input int n);
    case (n)
      0: return '0;
      1: return '1;
      2: return 64'hAAAA_AAAA_AAAA_AAAA;
      3: return 64'h5555_5555_5555_5555;
      default: return {$urandom(), $urandom()};
    endcase
  endfunction

  initial begin
    int words;
    int pair_words;
    if (!$value$plusargs("words=%d", words)) words = 200;
    if (!$value$plusargs("pair_words=%d", pair_words)) pair_words = 12;
    rst_n = 1'b0;
    void'($urandom(7));
    repeat (2) @(posedge clk);
    rst_n = 1'b1;

    check_matrix();

    // Exercise clean words
    for (int n = 0; n < words; n++) begin
      data_in = pattern(n);
      #1;
      check('0, 0, "clean");
    end
    $display("clean: %0d words decoded", words);

    // Flip every single bit
    for (int n = 0; n < words; n++) begin
      data_in = pattern(n);
      #1;
      for (int b = 0; b < CODE_W; b++) begin
        check(72'(1) << b, 1, "single");
      end
    end
    $display("single: all 72 positions on %0d words", words);

    // Flip every pair of bits
    for (int n = 0; n < pair_words; n++) begin
      data_in = pattern(n);
      #1;
      for (int a = 0; a < CODE_W; a++) begin
        for (int b = 0; b < a; b++) begin
          check((72'(1) << a) | (72'(1) << b), 2, "double");
        end
      end
    end
    $display("double: all 2556 pairs on %0d words", pair_words);

    if (errors == 0) begin
      $display("PASS secded: %0d decodes", decodes);
    end else begin
      $display("FAIL secded: %0d of %0d decodes wrong", errors, decodes);
    end
    $finish;
  end

endmodule
