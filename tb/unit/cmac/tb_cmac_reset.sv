// CMAC engine four-state reset check

module tb_cmac_reset;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         word_write = 1'b0;
  logic [1:0]   word_column = 2'd0;
  logic [31:0]  word_data = 32'h0;
  logic         activate = 1'b0;
  logic         busy;
  logic [15:0]  key_ready, standby, deriving, active;
  logic         rx_start_valid = 1'b0, tx_start_valid = 1'b0;
  logic         rx_start_ready, tx_start_ready;
  logic         rx_word_valid = 1'b0, tx_word_valid = 1'b0;
  logic         rx_word_ready, tx_word_ready;
  logic         rx_freshness_valid = 1'b0, tx_freshness_valid = 1'b0;
  logic         rx_freshness_ready, tx_freshness_ready;
  logic         rx_abort = 1'b0, tx_abort = 1'b0;
  logic         rx_tag_valid, tx_tag_valid;
  logic [127:0] rx_tag, tx_tag;
  logic         rx_key_changed, tx_key_changed;
  int           errors = 0;
  int           tags = 0;
  logic         handshake;

  // Tag of data ID 0102, no PDU and freshness 0 under the RFC 4493 key, from the software model
  logic [127:0] key = 128'h2b7e151628aed2a6abf7158809cf4f3c;
  logic [127:0] expected = 128'hb4a84dfa7d116f47d11bf8faee85f8f9;

  logic [1:0]  request;
  logic [3:0]  request_index [2];
  logic [1:0]  request_select [2];
  logic [1:0]  grant;
  logic [1:0]  grant_copy;
  logic [31:0] key_word [2];
  logic [32:0] subkey_word [2];
  logic        notice;
  logic [3:0]  notice_index;
  logic        notice_copy;
  logic        derive_request;
  logic [3:0]  derive_index;
  logic        derive_valid;
  logic [31:0] derive_result;
  logic        derive_done;

  // Key store with one engine on port 0 and none on port 1
  assign request[1]        = 1'b0;
  assign request_index[1]  = 4'd0;
  assign request_select[1] = 2'b00;

  gw_cmac_key_store #(.ENGINES(2)) key_store (
    .core_clk, .core_rst_n,
    .word_write, .word_index(4'd0), .word_column, .word_data, .activate, .activate_index(4'd0),
    .busy, .ready(key_ready), .standby, .deriving, .active,
    .request, .request_index, .request_select, .grant, .grant_copy, .key_word, .subkey_word,
    .notice, .notice_index, .notice_copy, .derive_request, .derive_index,
    .derive_result_valid(derive_valid), .derive_result, .derive_done
  );

  gw_cmac #(.DERIVE(1'b1)) dut (
    .core_clk, .core_rst_n,
    .key_ready, .key_request(request[0]), .key_request_index(request_index[0]),
    .key_request_select(request_select[0]), .key_grant(grant[0]), .key_grant_copy(grant_copy[0]),
    .key_word(key_word[0]), .subkey_word(subkey_word[0]),
    .key_notice(notice), .key_notice_index(notice_index), .key_notice_copy(notice_copy),
    .derive_request, .derive_index, .derive_result_valid(derive_valid), .derive_result, .derive_done,
    .rx_start_valid, .rx_start_ready, .rx_key_index(4'd0), .rx_data_id(16'h0102), .rx_length(8'd0),
    .rx_word_valid, .rx_word_ready, .rx_word(64'h0),
    .rx_freshness_valid, .rx_freshness_ready, .rx_freshness(64'h0),
    .rx_abort, .rx_tag_valid, .rx_tag, .rx_key_changed,
    .tx_start_valid, .tx_start_ready, .tx_key_index(4'd0), .tx_data_id(16'h0304), .tx_length(8'd0),
    .tx_word_valid, .tx_word_ready, .tx_word(64'h0),
    .tx_freshness_valid, .tx_freshness_ready, .tx_freshness(64'h0),
    .tx_abort, .tx_tag_valid, .tx_tag, .tx_key_changed
  );

  always #10 core_clk = ~core_clk;

  wire [76:0] controls = {key_ready, standby, deriving, active, busy, grant, request,
                          rx_start_ready, tx_start_ready, rx_word_ready, tx_word_ready,
                          rx_freshness_ready, tx_freshness_ready, rx_tag_valid, tx_tag_valid,
                          rx_key_changed, tx_key_changed, notice, derive_request};

  // Check every control output for unknown bits
  task automatic check_known(input string when);
    if ($isunknown(controls)) begin
      $display("FAIL: unknown control output %s: %b", when, controls);
      errors++;
    end
  endtask

  initial begin
    if ($test$plusargs("corrupt-expected")) expected[0] = ~expected[0];
    $display("reset: holding reset for three cycles");
    repeat (3) @(posedge core_clk);
    #1 check_known("during reset");

    // Release and start in the first cycle
    core_rst_n = 1'b1;
    rx_start_valid = 1'b1;
    #1 check_known("in the first cycle after reset");
    if (rx_start_ready !== 1'b1) begin
      $display("FAIL: start not ready in the first cycle after reset");
      errors++;
    end
    @(posedge core_clk);
    #1 rx_start_valid = 1'b0;

    // Write the key word by word, activate it and finish the empty-PDU message
    $display("reset: key write, activation and a ten-byte message");
    for (int column = 0; column < 4; column++) begin
      while (busy) @(posedge core_clk);
      #1 word_write = 1'b1;
      word_column = 2'(column);
      word_data = key[127 - 32*column -: 32];
      @(posedge core_clk);
      #1 word_write = 1'b0;
      check_known("while writing the key");
      @(posedge core_clk);
      #1;
    end
    while (!standby[0]) begin
      @(posedge core_clk);
      #1 check_known("while deriving");
    end
    activate = 1'b1;
    @(posedge core_clk);
    #1 activate = 1'b0;
    rx_freshness_valid = 1'b1;
    repeat (200) begin
      @(negedge core_clk);
      handshake = rx_freshness_valid && rx_freshness_ready;
      @(posedge core_clk);
      #1 check_known("while running");
      if (handshake) rx_freshness_valid = 1'b0;
      if (rx_tag_valid) begin
        tags++;
        $display("reset: tag %h", rx_tag);
        if (rx_tag !== expected) begin
          $display("FAIL: tag differs from %h", expected);
          errors++;
        end
      end
    end
    if (tags != 1) begin
      $display("FAIL: %0d tags instead of one", tags);
      errors++;
    end

    if (errors == 0) begin
      $display("reset: PASSED");
      $finish;
    end
    $display("reset: FAILED with %0d errors", errors);
    $fatal(1);
  end

endmodule
