// Trace registers

module gw_trace_regs (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_error,

  // Settings
  output logic        enable,
  output logic [1:0]  trigger_mode,
  output logic        trigger_software,
  output logic [31:0] bytes_after_trigger,
  output logic [29:0] ring_cdc_static,

  // Capture status
  input  logic        running,
  input  logic        closing,
  input  logic        triggered,
  input  logic        stopped,
  input  logic        link_open,
  input  logic [3:0]  flushes_sent,
  input  logic [31:0] records_written,
  input  logic [31:0] records_dropped,

  // Writer status, as last crossed
  input  logic        sdram_initialized,
  input  logic        writer_idle,
  input  logic [3:0]  flushes_seen,
  input  logic [14:0] next_page,
  input  logic [31:0] pages_written,
  input  logic [10:0] final_fill
);

  logic [14:0] ring_start;
  logic [14:0] ring_end;
  logic        ring_writable;
  logic        ring_write;
  logic        settled;
  logic        complete;

  assign ring_start    = ring_cdc_static[14:0];
  assign ring_end      = ring_cdc_static[29:15];
  // The writer samples the ring at the first entry of each capture, so the ring waits until every closed capture
  // has reached the writer
  assign settled       = writer_idle && flushes_seen == flushes_sent;
  assign ring_writable = !enable && !running && !closing && settled;
  assign ring_write    = reg_req && !reg_ack && reg_write && ring_writable &&
                         (reg_addr == 16'h000C || reg_addr == 16'h0010);
  assign complete      = stopped && settled;

  // Hold the ring while a capture can use it
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ring_cdc_static <= {15'h7FFF, 15'h0000};
    end else if (ring_write) begin
      if (reg_addr == 16'h000C) ring_cdc_static[14:0]  <= reg_wdata[14:0];
      else                      ring_cdc_static[29:15] <= reg_wdata[14:0];
    end
  end

  // Answer accesses in one cycle
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reg_ack             <= 1'b0;
      reg_rdata           <= '0;
      reg_error           <= 1'b0;
      enable              <= 1'b0;
      trigger_mode        <= '0;
      trigger_software    <= 1'b0;
      bytes_after_trigger <= '0;
    end else begin
      reg_ack          <= reg_req && !reg_ack;
      reg_error        <= 1'b0;
      reg_rdata        <= '0;
      trigger_software <= 1'b0;
      if (reg_req && !reg_ack) begin
        case (reg_addr)
          16'h0000: begin
            reg_rdata <= {26'd0, trigger_mode, 3'd0, enable};
            if (reg_write) begin
              if (reg_wdata[0] && ring_end < ring_start) begin
                reg_error <= 1'b1;
              end else begin
                enable       <= reg_wdata[0];
                trigger_mode <= reg_wdata[5:4];
              end
            end
          end
          16'h0004: begin
            if (reg_write) trigger_software <= reg_wdata[0];
            else           reg_error        <= 1'b1;
          end
          16'h0008: begin
            reg_rdata <= bytes_after_trigger;
            if (reg_write) bytes_after_trigger <= reg_wdata;
          end
          16'h000C: begin
            reg_rdata <= {17'd0, ring_start};
            if (reg_write && !ring_writable) reg_error <= 1'b1;
          end
          16'h0010: begin
            reg_rdata <= {17'd0, ring_end};
            if (reg_write && !ring_writable) reg_error <= 1'b1;
          end
          16'h0014: begin
            reg_rdata <= {5'd0, final_fill, 10'd0, link_open, sdram_initialized, complete, stopped, triggered,
                          running};
            if (reg_write) reg_error <= 1'b1;
          end
          16'h0018: begin
            reg_rdata <= {17'd0, next_page};
            if (reg_write) reg_error <= 1'b1;
          end
          16'h001C: begin
            reg_rdata <= pages_written;
            if (reg_write) reg_error <= 1'b1;
          end
          16'h0020: begin
            reg_rdata <= records_written;
            if (reg_write) reg_error <= 1'b1;
          end
          16'h0024: begin
            reg_rdata <= records_dropped;
            if (reg_write) reg_error <= 1'b1;
          end
          default: reg_error <= 1'b1;
        endcase
      end
    end
  end

endmodule
