// Message RAM write port sharing

module fr_bm_write_mux #(
  parameter int CLIENTS = 5,
  parameter int SOURCES = 3
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  // Clients
  input  logic        client_req         [CLIENTS],
  input  logic [11:0] client_addr        [CLIENTS],
  input  logic [SOURCES-1:0]    client_source [CLIENTS],
  input  logic [64*SOURCES-1:0] client_data   [CLIENTS],
  input  logic [7:0]  client_byte_enable [CLIENTS],
  input  logic        client_increment   [CLIENTS],
  output logic        client_grant       [CLIENTS],
  output logic        client_done        [CLIENTS],

  // Message RAM write port
  output logic        wr_req,
  output logic [11:0] wr_addr,
  output logic [63:0] wr_data,
  output logic [7:0]  wr_byte_enable,
  output logic        wr_increment,
  input  logic        wr_grant,
  input  logic        wr_done
);

  localparam int TAG_W = $clog2(CLIENTS);

  logic [TAG_W-1:0] tag;
  logic [TAG_W-1:0] last;
  logic [TAG_W-1:0] chosen;
  logic             found;
  logic             load;
  logic [63:0]      picked_data;
  logic [TAG_W-1:0] pending [8];
  logic [2:0]       push_index;
  logic [2:0]       pop_index;

  // Pick the next client after the last one served
  always_comb begin
    found  = 1'b0;
    chosen = '0;
    for (int i = 0; i < CLIENTS; i++) begin
      if (!found && client_req[i] && TAG_W'(i) > last) begin
        found  = 1'b1;
        chosen = TAG_W'(i);
      end
    end
    for (int i = 0; i < CLIENTS; i++) begin
      if (!found && client_req[i]) begin
        found  = 1'b1;
        chosen = TAG_W'(i);
      end
    end
  end

  // Load the request register, which holds until the RAM grants it
  assign load = found && (!wr_req || wr_grant);

  always_comb begin
    for (int i = 0; i < CLIENTS; i++) begin
      client_grant[i] = load && chosen == TAG_W'(i);
    end
  end

  // Select the data of the chosen client
  // Each client offers its data by source with a one-hot select, and every source of every client enters one
  // AND-OR. This replaces a multiplexer in each client followed by a second one here.
  always_comb begin
    picked_data = '0;
    for (int i = 0; i < CLIENTS; i++) begin
      for (int k = 0; k < SOURCES; k++) begin
        picked_data |= chosen == TAG_W'(i) && client_source[i][k] ? client_data[i][64*k +: 64] : '0;
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      wr_req         <= 1'b0;
      wr_addr        <= '0;
      wr_data        <= '0;
      wr_byte_enable <= '0;
      wr_increment   <= 1'b0;
      tag            <= '0;
      last           <= TAG_W'(CLIENTS - 1);
    end else if (load) begin
      wr_req         <= 1'b1;
      wr_addr        <= client_addr[chosen];
      wr_data        <= picked_data;
      wr_byte_enable <= client_byte_enable[chosen];
      wr_increment   <= client_increment[chosen];
      tag            <= chosen;
      last           <= chosen;
    end else if (wr_grant) begin
      wr_req <= 1'b0;
    end
  end

  // Route completions back in grant order
  // Full writes and read-modify-writes both complete four cycles after their grant, so the order holds.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      push_index <= '0;
      pop_index  <= '0;
    end else begin
      if (wr_req && wr_grant) begin
        pending[push_index] <= tag;
        push_index          <= push_index + 3'd1;
      end
      if (wr_done) pop_index <= pop_index + 3'd1;
    end
  end

  always_comb begin
    for (int i = 0; i < CLIENTS; i++) begin
      client_done[i] = wr_done && pending[pop_index] == TAG_W'(i);
    end
  end

endmodule
