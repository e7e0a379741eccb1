// Message RAM testbench tests

  // Check initialization and read every word back
  task automatic test_init();
    for (int i = 0; i < READ_PORTS; i++) queue_read(i, 0, 12'(i));
    queue_write(0, 0, 12'h123, 64'h0123_4567_89AB_CDEF, 8'hFF, 1'b0);
    queue_write(1, 0, 12'h124, '0, 8'h00, 1'b1);
    queue_host(0, HOST_READ, 16'h0008, '0, 1'b0);
    wait (init_done);
    $display("init: done %0d cycles after reset", init_cycles);
    if (init_cycles != 512) fail($sformatf("initialization took %0d cycles", init_cycles));
    drain(2000);
    for (int w = 0; w < WORDS; w++) queue_read(w % READ_PORTS, cycle, 12'(w));
    drain(5000);
    $display("init: every word read back");
  endtask

  // Two host half-word writes back to back, paired and lone
  task automatic test_host_pairs();
    logic [11:0] word;
    word = 12'h2A5;
    queue_host(cycle, HOST_LOW, {1'b0, word, 3'b000}, 32'h1111_1111, 1'b0);
    queue_host(cycle, HOST_HIGH, {1'b0, word, 3'b100}, 32'h2222_2222, 1'b1);
    queue_host(cycle, HOST_READ, {1'b0, word, 3'b000}, '0, 1'b0);
    queue_host(cycle, HOST_READ, {1'b0, word, 3'b100}, '0, 1'b0);
    drain(2000);

    // Lone halves, each a read-modify-write right after the other
    queue_host(cycle, HOST_HIGH, {1'b0, word, 3'b100}, 32'h3333_3333, 1'b0);
    queue_host(cycle, HOST_HIGH, {1'b0, word, 3'b100}, 32'h4444_4444, 1'b0);
    queue_host(cycle, HOST_LOW, {1'b0, word, 3'b000}, 32'h5555_5555, 1'b0);
    queue_host(cycle, HOST_LOW, {1'b0, word + 12'd1, 3'b000}, 32'h6666_6666, 1'b0);
    queue_host(cycle, HOST_HIGH, {1'b0, word, 3'b100}, 32'h7777_7777, 1'b0);
    queue_host(cycle, HOST_READ, {1'b0, word, 3'b000}, '0, 1'b0);
    queue_host(cycle, HOST_READ, {1'b0, word, 3'b100}, '0, 1'b0);
    queue_host(cycle, HOST_READ, {1'b0, word + 12'd1, 3'b000}, '0, 1'b0);
    drain(2000);

    // Lone low half flushed by the hold timeout
    queue_host(cycle, HOST_LOW, {1'b0, word, 3'b000}, 32'h8888_8888, 1'b0);
    queue_read(0, cycle + HOLD_CYCLES + 20, word);
    drain(2000);
    if (shadow[word] != 64'h7777_7777_8888_8888) fail($sformatf("word %h holds %h after the host writes", word,
                                                               shadow[word]));
    $display("host pairs: lone and paired halves landed");
  endtask

  // Freshness increments against host and port writes to one word
  task automatic test_increment_race();
    logic [11:0] word;
    word = 12'h881;
    for (int n = 0; n < 40; n++) queue_write(0, cycle, word, '0, 8'h00, 1'b1);
    for (int n = 0; n < 10; n++) begin
      queue_host(cycle + 3 * n, HOST_LOW, {1'b0, word, 3'b000}, 32'(n), 1'b0);
      queue_host(cycle + 3 * n, HOST_HIGH, {1'b0, word, 3'b100}, 32'(n), 1'b1);
      queue_host(cycle + 3 * n, HOST_HIGH, {1'b0, word, 3'b100}, 32'(n + 100), 1'b0);
    end
    for (int n = 0; n < 20; n++) begin
      queue_write(1, cycle + 2 * n, word, 64'(n) << 8, 8'h02, 1'b0);
      queue_write(2, cycle + 5 * n, word, 64'(n), 8'hFF, 1'b0);
      queue_read(0, cycle + n, word);
    end
    drain(5000);
    queue_read(1, cycle, word);
    drain(100);
    $display("increment race: word %h ends at %h", word, shadow[word]);
  endtask

  // Double-bit error under every kind of write
  task automatic test_double_abort();
    logic [11:0] word;
    word = 12'h0C3;
    queue_host(cycle, REG_WRITE, INJECT_BITS, {16'b0, 1'b1, 7'd70, 1'b0, 7'd5}, 1'b0);
    queue_host(cycle, REG_WRITE, INJECT_CONTROL, {15'b0, 1'b1, 4'b0, word}, 1'b0);
    queue_host(cycle, HOST_LOW, {1'b0, word, 3'b000}, 32'hAAAA_0001, 1'b0);
    queue_host(cycle, HOST_HIGH, {1'b0, word, 3'b100}, 32'hBBBB_0002, 1'b1);
    drain(1000);
    if ($countones(shadow_flip[word]) != 2) fail("double-bit error was not injected");

    // Every partial write must abort and leave the error in place
    queue_write(0, cycle, word, '0, 8'h00, 1'b1);
    queue_write(1, cycle, word, 64'h55, 8'h01, 1'b0);
    queue_host(cycle, HOST_HIGH, {1'b0, word, 3'b100}, 32'hCCCC_0003, 1'b0);
    queue_read(2, cycle + 12, word);
    queue_host(cycle + 20, HOST_READ, {1'b0, word, 3'b000}, '0, 1'b0);
    drain(1000);
    if ($countones(shadow_flip[word]) != 2) fail("a partial write hid the double-bit error");

    // A full write clears it
    queue_write(2, cycle, word, 64'h1234, 8'hFF, 1'b0);
    queue_read(0, cycle + 2, word);
    drain(1000);

    // A single-bit error is corrected and fresh check bits clear it
    queue_host(cycle, REG_WRITE, INJECT_BITS, {16'b0, 1'b0, 7'd0, 1'b0, 7'd33}, 1'b0);
    queue_host(cycle, REG_WRITE, INJECT_CONTROL, {15'b0, 1'b1, 4'b0, word}, 1'b0);
    queue_write(3, cycle + 10, word, 64'hFEED_F00D, 8'hFF, 1'b0);
    queue_read(1, cycle + 20, word);
    queue_write(3, cycle + 25, word, '0, 8'h00, 1'b1);
    queue_read(1, cycle + 40, word);
    drain(1000);
    $display("double abort: %0d read-modify-writes aborted", expect_aborted);
  endtask

  // Accesses at every distance from a read-modify-write of one word
  task automatic test_stall_window();
    logic [11:0] word;
    word = 12'h400;
    for (int distance = 0; distance <= 6; distance++) begin
      int base;
      base = cycle + 2;
      queue_write(0, base, word, 64'(distance) << 16, 8'h04, 1'b0);
      queue_read(distance % READ_PORTS, base + distance, word);
      queue_write(1, base + distance, word, '0, 8'h00, 1'b1);
      queue_write(2, base + distance, word, 64'(distance), 8'hFF, 1'b0);
      drain(200);
    end
    $display("stall window: accesses at distances 0 to 6 checked");
  endtask

  // Saturate every port on words that no other requester touches and check the waiting bounds
  task automatic test_bound(input int cycles);
    localparam int READERS = WRITE_PORTS + 1 + READ_PORTS;
    localparam int WRITERS = WRITE_PORTS + 1;
    int start;
    start = cycle;
    for (int t = start; t < start + cycles / 8; t++) begin
      for (int i = 0; i < READ_PORTS; i++) queue_read(i, t, 12'hC00 + 12'($urandom_range(0, 1023)));
      for (int j = 0; j < WRITE_PORTS; j++) begin
        logic [11:0] word;
        word = 12'(256 * j) + 12'($urandom_range(0, 7));
        case ($urandom_range(0, 2))
          0: queue_write(j, t, word, {$urandom(), $urandom()}, 8'hFF, 1'b0);
          1: queue_write(j, t, word, {$urandom(), $urandom()}, 8'($urandom_range(0, 254)), 1'b0);
          default: queue_write(j, t, word, '0, 8'h00, 1'b1);
        endcase
      end
      if (t % 8 == 0) begin
        logic [11:0] word;
        word = 12'h800 + 12'($urandom_range(0, 7));
        case ($urandom_range(0, 3))
          0: begin
            queue_host(t, HOST_LOW, {1'b0, word, 3'b000}, $urandom(), 1'b0);
            queue_host(t, HOST_HIGH, {1'b0, word, 3'b100}, $urandom(), 1'b1);
          end
          1: queue_host(t, HOST_LOW, {1'b0, word, 3'b000}, $urandom(), 1'b0);
          2: queue_host(t, HOST_HIGH, {1'b0, word, 3'b100}, $urandom(), 1'b0);
          default: queue_host(t, HOST_READ, {1'b0, word, 1'($urandom_range(0, 1)), 2'b00}, '0, 1'b0);
        endcase
      end
    end
    drain(cycles * 8);

    // Read-modify-writes on every other port against one full writer
    start = cycle;
    for (int t = start; t < start + cycles / 8; t++) begin
      for (int j = 0; j < WRITE_PORTS - 1; j++) begin
        queue_write(j, t, 12'(256 * j) + 12'($urandom_range(0, 7)), {$urandom(), $urandom()}, 8'h0F, 1'b0);
      end
      queue_write(WRITE_PORTS - 1, t, 12'(256 * (WRITE_PORTS - 1)) + 12'($urandom_range(0, 7)),
                  {$urandom(), $urandom()}, 8'hFF, 1'b0);
    end
    drain(cycles * 8);
    $display("bound: read %0d of %0d, read-modify-write %0d of %0d, full write %0d of %0d, host %0d of %0d",
             max_read_wait, 5 * READERS, max_rmw_wait, 5 * READERS + 4, max_full_wait, 2 * WRITERS + 2,
             max_host_wait, 5 * READERS + 4);
    if (max_read_wait > 5 * READERS) fail("a read waited longer than its bound");
    if (max_rmw_wait > 5 * READERS + 4) fail("a read-modify-write waited longer than its bound");
    if (max_full_wait > 2 * WRITERS + 2) fail("a full write waited longer than its bound");
    if (max_host_wait > 5 * READERS + 4) fail("a host request waited longer than its bound");
  endtask

  // MR-1: paired host write against a freshness increment of the same word
  task automatic test_mr1();
    logic [11:0] word;
    word = 12'h885;
    queue_write(0, cycle + 1, word, '0, 8'h00, 1'b1);
    queue_host(cycle + 1, HOST_LOW, {1'b0, word, 3'b000}, 32'hC0DE_0001, 1'b0);
    queue_host(cycle + 1, HOST_HIGH, {1'b0, word, 3'b100}, 32'hC0DE_0002, 1'b1);
    queue_read(0, cycle + 20, word);
    drain(500);
    if (port_grant_cycles[0].size() != 1 || host_grant_cycles.size() != 1) begin
      fail("MR-1: expected one increment and one host grant");
    end else begin
      $display("MR-1: increment granted in cycle 0, host full write in cycle %0d",
               host_grant_cycles[0] - port_grant_cycles[0][0]);
      if (host_grant_cycles[0] - port_grant_cycles[0][0] != 5) fail("MR-1: full write not granted in cycle 5");
    end
    if (shadow[word] != 64'hC0DE_0002_C0DE_0001) fail("MR-1: host data lost");
  endtask

  // MR-2: host read after a lone high half of the same word
  task automatic test_mr2();
    logic [11:0] word;
    word = 12'h3A1;
    queue_host(cycle + 1, HOST_HIGH, {1'b0, word, 3'b100}, 32'hFACE_0002, 1'b0);
    queue_host(cycle + 1, HOST_READ, {1'b0, word, 3'b100}, '0, 1'b0);
    drain(500);
    if (host_grant_cycles.size() != 2) begin
      fail("MR-2: expected two host grants");
    end else begin
      $display("MR-2: high half granted in cycle 0, read in cycle %0d", host_grant_cycles[1] - host_grant_cycles[0]);
      if (host_grant_cycles[1] - host_grant_cycles[0] < 5) fail("MR-2: read granted inside the stall window");
    end
  endtask

  // MR-3: lone half and paired write over a double-bit error
  task automatic test_mr3();
    logic [11:0] word;
    logic [31:0] value;
    word = 12'h0A7;
    queue_host(cycle, REG_WRITE, INJECT_BITS, {16'b0, 1'b1, 7'd64, 1'b0, 7'd12}, 1'b0);
    queue_host(cycle, REG_WRITE, INJECT_CONTROL, {15'b0, 1'b1, 4'b0, word}, 1'b0);
    queue_write(0, cycle + 8, word, 64'h1111_2222_3333_4444, 8'hFF, 1'b0);
    drain(500);
    queue_host(cycle, HOST_LOW, {1'b0, word, 3'b000}, 32'h5555_6666, 1'b0);
    queue_host(cycle, HOST_READ, {1'b0, word, 3'b100}, '0, 1'b0);
    drain(500);
    read_register(ABORTED_COUNT, value);
    if (value != 1 || $countones(shadow_flip[word]) != 2) fail("MR-3: lone half not aborted");
    queue_host(cycle, HOST_LOW, {1'b0, word, 3'b000}, 32'h7777_8888, 1'b0);
    queue_host(cycle, HOST_HIGH, {1'b0, word, 3'b100}, 32'h9999_AAAA, 1'b1);
    queue_host(cycle, HOST_READ, {1'b0, word, 3'b000}, '0, 1'b0);
    queue_read(1, cycle + 30, word);
    drain(500);
    if (shadow_flip[word] != '0 || shadow[word] != 64'h9999_AAAA_7777_8888) fail("MR-3: paired write did not repair");
    $display("MR-3: lone half aborted, paired write repaired the word");
  endtask

  // MR-4: core reset in mid-traffic, then a lone half in the first cycle after initialization
  task automatic test_mr4();
    logic [11:0] word;
    word = 12'h5C2;
    random_traffic(300, 60);
    repeat (200) @(posedge clk);
    core_reset();
    for (int i = 0; i < READ_PORTS; i++) queue_read(i, 0, word);
    wait (init_done);
    queue_host(cycle, HOST_HIGH, {1'b0, word, 3'b100}, 32'hBEEF_0002, 1'b0);
    drain(500);
    $display("MR-4: initialization took %0d cycles, lone half granted in cycle %0d after it", init_cycles,
             host_grant_cycles.size() != 0 ? host_grant_cycles[0] - init_done_cycle : -1);
    if (init_cycles != 512) fail("MR-4: initialization length");
    queue_host(cycle, HOST_READ, {1'b0, word, 3'b000}, '0, 1'b0);
    queue_host(cycle, HOST_READ, {1'b0, word, 3'b100}, '0, 1'b0);
    drain(500);
    if (shadow[word] != 64'hBEEF_0002_0000_0000 || expect_aborted != 0) fail("MR-4: lone half after reset");
  endtask

  // MR-5: low then high half back to back make one full write
  task automatic test_mr5();
    logic [11:0] word;
    word = 12'h6B0;
    queue_host(cycle + 1, HOST_LOW, {1'b0, word, 3'b000}, 32'h0505_0001, 1'b0);
    queue_host(cycle + 1, HOST_HIGH, {1'b0, word, 3'b100}, 32'h0505_0002, 1'b1);
    drain(500);
    if (host_grant_cycles.size() != 1 || host_grant_enables[0] != 8'hFF) fail("MR-5: not one full write");
    $display("MR-5: %0d host grant, byte enables %h", host_grant_cycles.size(), host_grant_enables[0]);
  endtask

  // MR-6: high then low half back to back make two read-modify-writes
  task automatic test_mr6();
    logic [11:0] word;
    word = 12'h6B1;
    queue_host(cycle + 1, HOST_HIGH, {1'b0, word, 3'b100}, 32'h0606_0002, 1'b0);
    queue_host(cycle + 1, HOST_LOW, {1'b0, word, 3'b000}, 32'h0606_0001, 1'b0);
    queue_host(cycle + 1, HOST_READ, {1'b0, word, 3'b000}, '0, 1'b0);
    drain(500);
    if (host_grant_cycles.size() != 3 || host_grant_enables[0] != 8'hF0 || host_grant_enables[1] != 8'h0F) begin
      fail("MR-6: expected two read-modify-writes and a read");
    end else begin
      $display("MR-6: read-modify-writes granted %0d cycles apart", host_grant_cycles[1] - host_grant_cycles[0]);
      if (host_grant_cycles[1] - host_grant_cycles[0] != 6) fail("MR-6: second half not granted in cycle 6");
    end
    if (shadow[word] != 64'h0606_0002_0606_0001) fail("MR-6: halves lost");
  endtask

  // Select and run one test
  task automatic run_test(input string test, input int cycles);
    if (test == "init") begin
      test_init();
      return;
    end
    wait (init_done);
    repeat (2) @(posedge clk);
    case (test)
      "host_pairs": test_host_pairs();
      "increment_race": test_increment_race();
      "double_abort": test_double_abort();
      "stall_window": test_stall_window();
      "bound": test_bound(cycles);
      "mr1": test_mr1();
      "mr2": test_mr2();
      "mr3": test_mr3();
      "mr4": test_mr4();
      "mr5": test_mr5();
      "mr6": test_mr6();
      "random": begin
        random_traffic(cycles, 30);
        drain(cycles * 4);
      end
      "heavy": begin
        random_traffic(cycles, 90);
        drain(cycles * 8);
      end
      default: fail($sformatf("unknown test %s", test));
    endcase
  endtask
