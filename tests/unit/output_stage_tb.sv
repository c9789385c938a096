// =============================================================================
// output_stage_tb.sv : unit testbench of the lane output stage
// =============================================================================

module output_stage_tb;

  localparam int RESET_CYCLES   = 6;
  localparam int WATCHDOG       = 100000;
  localparam int ENTRIES        = 4;
  localparam int PRINT_LIMIT    = 100;

  // A flip may wait this many cycles at a queue head while the store has room.
  localparam int PATIENCE       = 3;

  // Phases of the run
  localparam int PHASE_ZERO     = 0;
  localparam int PHASE_RESTART  = 1;
  localparam int PHASE_RANDOM   = 2;

  // Data patterns
  localparam int DATA_RANDOM    = 0;
  localparam int DATA_WALK_ONE  = 1;
  localparam int DATA_WALK_ZERO = 2;
  localparam int DATA_HALVES    = 3;
  localparam int DATA_CHECKER   = 4;

  // ---------------------------------------------------------------------------
  // Clock and counters
  // ---------------------------------------------------------------------------
  logic clk = 1'b0;
  always #0.5 clk = !clk;

  int cycle          = 0;
  int errors         = 0;
  int words_checked  = 0;
  int store_applied  = 0;
  int store_dropped  = 0;
  int rmw_applied    = 0;
  int cleared_flips  = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= PRINT_LIMIT) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, text);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Unit under test
  // ---------------------------------------------------------------------------
  logic         rst_n           = 1'b0;
  logic [7:0]   land_word       = '0;
  logic [7:0]   leave_select    = '0;
  logic         lane_cleared    = 1'b0;
  logic [7:0]   role_leaving    = '0;
  logic [7:0]   role_oldest     = '0;
  logic [7:0]   sram_real       = '0;
  logic         oldest_closed   = 1'b0;
  logic [7:0]   flip_req        = '0;
  logic [63:0]  flip_word       = '0;
  logic [47:0]  flip_bit        = '0;
  logic [7:0]   pull_ack;
  logic [511:0] read_data       = '0;
  logic [127:0] leaving_row_bad = '1;
  logic [2:0]   rmw_flips       = '0;
  logic         out_valid;
  logic         out_sob;
  logic [63:0]  out_data;
  logic         out_row_bad;
  logic [3:0]   stat_flips;
  logic         stat_uncorrectable;

  output_stage dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .land_word          (land_word),
    .leave_select       (leave_select),
    .lane_cleared       (lane_cleared),
    .role_leaving       (role_leaving),
    .role_oldest        (role_oldest),
    .sram_real          (sram_real),
    .oldest_closed      (oldest_closed),
    .flip_req           (flip_req),
    .flip_word          (flip_word),
    .flip_bit           (flip_bit),
    .pull_ack           (pull_ack),
    .read_data          (read_data),
    .leaving_row_bad    (leaving_row_bad),
    .rmw_flips          (rmw_flips),
    .out_valid          (out_valid),
    .out_sob            (out_sob),
    .out_data           (out_data),
    .out_row_bad        (out_row_bad),
    .stat_flips         (stat_flips),
    .stat_uncorrectable (stat_uncorrectable)
  );

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------
  // Own generators with fixed seeds, so that the run does not depend on the
  // simulator's start state.
  logic [63:0] scenario_state = 64'h2545_F491_4F6C_DD1D;
  logic [63:0] noise_state    = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [63:0] scenario_random();
    scenario_state = scenario_state ^ (scenario_state << 13);
    scenario_state = scenario_state ^ (scenario_state >> 7);
    scenario_state = scenario_state ^ (scenario_state << 17);
    return scenario_state;
  endfunction

  function automatic logic [63:0] noise_random();
    noise_state = noise_state ^ (noise_state << 13);
    noise_state = noise_state ^ (noise_state >> 7);
    noise_state = noise_state ^ (noise_state << 17);
    return noise_state;
  endfunction

  function automatic int scenario_below(input int limit);
    return int'(scenario_random() % 64'(limit));
  endfunction

  // ---------------------------------------------------------------------------
  // Reference model
  // ---------------------------------------------------------------------------
  typedef struct {
    int id;
    int sram;
    int word;
    int bit_index;
    bit must_apply;
  } flip_t;

  typedef struct {
    flip_t flip;
    int    ack_cycle;
    int    read_cycle;
    bit    applied;
  } entry_t;

  flip_t        queues [8][$];
  flip_t        push_requests [$];
  entry_t       store [$];
  logic [63:0]  image [8][256];
  logic [127:0] block_flags [8];
  int           read_upto [8];
  int           next_flip_id = 0;
  int           waiting      = 0;

  initial begin
    for (int sram = 0; sram < 8; sram++) begin
      block_flags[sram] = '1;
      read_upto[sram]   = 255;
      for (int word = 0; word < 256; word++) begin
        image[sram][word] = '0;
      end
    end
  end

  // Flips held in the store in a cycle: taken before it, and not yet past the
  // view stage of their word
  function automatic int store_occupancy(input int now);
    int count = 0;
    foreach (store[index]) begin
      if (store[index].ack_cycle < now && (!store[index].applied || store[index].read_cycle + 1 >= now)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic string flip_text(input flip_t flip);
    return $sformatf("flip %0d (SRAM %0d word %0d bit %0d)", flip.id, flip.sram, flip.word, flip.bit_index);
  endfunction

  // ---------------------------------------------------------------------------
  // Lane state
  // ---------------------------------------------------------------------------
  // Port stage, landing stage and roles as the lane control unit produces them
  logic         lane_synced       = 1'b0;
  logic [7:0]   lane_next_index   = '0;
  logic [3:0]   lane_seq          = '0;
  logic [7:0]   lane_valid        = '0;
  logic [7:0]   lane_zero         = '0;
  logic [7:0]   land_select       = '0;
  logic [63:0]  land_data         = '0;
  logic         land_last         = 1'b0;
  logic         land_abandon      = 1'b0;
  logic         rotate            = 1'b0;
  logic [7:0]   view_valid_first  = '0;
  logic [7:0]   view_valid_second = '0;
  logic [2:0]   view_seq_first    = '0;
  logic [2:0]   view_seq_second   = '0;
  logic [7:0]   rmw_read          = '0;

  // Stimulus, written by the scenario at the falling edge
  bit           stim_valid  = 1'b0;
  bit           stim_sob    = 1'b0;
  bit           stim_clear  = 1'b0;
  bit           zero_start  = 1'b0;
  logic [63:0]  stim_data   = '0;
  logic [127:0] next_flags  = '0;

  // Expected outputs of the next cycle
  bit           expect_check   = 1'b0;
  bit           expect_valid   = 1'b0;
  bit           expect_sob     = 1'b0;
  bit           expect_row_bad = 1'b0;
  bit           expect_uncorr  = 1'b0;
  int           expect_flips   = 0;
  logic [63:0]  expect_data    = '0;

  // Leaving read of the cycle before, now in the view stage
  bit           view_read    = 1'b0;
  bit           view_sob     = 1'b0;
  bit           view_row_bad = 1'b0;
  bit           view_uncorr  = 1'b0;
  int           view_count   = 0;
  logic [63:0]  view_data    = '0;

  // ---------------------------------------------------------------------------
  // Cycle model
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    int           occupancy;
    int           source;
    int           leave_sram_index;
    int           word;
    logic [63:0]  mask;
    int           count;
    flip_t        flip;
    entry_t       kept [$];
    logic [7:0]   role_landing;
    logic [7:0]   rmw_read_next;
    int           rmw_count;
    logic [511:0] read_next;
    logic [7:0]   request_next;
    logic [63:0]  word_next;
    logic [47:0]  bit_next;

    logic         word_in;
    logic         block_start;
    logic         lost_sync;
    logic         accept;
    logic         abandon;
    logic [7:0]   word_index;
    logic [2:0]   word_sram;
    logic [2:0]   leave_sram;
    logic         block_end;
    logic         advance;
    logic         valid_clear;
    logic         synced_next;
    logic [7:0]   next_index_next;
    logic [3:0]   seq_next;
    logic [7:0]   valid_next;
    logic [7:0]   zero_next;

    // -------------------------------------------------------------------------
    // Outputs of this cycle
    // -------------------------------------------------------------------------
    if (expect_check) begin
      if (out_valid !== expect_valid) begin
        fail($sformatf("out_valid %b, expected %b", out_valid, expect_valid));
      end
      if (out_sob !== expect_sob) begin
        fail($sformatf("out_sob %b, expected %b", out_sob, expect_sob));
      end
      if (out_row_bad !== expect_row_bad) begin
        fail($sformatf("out_row_bad %b, expected %b", out_row_bad, expect_row_bad));
      end
      if (stat_uncorrectable !== expect_uncorr) begin
        fail($sformatf("stat_uncorrectable %b, expected %b", stat_uncorrectable, expect_uncorr));
      end
      if (stat_flips !== 4'(expect_flips)) begin
        fail($sformatf("stat_flips %0d, expected %0d", stat_flips, expect_flips));
      end
      if (expect_valid) begin
        words_checked++;
        if (out_data !== expect_data) begin
          fail($sformatf("out_data %h, expected %h (bits %h differ)", out_data, expect_data, out_data ^ expect_data));
        end
      end
    end

    // -------------------------------------------------------------------------
    // Flips taken by the output stage
    // -------------------------------------------------------------------------
    occupancy = store_occupancy(cycle);

    if (rst_n && pull_ack != 8'd0) begin
      if (!$onehot(pull_ack)) begin
        fail($sformatf("pull_ack %b takes more than one queue", pull_ack));
      end
      for (int sram = 0; sram < 8; sram++) begin
        if (pull_ack[sram]) begin
          if (!flip_req[sram] || queues[sram].size() == 0) begin
            fail($sformatf("pull_ack on the empty queue of SRAM %0d", sram));
          end else begin
            flip = queues[sram].pop_front();
            if (!(role_leaving[sram] || (role_oldest[sram] && oldest_closed))) begin
              fail($sformatf("%s taken while its SRAM is neither leaving nor the closed oldest block", flip_text(flip)));
            end
            if (sram_real[sram]) begin
              if (occupancy >= ENTRIES) begin
                fail($sformatf("%s taken while the store holds %0d flips", flip_text(flip), occupancy));
              end
              if (read_upto[sram] >= flip.word) begin
                fail($sformatf("%s taken after its word left", flip_text(flip)));
              end
              store.push_back('{flip: flip, ack_cycle: cycle, read_cycle: 0, applied: 1'b0});
            end else begin
              store_dropped++;
              if (flip.must_apply) begin
                fail($sformatf("%s dropped", flip_text(flip)));
              end
            end
          end
        end
      end
    end

    // A flip must not wait at the head of the leaving queue, or of the closed
    // oldest queue, while the store has room for it.
    source = -1;
    for (int sram = 0; sram < 8; sram++) begin
      if (role_leaving[sram] && flip_req[sram]) begin
        source = sram;
      end
    end
    if (source < 0) begin
      for (int sram = 0; sram < 8; sram++) begin
        if (oldest_closed && role_oldest[sram] && flip_req[sram]) begin
          source = sram;
        end
      end
    end
    if (rst_n && source >= 0 && pull_ack == 8'd0 && (!sram_real[source] || occupancy < ENTRIES)) begin
      waiting++;
      if (waiting == PATIENCE + 1) begin
        fail($sformatf("flip of SRAM %0d waits %0d cycles with %0d flips in the store", source, waiting, occupancy));
      end
    end else begin
      waiting = 0;
    end

    // Lane clear drops the store after the view stage of this cycle
    if (lane_cleared) begin
      kept.delete();
      foreach (store[index]) begin
        if (store[index].applied) begin
          kept.push_back(store[index]);
        end else begin
          cleared_flips++;
        end
      end
      store = kept;
    end

    // -------------------------------------------------------------------------
    // Expected outputs of the next cycle
    // -------------------------------------------------------------------------
    expect_check = 1'b1;
    if (!rst_n) begin
      expect_valid   = 1'b0;
      expect_sob     = 1'b0;
      expect_row_bad = 1'b0;
      expect_uncorr  = 1'b0;
      expect_flips   = 0;
    end else begin
      expect_valid   = view_read;
      expect_sob     = view_read && view_sob;
      expect_row_bad = view_read && view_row_bad;
      expect_uncorr  = view_read && view_uncorr;
      expect_flips   = int'(rmw_flips) + (view_read ? view_count : 0);
      expect_data    = view_data;
    end

    // -------------------------------------------------------------------------
    // Leaving read
    // -------------------------------------------------------------------------
    read_next = {noise_random(), noise_random(), noise_random(), noise_random(),
                 noise_random(), noise_random(), noise_random(), noise_random()};
    view_read = 1'b0;
    if (leave_select != 8'd0) begin
      leave_sram_index = 0;
      for (int sram = 0; sram < 8; sram++) begin
        if (leave_select[sram]) begin
          leave_sram_index = sram;
        end
      end
      word = int'(land_word);

      for (int index = 0; index < queues[leave_sram_index].size(); index++) begin
        if (queues[leave_sram_index][index].word == word && queues[leave_sram_index][index].must_apply) begin
          fail($sformatf("%s still queued when its word is read", flip_text(queues[leave_sram_index][index])));
        end
      end

      mask  = '0;
      count = 0;
      foreach (store[index]) begin
        if (!store[index].applied && store[index].flip.sram == leave_sram_index && store[index].flip.word == word
            && store[index].ack_cycle <= cycle) begin
          mask[store[index].flip.bit_index] = !mask[store[index].flip.bit_index];
          count++;
          store[index].applied    = 1'b1;
          store[index].read_cycle = cycle;
          store_applied++;
        end
      end

      view_read    = 1'b1;
      view_sob     = word == 0;
      view_row_bad = block_flags[leave_sram_index][word / 2];
      view_uncorr  = word == 0 && block_flags[leave_sram_index] != '0;
      view_count   = count;
      view_data    = image[leave_sram_index][word] ^ mask;
      read_next[leave_sram_index * 64 +: 64] = image[leave_sram_index][word];
      read_upto[leave_sram_index] = word;
    end

    kept.delete();
    foreach (store[index]) begin
      if (!store[index].applied || store[index].read_cycle >= cycle) begin
        kept.push_back(store[index]);
      end
    end
    store = kept;

    // -------------------------------------------------------------------------
    // Landing write
    // -------------------------------------------------------------------------
    for (int sram = 0; sram < 8; sram++) begin
      if (land_select[sram]) begin
        image[sram][land_word] = land_data;
      end
    end

    // -------------------------------------------------------------------------
    // Flip writes into the window
    // -------------------------------------------------------------------------
    role_landing = 8'd1 << lane_seq[2:0];
    rmw_count    = 0;
    for (int sram = 0; sram < 8; sram++) begin
      logic open;
      logic start;
      logic drop;
      open  = !role_landing[sram] && !role_leaving[sram] && !(role_oldest[sram] && oldest_closed);
      start = flip_req[sram] && open && sram_real[sram] && !rmw_read[sram];
      drop  = flip_req[sram] && (role_landing[sram] || (open && !sram_real[sram]));
      rmw_read_next[sram] = rst_n && start;
      if (rst_n && (start || drop)) begin
        if (pull_ack[sram]) begin
          fail($sformatf("queue of SRAM %0d taken by the output stage and the flip writes", sram));
        end else if (queues[sram].size() != 0) begin
          flip = queues[sram].pop_front();
          if (start) begin
            image[sram][flip.word][flip.bit_index] = !image[sram][flip.word][flip.bit_index];
            rmw_applied++;
          end else if (flip.must_apply) begin
            fail($sformatf("%s dropped by the flip writes", flip_text(flip)));
          end
        end
      end
      rmw_count += int'(rmw_read[sram]);
    end
    rmw_read  <= rmw_read_next;
    rmw_flips <= rst_n ? 3'(rmw_count) : 3'd0;

    // -------------------------------------------------------------------------
    // Queue pushes and flushes
    // -------------------------------------------------------------------------
    while (push_requests.size() != 0) begin
      flip = push_requests.pop_front();
      queues[flip.sram].push_back(flip);
    end

    // The decode side flushes with its view of the lane, two cycles late.
    for (int sram = 0; sram < 8; sram++) begin
      if (view_seq_second == 3'(sram) || !view_valid_second[sram]) begin
        for (int index = 0; index < queues[sram].size(); index++) begin
          if (queues[sram][index].must_apply) begin
            fail($sformatf("%s flushed", flip_text(queues[sram][index])));
          end
        end
        queues[sram].delete();
      end
    end
    view_valid_second <= view_valid_first;
    view_seq_second   <= view_seq_first;
    view_valid_first  <= lane_valid;
    view_seq_first    <= lane_seq[2:0];

    // -------------------------------------------------------------------------
    // Release flags of the leaving block
    // -------------------------------------------------------------------------
    if (rotate) begin
      leaving_row_bad <= block_flags[3'(lane_seq[2:0] + 3'd1)];
    end

    // -------------------------------------------------------------------------
    // Port stage
    // -------------------------------------------------------------------------
    word_in     = rst_n && stim_valid && !stim_clear;
    block_start = word_in && stim_sob && (!lane_synced || lane_next_index != 8'd0);
    lost_sync   = word_in && !stim_sob && lane_synced && lane_next_index == 8'd0;
    accept      = block_start || (word_in && lane_synced && !lost_sync);
    abandon     = block_start && lane_next_index != 8'd0;
    word_index  = block_start ? 8'd0 : lane_next_index;
    word_sram   = abandon ? lane_seq[2:0] + 3'd1 : lane_seq[2:0];
    leave_sram  = lane_seq[2:0] + 3'd1;
    block_end   = accept && word_index == 8'd255;
    advance     = abandon || block_end;
    valid_clear = rst_n && (stim_clear || lost_sync || block_start);

    synced_next = lane_synced;
    if (rst_n && (stim_clear || lost_sync)) begin
      synced_next = 1'b0;
    end else if (block_start) begin
      synced_next = 1'b1;
    end
    next_index_next = accept ? word_index + 8'd1 : lane_next_index;
    seq_next        = advance ? lane_seq + 4'd1 : lane_seq;
    valid_next      = lane_valid;
    zero_next       = lane_zero;
    if (valid_clear) begin
      valid_next = '0;
      zero_next  = '0;
    end
    if (block_start && zero_start) begin
      valid_next[word_sram - 3'd1] = 1'b1;
      zero_next[word_sram - 3'd1]  = 1'b1;
    end
    if (accept && word_index == 8'd0) begin
      valid_next[word_sram]  = 1'b1;
      block_flags[word_sram] = next_flags;
      read_upto[word_sram]   = -1;
    end
    if (block_end) begin
      valid_next[leave_sram] = 1'b0;
      zero_next[leave_sram]  = 1'b0;
    end

    if (!rst_n) begin
      synced_next     = 1'b0;
      next_index_next = '0;
      seq_next        = '0;
      valid_next      = '0;
      zero_next       = '0;
    end

    lane_synced     <= synced_next;
    lane_next_index <= next_index_next;
    lane_seq        <= seq_next;
    lane_valid      <= valid_next;
    lane_zero       <= zero_next;

    // -------------------------------------------------------------------------
    // Landing stage and roles of the next cycle
    // -------------------------------------------------------------------------
    if (accept) begin
      land_word <= word_index;
      land_data <= stim_data;
    end
    land_select   <= accept ? 8'd1 << word_sram : 8'd0;
    leave_select  <= (accept && !block_start && lane_valid[leave_sram] && !lane_zero[leave_sram]) ? 8'd1 << leave_sram : 8'd0;
    land_last     <= block_end;
    land_abandon  <= abandon;
    lane_cleared  <= valid_clear;
    rotate        <= rst_n && (land_last || land_abandon);
    role_leaving  <= 8'd1 << 3'(seq_next[2:0] + 3'd1);
    role_oldest   <= 8'd1 << 3'(seq_next[2:0] + 3'd2);
    sram_real     <= valid_next & ~zero_next;
    oldest_closed <= next_index_next == 8'd255;

    // -------------------------------------------------------------------------
    // Queue heads and SRAM outputs of the next cycle
    // -------------------------------------------------------------------------
    // Empty queues and SRAMs that are not read show noise on their lanes.
    word_next = noise_random();
    bit_next  = 48'(noise_random());
    for (int sram = 0; sram < 8; sram++) begin
      request_next[sram] = queues[sram].size() != 0;
      if (request_next[sram]) begin
        word_next[sram * 8 +: 8] = 8'(queues[sram][0].word);
        bit_next[sram * 6 +: 6]  = 6'(queues[sram][0].bit_index);
      end
    end
    flip_req  <= request_next;
    flip_word <= word_next;
    flip_bit  <= bit_next;
    read_data <= read_next;

    rst_n <= cycle + 1 >= RESET_CYCLES;
    cycle++;
  end

  // ---------------------------------------------------------------------------
  // Scenario tasks
  // ---------------------------------------------------------------------------
  bit abort_block = 1'b0;

  function automatic int leaving_sram();
    return int'(3'(lane_seq[2:0] + 3'd1));
  endfunction

  // Window block k places before the landing block (W6 is 1, W1 is 6)
  function automatic int window_sram(input int age);
    return int'(3'(lane_seq[2:0] - 3'(age)));
  endfunction

  function automatic int oldest_sram();
    return window_sram(6);
  endfunction

  function automatic bit sram_is_real(input int sram);
    return lane_valid[sram] && !lane_zero[sram];
  endfunction

  function automatic bit flip_pending(input int sram, input int word, input int bit_index);
    foreach (store[index]) begin
      if (!store[index].applied && store[index].flip.sram == sram && store[index].flip.word == word
          && store[index].flip.bit_index == bit_index) begin
        return 1'b1;
      end
    end
    for (int index = 0; index < queues[sram].size(); index++) begin
      if (queues[sram][index].word == word && queues[sram][index].bit_index == bit_index) begin
        return 1'b1;
      end
    end
    foreach (push_requests[index]) begin
      if (push_requests[index].sram == sram && push_requests[index].word == word
          && push_requests[index].bit_index == bit_index) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Flips that are or will be in the store (leaving and oldest queues)
  function automatic int store_demand();
    int count = 0;
    foreach (store[index]) begin
      if (!store[index].applied) begin
        count++;
      end
    end
    count += queues[leaving_sram()].size() + queues[oldest_sram()].size() + push_requests.size();
    return count;
  endfunction

  // The flip becomes a queue head in the cycle in which the word sent next
  // lands and the leaving word with the same index is read.
  task automatic push(input int sram, input int word, input int bit_index, input bit must_apply);
    push_requests.push_back('{id: next_flip_id, sram: sram, word: word, bit_index: bit_index, must_apply: must_apply});
    next_flip_id++;
  endtask

  task automatic send_word(input bit sob, input logic [63:0] data);
    stim_valid = 1'b1;
    stim_sob   = sob;
    stim_data  = data;
    @(negedge clk);
    stim_valid = 1'b0;
    stim_sob   = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  function automatic logic [63:0] pattern_word(input int pattern, input int word);
    case (pattern)
      DATA_WALK_ONE:  return 64'd1 << (word % 64);
      DATA_WALK_ZERO: return ~(64'd1 << (word % 64));
      DATA_HALVES:    return (word % 4 < 2) ? '1 : '0;
      DATA_CHECKER:   return (word % 2 == 0) ? 64'hAAAA_AAAA_AAAA_AAAA : 64'h5555_5555_5555_5555;
      default:        return scenario_random();
    endcase
  endfunction

  function automatic logic [127:0] random_flags();
    logic [127:0] flags;
    flags = '0;
    case (scenario_below(4))
      0: flags[scenario_below(128)] = 1'b1;
      1: flags = {scenario_random(), scenario_random()};
      default: flags = '0;
    endcase
    return flags;
  endfunction

  function automatic logic [127:0] directed_flags(input int block);
    logic [127:0] flags;
    flags = '0;
    case (block % 5)
      1: begin
        flags[0]   = 1'b1;
        flags[127] = 1'b1;
      end
      2: flags[64] = 1'b1;
      3: flags = '1;
      default: flags = '0;
    endcase
    return flags;
  endfunction

  // ---------------------------------------------------------------------------
  // Directed cases
  // ---------------------------------------------------------------------------
  // Called before each word of a block is sent. During block b of the first
  // phase, SRAM b mod 8 lands, the zero block sits in SRAM 7, and SRAM
  // (b + 1) mod 8 leaves block b - 7.
  task automatic directed_hook(input int phase, input int block, input int word);
    int sram;

    if (phase == PHASE_ZERO) begin
      // Zero block as the closed oldest block: taken and dropped
      if (block == 5 && word == 254) begin
        push(oldest_sram(), 40, 9, 1'b0);
      end
      if (block == 6 && word == 0 && queues[7].size() != 0) begin
        fail("flip for the zero block as W1 not taken");
      end

      // Zero block leaving: taken and dropped, takes no entry
      if (block == 6 && word == 10) begin
        push(leaving_sram(), 100, 3, 1'b0);
      end
      if (block == 6 && word == 20 && queues[7].size() != 0) begin
        fail("flip for the zero block as X not taken");
      end

      // Five flips for W1 after word 254: four fill the store, the fifth waits
      if (block == 6 && word == 254) begin
        sram = oldest_sram();
        push(sram, 20, 0, 1'b1);
        push(sram, 21, 63, 1'b1);
        push(sram, 50, 8, 1'b1);
        push(sram, 51, 55, 1'b1);
        push(sram, 200, 17, 1'b1);
      end

      // Leaving block 0: bit 3 clear and set, two flips on one word, a gap,
      // and a flip taken in the cycle its word is read
      if (block == 7 && word == 60) begin
        push(leaving_sram(), 90, 2, 1'b1);
        push(leaving_sram(), 91, 13, 1'b1);
      end
      if (block == 7 && word == 100) begin
        push(leaving_sram(), 180, 5, 1'b1);
        push(leaving_sram(), 180, 44, 1'b1);
      end
      if (block == 7 && word == 120) begin
        idle(7);
      end
      if (block == 7 && word == 230) begin
        push(leaving_sram(), 230, 61, 1'b1);
      end

      // Flips into the window, written by the flip writes
      if (block == 8 && word == 100) begin
        push(oldest_sram(), 5, 1, 1'b1);
        push(oldest_sram(), 7, 2, 1'b1);
        push(window_sram(5), 9, 3, 1'b1);
        push(window_sram(2), 11, 4, 1'b1);
        push(window_sram(1), 13, 5, 1'b1);
        push(window_sram(1), 15, 6, 1'b1);
      end

      // Leaving SRAMs 1 to 7, one flip with bit 3 clear and one with it set
      if (block >= 8 && block <= 13 && word == 20) begin
        push(leaving_sram(), 40 + block, ((block * 11) % 64) & ~8, 1'b1);
        push(leaving_sram(), 41 + block * 3, ((block * 5) % 64) | 8, 1'b1);
      end
      if (block == 14 && word == 20) begin
        push(leaving_sram(), 60, 0, 1'b1);
        push(leaving_sram(), 61, 63, 1'b1);
        push(leaving_sram(), 62, 7, 1'b1);
        push(leaving_sram(), 63, 8, 1'b1);
      end

      // Gap after word 254: flips for word 255 of X and for W1 taken in it
      if (block == 10 && word == 255) begin
        idle(1);
        push(leaving_sram(), 255, 31, 1'b1);
        push(oldest_sram(), 3, 33, 1'b1);
        push(oldest_sram(), 130, 1, 1'b1);
        push(oldest_sram(), 255, 62, 1'b1);
        idle(11);
      end

      // Four flips on one word
      if (block == 17 && word == 10) begin
        push(leaving_sram(), 77, 0, 1'b1);
        push(leaving_sram(), 77, 31, 1'b1);
        push(leaving_sram(), 77, 32, 1'b1);
        push(leaving_sram(), 77, 63, 1'b1);
      end

      // Lane clear with a full store. The flip for word 120 is applied, the
      // word being read when the clear comes, and the other three are dropped.
      if (block == 20 && word == 50) begin
        push(leaving_sram(), 120, 2, 1'b1);
        push(leaving_sram(), 150, 40, 1'b0);
        push(leaving_sram(), 160, 41, 1'b0);
        push(leaving_sram(), 170, 42, 1'b0);
      end
      if (block == 20 && word == 121) begin
        stim_clear = 1'b1;
        for (int index = 0; index < 6; index++) begin
          send_word(1'b0, scenario_random());
        end
        stim_clear = 1'b0;
        idle(4);
        abort_block = 1'b1;
      end
    end

    if (phase == PHASE_RESTART) begin
      // First leaving block after the clear: the store must be empty
      if (block == 7 && word == 5) begin
        push(leaving_sram(), 30, 0, 1'b1);
        push(leaving_sram(), 31, 63, 1'b1);
        push(leaving_sram(), 150, 20, 1'b1);
        push(leaving_sram(), 160, 21, 1'b1);
      end

      // Sync error: the next block starts at word 77 of this one and drops these
      if (block == 12 && word == 40) begin
        push(leaving_sram(), 100, 5, 1'b0);
        push(leaving_sram(), 110, 6, 1'b0);
      end
      if (block == 12 && word == 77) begin
        abort_block = 1'b1;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Random cases
  // ---------------------------------------------------------------------------
  // A flip for the store is pushed only while fewer than four are held or
  // queued for it, so that every one is taken in time.
  task automatic push_oldest(input int sram);
    int target;
    int bit_index;
    target    = 8 + scenario_below(248);
    bit_index = scenario_below(64);
    if (store_demand() < ENTRIES && !flip_pending(sram, target, bit_index)) begin
      push(sram, target, bit_index, sram_is_real(sram));
    end
  endtask

  task automatic random_hook(input int word);
    int sram;
    int target;
    int bit_index;

    if (scenario_below(100) == 0) begin
      idle(1 + scenario_below(6));
    end

    // Leaving block
    sram = leaving_sram();
    if (scenario_below(16) == 0 && word <= 240 && store_demand() < ENTRIES) begin
      target    = word + 8 + scenario_below(248 - word);
      bit_index = scenario_below(64);
      if (!flip_pending(sram, target, bit_index)) begin
        push(sram, target, bit_index, sram_is_real(sram));
      end
    end

    // Oldest block, to the flip writes before word 254 and to the store after.
    // A gap after word 254 leaves the oldest block closed for a while.
    sram = oldest_sram();
    if (word >= 236 && scenario_below(word == 254 ? 2 : 6) == 0) begin
      push_oldest(sram);
    end
    if (word == 255 && scenario_below(4) == 0) begin
      idle(1);
      for (int index = scenario_below(3); index > 0; index--) begin
        push_oldest(sram);
      end
      idle(scenario_below(8));
    end

    // Younger window blocks. The decode side's queues still see W6 as landing
    // for two cycles after a rotation, so no flip goes to the window then.
    if (word >= 4 && scenario_below(32) == 0) begin
      sram      = window_sram(1 + scenario_below(word < 236 ? 6 : 5));
      target    = scenario_below(256);
      bit_index = scenario_below(64);
      if (lane_valid[sram] && !flip_pending(sram, target, bit_index)) begin
        push(sram, target, bit_index, sram_is_real(sram));
      end
    end
  endtask

  task automatic run_block(input int phase, input int block, input int pattern, input logic [127:0] flags);
    abort_block = 1'b0;
    next_flags  = flags;
    for (int word = 0; word < 256; word++) begin
      if (phase == PHASE_RANDOM) begin
        random_hook(word);
      end else begin
        directed_hook(phase, block, word);
      end
      if (abort_block) begin
        return;
      end
      send_word(word == 0, pattern_word(pattern, word));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  initial begin
    int pattern;

    idle(RESET_CYCLES + 4);

    // Zero start, directed cases
    zero_start = 1'b1;
    for (int block = 0; block < 21; block++) begin
      case (block)
        9:       pattern = DATA_WALK_ONE;
        10:      pattern = DATA_WALK_ZERO;
        11:      pattern = DATA_HALVES;
        12:      pattern = DATA_CHECKER;
        default: pattern = DATA_RANDOM;
      endcase
      run_block(PHASE_ZERO, block, pattern, directed_flags(block));
    end

    // Restart after the clear without a zero block, ended by a sync error
    zero_start = 1'b0;
    for (int block = 0; block < 13; block++) begin
      run_block(PHASE_RESTART, block, DATA_RANDOM, directed_flags(block + 2));
    end

    // Random cases from the sync error on
    zero_start = 1'b1;
    for (int block = 0; block < 24; block++) begin
      run_block(PHASE_RANDOM, block, DATA_RANDOM, random_flags());
    end
    idle(20);

    // A run that never reached the store proves nothing.
    if (words_checked < 8000 || store_applied < 60 || store_dropped < 2 || rmw_applied < 6 || cleared_flips < 5) begin
      fail($sformatf("run too thin: %0d words, %0d store flips, %0d dropped, %0d flip writes, %0d cleared",
                     words_checked, store_applied, store_dropped, rmw_applied, cleared_flips));
    end

    $display("bench: %0d cycles, %0d words checked, %0d flips applied at the output, %0d dropped, %0d cleared, %0d written in the window",
             cycle, words_checked, store_applied, store_dropped, cleared_flips, rmw_applied);
    if (errors > PRINT_LIMIT) begin
      $display("bench: %0d further failures not printed", errors - PRINT_LIMIT);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #(WATCHDOG);
    fail("watchdog");
    $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
