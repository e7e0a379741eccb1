// Uplink container packer

module gw_packer
  import gw_pkg::*;
  import gw_router_pkg::*;
#(
  parameter int PRIORITY_ADDR_W = 9,
  parameter int BULK_ADDR_W     = 10,
  parameter int QUEUE_DEPTH     = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [FLUSH_W-1:0]      priority_flush,
  input  logic [FLUSH_W-1:0]      bulk_flush,

  input  logic                    in_valid,
  input  logic                    in_priority,
  input  logic                    in_first,
  input  logic [31:0]             in_data,
  input  logic [SOURCE_W-1:0]     in_source,
  input  logic [ENTRY_SIZE_W-1:0] in_size,
  input  logic [SOURCE_W-1:0]     ahead_source,
  input  logic [6:0]              ahead_words,
  input  logic                    ahead_priority,
  output logic [10:0]             space_priority,
  output logic [10:0]             space_bulk,

  output logic                    frame_valid,
  input  logic                    frame_ready,
  output logic                    frame_priority,
  output logic [10:0]             frame_length,
  output logic [15:0]             frame_barrier,
  output logic                    word_valid,
  input  logic                    word_ready,
  output logic [31:0]             word_data,
  output logic                    word_last,

  output logic                    arrival_valid,
  output logic                    arrival_priority,
  output logic [SOURCE_W-1:0]     arrival_source,
  output logic [ENTRY_SIZE_W-1:0] arrival_size,
  output logic                    close_valid    [4],
  output logic [15:0]             close_sequence [4],
  output close_reason_e           close_reason   [4],
  output logic [15:0]             priority_sequence,
  output logic [15:0]             bulk_sequence
);

  localparam int BULK     = 0;
  localparam int PRIORITY = 1;
  localparam int SOURCES  = 2 ** SOURCE_W;
  localparam int QUEUE_W  = $clog2(QUEUE_DEPTH);

  if (QUEUE_DEPTH > 62) begin : g_depth_check
    $error("bulk frame numbers are kept in 7 bits, so QUEUE_DEPTH must stay below 63");
  end

  // Content words of a container without its header
  localparam logic [17:0] CAPACITY = {9'((PRIORITY_PAYLOAD_BYTES - CONTAINER_HEADER_BYTES) / 4),
                                      9'((BULK_PAYLOAD_BYTES - CONTAINER_HEADER_BYTES) / 4)};
  localparam int POINTER_W = ((BULK_ADDR_W > PRIORITY_ADDR_W) ? BULK_ADDR_W : PRIORITY_ADDR_W) + 1;
  localparam logic [2*POINTER_W-1:0] RING_SIZE = {POINTER_W'(2 ** PRIORITY_ADDR_W), POINTER_W'(2 ** BULK_ADDR_W)};

  // Open containers
  logic [7:0]         open_count   [2];
  logic [8:0]         open_words   [2];
  logic [SOURCES-1:0] priority_sources;
  logic [FLUSH_W-1:0] open_countdown [2];
  logic               open_barrier_valid;
  logic [15:0]        open_barrier;
  logic [15:0]        container_sequence [2];

  // Closed frame queues
  logic [QUEUE_W:0]   queue_head  [2];
  logic [QUEUE_W:0]   queue_tail  [2];

  // Ring pointers, free running
  logic [POINTER_W-1:0] write_pointer [2];
  logic [POINTER_W-1:0] read_pointer  [2];
  logic [POINTER_W-1:0] read_address;

  // Bulk frames of each source
  localparam int NUMBER_W = 7;

  typedef struct packed {
    logic                valid;
    logic [NUMBER_W-1:0] number;
  } bulk_mark_t;

  bulk_mark_t         ahead_mark;
  logic [NUMBER_W-1:0] bulk_open_number;
  logic [15:0]        bulk_sent;
  logic [NUMBER_W-1:0] sent_after_handover;

  // Arrival of an entry
  logic               writing_priority;
  logic               arrival;
  logic [6:0]         entry_words;
  logic               bulk_handover;

  assign arrival          = in_valid && in_first;
  assign entry_words      = in_size[ENTRY_SIZE_W-1:2];
  assign arrival_valid    = arrival;
  assign arrival_priority = in_priority;
  assign arrival_source   = in_source;
  assign arrival_size     = in_size;

  // Look ahead at the next entry
  // The router holds the source, class and size of its next entry for at least one cycle before the first word,
  // and never delivers two first words in consecutive cycles. Evaluate everything that depends on the source or
  // the size one cycle early, after that cycle's timer closes, to keep the arrival cycle shallow.
  logic               timer_close [2];
  logic               ahead_in_open [2];
  logic               ahead_no_room;
  logic               ahead_fills_open;
  logic               ahead_fills_empty;
  logic               ahead_oversize;
  logic               ahead_candidate_valid;
  logic [15:0]        ahead_candidate;
  logic               ahead_raises_barrier;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 2; k++) ahead_in_open[k] <= 1'b0;
      ahead_no_room         <= 1'b0;
      ahead_fills_open      <= 1'b0;
      ahead_fills_empty     <= 1'b0;
      ahead_oversize        <= 1'b0;
      ahead_candidate_valid <= 1'b0;
      ahead_candidate       <= '0;
      ahead_raises_barrier  <= 1'b0;
    end else begin
      logic        unsent;
      logic        ahead_class;
      logic [7:0]  count;
      logic [8:0]  words;
      logic [8:0]  capacity;
      logic [NUMBER_W-1:0] offset;
      logic [NUMBER_W-1:0] distance;
      logic [15:0] candidate;
      logic        ahead_in_bulk;

      // A source is in the open bulk container when its valid mark names that container
      ahead_in_bulk = ahead_mark.valid && ahead_mark.number == bulk_open_number;

      for (int k = 0; k < 2; k++) begin
        ahead_in_open[k] <= open_count[k] != 8'd0 && !timer_close[k]
                            && (k == PRIORITY ? priority_sources[ahead_source] : ahead_in_bulk);
      end

      // Room in the open container of the entry's own class
      ahead_class       = ahead_priority;
      count             = timer_close[ahead_class] ? 8'd0 : open_count[ahead_class];
      words             = timer_close[ahead_class] ? 9'd0 : open_words[ahead_class];
      capacity          = CAPACITY[9 * ahead_class +: 9];
      ahead_no_room     <= count != 8'd0 && 9'(ahead_words) > capacity - words;
      ahead_fills_open  <= words + 9'(ahead_words) == capacity || count == 8'hFE;
      ahead_fills_empty <= 9'(ahead_words) == capacity;

      distance  = ahead_mark.number - sent_after_handover;
      unsent    = ahead_mark.valid && !distance[NUMBER_W-1];
      offset    = ahead_mark.number - bulk_sent[NUMBER_W-1:0];
      candidate = bulk_sent + 16'(offset) + 16'd1;
      ahead_oversize        <= 9'(ahead_words) > CAPACITY[9 * PRIORITY +: 9];
      ahead_candidate_valid <= unsent;
      ahead_candidate       <= candidate;
      ahead_raises_barrier  <= !open_barrier_valid || $signed(candidate - open_barrier) > 0;
    end
  end

  // Apply the packing rules
  logic               old_close [2];
  close_reason_e      old_reason [2];
  logic               new_close [2];
  close_reason_e      new_reason [2];
  logic [8:0]         new_words [2];
  logic [7:0]         new_count [2];
  logic               new_barrier_valid;
  logic [15:0]        new_barrier;
  logic [7:0]         next_count [2];
  logic [8:0]         next_words [2];
  logic [SOURCES-1:0] next_priority_sources;
  logic [FLUSH_W-1:0] next_countdown [2];
  logic               next_barrier_valid;
  logic [15:0]        next_barrier;
  logic [NUMBER_W-1:0] joined_bulk_number;

  always_comb begin
    logic [FLUSH_W-1:0] countdown_start [2];
    logic [FLUSH_W-1:0] countdown_step [2];
    logic               borrow;
    logic               fresh;
    logic               fills;
    int                 c;

    countdown_start[BULK]     = bulk_flush;
    countdown_start[PRIORITY] = priority_flush;
    c = in_priority ? PRIORITY : BULK;

    // Flush timers
    // Count down from the flush time to 1, so a flush time of 0 closes like 1. The count is built from gates,
    // because a carry chain would need a separate multiplexer for the start value.
    for (int k = 0; k < 2; k++) begin
      borrow = 1'b1;
      for (int i = 0; i < FLUSH_W; i++) begin
        countdown_step[k][i] = open_countdown[k][i] ^ borrow;
        borrow               = borrow && !open_countdown[k][i];
      end
      timer_close[k] = open_count[k] != 8'd0 && open_countdown[k][FLUSH_W-1:1] == '0;
      old_close[k]   = timer_close[k];
      old_reason[k]  = CLOSE_TIMER;
      new_close[k]   = 1'b0;
      new_reason[k]  = CLOSE_FULL;
      new_words[k]   = 9'(entry_words);
      new_count[k]   = 8'd1;
    end

    // Close for ordering or for room
    if (arrival) begin
      if (!timer_close[1 - c] && ahead_in_open[1 - c]) begin
        old_close[1 - c]  = 1'b1;
        old_reason[1 - c] = CLOSE_ORDERING;
      end
      if (!timer_close[c] && ahead_no_room) begin
        old_close[c]  = 1'b1;
        old_reason[c] = CLOSE_NO_FIT;
      end
    end

    for (int k = 0; k < 2; k++) begin
      next_count[k]   = old_close[k] ? 8'd0 : open_count[k];
      next_words[k]   = old_close[k] ? 9'd0 : open_words[k];
      next_countdown[k] = countdown_step[k];
    end
    next_priority_sources = old_close[PRIORITY] ? '0 : priority_sources;
    next_barrier_valid    = old_close[PRIORITY] ? 1'b0 : open_barrier_valid;
    next_barrier       = open_barrier;
    joined_bulk_number = container_sequence[BULK][NUMBER_W-1:0] + NUMBER_W'(old_close[BULK]);
    new_barrier_valid  = ahead_candidate_valid;
    new_barrier        = ahead_candidate;

    // Send a large priority entry alone
    fresh = old_close[c] || open_count[c] == 8'd0;
    fills = fresh ? ahead_fills_empty : ahead_fills_open;
    if (arrival && c == PRIORITY && ahead_oversize) begin
      new_close[PRIORITY]  = 1'b1;
      new_reason[PRIORITY] = CLOSE_OVERSIZE;

    // Add the entry
    end else if (arrival) begin
      if (fresh) next_countdown[c] = countdown_start[c];
      next_count[c] = next_count[c] + 8'd1;
      next_words[c] = next_words[c] + 9'(entry_words);
      if (c == PRIORITY) begin
        next_priority_sources[in_source] = 1'b1;
        next_barrier_valid = next_barrier_valid || ahead_candidate_valid;
        if (ahead_candidate_valid && (fresh || ahead_raises_barrier)) next_barrier = ahead_candidate;
      end
      if (fills) begin
        new_close[c]      = 1'b1;
        new_words[c]      = next_words[c];
        new_count[c]      = next_count[c];
        new_barrier_valid = next_barrier_valid;
        new_barrier       = next_barrier;
        next_count[c]     = 8'd0;
        next_words[c]     = 9'd0;
        if (c == PRIORITY) begin
          next_priority_sources = '0;
          next_barrier_valid    = 1'b0;
        end
      end
    end
  end

  // Report closes
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      close_valid[2 * k]        = old_close[k];
      close_sequence[2 * k]     = container_sequence[k];
      close_reason[2 * k]       = old_reason[k];
      close_valid[2 * k + 1]    = new_close[k];
      close_sequence[2 * k + 1] = container_sequence[k] + 16'(old_close[k]);
      close_reason[2 * k + 1]   = new_reason[k];
    end
  end

  assign priority_sequence = container_sequence[PRIORITY];
  assign bulk_sequence     = container_sequence[BULK];

  // Update containers and queues
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 2; k++) begin
        open_count[k]   <= '0;
        open_words[k]   <= '0;
        open_countdown[k] <= '0;
        container_sequence[k]     <= '0;
        queue_tail[k]   <= '0;
      end
      priority_sources   <= '0;
      open_barrier_valid <= 1'b0;
      open_barrier       <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        queue_tail[k]   <= queue_tail[k] + (QUEUE_W + 1)'(old_close[k]) + (QUEUE_W + 1)'(new_close[k]);
        container_sequence[k]     <= close_sequence[2 * k + 1] + 16'(new_close[k]);
        open_count[k]   <= next_count[k];
        open_words[k]   <= next_words[k];
        open_countdown[k] <= next_countdown[k];
      end
      priority_sources   <= next_priority_sources;
      open_barrier_valid <= next_barrier_valid;
      open_barrier       <= next_barrier;
    end
  end

  // Store closed frames
  // A class can close two frames in one cycle, at the tail and the slot after it. The second one is written in the
  // next cycle, in which the class cannot close a frame because its open container is empty and no entry arrives,
  // so each queue takes one write a cycle and maps to LUT RAM. It is read only after that write, because the
  // transmitter side starts at most one frame a cycle. A slot is read only after it was written, so the queues
  // need no reset.
  typedef struct packed {
    logic        barrier_valid;
    logic [15:0] barrier;
    logic [7:0]  count;
    logic [8:0]  words;
  } queue_entry_t;

  queue_entry_t       old_entry [2];
  queue_entry_t       new_entry [2];
  logic [QUEUE_W-1:0] new_slot [2];
  queue_entry_t [1:0] head_entry;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      old_entry[k] = '{open_barrier_valid, open_barrier, open_count[k], open_words[k]};
      new_entry[k] = '{new_barrier_valid, new_barrier, new_count[k], new_words[k]};
      new_slot[k]  = queue_tail[k][QUEUE_W-1:0] + QUEUE_W'(old_close[k]);
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_queue
    // Bulk frames carry no barrier
    localparam int ENTRY_W = (k == PRIORITY) ? $bits(queue_entry_t) : 17;

    logic [ENTRY_W-1:0] slots [QUEUE_DEPTH];
    logic               held_valid;
    logic [QUEUE_W-1:0] held_slot;
    logic [ENTRY_W-1:0] held_entry;
    logic               write;
    logic [QUEUE_W-1:0] write_slot;
    logic [ENTRY_W-1:0] write_entry;

    always_comb begin
      write       = held_valid || old_close[k] || new_close[k];
      write_slot  = new_slot[k];
      write_entry = ENTRY_W'(new_entry[k]);
      if (held_valid) begin
        write_slot  = held_slot;
        write_entry = held_entry;
      end else if (old_close[k]) begin
        write_slot  = queue_tail[k][QUEUE_W-1:0];
        write_entry = ENTRY_W'(old_entry[k]);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) held_valid <= 1'b0;
      else        held_valid <= old_close[k] && new_close[k];
    end

    always_ff @(posedge clk) begin
      held_slot  <= new_slot[k];
      held_entry <= ENTRY_W'(new_entry[k]);
      if (write) slots[write_slot] <= write_entry;
    end

    assign head_entry[k] = queue_entry_t'($bits(queue_entry_t)'(slots[queue_head[k][QUEUE_W-1:0]]));

