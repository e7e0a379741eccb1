// Quasi-static configuration read in another clock

module static_pair (
  input  logic       slow_clk,
  input  logic       slow_rst_n,
  input  logic       fast_clk,
  input  logic       fast_rst_n,
  input  logic       write,
  input  logic [7:0] write_data,
  output logic       match
);

  logic [7:0] limit_cdc_static;
  logic [7:0] count;

  // Store the limit in the slow clock
  always_ff @(posedge slow_clk or negedge slow_rst_n)
    if (!slow_rst_n) limit_cdc_static <= '0;
    else if (write) limit_cdc_static <= write_data;

  // Compare it with a count in the fast clock
  always_ff @(posedge fast_clk or negedge fast_rst_n)
    if (!fast_rst_n) begin
      count <= '0;
      match <= 1'b0;
    end else begin
      count <= count + 8'd1;
      match <= count == limit_cdc_static;
    end

endmodule

// A block that mixes a quasi-static register with an ordinary one, which the check must refuse

module static_mixed (
  input  logic       slow_clk,
  input  logic       slow_rst_n,
  input  logic       fast_clk,
  input  logic       fast_rst_n,
  input  logic       write,
  input  logic [7:0] write_data,
  output logic       match
);

  logic [7:0] limit_cdc_static;
  logic [3:0] step;
  logic [7:0] count;

  // Store the limit and the step together
  always_ff @(posedge slow_clk or negedge slow_rst_n)
    if (!slow_rst_n) begin
      limit_cdc_static <= '0;
      step             <= '0;
    end else if (write) begin
      limit_cdc_static <= write_data;
      step             <= write_data[3:0];
    end

  // Count by the step in the fast clock
  always_ff @(posedge fast_clk or negedge fast_rst_n)
    if (!fast_rst_n) begin
      count <= '0;
      match <= 1'b0;
    end else begin
      count <= count + 8'(step);
      match <= count == limit_cdc_static;
    end

endmodule
