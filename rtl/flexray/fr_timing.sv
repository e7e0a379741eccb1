// FlexRay macrotick and cycle timing

module fr_timing
  import fr_engine_regs_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               microtick,
  // Each unit reads only its own fields of the shared configuration.
  /* verilator lint_off UNUSEDSIGNAL */
  input  fr_cluster_cfg_t    cfg,
  /* verilator lint_on UNUSEDSIGNAL */

  // Start and stop
  input  logic               stop,
  input  logic               load,
  input  logic [5:0]         load_cycle,
  input  logic [13:0]        load_macrotick,
  input  logic [10:0]        load_slot,
  input  logic [9:0]         load_slot_macrotick,
  input  logic [7:0]         load_microtick,

  // Corrections
  input  logic signed [15:0] rate_correction,
  input  logic               offset_load,
  input  logic signed [15:0] offset_correction,

  // Position
  output logic               running,
  output logic [5:0]         cycle,
  output logic [13:0]        macrotick,
  output logic [21:0]        cycle_microtick,
  output logic [1:0]         segment,
  output logic [10:0]        static_slot,
  output logic [12:0]        minislot_index,

  // Events, one cycle each, at the first microtick of the macrotick named
  output logic               cycle_start,
  output logic               static_slot_start,
  output logic               action_point,
  output logic               dynamic_start,
  output logic               minislot_start,
  output logic               minislot_action_point,
  output logic               symbol_start,
  output logic               nit_start,
  output logic               offset_window,
  output logic               static_end
);

  localparam logic [1:0] SEG_STATIC  = 2'd0;
  localparam logic [1:0] SEG_DYNAMIC = 2'd1;
  localparam logic [1:0] SEG_SYMBOL  = 2'd2;
  localparam logic [1:0] SEG_NIT     = 2'd3;

  logic [8:0]         micro;
  logic [8:0]         macro_length;
  // Macroticks into the current static slot, minislot or symbol window
  logic [9:0]         interval_macro;
  logic [13:0]        rate_accumulator;
  logic signed [15:0] rate_applied;
  logic signed [15:0] offset_remaining;

  logic               new_macrotick;
  logic               cycle_end;
  logic [1:0]         settle;
  logic [1:0]         next_segment;
  logic [10:0]        next_slot;
  logic [9:0]         next_interval_macro;
  logic [12:0]        next_minislot;
  logic [13:0]        next_macrotick;

  logic               step_cycle_end;
  logic [1:0]         step_segment;
  logic [10:0]        step_slot;
  logic [9:0]         step_interval_macro;
  logic [12:0]        step_minislot;
  logic [13:0]        step_macrotick;
  logic [8:0]         step_length;
  logic [13:0]        step_rate_accumulator;
  logic               step_offset_window;
  logic signed [15:0] step_offset_rest;

  logic [1:0]         segment_after_static;
  logic [1:0]         segment_after_dynamic;

  // The next position and length are computed over two clocks and registered. A macrotick lasts at least two
  // microticks, so both are ready before they are used. Only right after a load can settle hold the step back by
  // one microtick.
  logic [9:0] micro_next;

  assign micro_next = 10'(increment(16'(micro)));
  assign new_macrotick = running && microtick && micro_next >= 10'(macro_length) && settle == 2'd0;
  assign cycle_end = macrotick + 14'd1 == cfg.macro_per_cycle;

  // Choose the segment that follows
  always_comb begin
    if (cfg.symbol_window != 0) segment_after_dynamic = SEG_SYMBOL;
    else segment_after_dynamic = SEG_NIT;
    if (cfg.minislots != 0) segment_after_static = SEG_DYNAMIC;
    else segment_after_static = segment_after_dynamic;
  end

  // Compare the interval count plus one with the length of the interval, which needs no subtraction
  logic [10:0] interval_next;
  logic [9:0]  interval_length;
  logic        interval_end;
  logic [13:0] minislot_next;

  assign interval_next   = 11'(increment(16'(interval_macro)));
  assign interval_length = segment == SEG_STATIC ? cfg.static_slot
                         : segment == SEG_DYNAMIC ? 10'(cfg.minislot) : 10'(cfg.symbol_window);
  assign interval_end    = interval_next >= 11'(interval_length);
  assign minislot_next   = 14'(minislot_index) + 14'd1;

  // Step the position by one macrotick
  always_comb begin
    next_segment        = segment;
    next_slot           = static_slot;
    next_interval_macro = interval_next[9:0];
    next_minislot       = minislot_index;
    next_macrotick      = macrotick + 14'd1;

    if (cycle_end) begin
      next_macrotick      = '0;
      next_segment        = SEG_STATIC;
      next_slot           = 11'd1;
      next_interval_macro = '0;
    end else if (interval_end) begin
      case (segment)
        SEG_STATIC: begin
          next_interval_macro = '0;
          if (static_slot >= cfg.static_slots) begin
            next_segment  = segment_after_static;
            next_minislot = '0;
          end else begin
            next_slot = static_slot + 11'd1;
          end
        end
        SEG_DYNAMIC: begin
          next_interval_macro = '0;
          if (minislot_next == 14'(cfg.minislots)) next_segment = segment_after_dynamic;
          else next_minislot = minislot_next[12:0];
        end
        SEG_SYMBOL: next_segment = SEG_NIT;
        default: ;
      endcase
    end
  end

  // Length of the next macrotick. Rate correction adds or removes single microticks spread evenly over the cycle.
  // Offset correction lengthens or shortens each macrotick of the correction window by up to half a nominal
  // macrotick until it is used up.
  logic [14:0]        rate_magnitude;
  logic [14:0]        rate_sum;
  // Bit 14 of the difference is never needed
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]        rate_excess;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               rate_step;
  logic               in_offset_window;

  assign rate_magnitude = rate_applied < 0 ? 15'(-rate_applied) : 15'(rate_applied);

  // Start each cycle's accumulator at the new rate's magnitude. Macrotick 0 keeps its nominal length, and this
  // start lets the other gMacroPerCycle - 1 macroticks take the whole rate.
  logic [13:0] new_rate_magnitude;

  assign new_rate_magnitude = rate_correction < 0 ? 14'(-rate_correction) : 14'(rate_correction);

  // Register the accumulated rate of the next macrotick and take one cycle off it when it reaches gMacroPerCycle
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) rate_sum <= '0;
    else rate_sum <= {1'b0, rate_accumulator} + rate_magnitude;

  assign rate_excess = {1'b0, rate_sum} - {2'b00, cfg.macro_per_cycle};
  assign rate_step   = !rate_excess[15];

  // Move the remaining offset toward zero by the limit. It is beyond the limit when its sign stays.
  logic signed [15:0] offset_limit;
  logic signed [15:0] offset_trimmed;
  logic               offset_over;
  logic signed [8:0]  offset_clamped;
  logic signed [15:0] offset_rest;
  logic signed [8:0]  offset_step;

  assign offset_limit   = offset_remaining < 0 ? 16'({1'b0, cfg.micro_per_macro[7:1]})
                                               : -16'({1'b0, cfg.micro_per_macro[7:1]});
  assign offset_trimmed = offset_remaining + offset_limit;
  assign offset_over    = offset_trimmed[15] == offset_remaining[15];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      offset_clamped <= '0;
      offset_rest    <= '0;
    end else begin
      offset_clamped <= offset_over ? 9'(offset_remaining - offset_trimmed) : 9'(offset_remaining);
      offset_rest    <= offset_over ? offset_trimmed : 16'sd0;
    end

  // Open the offset correction window at gOffsetCorrectionStart. The start lies inside the NIT, so every load and
  // every cycle start leaves it closed.
  logic offset_started;

  assign in_offset_window = step_segment == SEG_NIT && !step_cycle_end
                            && (offset_started || step_macrotick == cfg.offset_correction_start);
  assign offset_step = in_offset_window ? offset_clamped : 9'sd0;

  // Register the next position

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      step_cycle_end        <= 1'b0;
      step_segment          <= SEG_NIT;
      step_slot             <= '0;
      step_interval_macro   <= '0;
      step_minislot         <= '0;
      step_macrotick        <= '0;
      step_length           <= 9'd40;
      step_rate_accumulator <= '0;
      step_offset_window    <= 1'b0;
      step_offset_rest      <= '0;
    end else begin
      step_cycle_end        <= cycle_end;
      step_segment          <= next_segment;
      step_slot             <= next_slot;
      step_interval_macro   <= next_interval_macro;
      step_minislot         <= next_minislot;
      step_macrotick        <= next_macrotick;
      step_offset_window    <= in_offset_window;
      step_offset_rest      <= offset_rest;
      if (step_cycle_end) begin
        step_length <= {1'b0, cfg.micro_per_macro};
      end else begin
        step_rate_accumulator <= rate_step ? rate_excess[13:0] : rate_sum[13:0];
        step_length <= 9'(cfg.micro_per_macro) + (rate_step ? (rate_applied < 0 ? -9'sd1 : 9'sd1) : 9'sd0)
                       + offset_step;
      end
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      running               <= 1'b0;
      micro                 <= '0;
      macro_length          <= 9'd40;
      macrotick             <= '0;
      cycle                 <= '0;
      cycle_microtick       <= '0;
      segment               <= SEG_NIT;
      static_slot           <= 11'd1;
      interval_macro        <= '0;
      minislot_index        <= '0;
      rate_accumulator      <= '0;
      settle                <= '0;
      rate_applied          <= '0;
      offset_remaining      <= '0;
      offset_started        <= 1'b0;
      cycle_start           <= 1'b0;
      static_slot_start     <= 1'b0;
      action_point          <= 1'b0;
      dynamic_start         <= 1'b0;
      minislot_start        <= 1'b0;
      minislot_action_point <= 1'b0;
      symbol_start          <= 1'b0;
      nit_start             <= 1'b0;
      offset_window         <= 1'b0;
      static_end            <= 1'b0;
    end else begin
      cycle_start           <= 1'b0;
      static_slot_start     <= 1'b0;
      action_point          <= 1'b0;
      dynamic_start         <= 1'b0;
      minislot_start        <= 1'b0;
      minislot_action_point <= 1'b0;
      symbol_start          <= 1'b0;
      nit_start             <= 1'b0;
      static_end            <= 1'b0;

      if (settle != 2'd0) settle <= 2'(decrement(16'(settle)));

      if (stop) begin
        running <= 1'b0;
      end else if (load) begin
        // Take the schedule from an integration frame
        running          <= 1'b1;
        cycle            <= load_cycle;
        macrotick        <= load_macrotick;
        segment          <= SEG_STATIC;
        static_slot      <= load_slot;
        interval_macro   <= load_slot_macrotick;
        micro            <= {1'b0, load_microtick};
        macro_length     <= {1'b0, cfg.micro_per_macro};
        cycle_microtick  <= '0;
        rate_accumulator <= '0;
        offset_remaining <= '0;
        offset_started   <= 1'b0;
        offset_window    <= 1'b0;
        settle           <= 2'd3;
      end else if (running && microtick) begin
        cycle_microtick <= cycle_microtick + 22'd1;

        if (!new_macrotick) begin
          micro <= 9'(increment(16'(micro)));
        end else begin
          micro          <= '0;
          macrotick      <= step_macrotick;
          segment        <= step_segment;
          static_slot    <= step_slot;
          interval_macro <= step_interval_macro;
          minislot_index <= step_minislot;
          offset_window  <= step_offset_window;
          offset_started <= !step_cycle_end && (offset_started || step_macrotick == cfg.offset_correction_start);
          settle         <= 2'd2;

          // Spread the rate correction and use up the offset correction
          rate_accumulator <= step_rate_accumulator;
          macro_length     <= step_length;
          if (step_cycle_end) begin
            rate_applied     <= rate_correction;
            rate_accumulator <= new_rate_magnitude;
            offset_remaining <= '0;
          end else begin
            if (step_offset_window) offset_remaining <= step_offset_rest;
          end

          // Flag the start of each part of the cycle
          if (step_cycle_end) begin
            cycle           <= 6'(increment(16'(cycle)));
            cycle_microtick <= '0;
            cycle_start     <= 1'b1;
          end
          static_slot_start     <= step_segment == SEG_STATIC && step_interval_macro == 10'd0;
          action_point          <= step_segment == SEG_STATIC
                                   && step_interval_macro == 10'(cfg.action_point_offset);
          dynamic_start         <= step_segment == SEG_DYNAMIC && segment != SEG_DYNAMIC;
          minislot_start        <= step_segment == SEG_DYNAMIC && step_interval_macro == 10'd0;
          minislot_action_point <= step_segment == SEG_DYNAMIC
                                   && step_interval_macro == 10'(cfg.minislot_action_point);
          symbol_start          <= step_segment == SEG_SYMBOL && segment != SEG_SYMBOL;
          nit_start             <= step_segment == SEG_NIT && segment != SEG_NIT;
          static_end            <= step_segment != SEG_STATIC && segment == SEG_STATIC;
        end

        if (offset_load) offset_remaining <= offset_correction;
      end else if (offset_load) begin
        offset_remaining <= offset_correction;
      end
    end

endmodule