`ifndef SYNTHESIS
    // Check that the delayed write meets no close
    always_ff @(posedge clk) begin
      if (held_valid && (old_close[k] || new_close[k])) $error("gw_packer: frame queue written twice in a cycle");
    end
`endif
  end

  // Track unsent bulk frames per source
  // Each source keeps the low bits of its latest bulk frame number in LUT RAM. The frame is unsent while that number
  // is not behind the count of bulk frames handed over. An unsent frame lies at most QUEUE_DEPTH + 1 frames ahead
  // of the count, so the full number is rebuilt from the count when a priority entry needs it. A sweep reads one
  // source a cycle from a second copy and invalidates a sent frame before the 7-bit distance can wrap. It visits
  // every source within 64 cycles, because joins come at most every other cycle, and a bulk frame takes at least
  // 4 cycles to hand over, so a sent frame is at most 17 behind when it is invalidated.
  bulk_mark_t          marks [SOURCES];
  bulk_mark_t          sweep_mark;
  logic [SOURCE_W-1:0] sweep_source;
  logic                sweep_clearing;
  logic                join_bulk;
  logic                mark_write;
  logic [SOURCE_W-1:0] mark_source;
  bulk_mark_t          mark_data;

  always_comb begin
    logic [NUMBER_W-1:0] sweep_distance;
    sent_after_handover = bulk_sent[NUMBER_W-1:0] + NUMBER_W'(bulk_handover);
    bulk_open_number    = container_sequence[BULK][NUMBER_W-1:0];
    ahead_mark     = marks[ahead_source];
    sweep_mark     = marks[sweep_source];
    sweep_distance = sweep_mark.number - sent_after_handover;
    join_bulk      = arrival && !in_priority;
    mark_write     = join_bulk || sweep_clearing || (sweep_mark.valid && sweep_distance[NUMBER_W-1]);
    mark_source    = join_bulk ? in_source : sweep_source;
    mark_data      = join_bulk ? {1'b1, joined_bulk_number} : '0;
  end

  always_ff @(posedge clk) begin
    if (mark_write) marks[mark_source] <= mark_data;
  end

  // Sweep the sources
  // The first pass after reset clears every mark, and the packer reports no room until it is done.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_source   <= '0;
      sweep_clearing <= 1'b1;
    end else if (!join_bulk) begin
      sweep_source <= sweep_source + 1'b1;
      if (&sweep_source) sweep_clearing <= 1'b0;
    end
  end

  // Write entry words
  logic        ring_write [2];
  logic [31:0] ring_read_data [2];
  logic        ring_read [2];
  logic [BULK_ADDR_W-1:0]     bulk_read_address;
  logic [PRIORITY_ADDR_W-1:0] priority_read_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) writing_priority <= 1'b0;
    else if (arrival) writing_priority <= in_priority;
  end

  always_comb begin
    logic entry_priority;
    entry_priority       = in_first ? in_priority : writing_priority;
    ring_write[BULK]     = in_valid && !entry_priority;
    ring_write[PRIORITY] = in_valid && entry_priority;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer[BULK]     <= '0;
      write_pointer[PRIORITY] <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (ring_write[k]) write_pointer[k] <= write_pointer[k] + 1'b1;
      end
    end
  end

  gw_sram_1r1w #(.ADDR_W(BULK_ADDR_W), .DATA_W(32)) u_bulk_ring (
    .wr_clk (clk),
    .wr_en  (ring_write[BULK]),
    .wr_addr(write_pointer[BULK][BULK_ADDR_W-1:0]),
    .wr_data(in_data),
    .rd_clk (clk),
    .rd_en  (ring_read[BULK]),
    .rd_addr(bulk_read_address),
    .rd_data(ring_read_data[BULK])
  );

  gw_sram_1r1w #(.ADDR_W(PRIORITY_ADDR_W), .DATA_W(32)) u_priority_ring (
    .wr_clk (clk),
    .wr_en  (ring_write[PRIORITY]),
    .wr_addr(write_pointer[PRIORITY][PRIORITY_ADDR_W-1:0]),
    .wr_data(in_data),
    .rd_clk (clk),
    .rd_en  (ring_read[PRIORITY]),
    .rd_addr(priority_read_address),
    .rd_data(ring_read_data[PRIORITY])
  );

  // Report room for the next entry
  // An entry can add at most one queued frame per class, so one free slot is enough to accept it.
  logic [QUEUE_W:0] queued [2];
  logic [POINTER_W-1:0] ring_free [2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      queued[k]    = queue_tail[k] - queue_head[k];
      ring_free[k] = RING_SIZE[POINTER_W * k +: POINTER_W] - (write_pointer[k] - read_pointer[k]);
    end
    space_bulk     = ((QUEUE_W + 2)'(queued[BULK]) + (QUEUE_W + 2)'(open_count[BULK] != 8'd0)
                      < (QUEUE_W + 2)'(QUEUE_DEPTH)) ? 11'(ring_free[BULK]) : '0;
    space_priority = ((QUEUE_W + 2)'(queued[PRIORITY]) + (QUEUE_W + 2)'(open_count[PRIORITY] != 8'd0)
                      < (QUEUE_W + 2)'(QUEUE_DEPTH)) ? 11'(ring_free[PRIORITY]) : '0;
    if (sweep_clearing) begin
      space_bulk     = '0;
      space_priority = '0;
    end
  end

  // Pick the next frame
  typedef enum logic [1:0] {O_IDLE, O_FRAME, O_DATA} output_state_e;

  output_state_e    output_state;
  logic             current_class;
  logic [8:0]       current_words;
  logic [7:0]       current_count;
  logic [15:0]      current_sequence;
  logic [15:0]      current_barrier;
  logic [8:0]       current_total;
  logic [8:0]       word_index;
  logic             priority_eligible;
  logic             head_complete [2];
  logic [8:0]       head_words [2];
  logic             start_frame;
  logic             start_class;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      head_words[k]    = head_entry[k].words;
      head_complete[k] = (write_pointer[k] - read_pointer[k]) >= POINTER_W'(head_words[k]);
    end
    priority_eligible = queued[PRIORITY] != '0
                        && (!head_entry[PRIORITY].barrier_valid
                            || $signed(bulk_sent - head_entry[PRIORITY].barrier) >= 0);
    start_frame = 1'b0;
    start_class = 1'b0;
    if (output_state == O_IDLE) begin
      if (priority_eligible) begin
        start_frame = head_complete[PRIORITY];
        start_class = 1'b1;
      end else if (queued[BULK] != '0) begin
        start_frame = head_complete[BULK];
      end
    end
  end

  assign bulk_handover        = frame_valid && frame_ready && !frame_priority;

  // Hand frames to the transmitter
  logic word_accept;

  assign frame_valid   = output_state == O_FRAME;
  assign frame_priority   = current_class;
  assign frame_length  = 11'({current_total, 2'b00});
  assign frame_barrier = current_barrier;
  assign word_valid    = output_state == O_DATA;
  assign word_last     = word_index == current_total - 9'd1;
  assign word_accept   = word_valid && word_ready;

  always_comb begin
    if (word_index == 9'd0)               word_data = {CONTAINER_VERSION, current_class, 3'b000, current_count, current_sequence};
    else if (word_index <= current_words) word_data = ring_read_data[current_class];
    else                                  word_data = 32'h0;
  end

  // Read the next content word when the current word is taken
  always_comb begin
    ring_read[BULK]       = word_accept && word_index < current_words && !current_class;
    ring_read[PRIORITY]   = word_accept && word_index < current_words && current_class;
    bulk_read_address     = read_address[BULK_ADDR_W-1:0];
    priority_read_address = read_address[PRIORITY_ADDR_W-1:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_state     <= O_IDLE;
      current_class    <= 1'b0;
      current_words    <= '0;
      current_count    <= '0;
      current_sequence <= '0;
      current_barrier  <= '0;
      current_total    <= '0;
      word_index       <= '0;
      queue_head[BULK]     <= '0;
      queue_head[PRIORITY] <= '0;
      read_pointer[BULK]     <= '0;
      read_pointer[PRIORITY] <= '0;
      read_address     <= '0;
      bulk_sent        <= '0;
    end else begin
      case (output_state)
        O_IDLE: begin
          if (start_frame) begin
            current_class    <= start_class;
            current_words    <= head_words[start_class];
            current_count    <= head_entry[start_class].count;
            // Number the head frame by the closed count less the frames still queued
            current_sequence <= container_sequence[start_class] - 16'(queued[start_class]);
            current_barrier  <= start_class && head_entry[PRIORITY].barrier_valid ? head_entry[PRIORITY].barrier
                                                                                   : 16'd0;
            if (start_class && head_words[start_class] <= CAPACITY[9 * PRIORITY +: 9])
              current_total <= 9'(PRIORITY_PAYLOAD_BYTES / 4);
            else
              current_total <= head_words[start_class] + 9'd1;
            queue_head[start_class] <= queue_head[start_class] + 1'b1;
            read_address <= read_pointer[start_class];
            output_state <= O_FRAME;
          end
        end

        O_FRAME: begin
          if (frame_ready) begin
            if (!current_class) bulk_sent <= bulk_sent + 16'd1;
            word_index   <= '0;
            output_state <= O_DATA;
          end
        end

        O_DATA: begin
          // The read address has passed the frame's words when its last word goes out
          if (word_accept) begin
            word_index <= word_index + 9'd1;
            if (ring_read[current_class]) read_address <= read_address + 1'b1;
            if (word_last) begin
              read_pointer[current_class] <= read_address;
              output_state <= O_IDLE;
            end
          end
        end

        default: output_state <= O_IDLE;
      endcase
    end
  end

endmodule
