// SDR SDRAM page controller

module gw_sdram_ctrl #(
  parameter int CLOCK_PERIOD_PS = 10000,
  parameter int CAS_LATENCY     = 2,
  // Register stages from the command flops to the pins and back to the data input
  parameter int READ_PIPELINE   = 3,
  parameter int T_POWER_UP_NS   = 200000,
  parameter int T_RCD_NS        = 20,
  parameter int T_RP_NS         = 20,
  parameter int T_RAS_NS        = 45,
  parameter int T_RC_NS         = 70,
  parameter int T_WR_NS         = 15,
  parameter int T_RFC_NS        = 70,
  parameter int T_MRD_CYCLES    = 2,
  parameter int T_REFI_NS       = 7812
) (
  input  logic        sdram_clk,
  input  logic        sdram_rst_n,
  output logic        initialized,

  // Page writes, data fetched by word index
  input  logic        write_valid,
  output logic        write_ready,
  input  logic [14:0] write_page,
  output logic        write_fetch,
  output logic [6:0]  write_index,
  input  logic [63:0] write_word,
  output logic        write_done,

  // Page reads
  input  logic        read_valid,
  output logic        read_ready,
  input  logic [14:0] read_page,
  output logic        read_word_valid,
  output logic [63:0] read_word,
  output logic        read_word_last,

  // SDRAM, to the I/O registers
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [1:0]  sdram_dqm,
  output logic [15:0] sdram_dq_out,
  output logic        sdram_dq_oe,
  input  logic [15:0] sdram_dq_in
);

  function automatic int cycles(input int ns);
    return (ns * 1000 + CLOCK_PERIOD_PS - 1) / CLOCK_PERIOD_PS;
  endfunction

  localparam int POWER_UP = cycles(T_POWER_UP_NS);
  localparam int RCD      = cycles(T_RCD_NS);
  localparam int RP       = cycles(T_RP_NS);
  localparam int RAS      = cycles(T_RAS_NS);
  localparam int RC       = cycles(T_RC_NS);
  localparam int WR       = cycles(T_WR_NS);
  localparam int RFC      = cycles(T_RFC_NS);
  localparam int MRD      = T_MRD_CYCLES;
  localparam int REFI     = T_REFI_NS * 1000 / CLOCK_PERIOD_PS;

  // The first write word is fetched with the activate and needs four cycles to arrive
  localparam int ACTIVATE_TO_WRITE = RCD > 4 ? RCD : 4;

  // A refresh that falls due just after a write starts waits for the whole page, so it is requested that much early
  localparam int LONGEST_TRANSFER = ACTIVATE_TO_WRITE + 512 + WR + RP;
  localparam int REFRESH_PERIOD   = REFI - LONGEST_TRANSFER;
  localparam int READ_LATENCY     = CAS_LATENCY + READ_PIPELINE;

  localparam logic [12:0] MODE = {6'b000000, 3'(CAS_LATENCY), 1'b0, 3'b111};

  if (REFRESH_PERIOD < 16 || RAS > 512 || RC > 512 + RP || CAS_LATENCY < 2 || CAS_LATENCY > 3) begin : g_check
    $error("gw_sdram_ctrl: timing parameters do not suit whole-page transfers");
  end

  typedef enum logic [3:0] {
    INIT_POWER_UP, INIT_PRECHARGE, INIT_REFRESH, INIT_MODE, IDLE, WRITE_BURST, WRITE_RECOVERY, READ_BURST,
    READ_PRECHARGE
  } state_e;

  // Command encodings, {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] CMD_INHIBIT   = 4'b1111;
  localparam logic [3:0] CMD_NOP       = 4'b0111;
  localparam logic [3:0] CMD_ACTIVATE  = 4'b0011;
  localparam logic [3:0] CMD_READ      = 4'b0101;
  localparam logic [3:0] CMD_WRITE     = 4'b0100;
  localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
  localparam logic [3:0] CMD_REFRESH   = 4'b0001;
  localparam logic [3:0] CMD_MODE      = 4'b0000;

  state_e      state;
  logic [14:0] wait_count;
  logic [9:0]  refresh_count;
  logic        refresh_due;
  logic        init_refresh_left;
  logic        prefer_read;
  logic [8:0]  column;
  logic [1:0]  bank;
  logic [63:0] write_shift;
  logic [3:0]  command;
  logic        pick_write;
  logic        pick_read;
  logic        start;

  assign {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} = command;

  // Arbitrate refresh, writes and reads
  assign refresh_due = refresh_count >= 10'(REFRESH_PERIOD);
  assign start       = state == IDLE && wait_count == '0 && !refresh_due;
  assign pick_write  = write_valid && (!read_valid || !prefer_read);
  assign pick_read   = read_valid && (!write_valid || prefer_read);
  assign write_ready = start && pick_write;
  assign read_ready  = start && pick_read;

  // Sequence the commands
  always_ff @(posedge sdram_clk or negedge sdram_rst_n) begin
    if (!sdram_rst_n) begin
      state             <= INIT_POWER_UP;
      wait_count        <= 15'(POWER_UP);
      refresh_count     <= '0;
      init_refresh_left <= 1'b1;
      initialized       <= 1'b0;
      prefer_read       <= 1'b0;
      column            <= '0;
      bank              <= '0;
      write_shift       <= '0;
      write_fetch       <= 1'b0;
      write_index       <= '0;
      write_done        <= 1'b0;
      command           <= CMD_INHIBIT;
      sdram_cke         <= 1'b0;
      sdram_ba          <= '0;
      sdram_a           <= '0;
      sdram_dqm         <= 2'b11;
      sdram_dq_out      <= '0;
      sdram_dq_oe       <= 1'b0;
    end else begin
      command      <= CMD_NOP;
      sdram_cke    <= 1'b1;
      sdram_dqm    <= 2'b11;
      sdram_dq_oe  <= 1'b0;
      write_fetch  <= 1'b0;
      write_done   <= 1'b0;
      if (wait_count != '0) wait_count <= wait_count - 1'b1;
      if (!refresh_due) refresh_count <= refresh_count + 1'b1;

      case (state)
        INIT_POWER_UP: begin
          if (wait_count == '0) begin
            command     <= CMD_PRECHARGE;
            sdram_a[10] <= 1'b1;
            wait_count  <= 15'(RP - 1);
            state       <= INIT_PRECHARGE;
          end
        end

        INIT_PRECHARGE, INIT_REFRESH: begin
          if (wait_count == '0) begin
            command           <= CMD_REFRESH;
            refresh_count     <= '0;
            wait_count        <= 15'(RFC - 1);
            init_refresh_left <= 1'b0;
            if (init_refresh_left) state <= INIT_REFRESH;
            else                   state <= INIT_MODE;
          end
        end

        INIT_MODE: begin
          if (wait_count == '0) begin
            command    <= CMD_MODE;
            sdram_ba   <= '0;
            sdram_a    <= MODE;
            wait_count <= 15'(MRD - 1);
            state      <= IDLE;
          end
        end

        IDLE: begin
          if (wait_count == '0) begin
            initialized <= 1'b1;
            if (refresh_due) begin
              command       <= CMD_REFRESH;
              refresh_count <= '0;
              wait_count    <= 15'(RFC - 1);
            end else if (pick_write) begin
              command     <= CMD_ACTIVATE;
              sdram_ba    <= write_page[1:0];
              sdram_a     <= write_page[14:2];
              bank        <= write_page[1:0];
              write_fetch <= 1'b1;
              write_index <= '0;
              column      <= '0;
              prefer_read <= 1'b1;
              wait_count  <= 15'(ACTIVATE_TO_WRITE - 1);
              state       <= WRITE_BURST;
            end else if (pick_read) begin
              command     <= CMD_ACTIVATE;
              sdram_ba    <= read_page[1:0];
              sdram_a     <= read_page[14:2];
              bank        <= read_page[1:0];
              column      <= '0;
              prefer_read <= 1'b0;
              wait_count  <= 15'(RCD - 1);
              state       <= READ_BURST;
            end
          end
        end

        // Write all 512 columns in one full-page burst, fetching each word three cycles ahead
        WRITE_BURST: begin
          if (wait_count == 15'd1) write_shift <= write_word;
          if (wait_count == '0) begin
            command      <= column == '0 ? CMD_WRITE : CMD_NOP;
            sdram_ba     <= bank;
            sdram_a      <= '0;
            sdram_dqm    <= 2'b00;
            sdram_dq_out <= write_shift[15:0];
            sdram_dq_oe  <= 1'b1;
            column       <= column + 1'b1;
            write_shift  <= column[1:0] == 2'd3 ? write_word : write_shift >> 16;
            if (column[1:0] == 2'd0 && column[8:2] != 7'd127) begin
              write_fetch <= 1'b1;
              write_index <= column[8:2] + 1'b1;
            end
            if (column == 9'd511) begin
              wait_count <= 15'(WR - 1);
              state      <= WRITE_RECOVERY;
            end
          end
        end

        // Stop the burst by a precharge after the write recovery, with the columns in between masked
        WRITE_RECOVERY: begin
          if (wait_count == '0) begin
            command     <= CMD_PRECHARGE;
            sdram_ba    <= bank;
            sdram_a[10] <= 1'b0;
            write_done  <= 1'b1;
            wait_count  <= 15'(RP - 1);
            state       <= IDLE;
          end
        end

        READ_BURST: begin
          if (wait_count == '0) begin
            command   <= column == '0 ? CMD_READ : CMD_NOP;
            sdram_ba  <= bank;
            sdram_a   <= '0;
            sdram_dqm <= 2'b00;
            column    <= column + 1'b1;
            if (column == 9'd511) state <= READ_PRECHARGE;
          end
        end

        // Precharge one cycle after the last column, so the last word still leaves the device
        READ_PRECHARGE: begin
          command     <= CMD_PRECHARGE;
          sdram_ba    <= bank;
          sdram_a[10] <= 1'b0;
          wait_count  <= 15'(RP - 1);
          state       <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // Collect the read columns as they return
  logic [READ_LATENCY-1:0] column_returning;
  logic [READ_LATENCY-1:0] last_returning;
  logic [1:0]              column_phase;
  logic [63:0]             read_shift;

  always_ff @(posedge sdram_clk or negedge sdram_rst_n) begin
    if (!sdram_rst_n) begin
      column_returning <= '0;
      last_returning   <= '0;
      column_phase     <= '0;
      read_shift       <= '0;
      read_word_valid  <= 1'b0;
      read_word_last   <= 1'b0;
    end else begin
      column_returning <= {column_returning[READ_LATENCY-2:0], state == READ_BURST && wait_count == '0};
      last_returning   <= {last_returning[READ_LATENCY-2:0], state == READ_BURST && column == 9'd511};
      read_word_valid  <= 1'b0;
      read_word_last   <= 1'b0;
      if (column_returning[READ_LATENCY-1]) begin
        read_shift   <= {sdram_dq_in, read_shift[63:16]};
        column_phase <= column_phase + 1'b1;
        if (column_phase == 2'd3) begin
          read_word_valid <= 1'b1;
          read_word_last  <= last_returning[READ_LATENCY-1];
        end
      end
    end
  end

  assign read_word = read_shift;

endmodule
