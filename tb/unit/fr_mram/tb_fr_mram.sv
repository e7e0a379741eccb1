// Message RAM testbench

module tb_fr_mram;

  localparam int READ_PORTS    = 4;
  localparam int WRITE_PORTS   = 4;
  localparam int WORDS         = 4096;
  localparam int HOLD_CYCLES   = 64;
  localparam int READ_LATENCY  = 3;
  localparam int WRITE_LATENCY = 4;
  localparam int HOST_TIMEOUT  = 256;
  localparam int HOT_WORDS     = 6;

  // Register offsets
  localparam logic [15:0] STATUS          = 16'h8000;
  localparam logic [15:0] CORRECTED_COUNT = 16'h8004;
  localparam logic [15:0] DETECTED_COUNT  = 16'h8008;
  localparam logic [15:0] ABORTED_COUNT   = 16'h800C;
  localparam logic [15:0] INJECT_CONTROL  = 16'h8010;
  localparam logic [15:0] INJECT_BITS     = 16'h8014;
  localparam logic [15:0] ERROR_ADDRESS   = 16'h8018;

  typedef enum logic [2:0] {HOST_LOW, HOST_HIGH, HOST_READ, REG_READ, REG_WRITE} host_kind_e;

  typedef struct {
    int          at;
    logic [11:0] addr;
  } read_item_t;

  typedef struct {
    int          at;
    logic [11:0] addr;
    logic [63:0] data;
    logic [7:0]  byte_enable;
    logic        increment;
  } write_item_t;

  typedef struct {
    int          at;
    host_kind_e  kind;
    logic [15:0] addr;
    logic [31:0] data;
    logic        paired;
  } host_item_t;

  typedef struct {
    int          due;
    logic [11:0] addr;
    logic [63:0] data;
    logic        single;
    logic        double;
  } read_expect_t;

  typedef struct {
    int          due;
    int          port;
    logic [11:0] addr;
    logic [63:0] data;
    logic [7:0]  byte_enable;
    logic        increment;
  } rmw_t;

  typedef struct {
    int   due;
    logic aborted;
  } done_expect_t;

  // DUT ports
  logic        clk;
  logic        rst_n;
  logic        rd_req          [READ_PORTS];
  logic [11:0] rd_addr         [READ_PORTS];
  logic        rd_grant        [READ_PORTS];
  logic        rd_valid        [READ_PORTS];
  logic [63:0] rd_data         [READ_PORTS];
  logic        rd_single_error [READ_PORTS];
  logic        rd_double_error [READ_PORTS];
  logic        wr_req          [WRITE_PORTS];
  logic [11:0] wr_addr         [WRITE_PORTS];
  logic [63:0] wr_data         [WRITE_PORTS];
  logic [7:0]  wr_byte_enable  [WRITE_PORTS];
  logic        wr_increment    [WRITE_PORTS];
  logic        wr_grant        [WRITE_PORTS];
  logic        wr_done         [WRITE_PORTS];
  logic        wr_aborted      [WRITE_PORTS];
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic        init_done;

  fr_mram #(
    .READ_PORTS(READ_PORTS), .WRITE_PORTS(WRITE_PORTS), .HOLD_CYCLES(HOLD_CYCLES)
  ) dut (
    .core_clk(clk), .core_rst_n(rst_n), .*
  );

  // Reference state
  logic [63:0]  shadow      [WORDS];
  logic [71:0]  shadow_flip [WORDS];
  logic [11:0]  hot         [HOT_WORDS];

  read_item_t   read_queue   [READ_PORTS][$];
  write_item_t  write_queue  [WRITE_PORTS][$];
  host_item_t   host_queue   [$];
  read_expect_t read_expect  [READ_PORTS][$];
  done_expect_t done_expect  [WRITE_PORTS][$];
  rmw_t         rmw_pending  [$];
  host_item_t   host_log     [$];
  write_item_t  current_write [WRITE_PORTS];

  int           cycle = 0;
  int           errors = 0;
  int           read_start  [READ_PORTS];
  int           write_start [WRITE_PORTS];
  int           host_start;
  int           max_read_wait = 0;
  int           max_full_wait = 0;
  int           max_rmw_wait = 0;
  int           max_host_wait = 0;
  int           max_host_ack = 0;
  int           reads_done = 0;
  int           writes_done = 0;
  int           rmw_done = 0;
  int           host_accesses = 0;
  int           collisions = 0;

  logic         host_busy = 1'b0;
  logic         host_refused = 1'b0;
  int           init_cycles = 0;
  int           init_done_cycle = -1;
  int           host_grant_cycles [$];
  logic [7:0]   host_grant_enables [$];
  int           port_grant_cycles [WRITE_PORTS][$];
  int           trace_word = -1;
  host_item_t   host_current;
  read_expect_t host_read_result;
  logic         host_read_known = 1'b0;
  logic [31:0]  last_register;
  logic         last_register_error;
  int           last_ack_cycle = 0;

  int           dut_host_since = 0;
  logic         rd_grant_seen [READ_PORTS];
  logic         wr_grant_seen [WRITE_PORTS];
  logic         reg_ack_seen = 1'b0;

  logic         inject_armed = 1'b0;
  logic [11:0]  inject_addr;
  logic [6:0]   inject_first = '0;
  logic [6:0]   inject_second = '0;
  logic         inject_two = 1'b0;

  int           expect_corrected = 0;
  int           expect_detected = 0;
  int           expect_aborted = 0;
  logic [11:0]  expect_error_addr = '0;
  logic         expect_error_double = 1'b0;

  // Clock
  initial begin
    clk = 1'b0;
    forever #10 clk = ~clk;
  end

  // Report one mismatch
  function automatic void fail(input string text);
    if (errors < 20) $display("ERROR cycle %0d: %s", cycle, text);
    errors++;
  endfunction

  // Merge a partial write
  function automatic logic [63:0] merge(input logic [63:0] old, input logic [63:0] data, input logic [7:0] byte_enable,
                                        input logic increment);
    logic [63:0] result;
    if (increment) return old + 64'd1;
    for (int b = 0; b < 8; b++) begin
      result[8*b +: 8] = byte_enable[b] ? data[8*b +: 8] : old[8*b +: 8];
    end
    return result;
  endfunction

  // Look up the expected read result
  function automatic read_expect_t expect_read(input logic [11:0] addr, input int due);
    read_expect_t result;
    int flips;
    flips = $countones(shadow_flip[addr]);
    result.due    = due;
    result.addr   = addr;
    result.data   = shadow[addr];
    result.single = flips == 1;
    result.double = flips >= 2;
    if (addr == trace_word) $display("trace %0d: read sees %h flip %h", cycle, shadow[addr], shadow_flip[addr]);
    if (flips != 0) begin
      expect_error_addr   = addr;
      expect_error_double = flips >= 2;
    end
    if (flips == 1) expect_corrected++;
    if (flips >= 2) expect_detected++;
    return result;
  endfunction

  // Commit one write to the reference state
  function automatic void commit(input logic [11:0] addr, input logic [63:0] data);
    shadow[addr] = data;
    shadow_flip[addr] = '0;
    if (inject_armed && inject_addr == addr) begin
      shadow_flip[addr] = '0;
      shadow_flip[addr][inject_first] = 1'b1;
      if (inject_two) shadow_flip[addr][inject_second] = 1'b1;
      inject_armed = 1'b0;
    end
    if (addr == trace_word) $display("trace %0d: commit %h flip %h", cycle, data, shadow_flip[addr]);
  endfunction

  // Take the register write that arms an injection
  function automatic void note_register_write(input logic [15:0] addr, input logic [31:0] data);
    if (addr == INJECT_BITS) begin
      inject_first  = data[6:0];
      inject_second = data[14:8];
      inject_two    = data[15];
    end
    if (addr == INJECT_CONTROL) begin
      if (data[11:0] == trace_word) $display("trace %0d: inject armed", cycle);
      inject_addr  = data[11:0];
      inject_armed = data[16];
    end
  endfunction

  // Match a host request against the accesses issued
  function automatic void take_host_grant();
    host_item_t first;
    host_item_t second;
    logic [11:0] word;
    if (host_log.size() == 0) begin
      fail("host request with no access issued");
      return;
    end
    first = host_log.pop_front();
    word  = first.addr[14:3];
    if (dut.host_addr != word) fail($sformatf("host request to word %h, access was to %h", dut.host_addr, word));

    if (first.kind == HOST_READ) begin
      if (!dut.host_read) fail("host read issued as a write");
      host_read_result = expect_read(word, cycle + READ_LATENCY);
      host_read_known  = 1'b1;
    end else if (dut.host_byte_enable == 8'hFF) begin
      if (host_log.size() == 0) begin
        fail("full host write without a high half");
        return;
      end
      second = host_log.pop_front();
      if (first.kind != HOST_LOW || second.kind != HOST_HIGH || second.addr[14:3] != word) begin
        fail("full host write from accesses that do not pair");
      end
      if (dut.host_data != {second.data, first.data}) fail("full host write carries the wrong data");
      if (!dut.host_full) fail("full host write not marked full");
      commit(word, {second.data, first.data});
      writes_done++;
    end else begin
      if (first.kind == HOST_LOW && dut.host_byte_enable != 8'h0F) fail("lone low half with the wrong byte enables");
      if (first.kind == HOST_HIGH && dut.host_byte_enable != 8'hF0) fail("lone high half with the wrong byte enables");
      if (first.kind == HOST_LOW && host_log.size() != 0 && host_log[0].paired) begin
        fail("low half split from the high half that followed it");
      end
      rmw_pending.push_back('{due: cycle + WRITE_LATENCY, port: -1, addr: word,
                              data: first.kind == HOST_LOW ? {32'b0, first.data} : {first.data, 32'b0},
                              byte_enable: first.kind == HOST_LOW ? 8'h0F : 8'hF0, increment: 1'b0});
    end
  endfunction

  // Check the outputs and advance the reference, just before each rising edge
  always @(negedge clk) begin
    int write_commits;
    if (rst_n) begin
      write_commits = 0;
      if (!init_done) init_cycles++;
      if (cycle % 20000 == 0) begin
        $display("cycle %0d: %0d reads, %0d full writes, %0d read-modify-writes, %0d errors", cycle, reads_done,
                 writes_done, rmw_done, errors);
      end
      if (init_done && init_done_cycle < 0) init_done_cycle = cycle;

      // Read returns
      for (int i = 0; i < READ_PORTS; i++) begin
        if (rd_valid[i]) begin
          if (read_expect[i].size() == 0) begin
            fail($sformatf("read port %0d returned data nobody asked for", i));
          end else begin
            read_expect_t e;
            e = read_expect[i].pop_front();
            if (e.due != cycle) fail($sformatf("read port %0d returned at %0d, due %0d", i, cycle, e.due));
            if (rd_single_error[i] != e.single || rd_double_error[i] != e.double) begin
              fail($sformatf("read port %0d word %h flags %0b%0b, expected %0b%0b", i, e.addr,
                             rd_single_error[i], rd_double_error[i], e.single, e.double));
            end
            if (!e.double && rd_data[i] != e.data) begin
              fail($sformatf("read port %0d word %h gave %h, expected %h", i, e.addr, rd_data[i], e.data));
            end
            reads_done++;
          end
        end
        if (read_expect[i].size() != 0 && read_expect[i][0].due < cycle) begin
          fail($sformatf("read port %0d missed its return", i));
          void'(read_expect[i].pop_front());
        end
      end

      // Host acknowledge
      if (reg_ack) begin
        if (!host_busy) fail("acknowledge without an access");
        host_busy = 1'b0;
        last_ack_cycle = cycle;
        if (cycle - host_start > max_host_ack) max_host_ack = cycle - host_start;
        last_register       = reg_rdata;
        last_register_error = reg_error;
        if (host_refused) begin
          if (!reg_error) fail("RAM access during initialization not refused");
        end else if (host_current.kind == HOST_READ) begin
          if (!host_read_known) begin
            fail("host read acknowledged before its request");
          end else begin
            logic [31:0] half;
            half = host_current.addr[2] ? host_read_result.data[63:32] : host_read_result.data[31:0];
            if (reg_error != host_read_result.double) fail("host read error flag wrong");
            if (!host_read_result.double && reg_rdata != half) begin
              fail($sformatf("host read of %h gave %h, expected %h", host_current.addr, reg_rdata, half));
            end
            if (host_read_result.due + 1 != cycle) fail("host read acknowledged late");
          end
          host_read_known = 1'b0;
        end
        if (host_current.kind == REG_WRITE) note_register_write(host_current.addr, host_current.data);
        if (!host_refused && host_current.kind inside {HOST_LOW, HOST_HIGH} && reg_error) fail("host write refused");
      end
      if (host_busy && cycle - host_start > HOST_TIMEOUT) begin
        fail("host access not acknowledged within 256 cycles");
        host_busy = 1'b0;
      end

      // Grants, reads sample the array before this edge writes it
      for (int i = 0; i < READ_PORTS; i++) begin
        if (rd_grant[i]) begin
          if (!rd_req[i]) fail($sformatf("read port %0d granted without a request", i));
          if (!init_done) fail("read granted before initialization ended");
          read_expect[i].push_back(expect_read(rd_addr[i], cycle + READ_LATENCY));
          if (cycle - read_start[i] > max_read_wait) max_read_wait = cycle - read_start[i];
        end
      end

      // Write-backs of earlier read-modify-writes
      while (rmw_pending.size() != 0 && rmw_pending[0].due == cycle) begin
        rmw_t r;
        logic aborted;
        r = rmw_pending.pop_front();
        if (r.addr == trace_word) $display("trace %0d: write-back from %0d", cycle, r.port);
        aborted = $countones(shadow_flip[r.addr]) >= 2;
        if ($countones(shadow_flip[r.addr]) == 1) expect_corrected++;
        if (aborted) begin
          expect_detected++;
          expect_aborted++;
        end
        if (shadow_flip[r.addr] != '0) begin
          expect_error_addr   = r.addr;
          expect_error_double = aborted;
        end
        if (!aborted) begin
          commit(r.addr, merge(shadow[r.addr], r.data, r.byte_enable, r.increment));
          write_commits++;
        end
        if (r.port >= 0) done_expect[r.port].push_back('{due: cycle, aborted: aborted});
        rmw_done++;
      end

      // Host and port grants, after any write-back that aborted in this cycle
      if (dut.host_grant) begin
        if (!dut.host_valid) fail("host granted without a request");
        if (cycle - dut_host_since > max_host_wait) max_host_wait = cycle - dut_host_since;
        if (dut.host_full) write_commits++;
        host_grant_cycles.push_back(cycle);
        host_grant_enables.push_back(dut.host_read ? 8'h00 : dut.host_byte_enable);
        take_host_grant();
      end

      for (int j = 0; j < WRITE_PORTS; j++) begin
        if (wr_grant[j]) begin
          write_item_t w;
          w = current_write[j];
          if (!wr_req[j]) fail($sformatf("write port %0d granted without a request", j));
          if (!init_done) fail("write granted before initialization ended");
          port_grant_cycles[j].push_back(cycle);
          if (w.byte_enable == 8'hFF && !w.increment) begin
            if (cycle - write_start[j] > max_full_wait) max_full_wait = cycle - write_start[j];
            commit(w.addr, w.data);
            write_commits++;
            writes_done++;
            done_expect[j].push_back('{due: cycle + WRITE_LATENCY, aborted: 1'b0});
          end else begin
            if (cycle - write_start[j] > max_rmw_wait) max_rmw_wait = cycle - write_start[j];
            rmw_pending.push_back('{due: cycle + WRITE_LATENCY, port: j, addr: w.addr, data: w.data,
                                    byte_enable: w.byte_enable, increment: w.increment});
          end
        end
      end
      if (write_commits > 1) fail("two array writes in one cycle");

      // Write completions
      for (int j = 0; j < WRITE_PORTS; j++) begin
        int position;
        position = -1;
        for (int k = 0; k < done_expect[j].size(); k++) begin
          if (position < 0 && done_expect[j][k].due == cycle) position = k;
        end
        if (wr_done[j]) begin
          if (position < 0) begin
            fail($sformatf("write port %0d done with nothing due", j));
          end else begin
            if (wr_aborted[j] != done_expect[j][position].aborted) begin
              fail($sformatf("write port %0d aborted %0b, expected %0b", j, wr_aborted[j],
                             done_expect[j][position].aborted));
            end
            done_expect[j].delete(position);
          end
        end else if (position >= 0) begin
          fail($sformatf("write port %0d missed its done", j));
          done_expect[j].delete(position);
        end
      end

      // Array port collisions, the banks write from their own register
      if (dut.read_granted && dut.banks.write_enable[dut.issued.addr[2:0]] &&
          dut.banks.write_row == dut.issued.addr[11:3]) begin
        fail($sformatf("bank read and write of word %h in one cycle", dut.issued.addr));
        collisions++;
      end

      // Reads ordered after a full write granted with them
      if (dut.read_granted && dut.write_granted && dut.granted_addr == dut.issued.addr) begin
        fail($sformatf("read of word %h granted with a full write of it", dut.issued.addr));
      end
    end
  end

  // Host request age inside the DUT
  always @(posedge clk) begin
    if (!dut.host_valid || dut.host_grant) dut_host_since <= cycle + 1;
  end

  // Drive the requests just after each rising edge
  always @(posedge clk) begin
    #1;
    cycle++;
    for (int i = 0; i < READ_PORTS; i++) begin
      if (rd_req[i] && rd_grant_seen[i]) rd_req[i] = 1'b0;
      if (!rd_req[i] && read_queue[i].size() != 0 && read_queue[i][0].at <= cycle) begin
        read_item_t r;
        r = read_queue[i].pop_front();
        rd_req[i]     = 1'b1;
        rd_addr[i]    = r.addr;
        read_start[i] = cycle;
      end
    end
    for (int j = 0; j < WRITE_PORTS; j++) begin
      if (wr_req[j] && wr_grant_seen[j]) wr_req[j] = 1'b0;
      if (!wr_req[j] && write_queue[j].size() != 0 && write_queue[j][0].at <= cycle) begin
        current_write[j]  = write_queue[j].pop_front();
        wr_req[j]         = 1'b1;
        wr_addr[j]        = current_write[j].addr;
        wr_data[j]        = current_write[j].data;
        wr_byte_enable[j] = current_write[j].byte_enable;
        wr_increment[j]   = current_write[j].increment;
        write_start[j]    = cycle;
      end
    end
    if (reg_req && reg_ack_seen) reg_req = 1'b0;
    if (!reg_req && !host_busy && host_queue.size() != 0 && host_queue[0].at <= cycle) begin
      host_current = host_queue.pop_front();
      if (host_current.paired && cycle - last_ack_cycle > 4) host_current.paired = 1'b0;
      reg_req    = 1'b1;
      reg_write  = host_current.kind inside {HOST_LOW, HOST_HIGH, REG_WRITE};
      reg_addr   = host_current.addr;
      reg_wdata  = host_current.data;
      host_busy  = 1'b1;
      host_start = cycle;
      host_accesses++;
      host_refused = !init_done && host_current.kind inside {HOST_LOW, HOST_HIGH, HOST_READ};
      if (host_current.kind inside {HOST_LOW, HOST_HIGH, HOST_READ} && !host_refused) host_log.push_back(host_current);
    end
  end

  // Grants seen in the cycle that just ended
  always @(negedge clk) begin
    for (int i = 0; i < READ_PORTS; i++) rd_grant_seen[i] = rd_grant[i];
    for (int j = 0; j < WRITE_PORTS; j++) wr_grant_seen[j] = wr_grant[j];
    reg_ack_seen = reg_ack;
  end

  // Queue helpers for the tests
  task automatic queue_read(input int port, input int at, input logic [11:0] addr);
    read_queue[port].push_back('{at: at, addr: addr});
  endtask

  task automatic queue_write(input int port, input int at, input logic [11:0] addr, input logic [63:0] data,
                             input logic [7:0] byte_enable, input logic increment);
    write_queue[port].push_back('{at: at, addr: addr, data: data, byte_enable: byte_enable, increment: increment});
  endtask

  task automatic queue_host(input int at, input host_kind_e kind, input logic [15:0] addr, input logic [31:0] data,
                            input logic paired);
    host_queue.push_back('{at: at, kind: kind, addr: addr, data: data, paired: paired});
  endtask

  // Wait until every queue and expectation has drained
  task automatic drain(input int limit);
    int start;
    logic busy;
    start = cycle;
    do begin
      @(posedge clk);
      busy = host_busy || host_queue.size() != 0 || rmw_pending.size() != 0 || reg_req || dut.host_valid;
      for (int i = 0; i < READ_PORTS; i++) busy |= rd_req[i] || read_queue[i].size() != 0 || read_expect[i].size() != 0;
      for (int j = 0; j < WRITE_PORTS; j++) begin
        busy |= wr_req[j] || write_queue[j].size() != 0 || done_expect[j].size() != 0;
      end
    end while (busy && cycle - start < limit);
    if (busy) fail("traffic did not drain");
    repeat (3) @(posedge clk);
  endtask

  // Reset the core in mid-traffic and forget everything in flight
  task automatic core_reset();
    @(posedge clk);
    #3 rst_n = 1'b0;
    for (int i = 0; i < READ_PORTS; i++) begin
      rd_req[i] = 1'b0;
      read_queue[i].delete();
      read_expect[i].delete();
    end
    for (int j = 0; j < WRITE_PORTS; j++) begin
      wr_req[j] = 1'b0;
      write_queue[j].delete();
      done_expect[j].delete();
      port_grant_cycles[j].delete();
    end
    reg_req = 1'b0;
    host_busy = 1'b0;
    host_queue.delete();
    host_log.delete();
    rmw_pending.delete();
    host_read_known = 1'b0;
    host_grant_cycles.delete();
    host_grant_enables.delete();
    inject_armed = 1'b0;
    inject_first = '0;
    inject_second = '0;
    inject_two = 1'b0;
    expect_corrected = 0;
    expect_detected = 0;
    expect_aborted = 0;
    expect_error_addr = '0;
    expect_error_double = 1'b0;
    for (int w = 0; w < WORDS; w++) begin
      shadow[w] = '0;
      shadow_flip[w] = '0;
    end
    init_cycles = 0;
    init_done_cycle = -1;
    repeat (3) @(posedge clk);
    #2 rst_n = 1'b1;
    $display("core reset released at cycle %0d", cycle);
  endtask

  // Read a register through the host port
  task automatic read_register(input logic [15:0] addr, output logic [31:0] value);
    queue_host(cycle, REG_READ, addr, '0, 1'b0);
    drain(2000);
    value = last_register;
  endtask

  // Pick an address, often from the shared hot words
  function automatic logic [11:0] pick_addr();
    return $urandom_range(0, 1) == 0 ? hot[$urandom_range(0, HOT_WORDS - 1)] : 12'($urandom());
  endfunction

  // Fill every queue with random traffic
  task automatic random_traffic(input int cycles, input int load);
    int start;
    start = cycle;
    for (int t = start; t < start + cycles; t++) begin
      for (int i = 0; i < READ_PORTS; i++) begin
        if ($urandom_range(0, 99) < load) queue_read(i, t, pick_addr());
      end
      for (int j = 0; j < WRITE_PORTS; j++) begin
        if ($urandom_range(0, 99) < load) begin
          case ($urandom_range(0, 2))
            0: queue_write(j, t, pick_addr(), {$urandom(), $urandom()}, 8'hFF, 1'b0);
            1: queue_write(j, t, pick_addr(), {$urandom(), $urandom()}, 8'($urandom_range(0, 254)), 1'b0);
            default: queue_write(j, t, pick_addr(), '0, 8'h00, 1'b1);
          endcase
        end
      end
      if ($urandom_range(0, 99) < load / 4) random_host_access(t);
    end
  endtask

  // One random host access or pair
  task automatic random_host_access(input int at);
    logic [11:0] word;
    word = pick_addr();
    case ($urandom_range(0, 9))
      0, 1, 2: begin
        queue_host(at, HOST_LOW, {1'b0, word, 3'b000}, $urandom(), 1'b0);
        queue_host(at, HOST_HIGH, {1'b0, word, 3'b100}, $urandom(), 1'b1);
      end
      3: queue_host(at, HOST_LOW, {1'b0, word, 3'b000}, $urandom(), 1'b0);
      4: queue_host(at, HOST_HIGH, {1'b0, word, 3'b100}, $urandom(), 1'b0);
      5, 6: queue_host(at, HOST_READ, {1'b0, word, 1'($urandom_range(0, 1)), 2'b00}, '0, 1'b0);
      7: begin
        queue_host(at, REG_WRITE, INJECT_BITS, {16'b0, 1'($urandom_range(0, 1)), 7'($urandom_range(0, 71)), 1'b0,
                                                7'($urandom_range(0, 71))}, 1'b0);
        queue_host(at, REG_WRITE, INJECT_CONTROL, {15'b0, 1'b1, 4'b0, word}, 1'b0);
      end
      8: queue_host(at, REG_READ, STATUS, '0, 1'b0);
      default: queue_host(at, REG_READ, ERROR_ADDRESS, '0, 1'b0);
    endcase
  endtask

  // Compare the error counters with the reference
  task automatic check_counters();
    logic [31:0] value;
    read_register(CORRECTED_COUNT, value);
    if (value != 32'(expect_corrected)) fail($sformatf("corrected count %0d, expected %0d", value, expect_corrected));
    read_register(DETECTED_COUNT, value);
    if (value != 32'(expect_detected)) fail($sformatf("detected count %0d, expected %0d", value, expect_detected));
    read_register(ABORTED_COUNT, value);
    if (value != 32'(expect_aborted)) fail($sformatf("aborted count %0d, expected %0d", value, expect_aborted));
    read_register(ERROR_ADDRESS, value);
    if (expect_corrected + expect_detected != 0 && value != {15'b0, expect_error_double, 4'b0, expect_error_addr}) begin
      fail($sformatf("error address register %h", value));
    end
    $display("counters: corrected %0d, detected %0d, aborted %0d", expect_corrected, expect_detected,
             expect_aborted);
  endtask

  `include "tb_fr_mram_tests.svh"

  // Run the selected test
  initial begin
    string test;
    int    seed;
    int    cycles;
    int    init_cycles;
    if (!$value$plusargs("test=%s", test)) test = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 20000;
    if (!$value$plusargs("trace=%h", trace_word)) trace_word = -1;
    void'($urandom(seed));

    for (int i = 0; i < READ_PORTS; i++) begin
      rd_req[i] = 1'b0;
      rd_addr[i] = '0;
    end
    for (int j = 0; j < WRITE_PORTS; j++) begin
      wr_req[j] = 1'b0;
      wr_addr[j] = '0;
      wr_data[j] = '0;
      wr_byte_enable[j] = '0;
      wr_increment[j] = 1'b0;
    end
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    for (int w = 0; w < WORDS; w++) begin
      shadow[w] = '0;
      shadow_flip[w] = '0;
    end
    for (int h = 0; h < HOT_WORDS; h++) hot[h] = 12'($urandom());

    // Reset with requests already waiting
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #2 rst_n = 1'b1;
    $display("test %s, seed %0d", test, seed);
    run_test(test, cycles);

    drain(5000);
    check_counters();
    $display("reads %0d, full writes %0d, read-modify-writes %0d, host accesses %0d", reads_done, writes_done,
             rmw_done, host_accesses);
    $display("longest wait: read %0d, read-modify-write %0d, full write %0d, host request %0d, host acknowledge %0d",
             max_read_wait, max_rmw_wait, max_full_wait, max_host_wait, max_host_ack);
    if (errors == 0) begin
      $display("PASS %s", test);
    end else begin
      $display("FAIL %s: %0d errors", test, errors);
    end
    $finish;
  end

endmodule
