// FlexRay cluster registers

module fr_cluster_regs
  import fr_engine_regs_pkg::*;
(
  input  logic              core_clk,
  input  logic              core_rst_n,

  input  logic              reg_req,
  input  logic              reg_write,
  input  logic [15:0]       reg_addr,
  input  logic [31:0]       reg_wdata,
  output logic              reg_ack,
  output logic [31:0]       reg_rdata,
  output logic              reg_error,

  // Buffer manager registers at 0x1000 to 0x1FFF
  output logic              bm_reg_req,
  input  logic              bm_reg_ack,
  input  logic [31:0]       bm_reg_rdata,
  input  logic              bm_reg_error,

  // Engine configuration and control
  output fr_engine_cfg_t    cfg,
  output logic              filter_write,
  output logic              filter_channel,
  output logic [3:0]        filter_address,
  output fr_filter_t        filter_data,
  output logic              slot_write,
  output logic [2:0]        slot_address,
  output fr_tx_slot_t       slot_data,
  output logic              static_write,
  output logic [2:0]        static_address,
  output logic [15:0]       static_data,
  output logic              run,
  input  logic              halted,
  input  fr_engine_status_t status
);

  localparam int PARAMETERS = 22;

  logic        local_access;
  logic        write_config;
  logic        refused;
  logic [31:0] read_data;
  logic [31:0] filter_message;
  logic [22:0] filter_frame;

  logic clearing;

  assign local_access = reg_req && !reg_ack && !clearing && reg_addr[15:12] != 4'h1;
  assign bm_reg_req   = reg_req && reg_addr[15:12] == 4'h1;

  // Decode the address
  logic       config_range;
  logic       status_hit;
  logic       parameter_hit;
  logic       slot_hit;
  logic       static_hit;
  logic       filter_hit;
  logic       filter_write_hit;
  logic [4:0] parameter_index;
  logic [3:0] table_index;

  assign config_range     = reg_addr[15:10] == '0 && reg_addr[9:8] != 2'd0
                            || reg_addr[15:4] == 12'h040 && reg_addr[3:2] != 2'd3;
  assign status_hit       = reg_addr[15:6] == '0 && reg_addr[1:0] == 2'd0 && reg_addr[5:2] <= 4'd8;
  assign parameter_index  = reg_addr[6:2];
  assign parameter_hit    = reg_addr[15:7] == 9'h002 && reg_addr[1:0] == 2'd0
                            && parameter_index < 5'(PARAMETERS);
  assign slot_hit         = reg_addr[15:5] == 11'h010;
  assign static_hit       = reg_addr[15:4] == 12'h030;
  assign filter_hit       = reg_addr[15:3] == 13'h0080 && reg_addr[1:0] == 2'd0;
  assign filter_write_hit = reg_addr == 16'h0408;

  // Number the slot, static receive and filter words in one table
  always_comb begin
    if (reg_addr[10])     table_index = {3'b110, reg_addr[2]};
    else if (reg_addr[8]) table_index = {2'b10, reg_addr[3:2]};
    else                  table_index = {1'b0, reg_addr[4:2]};
  end

  // Hold off configuration writes after RUN clears. halted can still read high from before a short RUN pulse: the
  // RUN flop reaches halted through three proto and two core flops, about 80 ns, so the count is eight core cycles.
  localparam logic [3:0] RUN_SETTLE = 4'd8;

  logic [3:0] run_settle;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) run_settle <= '0;
    else if (run) run_settle <= RUN_SETTLE;
    else if (run_settle != '0) run_settle <= 4'(decrement(16'(run_settle)));

  // Configuration changes only while the engine is halted
  logic parameter_store;
  logic table_store;

  assign write_config    = local_access && reg_write && !run && run_settle == '0 && halted && config_range;
  assign parameter_store = write_config && parameter_hit;
  assign table_store     = write_config && (slot_hit || static_hit || filter_hit);

  // Field widths of the cluster parameters
  function automatic logic [13:0] parameter_mask(input logic [4:0] index);
    logic [3:0] width;
    case (index)
      5'd0:    width = 4'd2;
      5'd1:    width = 4'd1;
      5'd2:    width = 4'd4;
      5'd3:    width = 4'd8;
      5'd4:    width = 4'd14;
      5'd5:    width = 4'd11;
      5'd6:    width = 4'd10;
      5'd7:    width = 4'd6;
      5'd8:    width = 4'd13;
      5'd9:    width = 4'd6;
      5'd10:   width = 4'd5;
      5'd11:   width = 4'd2;
      5'd12:   width = 4'd8;
      5'd13:   width = 4'd14;
      5'd14:   width = 4'd7;
      5'd15:   width = 4'd8;
      5'd16:   width = 4'd8;
      5'd17:   width = 4'd8;
      5'd18:   width = 4'd12;
      5'd19:   width = 4'd12;
      5'd20:   width = 4'd5;
      default: width = 4'd4;
    endcase
    return ~(14'h3FFF << width);
  endfunction

  // Field bits of each table word
  function automatic logic [31:0] table_mask(input logic [3:0] index);
    if (!index[3]) return 32'h07FF_FFFF;
    if (index == 4'd13) return 32'h87FF_07FF;
    return 32'hFFFF_FFFF;
  endfunction

  // Keep a copy of every readable configuration word in LUT RAM. Read-back then selects from two small RAMs instead
  // of from every configuration flip-flop. The RAM has no reset, so after a reset the store index walks every word
  // while the store data registers still hold their reset value of zero, and register accesses wait until the walk
  // ends. A store reaches the RAM a cycle after its access, before the next access can read it.
  logic [13:0] parameter_copy [32];
  logic [31:0] table_copy [16];
  logic        parameter_pending;
  logic        table_pending;
  logic        static_low;
  logic        static_high_pending;
  logic [4:0]  store_index;
  logic [13:0] store_parameter;
  logic [31:0] store_table;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      clearing            <= 1'b1;
      parameter_pending   <= 1'b0;
      table_pending       <= 1'b0;
      static_high_pending <= 1'b0;
      store_index         <= '0;
      store_parameter     <= '0;
      store_table         <= '0;
    end else begin
      parameter_pending   <= parameter_store;
      table_pending       <= table_store;
      static_high_pending <= static_low;

      // Walk every word once after reset. Wait for halted, because the walk also clears the engine's tables, which
      // may change only while the engine is halted, and halted reads low for two cycles after a core reset.
      if (clearing && halted) begin
        store_index <= 5'(increment(16'(store_index)));
        if (store_index == 5'd31) clearing <= 1'b0;
      end

      if (parameter_store) begin
        store_index     <= parameter_index;
        store_parameter <= reg_wdata[13:0] & parameter_mask(parameter_index);
      end
      if (table_store) begin
        store_index <= 5'(table_index);
        store_table <= reg_wdata & table_mask(table_index);
      end
    end

  always_ff @(posedge core_clk)
    if (clearing || parameter_pending) parameter_copy[store_index] <= store_parameter;

  always_ff @(posedge core_clk)
    if (clearing || table_pending) table_copy[store_index[3:0]] <= store_table;

  // Copy the owned slot words into the engine's slot table with the same stores, the reset walk included
  assign slot_write              = (clearing && halted || table_pending) && store_index[4:3] == 2'b00;
  assign slot_address            = store_index[2:0];
  assign slot_data.enable        = store_table[0];
  assign slot_data.slot          = store_table[11:1];
  assign slot_data.channels      = store_table[13:12];
  assign slot_data.cycle_base    = store_table[19:14];
  assign slot_data.cycle_mask    = store_table[25:20];
  assign slot_data.sync          = store_table[26];

  // Copy each static receive word into the engine's enable table as two 16-bit rows, the low half with the store and
  // the high half a cycle later. The next store comes at the end of that cycle at the earliest, so both halves come
  // from the same word. The reset walk clears the eight rows at store indices 8 to 15.
  assign static_low     = table_pending && store_index[4:2] == 3'b010;
  assign static_write   = (clearing && halted && store_index[4:3] == 2'b01) || static_low || static_high_pending;
  assign static_address = clearing ? store_index[2:0] : {store_index[1:0], static_high_pending};
  assign static_data    = static_high_pending ? store_table[31:16] : store_table[15:0];

  // Select the read data
  logic [31:0] status_word;
  logic [13:0] parameter_word;
  logic [31:0] table_word;

  always_comb begin
    case (reg_addr[5:2])
      4'd0:    status_word = {31'd0, run};
      4'd1:    status_word = {15'd0, halted, 2'd0, status.cycle, 5'd0, status.poc_state};
      4'd2:    status_word = {status.rate_correction, status.offset_correction};
      4'd3:    status_word = {status.slot_event_overruns, status.correction_failures, status.sync_losses,
                              status.sync_frames_odd, status.sync_frames_even};
      4'd4:    status_word = {16'd0, status.staging_drops};
      4'd5:    status_word = {16'd0, status.tx_discards};
      4'd6:    status_word = {16'd0, status.null_frames};
      4'd7:    status_word = {16'd0, status.slot_mismatches};
      default: status_word = {16'd0, status.frame_errors};
    endcase
  end

  logic parameter_select;
  logic table_select;

  assign parameter_select = parameter_hit;
  assign table_select     = slot_hit || static_hit || filter_hit;
  assign parameter_word   = parameter_copy[parameter_index];
  assign table_word       = table_copy[table_index];

  assign read_data = ({32{status_hit}} & status_word)
                   | ({32{parameter_select}} & {18'd0, parameter_word})
                   | ({32{table_select}} & table_word);
  assign refused   = !(status_hit || parameter_hit || slot_hit || static_hit || filter_hit || filter_write_hit);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reg_ack        <= 1'b0;
      reg_rdata      <= '0;
      reg_error      <= 1'b0;
      run            <= 1'b0;
      filter_write   <= 1'b0;
      filter_channel <= 1'b0;
      filter_address <= '0;
      filter_data    <= '0;
      filter_message <= '0;
      filter_frame   <= '0;
    end else begin
      reg_ack      <= 1'b0;
      reg_error    <= 1'b0;
      filter_write <= 1'b0;

      // Pass the buffer manager's answer through. Its window decodes to no local word, so read_data is zero then.
      if (bm_reg_req && bm_reg_ack) begin
        reg_ack   <= 1'b1;
        reg_error <= bm_reg_error;
      end
      if (local_access || (bm_reg_req && bm_reg_ack)) begin
        reg_rdata <= read_data | (bm_reg_rdata & {32{bm_reg_req && bm_reg_ack}});
      end

      if (local_access) begin
        reg_ack   <= 1'b1;

        // Refuse unknown words, configuration writes while the engine runs and writes to status
        reg_error <= refused
                     || (reg_write && config_range && !write_config)
                     || (reg_write && reg_addr[15:8] == '0 && reg_addr[7:2] != '0)
                     || (filter_write_hit && !reg_write);

        if (reg_write && reg_addr == 16'h0000) run <= reg_wdata[0];

        // Stage a receive filter and write it
        if (write_config && filter_hit) begin
          if (reg_addr[2]) filter_frame   <= {reg_wdata[31], reg_wdata[26:16], reg_wdata[10:0]};
          else             filter_message <= reg_wdata;
        end
        if (write_config && filter_write_hit) begin
          filter_write                <= 1'b1;
          filter_address              <= reg_wdata[3:0];
          filter_channel              <= reg_wdata[4];
          filter_data.enable          <= filter_frame[22];
          filter_data.frame_id_high   <= filter_frame[21:11];
          filter_data.frame_id_low    <= filter_frame[10:0];
          filter_data.message_id      <= filter_message[15:0];
          filter_data.message_mask    <= filter_message[31:16];
        end
      end
    end
  end

  // The engine reads the configuration in proto_clk without a synchronizer. Keep these flops in their own block
  // and named *_cdc_static, because the routed crossing check finds quasi-static sources by that block.
  fr_engine_cfg_t cfg_cdc_static;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_cdc_static <= '0;
    end else begin
      // Store the cluster parameters
      if (parameter_store) begin
        case (parameter_index)
          5'd0:  cfg_cdc_static.cluster.channels                <= reg_wdata[1:0];
          5'd1:  cfg_cdc_static.cluster.sync_node               <= reg_wdata[0:0];
          5'd2:  cfg_cdc_static.cluster.tss_length              <= reg_wdata[3:0];
          5'd3:  cfg_cdc_static.cluster.micro_per_macro         <= reg_wdata[7:0];
          5'd4:  cfg_cdc_static.cluster.macro_per_cycle         <= reg_wdata[13:0];
          5'd5:  cfg_cdc_static.cluster.static_slots            <= reg_wdata[10:0];
          5'd6:  cfg_cdc_static.cluster.static_slot             <= reg_wdata[9:0];
          5'd7:  cfg_cdc_static.cluster.action_point_offset     <= reg_wdata[5:0];
          5'd8:  cfg_cdc_static.cluster.minislots               <= reg_wdata[12:0];
          5'd9:  cfg_cdc_static.cluster.minislot                <= reg_wdata[5:0];
          5'd10: cfg_cdc_static.cluster.minislot_action_point   <= reg_wdata[4:0];
          5'd11: cfg_cdc_static.cluster.dynamic_idle_phase      <= reg_wdata[1:0];
          5'd12: cfg_cdc_static.cluster.symbol_window           <= reg_wdata[7:0];
          5'd13: cfg_cdc_static.cluster.offset_correction_start <= reg_wdata[13:0];
          5'd14: cfg_cdc_static.cluster.static_payload_words    <= reg_wdata[6:0];
          5'd15: cfg_cdc_static.cluster.decoding_correction     <= reg_wdata[7:0];
          5'd16: cfg_cdc_static.cluster.delay_compensation_a    <= reg_wdata[7:0];
          5'd17: cfg_cdc_static.cluster.delay_compensation_b    <= reg_wdata[7:0];
          5'd18: cfg_cdc_static.cluster.offset_correction_out   <= reg_wdata[11:0];
          5'd19: cfg_cdc_static.cluster.rate_correction_out     <= reg_wdata[11:0];
          5'd20: cfg_cdc_static.cluster.cluster_drift_damping   <= reg_wdata[4:0];
          default: cfg_cdc_static.cluster.max_without_correction <= reg_wdata[3:0];
        endcase
      end

      // Store the owned slots and static receive enables
      if (write_config && slot_hit) begin
        fr_tx_slot_t [FR_TX_SLOTS-1:0] tx_slots;
        fr_tx_slot_t                   slot_entry;
        slot_entry.enable       = reg_wdata[0];
        slot_entry.slot         = reg_wdata[11:1];
        slot_entry.channels     = reg_wdata[13:12];
        slot_entry.cycle_base   = reg_wdata[19:14];
        slot_entry.cycle_mask   = reg_wdata[25:20];
        slot_entry.sync         = reg_wdata[26];
        tx_slots                = cfg_cdc_static.tx_slots;
        tx_slots[reg_addr[4:2]] = slot_entry;
        cfg_cdc_static.tx_slots <= tx_slots;
      end
      if (write_config && static_hit) begin
        logic [3:0][31:0] static_words;
        static_words                = cfg_cdc_static.static_receive;
        static_words[reg_addr[3:2]] = reg_wdata;
        cfg_cdc_static.static_receive <= static_words;
      end
    end
  end

  assign cfg = cfg_cdc_static;

endmodule
