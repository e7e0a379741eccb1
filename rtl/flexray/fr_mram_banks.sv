// Message RAM bank array

module fr_mram_banks #(
  parameter int BANKS       = 8,
  parameter int BANK_ADDR_W = 9,
  parameter int CODE_W      = 72,
  localparam int BANK_W     = $clog2(BANKS),
  localparam int ADDR_W     = BANK_ADDR_W + BANK_W
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   rd_en,
  input  logic [BANK_ADDR_W-1:0] rd_row,
  input  logic [BANK_W-1:0]      rd_bank,
  output logic [CODE_W-1:0]      rd_code,

  input  logic                   wr_en,
  input  logic                   wr_all,
  input  logic [ADDR_W-1:0]      wr_addr,
  input  logic [CODE_W-1:0]      wr_code
);

  logic [CODE_W-1:0]      bank_code [BANKS];
  logic [BANKS-1:0]       write_enable;
  logic [BANK_ADDR_W-1:0] write_row;
  logic [CODE_W-1:0]      write_code;

  // Merge the bank outputs
  // Every bank but the one read clears its output register in the read cycle, so an OR selects the word and no
  // multiplexer follows the banks.
  always_comb begin
    rd_code = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      rd_code |= bank_code[bank];
    end
  end

  // Register the write beside the banks
  // The bank enables are decoded before the register, so each bank has its own flip-flop and the long wires
  // from the write selection to both block RAM rows start a new cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        write_enable[bank] <= wr_en && (wr_all || wr_addr[BANK_W-1:0] == BANK_W'(bank));
      end
    end
  end

  always_ff @(posedge clk) begin
    write_row  <= wr_addr[ADDR_W-1:BANK_W];
    write_code <= wr_code;
  end

  // Banks, low address bits select
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    gw_sram_1r1w_clear #(.ADDR_W(BANK_ADDR_W), .DATA_W(CODE_W)) sram (
      .wr_clk(clk),
      .wr_en(write_enable[bank]),
      .wr_addr(write_row),
      .wr_data(write_code),
      .rd_clk(clk),
      .rd_en(rd_en),
      .rd_clear(rd_bank != BANK_W'(bank)),
      .rd_addr(rd_row),
      .rd_data(bank_code[bank])
    );
  end

endmodule
