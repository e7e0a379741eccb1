// Clock, reset, MAC and key registers

module gw_system_regs (
  input  logic         core_clk,
  input  logic         core_rst_n,

  // Clock and reset window
  input  logic         clkrst_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         clkrst_ack,
  output logic [31:0]  clkrst_rdata,
  output logic         clkrst_error,

  output logic         request_proto_reset,
  output logic [1:0]   request_rx_reset,
  output logic         request_sdram_reset,
  output logic         request_host_reset,
  output logic [23:0]  rx_rejoin_cycles,
  input  logic [6:0]   status_in_reset,
  input  logic [2:0]   status_clock_lost,
  input  logic [1:0]   status_link_down,
  input  logic [1:0]   status_rx_waiting,
  input  logic [3:0][7:0] status_loss_count,

  // MAC windows
  input  logic [1:0]   mac_req,
  output logic [1:0]   mac_ack,
  output logic [31:0]  mac_rdata [2],
  output logic [1:0]   mac_error,
  output logic [47:0]  mac_destination [2],
  output logic [47:0]  mac_source [2],
  output logic [15:0]  mac_ethertype [2],
  input  logic [31:0]  mac_sent_priority [2],
  input  logic [31:0]  mac_sent_bulk [2],
  input  logic [15:0]  mac_dropped [2],
  input  logic [31:0]  mac_received [2],
  output logic [2:0]   mac_discard_select,
  input  logic [15:0]  mac_discard_count [2],
  output logic [1:0]   mdio_start,
  output logic [26:0]  mdio_command [2],
  input  logic [1:0]   mdio_busy,
  input  logic [1:0]   mdio_no_answer,
  input  logic [15:0]  mdio_read_data [2],
  output logic [1:0]   phy_reset_request,
  output logic [1:0]   phy_link_down,
  input  logic [1:0]   phy_interrupt,

  // Key window
  input  logic         key_req,
  output logic         key_ack,
  output logic [31:0]  key_rdata,
  output logic         key_error,
  output logic         key_word_write,
  output logic [3:0]   key_word_index,
  output logic [1:0]   key_word_column,
  output logic [31:0]  key_word_data,
  output logic         key_activate,
  output logic [3:0]   key_activate_index,
  input  logic         key_busy,
  input  logic [15:0]  key_ready,
  input  logic [15:0]  key_standby,
  input  logic [15:0]  key_deriving,
  input  logic [15:0]  key_active
);

  // Clock and reset registers
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clkrst_ack          <= 1'b0;
      clkrst_rdata        <= '0;
      clkrst_error        <= 1'b0;
      request_proto_reset <= 1'b0;
      request_rx_reset    <= '0;
      request_sdram_reset <= 1'b0;
      request_host_reset  <= 1'b0;
      rx_rejoin_cycles    <= 24'd50_000;
    end else begin
      clkrst_ack   <= clkrst_req && !clkrst_ack;
      clkrst_rdata <= '0;
      clkrst_error <= 1'b0;
      if (clkrst_req && !clkrst_ack) begin
        case (reg_addr)
          16'h0000: begin
            clkrst_rdata <= {27'd0, request_host_reset, request_sdram_reset, request_rx_reset, request_proto_reset};
            if (reg_write) begin
              request_proto_reset <= reg_wdata[0];
              request_rx_reset    <= reg_wdata[2:1];
              request_sdram_reset <= reg_wdata[3];
              request_host_reset  <= reg_wdata[4];
            end
          end
          16'h0004: begin
            clkrst_rdata <= {8'd0, rx_rejoin_cycles};
            if (reg_write) rx_rejoin_cycles <= reg_wdata[23:0];
          end
          16'h0008: clkrst_rdata <= {18'd0, status_rx_waiting, status_link_down, status_clock_lost, status_in_reset};
          16'h000C: clkrst_rdata <= status_loss_count;
          default:  clkrst_error <= 1'b1;
        endcase
        if (reg_write && reg_addr != 16'h0000 && reg_addr != 16'h0004) clkrst_error <= 1'b1;
      end
    end
  end

  // MAC registers. The discard counters are read from the receiver's counter RAM by address.
  assign mac_discard_select = reg_addr[4:2];

  for (genvar uplink = 0; uplink < 2; uplink++) begin : g_mac
    logic writable;

    assign writable = reg_addr <= 16'h0010 || reg_addr == 16'h0060 || reg_addr == 16'h0068;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        mac_ack[uplink]           <= 1'b0;
        mac_rdata[uplink]         <= '0;
        mac_error[uplink]         <= 1'b0;
        mac_destination[uplink]   <= 48'hFFFF_FFFF_FFFF;
        mac_source[uplink]        <= {40'h02_00_00_00_00, 8'(uplink)};
        mac_ethertype[uplink]     <= 16'h88B5;
        mdio_start[uplink]        <= 1'b0;
        mdio_command[uplink]      <= '0;
        phy_reset_request[uplink] <= 1'b0;
        phy_link_down[uplink]     <= 1'b0;
      end else begin
        mac_ack[uplink]    <= mac_req[uplink] && !mac_ack[uplink];
        mac_rdata[uplink]  <= '0;
        mac_error[uplink]  <= 1'b0;
        mdio_start[uplink] <= 1'b0;
        if (mac_req[uplink] && !mac_ack[uplink]) begin
          case (reg_addr)
            16'h0000: begin
              mac_rdata[uplink] <= mac_destination[uplink][47:16];
              if (reg_write) mac_destination[uplink][47:16] <= reg_wdata;
            end
            16'h0004: begin
              mac_rdata[uplink] <= {16'd0, mac_destination[uplink][15:0]};
              if (reg_write) mac_destination[uplink][15:0] <= reg_wdata[15:0];
            end
            16'h0008: begin
              mac_rdata[uplink] <= mac_source[uplink][47:16];
              if (reg_write) mac_source[uplink][47:16] <= reg_wdata;
            end
            16'h000C: begin
              mac_rdata[uplink] <= {16'd0, mac_source[uplink][15:0]};
              if (reg_write) mac_source[uplink][15:0] <= reg_wdata[15:0];
            end
            16'h0010: begin
              mac_rdata[uplink] <= {16'd0, mac_ethertype[uplink]};
              if (reg_write) mac_ethertype[uplink] <= reg_wdata[15:0];
            end
            16'h0020: mac_rdata[uplink] <= mac_sent_priority[uplink];
            16'h0024: mac_rdata[uplink] <= mac_sent_bulk[uplink];
            16'h0028: mac_rdata[uplink] <= {16'd0, mac_dropped[uplink]};
            16'h0030: mac_rdata[uplink] <= mac_received[uplink];
            16'h0040, 16'h0044, 16'h0048, 16'h004C, 16'h0050, 16'h0054, 16'h0058, 16'h005C:
              mac_rdata[uplink] <= {16'd0, mac_discard_count[uplink]};

            // Start a PHY access, refused while one runs
            16'h0060: begin
              mac_rdata[uplink] <= {5'd0, mdio_command[uplink]};
              if (reg_write && mdio_busy[uplink]) begin
                mac_error[uplink] <= 1'b1;
              end else if (reg_write) begin
                mdio_command[uplink] <= reg_wdata[26:0];
                mdio_start[uplink]   <= 1'b1;
              end
            end
            16'h0064: mac_rdata[uplink] <= {mdio_read_data[uplink], 14'd0, mdio_no_answer[uplink], mdio_busy[uplink]};
            16'h0068: begin
              mac_rdata[uplink] <= {30'd0, phy_link_down[uplink], phy_reset_request[uplink]};
              if (reg_write) {phy_link_down[uplink], phy_reset_request[uplink]} <= reg_wdata[1:0];
            end
            16'h006C: mac_rdata[uplink] <= {31'd0, phy_interrupt[uplink]};
            default:  mac_error[uplink] <= 1'b1;
          endcase
          if (reg_write && !writable) mac_error[uplink] <= 1'b1;
        end
      end
    end
  end

  // Key registers
  // A key word goes straight into the inactive copy of its slot, so the window holds every access while
  // the store still has a word to write.
  wire key_take = key_req && !key_ack && !key_busy;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      key_ack            <= 1'b0;
      key_rdata          <= '0;
      key_error          <= 1'b0;
      key_word_write     <= 1'b0;
      key_word_index     <= '0;
      key_word_column    <= '0;
      key_word_data      <= '0;
      key_activate       <= 1'b0;
      key_activate_index <= '0;
    end else begin
      key_ack        <= key_take;
      key_rdata      <= '0;
      key_error      <= 1'b0;
      key_word_write <= 1'b0;
      key_activate   <= 1'b0;
      if (key_take) begin
        if (reg_addr[15:8] == 8'h00) begin
          if (reg_write) begin
            key_word_write  <= 1'b1;
            key_word_index  <= reg_addr[7:4];
            key_word_column <= reg_addr[3:2];
            key_word_data   <= reg_wdata;
          end else begin
            key_error <= 1'b1;
          end
        end else begin
          case (reg_addr)
            16'h0100: key_rdata <= {16'd0, key_ready};
            16'h0104: begin
              if (reg_write && key_standby[reg_wdata[3:0]]) begin
                key_activate       <= 1'b1;
                key_activate_index <= reg_wdata[3:0];
              end
              if (!reg_write || !key_standby[reg_wdata[3:0]]) key_error <= 1'b1;
            end
            16'h0108: key_rdata <= {key_deriving, key_standby};
            16'h010C: key_rdata <= {16'd0, key_active};
            default:  key_error <= 1'b1;
          endcase
          if (reg_write && reg_addr != 16'h0104) key_error <= 1'b1;
        end
      end
    end
  end

endmodule
