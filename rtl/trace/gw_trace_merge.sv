// Trace record merge

module gw_trace_merge #(
  parameter int SOURCES = 4
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        in_valid [SOURCES],
  output logic        in_ready [SOURCES],
  input  logic [63:0] in_data  [SOURCES],
  input  logic        in_last  [SOURCES],

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_last
);

  localparam int INDEX_W = $clog2(SOURCES);

  logic               holding;
  logic [INDEX_W-1:0] granted;
  logic [INDEX_W-1:0] next_grant;
  logic               next_found;
  logic               take;

  // Pick the next requesting source after the last grant
  always_comb begin
    next_grant = granted;
    next_found = 1'b0;
    for (int step = 1; step <= SOURCES; step++) begin
      logic [INDEX_W-1:0] candidate;
      candidate = INDEX_W'((32'(granted) + step) % SOURCES);
      if (!next_found && in_valid[candidate]) begin
        next_grant = candidate;
        next_found = 1'b1;
      end
    end
  end

  // Register the output word, one record at a time
  assign take = in_valid[granted] && holding && (!out_valid || out_ready);

  always_comb begin
    for (int source = 0; source < SOURCES; source++) begin
      in_ready[source] = holding && 32'(granted) == source && (!out_valid || out_ready);
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      holding   <= 1'b0;
      granted   <= '0;
      out_valid <= 1'b0;
      out_data  <= '0;
      out_last  <= 1'b0;
    end else begin
      if (out_valid && out_ready) out_valid <= 1'b0;
      if (!holding && next_found) begin
        holding <= 1'b1;
        granted <= next_grant;
      end
      if (take) begin
        out_valid <= 1'b1;
        out_data  <= in_data[granted];
        out_last  <= in_last[granted];
        if (in_last[granted]) holding <= 1'b0;
      end
    end
  end

endmodule
