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

  localparam can_bit_spec_t IDLE_SPEC = '{tx: 1'b1, compare: 1'b0, arbitration: 1'b0, check: CAN_CHECK_NONE,
                                          expect_value: 1'b1, hard_sync: 1'b1, brs: 1'b0,
                                          crc_delimiter: 1'b0, tdc_measure: 1'b0};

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

  // Select the timing of the phase. The limits depend on the configuration alone, which changes only while
  // the channel is halted, and each phase has its own comparisons so that no multiplexer sits in front of them.
  logic          data_phase, data_after, timing_data;
  logic [7:0]    prescaler;
  logic [8:0]    phase1_length;
  logic [6:0]    phase2_length;
  logic [7:0]    jump, jump_less;
  logic [8:0]    jump_more;
  logic [8:0]    nominal_phase1, data_phase1;
  logic [9:0]    nominal_limit, data_limit;
  logic [8:0]    nominal_jump, data_jump;

  assign nominal_phase1 = 9'(channel_config.nominal_tseg1) + 9'd1;
  assign data_phase1    = 9'(channel_config.data_tseg1) + 9'd1;
  assign nominal_limit  = 10'(channel_config.nominal_tseg1) - 10'(channel_config.nominal_sjw);
  assign data_limit     = 10'(channel_config.data_tseg1) - 10'(channel_config.data_sjw);
  assign nominal_jump   = 9'(channel_config.nominal_sjw) + 9'd1;
  assign data_jump      = 9'(channel_config.data_sjw) + 9'd1;

  always_comb begin
    if (data_phase) begin
      phase1_length = data_phase1;
      jump_less     = 8'(channel_config.data_sjw);
    end else begin
      phase1_length = nominal_phase1;
      jump_less     = 8'(channel_config.nominal_sjw);
    end
    jump      = jump_less + 8'd1;
    jump_more = 9'(jump_less) + 9'd2;
    if (timing_data) begin
      prescaler     = 8'(channel_config.data_prescaler);
      phase2_length = 7'(channel_config.data_tseg2);
    end else begin
      prescaler     = channel_config.nominal_prescaler;
      phase2_length = channel_config.nominal_tseg2;
    end
  end

  // Bit timing state
  logic [7:0]    quantum_count;
  logic [8:0]    segment_count;
  logic [7:0]    pause;
  logic          phase2;
  logic          synced;
  logic          last_sample;
  /* verilator lint_off UNUSEDSIGNAL */
  can_bit_spec_t current;
  /* verilator lint_on UNUSEDSIGNAL */
  can_bit_spec_t upcoming;
  can_bit_desc_t waiting;
  logic          waiting_valid;
  logic          ssp_error;

  // Find the phase error of a falling edge. An edge less than a jump width after the bit start restarts the
  // bit, which moves the sample point as far as lengthening by the phase error would. A later edge pauses
  // phase 1 for one jump width, so no adder sits in the path to the sample point.
  logic          falling, sync_edge, hard, resync;
  logic          ssp_mode;
  logic          in_sync_quantum, beyond_jump, within_jump, at_jump;
  logic          lengthen, restart_early, shorten, shorten_end;
  logic          quantum_end, timed_end, sample_point, new_bit, restart_same;

  assign ssp_mode  = data_phase && channel_config.tdc_enable && current.compare;
  assign falling   = bus_previous && !bus;
  assign sync_edge = falling && !synced && last_sample;
  assign hard      = sync_edge && current.hard_sync;
  assign resync    = sync_edge && !current.hard_sync && tx_bit && !ssp_mode;

  assign in_sync_quantum = data_phase ? segment_count == data_phase1 : segment_count == nominal_phase1;
  assign beyond_jump     = data_phase ? $signed({1'b0, segment_count}) <= $signed(data_limit) :
                                        $signed({1'b0, segment_count}) <= $signed(nominal_limit);
  assign within_jump     = data_phase ? segment_count < data_jump : segment_count < nominal_jump;
  assign at_jump         = data_phase ? segment_count == data_jump : segment_count == nominal_jump;
  assign quantum_end     = quantum_count == 8'd0;

  assign restart_same  = !phase2 && (hard || (resync && !in_sync_quantum && !beyond_jump));
  assign lengthen      = !phase2 && resync && beyond_jump;
  assign restart_early = phase2 && resync && within_jump;
  assign shorten       = phase2 && resync && !restart_early;
  assign shorten_end   = shorten && quantum_end && at_jump;

  assign timed_end    = quantum_end && segment_count == 9'd0 && pause == 8'd0;
  assign sample_point = !phase2 && timed_end && !restart_same && !lengthen;
  assign new_bit      = phase2 && (hard || restart_early || shorten_end || timed_end);

  // Pick the form of a bit by the bit before it
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic can_bit_spec_t resolve_desc(input can_bit_desc_t from, input logic previous_value,
                                                 input logic lost_before);
    can_bit_spec_t spec;
    spec = previous_value ? from.after_recessive : from.after_dominant;
    if (lost_before) begin
      spec.tx          = 1'b1;
      spec.compare     = 1'b0;
      spec.arbitration = 1'b0;
    end
    return spec;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Evaluate the sample point
  logic           sampled, value, compare_here, lost, bit_error, check_fail;
  can_bit_event_e outcome;
  can_bit_spec_t  chosen, upcoming_next;
  can_bit_spec_t  late, starting;
  logic           late_take;
  logic           flag_error, chosen_ready, flag_now, take_now;
  can_bit_spec_t  flag_spec;
  logic           held, held_value, held_lost, held_parity;
  logic           parity, wanted, use_desc;

  always_comb begin
    sampled      = bus;
    value        = ssp_mode ? tx_bit : sampled;
    compare_here = current.compare && !ssp_mode && !channel_config.listen_only;
    lost         = compare_here && current.arbitration && tx_bit && !sampled;
    bit_error    = (compare_here && sampled != tx_bit && !lost) || ssp_error;
    check_fail   = current.check != CAN_CHECK_NONE && value != current.expect_value;

    if (lost) outcome = CAN_BIT_LOST;
    else if (bit_error) outcome = CAN_BIT_ERROR;
    else if (check_fail) begin
      case (current.check)
        CAN_CHECK_STUFF:    outcome = CAN_BIT_STUFF;
        CAN_CHECK_FORM:     outcome = CAN_BIT_FORM;
        CAN_CHECK_ACK:      outcome = CAN_BIT_ACK;
        CAN_CHECK_OVERLOAD: outcome = CAN_BIT_OVERLOAD;
        default:            outcome = CAN_BIT_OK;
      endcase
    end else outcome = CAN_BIT_OK;

    // Choose the next bit by the value of this one. The frame processor may hand the bit over after the sample
    // point, up to the last cycle of phase 2, so the choice waits for it with the value and the arbitration
    // outcome kept. Both choices are formed every cycle and the sample point only selects between them.
    wanted        = !parity;
    use_desc      = desc_write && desc.parity == wanted;
    chosen        = resolve_desc(use_desc ? desc : waiting, value, outcome == CAN_BIT_LOST);
    flag_error    = outcome inside {CAN_BIT_ERROR, CAN_BIT_STUFF, CAN_BIT_FORM, CAN_BIT_ACK, CAN_BIT_OVERLOAD};
    chosen_ready  = !flag_error && (use_desc || (waiting_valid && waiting.parity == wanted));
    flag_now      = sample_point && flag_error;

    // Take a bit handed over in the last cycle of phase 2 straight into the new bit. A sample point never
    // falls in that cycle, so this path starts at registers alone.
    late       = resolve_desc(desc, held_value, held_lost);
    late_take  = held && desc_write && desc.parity == held_parity;
    starting   = late_take ? late : upcoming;
    take_now   = (sample_point && chosen_ready) || late_take;

    // Start an error or overload flag at the next bit
    flag_spec           = IDLE_SPEC;
    flag_spec.hard_sync = 1'b0;
    flag_spec.tx        = outcome != CAN_BIT_OVERLOAD && error_passive;
    flag_spec.compare   = !flag_spec.tx;
    if (sample_point) upcoming_next = flag_error ? flag_spec : chosen_ready ? chosen : IDLE_SPEC;
    else upcoming_next = starting;

    data_after = data_phase;
    if (outcome inside {CAN_BIT_ERROR, CAN_BIT_STUFF, CAN_BIT_FORM, CAN_BIT_ACK}) data_after = 1'b0;
    else if (current.brs && value && channel_config.fd_enable) data_after = 1'b1;
    else if (current.crc_delimiter) data_after = 1'b0;

    timing_data = sample_point ? data_after : data_phase;
  end

  // Run the bit timing
  always_ff @(posedge proto_clk or negedge proto_rst_n) begin
    if (!proto_rst_n) begin
      bus_previous  <= 1'b1;
      quantum_count <= 8'd0;
      segment_count <= 9'd0;
      pause         <= 8'd0;
      phase2        <= 1'b0;
      synced        <= 1'b0;
      last_sample   <= 1'b1;
      data_phase    <= 1'b0;
    end else begin
      bus_previous <= bus;

      if (new_bit || restart_same) begin
        quantum_count <= prescaler;
        segment_count <= phase1_length;
        pause         <= 8'd0;
        phase2        <= 1'b0;
      end else if (sample_point) begin
        quantum_count <= prescaler;
        segment_count <= 9'(phase2_length);
        phase2        <= 1'b1;
      end else begin
        quantum_count <= quantum_end ? prescaler : quantum_count - 8'd1;
        if (lengthen) pause <= quantum_end ? jump_less : jump;
        else if (shorten) segment_count <= segment_count - (quantum_end ? jump_more : 9'(jump));
        else if (quantum_end && pause != 8'd0) pause <= pause - 8'd1;
        else if (quantum_end) segment_count <= segment_count - 9'd1;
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
      current       <= IDLE_SPEC;
      upcoming      <= IDLE_SPEC;
      waiting       <= '0;
      waiting_valid <= 1'b0;
      held          <= 1'b0;
      held_value    <= 1'b1;
      held_lost     <= 1'b0;
      held_parity   <= 1'b0;
      tx_bit        <= 1'b1;
      txd           <= 1'b1;
    end else if (!enable) begin
      current       <= IDLE_SPEC;
      upcoming      <= IDLE_SPEC;
      waiting_valid <= 1'b0;
      held          <= 1'b0;
      tx_bit        <= 1'b1;
      txd           <= 1'b1;
    end else begin
      if (desc_write && !take_now) begin
        waiting       <= desc;
        waiting_valid <= 1'b1;
      end else if (take_now && !use_desc) begin
        waiting_valid <= 1'b0;
      end

      if (sample_point) begin
        held        <= !flag_now && !take_now;
        held_value  <= value;
        held_lost   <= outcome == CAN_BIT_LOST;
        held_parity <= wanted;
      end else if (take_now || new_bit) begin
        held <= 1'b0;
      end

      upcoming <= upcoming_next;
      if (new_bit) begin
        current <= starting;
        tx_bit  <= starting.tx || channel_config.listen_only;
        txd     <= starting.tx || channel_config.listen_only || channel_config.loopback;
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
  assign sample_bit   = sample_point ? value : sample_held_bit;
  assign sample_event = sample_point ? outcome : sample_held_event;

  // Measure the transmitter delay from the FDF to res edge
  logic       measuring;
  logic [6:0] delay_count;

  always_ff @(posedge proto_clk or negedge proto_rst_n) begin
    if (!proto_rst_n) begin
      measuring   <= 1'b0;
      delay_count <= 7'd0;
      tdc_value   <= 7'd0;
    end else if (new_bit && enable && starting.tdc_measure && starting.compare &&
                 channel_config.tdc_enable) begin
      measuring   <= 1'b1;
      delay_count <= 7'd0;
    end else if (measuring) begin
      if (falling) begin
        tdc_value <= delay_count;
        measuring <= 1'b0;
      end else if (delay_count != 7'h7F) begin
        delay_count <= delay_count + 7'd1;
      end
    end
  end

  // Compare sent bits at the secondary sample point
  logic [7:0] cycle_time;
  logic [7:0] ssp_stamp [SSP_DEPTH];
  logic       ssp_sent [SSP_DEPTH];
  logic [1:0] ssp_count;
  logic       ssp_push, ssp_pop, ssp_flush;
  logic [7:0] ssp_delay;


  assign ssp_push  = new_bit && data_phase && channel_config.tdc_enable && starting.compare &&
                     !starting.crc_delimiter;
  assign ssp_pop   = ssp_count != 2'd0 && ssp_stamp[0] == cycle_time;
  assign ssp_flush = !enable || (sample_point && outcome inside {CAN_BIT_ERROR, CAN_BIT_STUFF, CAN_BIT_FORM,
                                                                 CAN_BIT_ACK});

  always_ff @(posedge proto_clk or negedge proto_rst_n) begin
    if (!proto_rst_n) begin
      cycle_time <= 8'd0;
      ssp_delay  <= 8'd0;
      ssp_count  <= 2'd0;
      ssp_error  <= 1'b0;
      for (int i = 0; i < SSP_DEPTH; i++) begin
        ssp_stamp[i] <= 8'd0;
        ssp_sent[i]  <= 1'b1;
      end
    end else begin
      cycle_time <= cycle_time + 8'd1;
      ssp_delay  <= 8'(tdc_value) + 8'(channel_config.tdc_offset) + 8'd1;

      if (ssp_flush) begin
        ssp_count <= 2'd0;
        ssp_error <= 1'b0;
      end else begin
        // Shift out the compared bit and append the new one
        if (ssp_pop) begin
          for (int i = 0; i < SSP_DEPTH - 1; i++) begin
            ssp_stamp[i] <= ssp_stamp[i+1];
            ssp_sent[i]  <= ssp_sent[i+1];
          end
        end
        if (ssp_push && ssp_count != 2'(SSP_DEPTH)) begin
          ssp_stamp[ssp_count - 2'(ssp_pop)] <= cycle_time + ssp_delay;
          ssp_sent[ssp_count - 2'(ssp_pop)]  <= starting.tx;
        end
        ssp_count <= ssp_count + 2'(ssp_push && ssp_count != 2'(SSP_DEPTH)) - 2'(ssp_pop);

        if (sample_point) ssp_error <= 1'b0;
        else if (ssp_pop && bus != ssp_sent[0]) ssp_error <= 1'b1;
      end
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
