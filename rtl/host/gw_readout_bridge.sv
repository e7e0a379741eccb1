// Trace readout bridge

module gw_readout_bridge #(
  parameter int ADDR_W       = 8,
  parameter int PAGE_WORDS   = 128,
  parameter int TIMEOUT_LOG2 = 17
) (
  // Host side
  input  logic              host_clk,
  input  logic              host_rst_n,
  output logic              host_open,
  input  logic              request_valid,
  output logic              request_ready,
  input  logic [14:0]       request_page,
  output logic [ADDR_W:0]   word_available,
  input  logic              word_read,
  output logic [64:0]       word_data,

  // SDRAM side, the trace unit's page read port
  input  logic              sdram_clk,
  input  logic              sdram_rst_n,
  output logic              page_read_valid,
  input  logic              page_read_ready,
  output logic [14:0]       page_read_page,
  input  logic              page_word_valid,
  input  logic [63:0]       page_word,
  input  logic              page_word_last
);

  localparam int STAGES = 2;
  localparam int PTR_W  = ADDR_W + 1;
  localparam logic [PTR_W-1:0] DEPTH     = PTR_W'(1 << ADDR_W);
  localparam logic [PTR_W-1:0] PAGE_ROOM = PTR_W'(PAGE_WORDS);

  function automatic logic [PTR_W-1:0] to_gray(input logic [PTR_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_W-1:0] from_gray(input logic [PTR_W-1:0] value);
    logic [PTR_W-1:0] result;
    result[PTR_W-1] = value[PTR_W-1];
    for (int i = PTR_W - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  logic             host_flushed, host_enable;
  logic             sdram_flushed, sdram_open;
  /* verilator lint_off UNUSEDSIGNAL */
  logic             sdram_enable;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [PTR_W-1:0] write_pointer, write_gray_cdc_src, write_gray_at_host;
  logic [PTR_W-1:0] read_pointer, read_gray_cdc_src, read_gray_at_sdram;
  logic             request_cdc_src, request_at_sdram;
  logic             acknowledge_cdc_src, acknowledge_at_host;
  logic [14:0]      data_cdc_src;

  // Run one flush handshake for both directions
  // The page requests and the words share it, so a reset of either side clears both at once and no request can
  // outlive the words that answer it.
  gw_cdc_flush #(.STAGES(STAGES)) u_host_flush (
    .clk          (host_clk),
    .rst_n        (host_rst_n),
    .peer_flushed (sdram_flushed),
    .peer_open    (sdram_open),
    .flushed      (host_flushed),
    .open_state   (host_open),
    .enable       (host_enable)
  );

  gw_cdc_flush #(.STAGES(STAGES)) u_sdram_flush (
    .clk          (sdram_clk),
    .rst_n        (sdram_rst_n),
    .peer_flushed (host_flushed),
    .peer_open    (host_open),
    .flushed      (sdram_flushed),
    .open_state   (sdram_open),
    .enable       (sdram_enable)
  );

  // Synchronize the pointers and the request toggles
  gw_cdc_sync #(.WIDTH(PTR_W), .STAGES(STAGES)) u_write_sync (
    .clk (host_clk), .rst_n (host_rst_n), .d (write_gray_cdc_src), .q (write_gray_at_host)
  );

  gw_cdc_sync #(.WIDTH(PTR_W), .STAGES(STAGES)) u_read_sync (
    .clk (sdram_clk), .rst_n (sdram_rst_n), .d (read_gray_cdc_src), .q (read_gray_at_sdram)
  );

  gw_cdc_sync #(.WIDTH(1), .STAGES(STAGES)) u_request_sync (
    .clk (sdram_clk), .rst_n (sdram_rst_n), .d (request_cdc_src), .q (request_at_sdram)
  );

  gw_cdc_sync #(.WIDTH(1), .STAGES(STAGES)) u_acknowledge_sync (
    .clk (host_clk), .rst_n (host_rst_n), .d (acknowledge_cdc_src), .q (acknowledge_at_host)
  );

  // Send page requests from the host side
  assign request_ready = host_enable && request_cdc_src == acknowledge_at_host;

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      request_cdc_src <= 1'b0;
    end else if (!host_open) begin
      request_cdc_src <= 1'b0;
    end else if (request_valid && request_ready) begin
      request_cdc_src <= !request_cdc_src;
    end
  end

  always_ff @(posedge host_clk) begin
    if (request_valid && request_ready) data_cdc_src <= request_page;
  end

  // Serve one page at a time on the SDRAM side
  // A request is taken only while a whole page fits, because the page words come without backpressure. The
  // requester gives up its page whenever its half leaves the open state, and discards the rest of a page that was
  // already streaming, so no word of an old request reaches a reopened bridge.
  typedef enum logic [1:0] {
    WAIT_REQUEST,
    ASK,
    RECEIVE
  } serve_e;

  serve_e                  serve_state;
  logic [TIMEOUT_LOG2-1:0] ask_timer;
  logic                    discard;
  logic [PTR_W-1:0]        write_used;
  logic                    request_pending;
  logic                    take_request;
  logic                    give_up;
  logic                    write_en;
  logic [64:0]             write_data;

  assign write_used      = write_pointer - from_gray(read_gray_at_sdram);
  assign request_pending = request_at_sdram != acknowledge_cdc_src;
  assign take_request    = serve_state == WAIT_REQUEST && sdram_open && request_pending &&
                           DEPTH - write_used >= PAGE_ROOM;
  assign give_up         = serve_state == ASK && !page_read_ready && &ask_timer;
  assign page_read_valid = serve_state == ASK && sdram_open;

  // Write the page words, or one word with bit 64 set when the trace unit did not take the request in time. The
  // data bits of that word are never read.
  assign write_en   = sdram_open && ((serve_state == RECEIVE && page_word_valid && !discard) || give_up);
  assign write_data = {give_up, page_word};

  always_ff @(posedge sdram_clk or negedge sdram_rst_n) begin
    if (!sdram_rst_n) begin
      serve_state         <= WAIT_REQUEST;
      acknowledge_cdc_src <= 1'b0;
      page_read_page      <= '0;
      ask_timer           <= '0;
      discard             <= 1'b0;
    end else if (!sdram_open && serve_state != RECEIVE) begin
      serve_state         <= WAIT_REQUEST;
      acknowledge_cdc_src <= 1'b0;
    end else begin
      if (!sdram_open) acknowledge_cdc_src <= 1'b0;

      case (serve_state)
        WAIT_REQUEST: begin
          ask_timer <= '0;
          discard   <= 1'b0;
          if (take_request) begin
            page_read_page      <= data_cdc_src;
            acknowledge_cdc_src <= !acknowledge_cdc_src;
            serve_state         <= ASK;
          end
        end

        ASK: begin
          ask_timer <= ask_timer + 1'b1;
          if (page_read_ready) serve_state <= RECEIVE;
          else if (give_up)    serve_state <= WAIT_REQUEST;
        end

        RECEIVE: begin
          if (!sdram_open) discard <= 1'b1;
          if (page_word_valid && page_word_last) serve_state <= WAIT_REQUEST;
        end

        default: serve_state <= WAIT_REQUEST;
      endcase
    end
  end

  always_ff @(posedge sdram_clk or negedge sdram_rst_n) begin
    if (!sdram_rst_n) begin
      write_pointer      <= '0;
      write_gray_cdc_src <= '0;
    end else if (!sdram_open) begin
      write_pointer      <= '0;
      write_gray_cdc_src <= '0;
    end else if (write_en) begin
      write_pointer      <= write_pointer + 1'b1;
      write_gray_cdc_src <= to_gray(write_pointer + 1'b1);
    end
  end

  // Store the words in block RAM
  gw_sram_1r1w #(.ADDR_W(ADDR_W), .DATA_W(65)) u_storage (
    .wr_clk  (sdram_clk),
    .wr_en   (write_en),
    .wr_addr (write_pointer[ADDR_W-1:0]),
    .wr_data (write_data),
    .rd_clk  (host_clk),
    .rd_en   (word_read && host_open),
    .rd_addr (read_pointer[ADDR_W-1:0]),
    .rd_data (word_data)
  );

  // Read on the host side
  // The count is closed at once by an SDRAM reset, before the cleared write pointer can pass its synchronizer.
  // Reads follow the synchronous open state, so a read decided from the count just before the close still takes
  // a word that was written before the reset.
  assign word_available = host_enable ? from_gray(write_gray_at_host) - read_pointer : '0;

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      read_pointer      <= '0;
      read_gray_cdc_src <= '0;
    end else if (!host_open) begin
      read_pointer      <= '0;
      read_gray_cdc_src <= '0;
    end else if (word_read) begin
      read_pointer      <= read_pointer + 1'b1;
      read_gray_cdc_src <= to_gray(read_pointer + 1'b1);
    end
  end

endmodule
