// USB FIFO port, synchronous 245 mode

module gw_usb_fifo (
  input  logic       host_clk,
  input  logic       host_rst_n,

  // Pins, registered in the I/O cells of the shell
  input  logic [7:0] usb_data_in,
  output logic [7:0] usb_data_out,
  output logic       usb_data_oe,
  input  logic       usb_rxf_n,
  input  logic       usb_txe_n,
  output logic       usb_rd_n,
  output logic       usb_wr_n,
  output logic       usb_oe_n,
  output logic       usb_siwu_n,

  // Bytes from the host, rx_room must cover six bytes in flight
  output logic       rx_valid,
  output logic [7:0] rx_data,
  input  logic       rx_room,

  // Bytes to the host
  input  logic       tx_valid,
  output logic       tx_ready,
  input  logic [7:0] tx_data
);

  typedef enum logic [2:0] {
    IDLE,
    READ_TURN,
    READ,
    READ_DRAIN,
    WRITE,
    WRITE_DRAIN
  } state_e;

  state_e     state;
  logic [7:0] data_in_q;
  logic       rxf_n_q;
  logic [2:0] rd_n_q;
  logic [5:0] burst;
  logic [1:0] drain;
  logic       prefer_read;

  // Register the read-side inputs
  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      data_in_q <= '0;
      rxf_n_q   <= 1'b1;
      rd_n_q    <= '1;
    end else begin
      data_in_q <= usb_data_in;
      rxf_n_q   <= usb_rxf_n;
      rd_n_q    <= {rd_n_q[1:0], usb_rd_n};
    end
  end

  // A byte moved at an edge where the strobe and the chip's flag were both low.
  // RD# reaches the pin through the shell's output register and RXF# comes back through its input register and
  // ours, so a read strobe is paired with the flag three edges later.
  logic read_taken;
  logic read_wanted;
  assign read_taken  = !rd_n_q[2] && !rxf_n_q;
  assign read_wanted = !rxf_n_q && rx_room;

  assign rx_valid   = read_taken;
  assign rx_data    = data_in_q;
  assign usb_siwu_n = 1'b1;

  // Replay buffer
  // Bytes stay here from the upstream handshake until the chip is known to have taken them. Fill runs ahead of
  // offer, offer ahead of confirm, and offer minus confirm is the number of strobes in flight.
  logic [7:0] replay [8];
  logic [3:0] fill_pointer;
  logic [3:0] offer_pointer;
  logic [3:0] confirm_pointer;
  logic [2:0] in_flight;
  logic       have_byte;

  assign tx_ready  = (fill_pointer - confirm_pointer) != 4'd8;
  assign have_byte = offer_pointer != fill_pointer;

  always_ff @(posedge host_clk) begin
    if (tx_valid && tx_ready) replay[fill_pointer[2:0]] <= tx_data;
  end

  // Pair each write strobe with its TXE# sample.
  // A strobe set in our flop at edge k reaches the chip at edge k + 2, and the TXE# that the chip used there
  // arrives from the shell's input register for edge k + 3. TXE# is taken from that register without another
  // flop, so exactly two strobes are still unresolved when a refusal is seen. Both are cancelled and re-offered,
  // which is exact as long as TXE# stays high for at least three cycles once it rises.
  logic write_taken;
  logic write_refused;
  logic write_stop;
  logic strobe;
  assign write_taken   = in_flight[2] && !usb_txe_n;
  assign write_refused = in_flight[2] && usb_txe_n;
  assign write_stop    = read_wanted && (!have_byte || &burst);
  assign strobe        = state == WRITE && have_byte && !usb_txe_n && !write_stop;

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      fill_pointer    <= '0;
      offer_pointer   <= '0;
      confirm_pointer <= '0;
      in_flight       <= '0;
    end else begin
      if (tx_valid && tx_ready) fill_pointer <= fill_pointer + 4'd1;
      if (write_taken) confirm_pointer <= confirm_pointer + 4'd1;

      // Go back to the refused byte, or offer the next one
      if (write_refused) begin
        offer_pointer <= confirm_pointer;
        in_flight     <= '0;
      end else begin
        in_flight <= {in_flight[1:0], strobe};
        if (strobe) offer_pointer <= offer_pointer + 4'd1;
      end
    end
  end

  // Sequence the half-duplex bus
  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      state        <= IDLE;
      usb_rd_n     <= 1'b1;
      usb_wr_n     <= 1'b1;
      usb_oe_n     <= 1'b1;
      usb_data_oe  <= 1'b0;
      usb_data_out <= '0;
      burst        <= '0;
      drain        <= '0;
      prefer_read  <= 1'b0;
    end else begin
      usb_wr_n <= !strobe;
      if (strobe) usb_data_out <= replay[offer_pointer[2:0]];

      case (state)
        IDLE: begin
          burst <= '0;
          if (have_byte && !usb_txe_n && !(read_wanted && prefer_read)) begin
            usb_data_oe <= 1'b1;
            state       <= WRITE;
          end else if (read_wanted) begin
            usb_oe_n    <= 1'b0;
            prefer_read <= 1'b0;
            state       <= READ_TURN;
          end
        end

        // Turn the bus around one cycle before the first read strobe
        READ_TURN: begin
          usb_rd_n <= 1'b0;
          state    <= READ;
        end

        READ: begin
          burst <= burst + 6'd1;
          if (!rx_room || rxf_n_q || &burst) begin
            usb_rd_n <= 1'b1;
            drain    <= '0;
            state    <= READ_DRAIN;
          end
        end

        // Let the strobes in flight land before releasing OE#
        READ_DRAIN: begin
          drain <= drain + 2'd1;
          if (drain == 2'd2) begin
            usb_oe_n <= 1'b1;
            state    <= IDLE;
          end
        end

        // Stream bytes, and give the bus up only when a read waits
        WRITE: begin
          if (!(&burst)) burst <= burst + 6'd1;
          if (write_stop) begin
            prefer_read <= 1'b1;
            state       <= WRITE_DRAIN;
          end
        end

        // Resolve the strobes in flight before the chip may drive the bus
        WRITE_DRAIN: begin
          if (in_flight == '0) begin
            usb_data_oe <= 1'b0;
            state       <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
