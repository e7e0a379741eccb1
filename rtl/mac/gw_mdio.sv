// PHY management master

module gw_mdio #(
  parameter int HALF_PERIOD = 11
) (
  input  logic        clk,
  input  logic        rst_n,

  // Clause 22 access
  input  logic        command_valid,
  input  logic        command_read,
  input  logic [4:0]  command_phy,
  input  logic [4:0]  command_register,
  input  logic [15:0] command_data,
  output logic        busy,
  output logic        no_answer,
  output logic [15:0] read_data,

  // Management pins
  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in,

  // PHY reset and interrupt
  input  logic        phy_reset_request,
  output logic        phy_reset_n,
  input  logic        phy_int_n,
  output logic        phy_interrupt
);

  localparam int DIVIDER_W = $clog2(HALF_PERIOD);

  // Synchronize the pins from the PHY
  logic mdio_at_core, int_n_at_core;

  gw_cdc_sync #(.WIDTH(2), .STAGES(2)) u_pin_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({mdio_in, phy_int_n}),
    .q     ({mdio_at_core, int_n_at_core})
  );

  assign phy_interrupt = !int_n_at_core;

  // Hold the PHY in reset with the core and on request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phy_reset_n <= 1'b0;
    end else begin
      phy_reset_n <= !phy_reset_request;
    end
  end

  // Divide the clock into half periods of MDC
  logic [DIVIDER_W-1:0] divider;
  logic                 half_end;

  assign half_end = divider == DIVIDER_W'(HALF_PERIOD - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divider <= '0;
    end else if (!busy || half_end) begin
      divider <= '0;
    end else begin
      divider <= divider + 1'b1;
    end
  end

  // Send 32 preamble bits, then start, opcode, addresses, turnaround and data. Each bit is driven for a whole MDC
  // period from a falling edge, and read data is sampled just before the rising edge.
  logic [5:0]  bit_index;
  logic [31:0] frame;
  logic        reading;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      no_answer <= 1'b0;
      read_data <= '0;
      mdc       <= 1'b0;
      mdio_out  <= 1'b1;
      mdio_oe   <= 1'b0;
      bit_index <= '0;
      frame     <= '0;
      reading   <= 1'b0;
    end else if (!busy) begin
      mdc     <= 1'b0;
      mdio_oe <= 1'b0;
      if (command_valid) begin
        busy      <= 1'b1;
        reading   <= command_read;
        bit_index <= '0;
        frame     <= {2'b01, command_read ? 2'b10 : 2'b01, command_phy, command_register, 2'b10, command_data};
        mdio_out  <= 1'b1;
        mdio_oe   <= 1'b1;
      end
    end else if (half_end) begin
      mdc <= !mdc;
      if (!mdc) begin
        if (reading && bit_index == 6'd47) no_answer <= mdio_at_core;
        if (reading && bit_index >= 6'd48) read_data <= {read_data[14:0], mdio_at_core};
      end else if (bit_index == 6'd63) begin
        busy    <= 1'b0;
        mdio_oe <= 1'b0;
      end else begin
        bit_index <= bit_index + 1'b1;
        if (bit_index >= 6'd31) begin
          mdio_out <= frame[31];
          frame    <= {frame[30:0], 1'b0};
        end
        mdio_oe <= !(reading && bit_index >= 6'd45);
      end
    end
  end

endmodule
