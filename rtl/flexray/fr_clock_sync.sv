// FlexRay integration and clock synchronization

module fr_clock_sync
  import fr_engine_regs_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               microtick,
  // Each unit reads only its own fields of the shared configuration.
  /* verilator lint_off UNUSEDSIGNAL */
  input  fr_cluster_cfg_t    cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               run,

  // Timing position
  input  logic               timing_running,
  input  logic [5:0]         cycle,
  input  logic [10:0]        static_slot,
  input  logic [21:0]        cycle_microtick,
  input  logic               cycle_start,
  input  logic               static_slot_start,
  input  logic               action_point,
  input  logic               static_end,

  // Sync frames seen by the channels
  input  logic [1:0]         rx_strp,
  input  logic [1:0]         sync_frame,
  input  logic [1:0]         startup_bit,
  input  logic [1:0][10:0]   frame_id,
  input  logic [1:0][5:0]    frame_cycle,
  input  logic [1:0][21:0]   strp_time,
  input  logic               own_sync,

  // Timing control
  output logic               stop,
  output logic               load,
  output logic [5:0]         load_cycle,
  output logic [13:0]        load_macrotick,
  output logic [10:0]        load_slot,
  output logic [9:0]         load_slot_macrotick,
  output logic [7:0]         load_microtick,
  output logic signed [15:0] rate_correction,
  output logic               offset_load,
  output logic signed [15:0] offset_correction,

  // State
  output fr_poc_state_e      poc_state,
  output logic [3:0]         sync_frames_even,
  output logic [3:0]         sync_frames_odd,
  output logic [7:0]         sync_losses,
  output logic [7:0]         correction_failures
);

  localparam int N = FR_SYNC_MAX;
  localparam int INDEX_W = $clog2(N);

  // Clip by the sign bits, which needs no carry chain
  function automatic logic signed [15:0] saturate(input logic signed [23:0] value);
    if (value[23:15] == '0 || value[23:15] == '1) return value[15:0];
    return value[23] ? -16'sh8000 : 16'sh7FFF;
  endfunction

  // Compare in gates, which is smaller than a short carry chain
  function automatic logic at_least(input logic [3:0] value, input logic [3:0] limit);
    logic result;
    result = 1'b1;
    for (int b = 0; b < 4; b++) result = (value[b] && !limit[b]) || (value[b] == limit[b] && result);
    return result;
  endfunction

  // Sum each channel's compensation in turn through one adder
  logic            measure_channel, measured_channel;
  logic [1:0][8:0] compensation;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) compensation <= '0;
    else compensation[measure_channel] <= 9'(cfg.decoding_correction)
                                          + 9'(measure_channel ? cfg.delay_compensation_b : cfg.delay_compensation_a);

  // Shadow time since each channel's last primary time reference point. The macrotick count starts at
  // gdActionPointOffset, so the schedule load needs no adder for it.
  logic [1:0][8:0] shadow_micro;
  logic [1:0][9:0] shadow_macro;

  for (genvar c = 0; c < 2; c++) begin : g_shadow
    logic [8:0] stepped;
    logic [9:0] folded;

    // Subtract the macrotick once and take its borrow as the compare
    assign stepped = 9'(increment(16'(shadow_micro[c])));
    assign folded  = {1'b0, stepped} - {2'b00, cfg.micro_per_macro};

    // Count from the primary time reference point, one macrotick taken off per microtick
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        shadow_micro[c] <= '0;
        shadow_macro[c] <= '0;
      end else if (rx_strp[c]) begin
        shadow_micro[c] <= compensation[c];
        shadow_macro[c] <= 10'(cfg.action_point_offset);
      end else if (microtick) begin
        if (!folded[9]) begin
          shadow_micro[c] <= folded[8:0];
          if (shadow_macro[c] != 10'h3FF) shadow_macro[c] <= 10'(increment(16'(shadow_macro[c])));
        end else begin
          shadow_micro[c] <= stepped;
        end
      end
  end

  // Deviation of each sync frame from the action point of its slot
  logic [21:0]          action_time;
  logic [1:0]           measure_request;
  logic                 pending_valid;
  logic signed [15:0]   pending_deviation;
  logic [10:0]          pending_id;
  logic                 pending_startup;
  logic                 own_pending;
  logic [1:0][15:0]     measured;
  logic [1:0]           cycle_mismatch;

  // Measure both channels in turn over two registers. The time reference point and the action point are registered
  // long before the frame ends, so the deviation is current when the sync frame is reported.
  logic signed [23:0]   elapsed;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      measure_channel  <= 1'b0;
      measured_channel <= 1'b0;
      elapsed          <= '0;
      measured         <= '0;
    end else begin
      measure_channel  <= !measure_channel;
      measured_channel <= measure_channel;
      elapsed          <= 24'(signed'({2'b00, strp_time[measure_channel]})) - 24'(signed'({2'b00, action_time}));
      measured[measured_channel] <= saturate(elapsed - 24'(signed'({15'd0, compensation[measured_channel]})));
    end

  for (genvar c = 0; c < 2; c++) begin : g_mismatch
    assign cycle_mismatch[c] = sync_frame[c] && timing_running && frame_cycle[c] != cycle;
  end

  // Table of committed sync frames per cycle parity, small enough for LUT RAM
  typedef struct packed {
    logic [10:0]        id;
    logic               startup;
    logic signed [15:0] deviation;
  } sync_entry_t;

  sync_entry_t          even_table [2**INDEX_W];
  sync_entry_t          odd_table [2**INDEX_W];
  sync_entry_t          even_entry, odd_entry;
  logic [INDEX_W-1:0]   odd_read_index;
  logic [1:0][INDEX_W:0] table_count;
  logic                 commit;
  logic signed [15:0]   commit_deviation;
  logic                 commit_valid;
  logic                 measure_select;
  logic signed [15:0]   measure_value;

  assign commit = static_slot_start || static_end;
  assign commit_valid = pending_valid || own_pending;
  assign commit_deviation = own_pending ? 16'sd0 : pending_deviation;

  // Take one channel's deviation a cycle and keep the smallest of the slot. A sync frame is reported at least a
  // microsecond before its slot ends, so both are taken before the commit.
  assign measure_select = !measure_request[0];
  assign measure_value  = measured[measure_select];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      measure_request   <= '0;
      pending_valid     <= 1'b0;
      pending_deviation <= '0;
    end else begin
      if (|measure_request) begin
        measure_request[measure_select] <= 1'b0;
        pending_valid <= 1'b1;
        if (!pending_valid || measure_value < pending_deviation) pending_deviation <= measure_value;
      end
      if (commit) pending_valid <= 1'b0;
      for (int c = 0; c < 2; c++)
        if (sync_frame[c] && timing_running && !cycle_mismatch[c] && frame_id[c] == static_slot)
          measure_request[c] <= 1'b1;
    end

  // Calculation sequencer
  typedef enum logic [3:0] {
    CALC_IDLE, CALC_OFFSET, CALC_OFFSET_CHECK, CALC_OFFSET_STORE, CALC_PAIRS, CALC_RATE, CALC_SUM, CALC_SUM_STORE,
    CALC_DAMP, CALC_DAMP_STORE, CALC_RATE_CHECK, CALC_RATE_STORE, CALC_APPLY, CALC_INIT_CHECK, CALC_INIT_STORE
  } calc_state_e;

  typedef enum logic [2:0] {FTM_LOAD, FTM_MAX, FTM_MIN, FTM_FINAL, FTM_HALVE} ftm_phase_e;

  calc_state_e          calc_state;
  fr_poc_state_e        calc_poc;
  logic signed [15:0]   difference [2**INDEX_W];
  logic [INDEX_W:0]     difference_count;
  logic [INDEX_W:0]     pair_odd, pair_even;
  logic                 pair_compare, pair_write;
  logic [3:0]           startup_pairs;
  logic signed [15:0]   offset_value, rate_value;
  logic                 offset_present, rate_present;
  logic                 offset_over, rate_over;

  // Fault-tolerant midpoint over up to N values, held in the sample register one at a time
  ftm_phase_e           ftm_phase;
  logic [INDEX_W:0]     ftm_index, ftm_count;
  logic [1:0]           ftm_pass, ftm_passes;
  logic [N-1:0]         ftm_removed;
  logic [INDEX_W-1:0]   ftm_min_index, ftm_max_index;
  logic                 ftm_any;
  logic signed [15:0]   ftm_min;
  logic signed [15:0]   sample, even_sample;
  logic                 sample_valid;
  logic [INDEX_W-1:0]   sample_index;
  logic                 ftm_pending;
  logic [10:0]          sample_id, even_sample_id;
  logic                 sample_startup, even_sample_startup;

  // Read the tables
  assign odd_read_index = calc_state == CALC_PAIRS ? pair_odd[INDEX_W-1:0] : ftm_index[INDEX_W-1:0];
  assign odd_entry  = odd_table[odd_read_index];
  assign even_entry = even_table[pair_even[INDEX_W-1:0]];
  assign ftm_count  = calc_state == CALC_RATE ? difference_count : table_count[1];

  // Drop the k largest and k smallest values first. Test the count against 8 and 3 bit by bit, which needs INDEX_W
  // of 3 or more.
  always_comb begin
    if (ftm_count[INDEX_W:3] != '0) ftm_passes = 2'd2;
    else if (ftm_count[2] || ftm_count[1:0] == 2'd3) ftm_passes = 2'd1;
    else ftm_passes = 2'd0;
  end

  // One adder serves every step of the calculation. Its sum is registered and used in the following state. The
  // accumulator holds the largest value during a midpoint and the result after it.
  logic signed [16:0]   accumulator;
  logic signed [16:0]   alu_a, alu_b, alu_sum, alu_result;
  logic                 alu_subtract;
  logic [11:0]          alu_constant;
  logic [12:0]          limit_negated;

  always_comb begin
    alu_constant = calc_state == CALC_DAMP ? 12'(cfg.cluster_drift_damping)
                 : calc_state == CALC_OFFSET_CHECK || calc_state == CALC_OFFSET_STORE
                   || calc_state == CALC_INIT_CHECK ? cfg.offset_correction_out
                 : cfg.rate_correction_out;
    alu_a = 17'(sample);
    alu_b = 17'(ftm_min);
    alu_subtract = 1'b1;
    case (calc_state)
      CALC_OFFSET, CALC_RATE: begin
        if (ftm_phase == FTM_MAX) alu_b = accumulator;
        if (ftm_phase == FTM_FINAL) begin
          alu_a = accumulator;
          alu_subtract = 1'b0;
        end
      end
      CALC_PAIRS: alu_b = 17'(even_sample);
      CALC_SUM: begin
        alu_a = 17'(rate_correction);
        alu_b = accumulator;
        alu_subtract = 1'b0;
      end
      CALC_OFFSET_CHECK, CALC_DAMP, CALC_RATE_CHECK, CALC_INIT_CHECK: begin
        alu_a = accumulator;
        alu_b = 17'(alu_constant);
        alu_subtract = !accumulator[16];
      end
      default: ;
    endcase
  end

  assign alu_sum = alu_a + (alu_b ^ {17{alu_subtract}}) + 17'(alu_subtract);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) alu_result <= '0;
    else alu_result <= alu_sum;

  // Test a magnitude against a limit from the accumulator moved toward zero by the limit
  logic beyond_limit;

  assign beyond_limit  = accumulator[16] ? alu_result[16] : !alu_result[16] && alu_result != '0;
  assign limit_negated = 13'(increment(16'(~{1'b0, alu_constant})));

  // Startup frame multiply for the schedule load
  logic                 mult_busy;
  logic [3:0]           mult_step;
  logic [10:0]          mult_factor;
  logic [13:0]          mult_product;
  logic                 load_channel;
  logic [10:0]          load_id;
  logic [5:0]           load_frame_cycle;
  logic [1:0]           startup_request;
  logic                 startup_select;
  logic [10:0]          startup_id;
  logic                 startup_valid;

  // Test one channel's startup frame a cycle, channel A first
  assign startup_select = !startup_request[0];
  assign startup_id     = frame_id[startup_select];
  assign startup_valid  = |startup_request && startup_id != 11'd0 && startup_id <= cfg.static_slots;

  // POC
  logic                 init_seen;
  logic [5:0]           init_check_cycle;
  logic [10:0]          init_id;
  logic [1:0]           check_passes;
  logic [3:0]           missing_terms;

  logic lose_sync;
  logic integrating;
  logic table_write;
  logic check_pass;
  logic init_check;

  assign integrating = poc_state == POC_INITIALIZE_SCHEDULE || poc_state == POC_INTEGRATION_CHECK;
  assign sync_frames_even = 4'(table_count[0]);
  assign sync_frames_odd  = 4'(table_count[1]);

  assign table_write = commit && commit_valid && table_count[cycle[0]] != (INDEX_W+1)'(N);

  // Test the same node's startup frame in the cycle after the load against pOffsetCorrectionOut
  assign init_check = table_write && poc_state == POC_INITIALIZE_SCHEDULE && cycle == init_check_cycle
                      && pending_id == init_id && pending_startup;
  assign check_pass = startup_pairs[3:1] != '0 && !offset_over && !rate_over && offset_present && rate_present;

  // Write the tables
  sync_entry_t new_entry;

  assign new_entry = {pending_id, pending_startup && !own_pending, commit_deviation};

  always_ff @(posedge clk) begin
    if (table_write && !cycle[0]) even_table[table_count[0][INDEX_W-1:0]] <= new_entry;
    if (table_write && cycle[0]) odd_table[table_count[1][INDEX_W-1:0]] <= new_entry;
    if (calc_state == CALC_PAIRS && pair_write) difference[difference_count[INDEX_W-1:0]] <= alu_result[15:0];
  end

  // Lose synchronization
  always_comb begin
    lose_sync = 1'b0;
    if (calc_state == CALC_APPLY && calc_poc == poc_state) begin
      if (poc_state == POC_INTEGRATION_CHECK && !check_pass) lose_sync = 1'b1;
      if (poc_state == POC_NORMAL_ACTIVE) begin
        if ((offset_present && offset_over) || (rate_present && rate_over)) lose_sync = 1'b1;
        else if ((!offset_present || !rate_present)
                 && at_least(4'(increment(16'(missing_terms))), cfg.max_without_correction))
          lose_sync = 1'b1;
      end
    end
    if (poc_state == POC_INITIALIZE_SCHEDULE && static_end && cycle == init_check_cycle && !init_seen)
      lose_sync = 1'b1;
    if (integrating && |cycle_mismatch) lose_sync = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      poc_state           <= POC_CONFIG;
      stop                <= 1'b1;
      load                <= 1'b0;
      load_cycle          <= '0;
      load_macrotick      <= '0;
      load_slot           <= '0;
      load_slot_macrotick <= '0;
      load_microtick      <= '0;
      rate_correction     <= '0;
      offset_load         <= 1'b0;
      offset_correction   <= '0;
      sync_losses         <= '0;
      correction_failures <= '0;
      action_time         <= '0;
      pending_id          <= '0;
      pending_startup     <= 1'b0;
      own_pending         <= 1'b0;
      table_count         <= '0;
      calc_state          <= CALC_IDLE;
      calc_poc            <= POC_CONFIG;
      difference_count    <= '0;
      pair_odd            <= '0;
      pair_even           <= '0;
      pair_compare        <= 1'b0;
      pair_write          <= 1'b0;
      startup_pairs       <= '0;
      offset_value        <= '0;
      offset_present      <= 1'b0;
      offset_over         <= 1'b0;
      rate_value          <= '0;
      rate_present        <= 1'b0;
      rate_over           <= 1'b0;
      accumulator         <= '0;
      ftm_phase           <= FTM_LOAD;
      ftm_index           <= '0;
      ftm_pass            <= '0;
      ftm_removed         <= '0;
      ftm_min_index       <= '0;
      ftm_max_index       <= '0;
      ftm_any             <= 1'b0;
      ftm_min             <= '0;
      sample              <= '0;
      sample_valid        <= 1'b0;
      sample_index        <= '0;
      ftm_pending         <= 1'b0;
      sample_id           <= '0;
      sample_startup      <= 1'b0;
      even_sample         <= '0;
      even_sample_id      <= '0;
      even_sample_startup <= 1'b0;
      mult_busy           <= 1'b0;
      startup_request     <= '0;
      mult_step           <= '0;
      mult_factor         <= '0;
      mult_product        <= '0;
      load_channel        <= 1'b0;
      load_id             <= '0;
      load_frame_cycle    <= '0;
      init_seen           <= 1'b0;
      init_check_cycle    <= '0;
      init_id             <= '0;
      check_passes        <= '0;
      missing_terms       <= '0;
    end else begin
      load        <= 1'b0;
      offset_load <= 1'b0;

      // Record the action point of the current static slot
      if (action_point) action_time <= cycle_microtick;

      // Keep the deviations of the current slot, the smaller one when both channels have it
      if (commit) own_pending <= 1'b0;
      // A sync frame is taken only in its own slot, so the slot names the entry
      for (int c = 0; c < 2; c++) begin
        if (sync_frame[c] && timing_running && !cycle_mismatch[c] && frame_id[c] == static_slot) begin
          pending_id      <= static_slot;
          pending_startup <= startup_bit[c];
        end
      end
      if (own_sync) begin
        own_pending <= 1'b1;
        pending_id  <= static_slot;
      end

      // Commit one table entry per slot
      if (cycle_start) table_count[cycle[0]] <= '0;
      if (table_write) begin
        table_count[cycle[0]] <= (INDEX_W+1)'(increment(16'(table_count[cycle[0]])));
      end

      // Run the correction terms after the static segment of an odd cycle
      case (calc_state)
        CALC_IDLE:
          if (static_end && cycle[0] && (integrating || poc_state == POC_NORMAL_ACTIVE)) begin
            calc_state  <= CALC_OFFSET;
            calc_poc    <= poc_state;
            ftm_phase   <= FTM_LOAD;
            ftm_index   <= '0;
            ftm_pass    <= '0;
            ftm_removed <= '0;
            ftm_any     <= 1'b0;
            ftm_pending <= 1'b0;
          end else if (init_check) begin
            accumulator <= 17'(commit_deviation);
            calc_state  <= CALC_INIT_CHECK;
          end

        CALC_INIT_CHECK: calc_state <= CALC_INIT_STORE;

        CALC_INIT_STORE: begin
          if (!beyond_limit) init_seen <= 1'b1;
          calc_state <= CALC_IDLE;
        end

        CALC_OFFSET, CALC_RATE:
          case (ftm_phase)
            FTM_LOAD: begin
              // Take the smaller value compared the cycle before
              if (ftm_pending) begin
                if (sample_valid && (!ftm_any || alu_result[16])) begin
                  ftm_min       <= sample;
                  ftm_min_index <= sample_index;
                end
                if (sample_valid) ftm_any <= 1'b1;
                ftm_pending <= 1'b0;
              end

              if (ftm_index != ftm_count) begin
                sample       <= calc_state == CALC_RATE ? difference[ftm_index[INDEX_W-1:0]] : odd_entry.deviation;
                sample_valid <= !ftm_removed[ftm_index[INDEX_W-1:0]];
                sample_index <= ftm_index[INDEX_W-1:0];
                ftm_index    <= (INDEX_W+1)'(increment(16'(ftm_index)));
                ftm_phase    <= FTM_MAX;
              end else if (!ftm_pending) begin
                if (ftm_pass != ftm_passes) begin
                  // Drop the smallest and the largest value and scan again
                  ftm_removed[ftm_min_index] <= 1'b1;
                  ftm_removed[ftm_max_index] <= 1'b1;
                  ftm_pass  <= 2'(increment(16'(ftm_pass)));
                  ftm_index <= '0;
                  ftm_any   <= 1'b0;
                end else begin
                  ftm_phase <= FTM_FINAL;
                end
              end
            end

            FTM_MAX: ftm_phase <= FTM_MIN;

            FTM_MIN: begin
              // Take the larger value compared the cycle before
              if (sample_valid && (!ftm_any || !alu_result[16])) begin
                accumulator   <= 17'(sample);
                ftm_max_index <= sample_index;
              end
              ftm_pending <= 1'b1;
              ftm_phase   <= FTM_LOAD;
            end

            FTM_FINAL: ftm_phase <= FTM_HALVE;

            default: begin
              // Halve the sum of the two remaining extremes
              accumulator <= {alu_result[16], alu_result[16:1]};
              ftm_phase   <= FTM_LOAD;
              ftm_index   <= '0;
              ftm_pass    <= '0;
              ftm_removed <= '0;
              ftm_any     <= 1'b0;
              if (calc_state == CALC_OFFSET) begin
                offset_present <= table_count[1] != 0;
                calc_state     <= CALC_OFFSET_CHECK;
              end else begin
                rate_present <= difference_count != 0;
                calc_state   <= CALC_SUM;
              end
            end
          endcase

        CALC_OFFSET_CHECK: calc_state <= CALC_OFFSET_STORE;

        CALC_OFFSET_STORE: begin
          // Clip to the limit with the sign of the term
          offset_over      <= beyond_limit;
          if (!beyond_limit) offset_value <= accumulator[15:0];
          else if (accumulator[16]) offset_value <= 16'(signed'(limit_negated));
          else offset_value <= 16'(alu_constant);
          calc_state       <= CALC_PAIRS;
          pair_odd         <= '0;
          pair_even        <= '0;
          pair_compare     <= 1'b0;
          pair_write       <= 1'b0;
          difference_count <= '0;
          startup_pairs    <= '0;
        end

        CALC_PAIRS:
          // Both tables hold their frame IDs in ascending order, each at most once, so the pairs are found by
          // merging them. Read one entry of each, then compare the IDs. The difference of a pair is written in
          // the next read step.
          if (!pair_compare) begin
            if (pair_write) difference_count <= (INDEX_W+1)'(increment(16'(difference_count)));
            pair_write <= 1'b0;
            if (pair_odd == table_count[1] || pair_even == table_count[0]) begin
              calc_state <= CALC_RATE;
            end else begin
              sample              <= odd_entry.deviation;
              sample_id           <= odd_entry.id;
              sample_startup      <= odd_entry.startup;
              even_sample         <= even_entry.deviation;
              even_sample_id      <= even_entry.id;
              even_sample_startup <= even_entry.startup;
              pair_compare        <= 1'b1;
            end
          end else begin
            pair_compare <= 1'b0;
            if (sample_id == even_sample_id) begin
              pair_write <= 1'b1;
              if (sample_startup && even_sample_startup) startup_pairs <= 4'(increment(16'(startup_pairs)));
              pair_odd  <= (INDEX_W+1)'(increment(16'(pair_odd)));
              pair_even <= (INDEX_W+1)'(increment(16'(pair_even)));
            end else if (sample_id < even_sample_id) begin
              pair_odd <= (INDEX_W+1)'(increment(16'(pair_odd)));
            end else begin
              pair_even <= (INDEX_W+1)'(increment(16'(pair_even)));
            end
          end

        CALC_SUM: calc_state <= CALC_SUM_STORE;

        CALC_SUM_STORE: begin
          accumulator <= alu_result;
          calc_state  <= CALC_DAMP;
        end

        CALC_DAMP: calc_state <= CALC_DAMP_STORE;

        CALC_DAMP_STORE: begin
          // Damp toward zero. A sum that would cross zero becomes zero.
          accumulator <= alu_result[16] != accumulator[16] ? '0 : alu_result;
          calc_state  <= CALC_RATE_CHECK;
        end

        CALC_RATE_CHECK: calc_state <= CALC_RATE_STORE;

        CALC_RATE_STORE: begin
          rate_over  <= beyond_limit;
          if (!beyond_limit) rate_value <= accumulator[15:0];
          else if (accumulator[16]) rate_value <= 16'(signed'(limit_negated));
          else rate_value <= 16'(alu_constant);
          calc_state <= CALC_APPLY;
        end

        CALC_APPLY: begin
          calc_state <= CALC_IDLE;
          if (offset_present) begin
            offset_load       <= 1'b1;
            offset_correction <= offset_value;
          end
          if (rate_present) rate_correction <= rate_value;
          if ((offset_present && offset_over) || (rate_present && rate_over)) begin
            if (correction_failures != 8'hFF) correction_failures <= 8'(increment(16'(correction_failures)));
          end

          // Judge the double cycle
          if (calc_poc == poc_state) begin
            if (poc_state == POC_INTEGRATION_CHECK) begin
              if (check_pass) begin
                check_passes <= 2'(increment(16'(check_passes)));
                if (check_passes == 2'd1) poc_state <= POC_NORMAL_ACTIVE;
              end
            end else if (poc_state == POC_NORMAL_ACTIVE) begin
              if (!offset_present || !rate_present) begin
                missing_terms <= 4'(increment(16'(missing_terms)));
              end else begin
                missing_terms <= '0;
              end
            end
          end
        end

        default: calc_state <= CALC_IDLE;
      endcase

      // Queue the startup frames seen while listening and idle
      if (|startup_request) startup_request[startup_select] <= 1'b0;
      if (startup_valid) startup_request <= '0;
      for (int c = 0; c < 2; c++)
        if (sync_frame[c] && startup_bit[c] && poc_state == POC_INTEGRATION_LISTEN && !mult_busy)
          startup_request[c] <= 1'b1;
      if (poc_state != POC_INTEGRATION_LISTEN || !run) startup_request <= '0;

      // Integration as a node that does not start the cluster
      case (poc_state)
        POC_CONFIG, POC_HALT:
          if (run) begin
            poc_state       <= POC_INTEGRATION_LISTEN;
            rate_correction <= '0;
          end
        POC_INTEGRATION_LISTEN:
          if (mult_busy) begin
            // Shift-add (frame ID - 1) x gdStaticSlot, most significant bit first
            if (mult_step != 4'd11) begin
              mult_product <= (mult_product << 1) + (mult_factor[10] ? 14'(cfg.static_slot) : 14'd0);
              mult_factor  <= mult_factor << 1;
              mult_step   <= 4'(increment(16'(mult_step)));
            end else begin
              mult_busy           <= 1'b0;
              load                <= 1'b1;
              stop                <= 1'b0;
              load_cycle          <= load_frame_cycle;
              load_slot           <= load_id;
              load_slot_macrotick <= shadow_macro[load_channel];
              load_macrotick      <= mult_product + 14'(shadow_macro[load_channel]);
              load_microtick      <= 8'(shadow_micro[load_channel]);
              init_id             <= load_id;
              init_check_cycle    <= 6'(increment(16'(load_frame_cycle)));
              init_seen           <= 1'b0;
              check_passes        <= '0;
              missing_terms       <= '0;
              rate_correction     <= '0;
              poc_state           <= POC_INITIALIZE_SCHEDULE;
              // Start both tables empty, so that they hold the new schedule's frame IDs in ascending order
              table_count         <= '0;
            end
          end else if (startup_valid) begin
            mult_busy        <= 1'b1;
            mult_step        <= '0;
            mult_product     <= '0;
            load_channel     <= startup_select;
            load_id          <= startup_id;
            load_frame_cycle <= frame_cycle[startup_select];
            mult_factor      <= 11'(decrement(16'(startup_id)));
          end
        POC_INITIALIZE_SCHEDULE:
          if (static_end && cycle == init_check_cycle && init_seen) poc_state <= POC_INTEGRATION_CHECK;
        default: ;
      endcase

      if (lose_sync) begin
        poc_state <= POC_INTEGRATION_LISTEN;
        stop      <= 1'b1;
        mult_busy <= 1'b0;
        if (sync_losses != 8'hFF) sync_losses <= 8'(increment(16'(sync_losses)));
      end

      if (!run) begin
        if (poc_state != POC_CONFIG) poc_state <= POC_HALT;
        stop       <= 1'b1;
        mult_busy  <= 1'b0;
        calc_state <= CALC_IDLE;
      end
    end

endmodule
