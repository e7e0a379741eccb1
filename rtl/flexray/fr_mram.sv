// FlexRay cluster message RAM

module fr_mram
  import gw_pkg::MRAM_ADDR_W, gw_pkg::MRAM_BANKS, gw_pkg::MRAM_BANK_ADDR_W, gw_secded_pkg::CODE_W;
#(
  parameter int READ_PORTS  = 4,
  parameter int WRITE_PORTS = 4,
  parameter int HOLD_CYCLES = 64
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  // Read ports
  input  logic        rd_req          [READ_PORTS],
  input  logic [11:0] rd_addr         [READ_PORTS],
  output logic        rd_grant        [READ_PORTS],
  output logic        rd_valid        [READ_PORTS],
  output logic [63:0] rd_data         [READ_PORTS],
  output logic        rd_single_error [READ_PORTS],
  output logic        rd_double_error [READ_PORTS],

  // Write ports
  input  logic        wr_req          [WRITE_PORTS],
  input  logic [11:0] wr_addr         [WRITE_PORTS],
  input  logic [63:0] wr_data         [WRITE_PORTS],
  input  logic [7:0]  wr_byte_enable  [WRITE_PORTS],
  input  logic        wr_increment    [WRITE_PORTS],
  output logic        wr_grant        [WRITE_PORTS],
  output logic        wr_done         [WRITE_PORTS],
  output logic        wr_aborted      [WRITE_PORTS],

  // Host slave
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_error,

  output logic        init_done
);

  localparam int ADDR_W   = MRAM_ADDR_W;
  localparam int BANK_W   = $clog2(MRAM_BANKS);
  localparam int HOST     = WRITE_PORTS;
  localparam int READERS  = WRITE_PORTS + 1 + READ_PORTS;
  localparam int WRITERS  = WRITE_PORTS + 1;
  localparam int INDEX_W  = $clog2(READERS);

  typedef struct packed {
    logic                rmw;
    logic [INDEX_W-1:0]  source;
    logic [ADDR_W-1:0]   addr;
    logic [63:0]         data;
    logic [7:0]          byte_enable;
    logic                increment;
  } entry_t;

  // Requests as the arbiters see them
  logic                read_request  [READERS];
  logic [ADDR_W-1:0]   read_addr     [READERS];
  logic                read_rmw      [READERS];
  logic [63:0]         read_data     [READERS];
  logic [7:0]          read_enable   [READERS];
  logic                read_increment[READERS];
  logic                write_request [WRITERS];
  logic [ADDR_W-1:0]   write_addr    [WRITERS];
  logic [63:0]         write_data    [WRITERS];

  logic [READERS-1:0]  read_eligible [WRITERS+1];
  logic [WRITERS:0][READERS-1:0] read_eligible_rows;
  logic [WRITERS:0]    read_choice;
  logic [READERS-1:0]  read_grant;
  logic                read_granted;
  logic [WRITERS-1:0]  write_eligible;
  logic [WRITERS-1:0]  write_grant;
  logic                write_granted;
  logic                write_free;

  logic                issued_valid;
  logic                stage1_valid;
  logic                stage2_valid;
  logic                stage3_valid;
  entry_t              issued;
  entry_t              stage1;
  entry_t              stage2;
  entry_t              stage3;
  logic [CODE_W-1:0]   stage2_code;
  logic                stage4_valid;
  logic [ADDR_W-1:0]   stage4_addr;
  logic [63:0]         stage4_data;

  logic                read_any;
  logic [CODE_W-1:0]   bank_code;
  logic [63:0]         decoded;
  logic                single_error;
  logic                double_error;
  logic [63:0]         selected;
  logic [63:0]         merged;
  logic [63:0]         shared_data;
  logic [CODE_W-1:0]   shared_code;

  logic                init_write;
  logic [MRAM_BANK_ADDR_W-1:0] init_addr;
  logic                array_write;
  logic [ADDR_W-1:0]   array_addr;
  logic [CODE_W-1:0]   write_code    [WRITE_PORTS];
  logic [CODE_W-1:0]   port_code;
  logic [ADDR_W-1:0]   granted_addr;
  logic                granted_hit;
  logic [CODE_W-1:0]   array_code;
  logic                pending_write;
  logic                pending_init;
  logic [ADDR_W-1:0]   pending_addr;
  logic                read_ready;

  logic                host_valid;
  logic                host_full;
  logic                host_read;
  logic [ADDR_W-1:0]   host_addr;
  logic [63:0]         host_data;
  logic [7:0]          host_byte_enable;
  logic                host_grant;
  logic                host_return;

  logic [31:0]         corrected_count;
  logic [31:0]         detected_count;
  logic [31:0]         aborted_count;
  logic [32:0]         corrected_next;
  logic [32:0]         detected_next;
  logic [32:0]         aborted_next;
  logic                count_reset;
  logic [ADDR_W-1:0]   error_addr;
  logic                error_double;
  logic [2:0]          count_clear;
  logic                inject_armed;
  logic [ADDR_W-1:0]   inject_addr;
  logic [CODE_W-1:0]   inject_mask;
  logic                inject_fired;

  logic [WRITE_PORTS-1:0] full_done [4];
  logic                rmw_done;
  logic                rmw_aborted;
  logic [INDEX_W-1:0]  rmw_source;

  // Sort the requests
  // A write port with all byte enables and no increment goes to the write arbiter. Every other write is a
  // read-modify-write and takes its turn on the read arbiter, as do the host's reads and lone halves.
  always_comb begin
    for (int j = 0; j < WRITE_PORTS; j++) begin
      read_request[j]   = wr_req[j] && (wr_byte_enable[j] != 8'hFF || wr_increment[j]);
      read_addr[j]      = wr_addr[j];
      read_rmw[j]       = 1'b1;
      read_data[j]      = wr_data[j];
      read_enable[j]    = wr_byte_enable[j];
      read_increment[j] = wr_increment[j];
      write_request[j]  = wr_req[j] && wr_byte_enable[j] == 8'hFF && !wr_increment[j];
      write_addr[j]     = wr_addr[j];
      write_data[j]     = wr_data[j];
    end

    read_request[HOST]   = host_valid && !host_full;
    read_addr[HOST]      = host_addr;
    read_rmw[HOST]       = !host_read;
    read_data[HOST]      = host_data;
    read_enable[HOST]    = host_byte_enable;
    read_increment[HOST] = 1'b0;
    write_request[HOST]  = host_valid && host_full;
    write_addr[HOST]     = host_addr;
    write_data[HOST]     = host_data;

    for (int i = 0; i < READ_PORTS; i++) begin
      read_request[HOST + 1 + i]   = rd_req[i];
      read_addr[HOST + 1 + i]      = rd_addr[i];
      read_rmw[HOST + 1 + i]       = 1'b0;
      read_data[HOST + 1 + i]      = '0;
      read_enable[HOST + 1 + i]    = '0;
      read_increment[HOST + 1 + i] = 1'b0;
    end
  end

  // Stall any access to a word whose read-modify-write sits in T1 to T4
  // A write-back lands from the write register at the end of T5. Only reads must wait for it, so that cycle
  // is covered by the read arbitration alone.
  function automatic logic blocked(input logic [ADDR_W-1:0] addr);
    return stage1_valid && stage1.rmw && stage1.addr == addr ||
           stage2_valid && stage2.rmw && stage2.addr == addr ||
           stage3_valid && stage3.rmw && stage3.addr == addr ||
           stage4_valid && stage4_addr == addr;
  endfunction

  // Arbitrate the write port
  // The write-back in T4 owns the port, then initialization, then the full writes in turn.
  assign write_free = init_done && !stage4_valid;

  always_comb begin
    for (int j = 0; j < WRITERS; j++) begin
      write_eligible[j] = write_request[j] && write_free && !blocked(write_addr[j]);
    end
  end

  fr_mram_arbiter #(.REQUESTERS(WRITERS)) write_arbiter (
    .clk(core_clk), .rst_n(core_rst_n), .eligible(write_eligible), .choice(1'b1), .grant(write_grant),
    .granted(write_granted)
  );

  // Arbitrate the read port
  // A read of the word in the write register is refused, because the bank takes that write at the edge that
  // samples the read and would return undefined data. The last initialization row goes to every bank, so no
  // read at all is granted while it is held. A read of the word written in this cycle is refused as well, so
  // that a read requested alongside a write of its word still returns the new data, and a read-modify-write
  // must not read the old word and write it back over the new one.
  // While a full write waits without a grant, every read grant pauses: each read-modify-write takes the write
  // port four cycles after its grant, so a steady stream of them to different words would keep a full write
  // out for ever, and pausing all of them keeps the round-robin pointer still.
  assign read_ready = init_done && !pending_init;

  always_comb begin
    logic any_write;
    any_write = 1'b0;
    for (int j = 0; j < WRITERS; j++) begin
      any_write |= write_request[j];
    end

    for (int k = 0; k < READERS; k++) begin
      logic free;
      free = read_request[k] && read_ready && !blocked(read_addr[k]) &&
             !(pending_write && pending_addr == read_addr[k]);
      for (int j = 0; j < WRITERS; j++) begin
        read_eligible[j][k] = free && write_addr[j] != read_addr[k];
      end
      read_eligible[WRITERS][k] = free && !any_write;
    end

    read_choice = {!write_granted, write_grant};
  end

  // Pack the eligible sets for the arbiter
  // Icarus writes no bit of a two-dimensional packed array under two variable indices, so the sets are built
  // unpacked and copied row by row.
  always_comb begin
    for (int j = 0; j <= WRITERS; j++) read_eligible_rows[j] = read_eligible[j];
  end

  fr_mram_arbiter #(.REQUESTERS(READERS), .CHOICES(WRITERS + 1)) read_arbiter (
    .clk(core_clk), .rst_n(core_rst_n), .eligible(read_eligible_rows), .choice(read_choice), .grant(read_grant),
    .granted(read_granted)
  );

  // Report the grants
  always_comb begin
    for (int j = 0; j < WRITE_PORTS; j++) begin
      wr_grant[j] = read_grant[j] || write_grant[j];
    end
    for (int i = 0; i < READ_PORTS; i++) begin
      rd_grant[i] = read_grant[HOST + 1 + i];
    end
    host_grant = read_grant[HOST] || write_grant[HOST];
  end

  // Select the issued access
  always_comb begin
    issued       = '0;
    issued_valid = read_granted;
    for (int k = 0; k < READERS; k++) begin
      issued.rmw         |= read_grant[k] && read_rmw[k];
      issued.source      |= read_grant[k] ? INDEX_W'(k) : '0;
      issued.addr        |= read_grant[k] ? read_addr[k] : '0;
      issued.data        |= read_grant[k] ? read_data[k] : '0;
      issued.byte_enable |= read_grant[k] ? read_enable[k] : '0;
      issued.increment   |= read_grant[k] && read_increment[k];
    end
  end

  // Initialize every bank row after reset
  fr_mram_init #(.BANK_ADDR_W(MRAM_BANK_ADDR_W)) init (
    .clk(core_clk), .rst_n(core_rst_n), .init_write, .init_addr, .init_done
  );

  // Encode each port's full write before the grant picks one
  for (genvar j = 0; j < WRITE_PORTS; j++) begin : g_write_encoder
    gw_secded_encode encoder (.data(write_data[j]), .code(write_code[j]));
  end

  // Share one encoder between the write-back and the host
  // Its input is chosen by registers alone, so it adds nothing to the grant path. No full write is granted while
  // a write-back sits in T4, so the host's code is only needed when the write-back leaves the encoder free.
  assign shared_data = stage4_valid ? stage4_data : host_data;

  gw_secded_encode shared_encoder (.data(shared_data), .code(shared_code));

  // Select the array write
  // The injection compare runs on every candidate address in parallel, so it does not wait for the grant. The
  // code is an AND-OR of the sources, which are all off during initialization, so zero needs no term of its own.
  always_comb begin
    port_code    = '0;
    granted_addr = '0;
    granted_hit  = 1'b0;
    for (int j = 0; j < WRITE_PORTS; j++) begin
      port_code |= write_grant[j] ? write_code[j] : '0;
    end
    for (int j = 0; j < WRITERS; j++) begin
      granted_addr |= write_grant[j] ? write_addr[j] : '0;
      granted_hit  |= write_grant[j] && write_addr[j] == inject_addr;
    end

    array_write = stage4_valid || init_write || write_granted;
    array_code  = port_code | (stage4_valid || write_grant[HOST] ? shared_code : '0);
    if (stage4_valid) begin
      array_addr   = stage4_addr;
      inject_fired = inject_armed && stage4_addr == inject_addr;
    end else if (init_write) begin
      array_addr   = {init_addr, BANK_W'(0)};
      inject_fired = 1'b0;
    end else begin
      array_addr   = granted_addr;
      inject_fired = inject_armed && granted_hit;
    end

    // Flip the chosen bits of an armed write
    array_code ^= inject_fired ? inject_mask : '0;
  end

  // Hold the array write for the read arbitration
  // The banks take the write from their own register one cycle after its selection.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pending_write <= 1'b0;
      pending_init  <= 1'b0;
    end else begin
      pending_write <= array_write;
      pending_init  <= init_write;
    end
  end

  always_ff @(posedge core_clk) begin
    pending_addr <= array_addr;
  end

  // Bank array
  // Every bank reads whenever any read request is present, so the enable does not wait for the grant. A read
  // that nobody was granted is never used. The banks not addressed by the issued read clear their outputs.
  always_comb begin
    read_any = 1'b0;
    for (int k = 0; k < READERS; k++) begin
      read_any |= read_request[k];
    end
  end

  fr_mram_banks #(.BANKS(MRAM_BANKS), .BANK_ADDR_W(MRAM_BANK_ADDR_W), .CODE_W(CODE_W)) banks (
    .clk(core_clk), .rst_n(core_rst_n),
    .rd_en(read_any), .rd_row(issued.addr[ADDR_W-1:BANK_W]), .rd_bank(issued.addr[BANK_W-1:0]),
    .rd_code(bank_code),
    .wr_en(array_write), .wr_all(init_write), .wr_addr(array_addr), .wr_code(array_code)
  );

  // Advance T1 to T3
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= issued_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    stage1 <= issued;
    if (stage1_valid) begin
      stage2      <= stage1;
      stage2_code <= bank_code;
    end
    if (stage2_valid) begin
      stage3 <= stage2;
    end
  end

  // Decode T2 into T3
  gw_secded_decode decoder (
    .clk(core_clk), .rst_n(core_rst_n), .enable(stage2_valid), .code(stage2_code),
    .data(decoded), .single_error, .double_error
  );

  // Merge T3 into T4
  // An increment ignores the byte enables and adds one to the word as read, so the byte select and the adder
  // are one path and no multiplexer follows the carry chain.
  // Icarus takes no variable select into a structure member, so the fields are copied first.
  always_comb begin
    logic [7:0]  byte_enable;
    logic [63:0] written;
    byte_enable = stage3.byte_enable;
    written     = stage3.data;
    for (int b = 0; b < 8; b++) begin
      selected[8*b +: 8] = byte_enable[b] && !stage3.increment ? written[8*b +: 8] : decoded[8*b +: 8];
    end
    merged = selected + 64'(stage3.increment);
  end

  // Abort a read-modify-write that read a double-bit error
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid && stage3.rmw && !double_error;
    end
  end

  always_ff @(posedge core_clk) begin
    if (stage3_valid && stage3.rmw) begin
      stage4_addr <= stage3.addr;
      stage4_data <= merged;
    end
  end

  // Return read data in T3
  always_comb begin
    for (int i = 0; i < READ_PORTS; i++) begin
      rd_valid[i]        = stage3_valid && stage3.source == INDEX_W'(HOST + 1 + i);
      rd_data[i]         = decoded;
      rd_single_error[i] = single_error;
      rd_double_error[i] = double_error;
    end
  end

  assign host_return = stage3_valid && !stage3.rmw && stage3.source == INDEX_W'(HOST);

  // Signal write completion four cycles after the grant
  // A read-modify-write reports in T4, a cycle before its write-back lands. Every read of the word is refused
  // until it has landed, so no reader can tell.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int k = 0; k < 4; k++) full_done[k] <= '0;
      rmw_done    <= 1'b0;
      rmw_aborted <= 1'b0;
      rmw_source  <= '0;
    end else begin
      for (int j = 0; j < WRITE_PORTS; j++) begin
        full_done[0][j] <= write_grant[j];
      end
      full_done[1] <= full_done[0];
      full_done[2] <= full_done[1];
      full_done[3] <= full_done[2];
      rmw_done     <= stage3_valid && stage3.rmw && stage3.source != INDEX_W'(HOST);
      rmw_aborted  <= double_error;
      rmw_source   <= stage3.source;
    end
  end

  always_comb begin
    for (int j = 0; j < WRITE_PORTS; j++) begin
      wr_done[j]    = full_done[3][j] || rmw_done && rmw_source == INDEX_W'(j);
      wr_aborted[j] = rmw_done && rmw_source == INDEX_W'(j) && rmw_aborted;
    end
  end

  // Count errors
  // The carry out of each increment marks a saturated counter, so no wide compare is needed. The counters are
  // cleared synchronously, on the first edge after reset and on a register write, because a clear that is not
  // a reset would otherwise cost a gate per bit in front of every flip-flop.
  assign corrected_next = {1'b0, corrected_count} + 33'd1;
  assign detected_next  = {1'b0, detected_count} + 33'd1;
  assign aborted_next   = {1'b0, aborted_count} + 33'd1;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      count_reset <= 1'b1;
    end else begin
      count_reset <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (count_reset || count_clear[0]) begin
      corrected_count <= '0;
    end else if (stage3_valid && single_error && !corrected_next[32]) begin
      corrected_count <= corrected_next[31:0];
    end

    if (count_reset || count_clear[1]) begin
      detected_count <= '0;
    end else if (stage3_valid && double_error && !detected_next[32]) begin
      detected_count <= detected_next[31:0];
    end

    if (count_reset || count_clear[2]) begin
      aborted_count <= '0;
    end else if (stage3_valid && stage3.rmw && double_error && !aborted_next[32]) begin
      aborted_count <= aborted_next[31:0];
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      error_addr   <= '0;
      error_double <= 1'b0;
    end else if (stage3_valid && (single_error || double_error)) begin
      error_addr   <= stage3.addr;
      error_double <= double_error;
    end
  end

  // Host port
  fr_mram_host #(.ADDR_W(ADDR_W), .HOLD_CYCLES(HOLD_CYCLES)) host (
    .clk(core_clk), .rst_n(core_rst_n),
    .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata, .reg_error,
    .host_valid, .host_full, .host_read, .host_addr, .host_data, .host_byte_enable, .host_grant,
    .host_return, .host_return_data(decoded), .host_return_double(double_error),
    .init_done, .corrected_count, .detected_count, .aborted_count, .error_addr, .error_double,
    .count_clear, .inject_armed, .inject_addr, .inject_mask, .inject_fired
  );

endmodule
