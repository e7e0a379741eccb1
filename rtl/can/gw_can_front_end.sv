// CAN-FD channel front end

module gw_can_front_end
  import gw_can_pkg::*;
(
  input  logic           proto_clk,
  input  logic           proto_rst_n,

  /* verilator lint_off UNUSEDSIGNAL */
  input  can_config_t    channel_config,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic           enable,
  input  logic           error_passive,

  input  logic           rxd,
  output logic           txd,

  input  logic           desc_write,
  input  can_bit_desc_t  desc,
  input  logic           visit,
  output logic           sample_valid,
  output logic           sample_bit,
  output logic           sample_parity,
  output can_bit_event_e sample_event,
  output logic [6:0]     tdc_value
);

  localparam int SSP_DEPTH = 3;

  localparam can_bit_code_t IDLE_SPEC = '{tx: 1'b1, drive: CAN_DRIVE_ONLY, test: CAN_TEST_NONE,
                                          shift: CAN_SHIFT_HARD_SYNC};

  // Synchronize RXD
  logic rx_meta, rx_sync;

  always_ff @(posedge proto_clk or negedge proto_rst_n) begin
    if (!proto_rst_n) begin
      rx_meta <= 1'b1;
      rx_sync <= 1'b1;
    end else begin
      rx_meta <= rxd;
      rx_sync <= rx_meta;
    end
  end

  logic tx_bit;
  logic bus, bus_previous;

  assign bus = channel_config.loopback ? tx_bit : rx_sync;

  // Select the timing of the phase
  logic       data_phase, data_after, timing_data;
  logic [7:0] prescaler, tseg1;
  logic [6:0] tseg2, sjw;

  assign tseg1 = data_phase ? 8'(channel_config.data_tseg1) : channel_config.nominal_tseg1;
  assign sjw   = data_phase ? 7'(channel_config.data_sjw) : channel_config.nominal_sjw;

  always_comb begin
    if (timing_data) begin
      prescaler = 8'(channel_config.data_prescaler);
      tseg2     = 7'(channel_config.data_tseg2);
    end else begin
      prescaler = channel_config.nominal_prescaler;
      tseg2     = channel_config.nominal_tseg2;
    end
  end

  // Bit timing state. One counter serves both phases. Phase 1 counts quanta up from all ones, which marks the
  // synchronization quantum, and ends when the count equals tseg1. Phase 2 counts down from tseg2 to zero.
  logic [7:0]    quantum_count;
  logic [8:0]    segment_count;
  logic          phase2;
  logic          synced;
  logic          last_sample;
  logic          kept_hard_sync, kept_compare;
  can_bit_code_t spec;
  can_bit_desc_t waiting;
  logic          waiting_valid;
  logic          ssp_error;

  // Find the phase error of a falling edge. An edge less than a jump width after the bit start restarts the
  // bit, which moves the sample point as far as lengthening by the phase error would. A later edge takes one
  // jump width off the phase 1 count. The count less the jump width less one, which a resync loads, is formed
  // from the same difference as the comparisons, so no adder follows a comparison.
  logic       hard_sync_now, compare_now;
  logic       falling, sync_edge, hard, resync;
  logic       ssp_mode;
  logic       in_sync_quantum, at_least_jump, equal_jump, next_to_jump, beyond_jump, within_jump;
  logic       lengthen, restart_early, shorten, shorten_end;
  logic       quantum_end, sample_end, phase2_end, sample_point, new_bit, restart_same;
  logic [9:0] jump_difference;
  logic [8:0] step_sum, jump_sum;

  assign hard_sync_now = phase2 ? kept_hard_sync : spec.shift == CAN_SHIFT_HARD_SYNC;
  assign compare_now   = phase2 ? kept_compare : spec.drive != CAN_DRIVE_ONLY;

  assign ssp_mode  = data_phase && channel_config.tdc_enable && compare_now;
  assign falling   = bus_previous && !bus;
  assign sync_edge = falling && !synced && last_sample;
  assign hard      = sync_edge && hard_sync_now;
  assign resync    = sync_edge && !hard_sync_now && tx_bit && !ssp_mode;

  assign in_sync_quantum = segment_count[8];
  assign jump_difference = {1'b0, segment_count} - 10'(sjw);
  assign at_least_jump   = !jump_difference[9];
  assign equal_jump      = jump_difference == 10'd0;
  assign next_to_jump    = jump_difference == 10'd1;
  assign beyond_jump     = !in_sync_quantum && at_least_jump;
  assign within_jump     = !at_least_jump || equal_jump;
  assign quantum_end     = quantum_count == 8'd0;

  assign restart_same  = !phase2 && (hard || (resync && !in_sync_quantum && !beyond_jump));
  assign lengthen      = !phase2 && resync && beyond_jump;
  assign restart_early = phase2 && resync && within_jump;
  assign shorten       = phase2 && resync && !within_jump;

  // Step the segment count: up by a quantum end in phase 1, down in phase 2, less a jump width on a resync
  assign step_sum = segment_count + {{8{phase2 && quantum_end}}, quantum_end};
  assign jump_sum = jump_difference[8:0] + {{8{phase2 || !quantum_end}}, !quantum_end};

  assign shorten_end  = shorten && quantum_end && next_to_jump;
  assign sample_end   = quantum_end && segment_count == {1'b0, tseg1};
  assign phase2_end   = quantum_end && segment_count == 9'd0;
  assign sample_point = !phase2 && sample_end && !restart_same && !lengthen;
  assign new_bit      = phase2 && (hard || restart_early || shorten_end || phase2_end);

  // Pick the form of a bit by the bit before it
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic can_bit_code_t resolve_desc(input can_bit_desc_t from, input logic previous_value,
                                                 input logic lost_before);
    can_bit_code_t chosen;
    chosen = previous_value ? from.after_recessive : from.after_dominant;
    if (lost_before) begin
      chosen.tx    = 1'b1;
      chosen.drive = CAN_DRIVE_ONLY;
    end
    return chosen;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Evaluate the sample point
  logic           sampled, value, compare_here, lost, bit_error, expected, check_fail;
  can_bit_event_e outcome;
  can_bit_code_t  resolved, spec_next, starting;
  logic           late_take;
  logic           flag_error, chosen_ready, flag_now, take_now;
  can_bit_code_t  flag_spec;
  logic           held, held_value, held_lost, held_parity;
  logic           parity, wanted, use_desc;

  always_comb begin
    sampled      = bus;
    value        = ssp_mode ? tx_bit : sampled;
    compare_here = spec.drive != CAN_DRIVE_ONLY && !ssp_mode && !channel_config.listen_only;
    lost         = compare_here && spec.drive == CAN_DRIVE_ARBITER && tx_bit && !sampled;
    bit_error    = (compare_here && sampled != tx_bit && !lost) || ssp_error;
    expected     = spec.test inside {CAN_TEST_STUFF_1, CAN_TEST_FORM_1, CAN_TEST_OVERLOAD};
    check_fail   = spec.test != CAN_TEST_NONE && value != expected;

    if (lost) outcome = CAN_BIT_LOST;
    else if (bit_error) outcome = CAN_BIT_ERROR;
    else if (check_fail) begin
      case (spec.test)
        CAN_TEST_STUFF_0, CAN_TEST_STUFF_1: outcome = CAN_BIT_STUFF;
        CAN_TEST_ACK:                       outcome = CAN_BIT_ACK;
        CAN_TEST_OVERLOAD:                  outcome = CAN_BIT_OVERLOAD;
        default:                            outcome = CAN_BIT_FORM;
      endcase
    end else outcome = CAN_BIT_OK;

    // Choose the next bit by the value of this one. The frame processor may hand the bit over after the sample
    // point, up to the last cycle of phase 2, so the choice waits for it with the value and the arbitration
    // outcome kept. One register holds the bit in progress up to its sample point and the next bit after it,
    // and one choice serves the sample point and a late bit, since a late bit never waits in a register.
    wanted       = !parity;
    use_desc     = desc_write && desc.parity == wanted;
    resolved     = resolve_desc((held || use_desc) ? desc : waiting, held ? held_value : value,
                                held ? held_lost : outcome == CAN_BIT_LOST);
    flag_error   = outcome inside {CAN_BIT_ERROR, CAN_BIT_STUFF, CAN_BIT_FORM, CAN_BIT_ACK, CAN_BIT_OVERLOAD};
    chosen_ready = !flag_error && (use_desc || (waiting_valid && waiting.parity == wanted));
    flag_now     = sample_point && flag_error;

    // Take a bit handed over in phase 2 straight into the next bit. A sample point never falls in phase 2, so
    // this path starts at registers alone.
    late_take = held && desc_write && desc.parity == held_parity;
    starting  = late_take ? resolved : spec;
    take_now  = (sample_point && chosen_ready) || late_take;

    // Start an error or overload flag at the next bit
    flag_spec       = IDLE_SPEC;
    flag_spec.shift = CAN_SHIFT_NONE;
    flag_spec.tx    = outcome != CAN_BIT_OVERLOAD && error_passive;
    flag_spec.drive = flag_spec.tx ? CAN_DRIVE_ONLY : CAN_DRIVE_COMPARE;
    if (sample_point) spec_next = flag_error ? flag_spec : chosen_ready ? resolved : IDLE_SPEC;
    else spec_next = starting;

    data_after = data_phase;
    if (outcome inside {CAN_BIT_ERROR, CAN_BIT_STUFF, CAN_BIT_FORM, CAN_BIT_ACK}) data_after = 1'b0;
    else if (spec.shift == CAN_SHIFT_BRS && value && channel_config.fd_enable) data_after = 1'b1;
    else if (spec.shift == CAN_SHIFT_CRC_DELIMITER) data_after = 1'b0;

    timing_data = sample_point ? data_after : data_phase;
  end

  // Run the bit timing
  always_ff @(posedge proto_clk or negedge proto_rst_n) begin
    if (!proto_rst_n) begin
      bus_previous  <= 1'b1;
      quantum_count <= 8'd0;
      segment_count <= 9'h1FF;
      phase2        <= 1'b0;
      synced        <= 1'b0;
      last_sample   <= 1'b1;
      data_phase    <= 1'b0;
    end else begin
      bus_previous <= bus;

      if (new_bit || restart_same || sample_point || quantum_end) quantum_count <= prescaler;
      else quantum_count <= quantum_count - 8'd1;

      if (new_bit || restart_same) begin
        segment_count <= 9'h1FF;
        phase2        <= 1'b0;
      end else if (sample_point) begin
        segment_count <= 9'(tseg2);
        phase2        <= 1'b1;
      end else begin
        segment_count <= (lengthen || shorten) ? jump_sum : step_sum;
      end

      if (sample_point) synced <= 1'b0;
      else if (hard || resync) synced <= 1'b1;

      if (sample_point) last_sample <= sampled;
      if (!enable) data_phase <= 1'b0;
      else if (sample_point) data_phase <= data_after;
    end
  end

  // Hold the bits from the frame processor
  always_ff @(posedge proto_clk or negedge proto_rst_n) begin
    if (!proto_rst_n) begin
      spec           <= IDLE_SPEC;
      kept_hard_sync <= 1'b1;
      kept_compare   <= 1'b0;
      waiting        <= '0;
      waiting_valid  <= 1'b0;
      held           <= 1'b0;
      held_value     <= 1'b1;
      held_lost      <= 1'b0;
      held_parity    <= 1'b0;
      tx_bit         <= 1'b1;
      txd            <= 1'b1;
    end else if (!enable) begin
      spec           <= IDLE_SPEC;
      kept_hard_sync <= 1'b1;
      kept_compare   <= 1'b0;
      waiting_valid  <= 1'b0;
      held           <= 1'b0;
      tx_bit         <= 1'b1;
      txd            <= 1'b1;
    end else begin
      if (desc_write && !take_now) begin
        waiting       <= desc;
        waiting_valid <= 1'b1;
      end else if (take_now && !use_desc) begin
        waiting_valid <= 1'b0;
      end

      if (sample_point) begin
        held           <= !flag_now && !take_now;
        held_value     <= value;
        held_lost      <= outcome == CAN_BIT_LOST;
        held_parity    <= wanted;
        kept_hard_sync <= spec.shift == CAN_SHIFT_HARD_SYNC;
        kept_compare   <= spec.drive != CAN_DRIVE_ONLY;
      end else if (take_now || new_bit) begin
        held <= 1'b0;
      end

      spec <= spec_next;
      if (new_bit) begin
        tx_bit <= starting.tx || channel_config.listen_only;
        txd    <= starting.tx || channel_config.listen_only || channel_config.loopback;
      end
    end
  end

  // Report the sampled bit, in the sample point's own cycle too
  logic           sample_held;
  logic           sample_held_bit;
  can_bit_event_e sample_held_event;

  always_ff @(posedge proto_clk or negedge proto_rst_n) begin
    if (!proto_rst_n) begin
      sample_held       <= 1'b0;
      sample_held_bit   <= 1'b1;
      sample_held_event <= CAN_BIT_OK;
    end else if (sample_point && !visit) begin
      sample_held       <= 1'b1;
      sample_held_bit   <= value;
      sample_held_event <= outcome;
    end else if (visit) begin
      sample_held <= 1'b0;
    end
  end

  // Number the samples by parity. At most one sample waits, so a waiting sample has the other parity.
  always_ff @(posedge proto_clk or negedge proto_rst_n) begin
    if (!proto_rst_n) parity <= 1'b0;
    else if (sample_point) parity <= !parity;
  end

  assign sample_parity = sample_point ? parity : !parity;
  assign sample_valid  = sample_held || sample_point;
  assign sample_bit    = sample_point ? value : sample_held_bit;
  assign sample_event  = sample_point ? outcome : sample_held_event;

  // Measure the transmitter delay from the FDF to res edge. The echo counter stands still while the delay is
  // counted, so afterwards it runs the delay plus the offset plus one cycle behind the cycle counter, and a bit
  // stamped with the cycle count is due at its secondary sample point when the echo counter reaches the stamp.
  logic       measuring, measure_start, counting, echo_hold;
  logic [6:0] delay_count;
  logic [7:0] cycle_time, cycle_time_next, echo_time;

  assign measure_start   = new_bit && enable && starting.test == CAN_TEST_RES && starting.drive != CAN_DRIVE_ONLY &&
                           channel_config.tdc_enable;
  assign counting        = measuring && !falling && delay_count != 7'h7F;
  assign echo_hold       = measuring && (delay_count != 7'h7F || falling);
  assign cycle_time_next = cycle_time + 8'd1;

  always_ff @(posedge proto_clk or negedge proto_rst_n) begin
    if (!proto_rst_n) begin
      measuring   <= 1'b0;
      delay_count <= 7'd0;
      tdc_value   <= 7'd0;
      cycle_time  <= 8'd0;
      echo_time   <= 8'd0;
    end else begin
      cycle_time <= cycle_time_next;

      if (measure_start) echo_time <= cycle_time_next - 8'(channel_config.tdc_offset);
      else if (!echo_hold) echo_time <= echo_time + 8'd1;

      if (measure_start) begin
        measuring   <= 1'b1;
        delay_count <= 7'd0;
      end else if (measuring) begin
        if (falling) begin
          tdc_value <= delay_count;
          measuring <= 1'b0;
        end else if (counting) begin
          delay_count <= delay_count + 7'd1;
        end
      end
    end
  end

  // Compare sent bits at the secondary sample point. The waiting bits sit in order in a LUT RAM, and only the
  // oldest is compared with the echo counter.
  logic [8:0] ssp_queue [16];
  logic [1:0] ssp_write, ssp_read, ssp_count;
  logic [8:0] ssp_head;
  logic       ssp_push, ssp_pop, ssp_flush;

  assign ssp_push  = new_bit && data_phase && channel_config.tdc_enable && starting.drive != CAN_DRIVE_ONLY &&
                     starting.shift != CAN_SHIFT_CRC_DELIMITER;
  assign ssp_flush = !enable || (sample_point && outcome inside {CAN_BIT_ERROR, CAN_BIT_STUFF, CAN_BIT_FORM,
                                                                 CAN_BIT_ACK});
  assign ssp_head  = ssp_queue[4'(ssp_read)];
  assign ssp_pop   = ssp_count != 2'd0 && ssp_head[7:0] == echo_time;

  always_ff @(posedge proto_clk) begin
    if (ssp_push) ssp_queue[4'(ssp_write)] <= {starting.tx, cycle_time};
  end

  always_ff @(posedge proto_clk or negedge proto_rst_n) begin
    if (!proto_rst_n) begin
      ssp_write <= 2'd0;
      ssp_read  <= 2'd0;
      ssp_count <= 2'd0;
      ssp_error <= 1'b0;
    end else if (ssp_flush) begin
      ssp_read  <= ssp_write;
      ssp_count <= 2'd0;
      ssp_error <= 1'b0;
    end else begin
      // Retire the compared bit and queue the new one
      if (ssp_pop) ssp_read <= ssp_read + 2'd1;
      if (ssp_push && ssp_count != 2'(SSP_DEPTH)) ssp_write <= ssp_write + 2'd1;
      ssp_count <= ssp_count + 2'(ssp_push && ssp_count != 2'(SSP_DEPTH)) - 2'(ssp_pop);

      if (sample_point) ssp_error <= 1'b0;
      else if (ssp_pop && bus != ssp_head[8]) ssp_error <= 1'b1;
    end
  end

`ifndef SYNTHESIS
  // Every sampled bit must be taken before the next sample point, and the bit after it must arrive before
  // that bit starts
  logic started, chosen_since_sample;

  always_ff @(posedge proto_clk) begin
    if (!proto_rst_n || !enable) started <= 1'b0;
    else if (take_now) started <= 1'b1;
    if (sample_point) chosen_since_sample <= flag_now || take_now;
    else if (take_now) chosen_since_sample <= 1'b1;
    if (proto_rst_n) begin
      if (sample_point && sample_held && !visit)
        $error("gw_can_front_end: sampled bit overwritten before the frame processor took it");
      if (enable && started && new_bit && !chosen_since_sample && !late_take)
        $error("gw_can_front_end: no bit from the frame processor before the bit start");
      if (ssp_push && ssp_count == 2'(SSP_DEPTH) && !ssp_pop)
        $error("gw_can_front_end: secondary sample point more than %0d bits late", SSP_DEPTH);
    end
  end
`endif

endmodule
