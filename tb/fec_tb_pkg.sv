// =============================================================================
// fec_tb_pkg.sv : testbench code model, channel and lane reference
// =============================================================================

package fec_tb_pkg;

  // ---------------------------------------------------------------------------
  // Geometry
  // ---------------------------------------------------------------------------
  localparam int LANES          = 8;
  localparam int ROWS           = 128;
  localparam int COLUMNS        = 128;
  localparam int WORDS          = 256;
  localparam int PAYLOAD_BITS   = 111;
  localparam int BLOCK_BITS     = ROWS * COLUMNS;
  localparam int LEAVE_DISTANCE = 7;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_CTRL          = 12'h004;
  localparam logic [11:0] ADDR_STATUS        = 12'h008;
  localparam logic [11:0] ADDR_BIST_CTRL     = 12'h00C;
  localparam logic [11:0] ADDR_BIST_FAIL     = 12'h010;
  localparam logic [11:0] ADDR_COUNT_CLEAR   = 12'h020;
  localparam logic [11:0] ADDR_CORRECTED     = 12'h100;
  localparam logic [11:0] ADDR_UNCORRECTABLE = 12'h120;

  localparam logic [31:0] ID_VALUE   = 32'h4645_4331;
  localparam logic [31:0] CTRL_RESET = 32'h0000_03FF;

  localparam int STATUS_BIST_BUSY = 8;
  localparam int STATUS_BIST_DONE = 9;
  localparam int STATUS_BIST_PASS = 10;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // ---------------------------------------------------------------------------
  // Reset and configuration timing seen at the ports
  // ---------------------------------------------------------------------------
  // Counted in core_clk cycles from the falling edge on which the bench
  // changes core_rst_n. Words driven before CORE_RESET_ENTRY cycles may still
  // land, the word driven CORE_RESET_EXIT cycles after the release is the
  // first that a lane takes, and ctl_clk rises again in that cycle. A row
  // is on the fabric ROW_LATENCY falling edges after its second word was
  // driven. AXI_READY_EDGE is the first ctl_clk edge after axi_rst_n rises
  // that can complete a handshake.
  localparam int CORE_RESET_MIN    = 16;
  localparam int AXI_RESET_MIN     = 4;
  localparam int CORE_RESET_ENTRY  = 3;
  localparam int CORE_RESET_EXIT   = 5;
  localparam int CTL_RESTART       = 5;
  localparam int AXI_RESET_ENTRY   = 3;
  localparam int AXI_READY_EDGE    = 6;
  localparam int CONFIG_SETTLE     = 24;
  localparam int ROW_LATENCY       = 7;
  localparam int DRAIN_CYCLES      = 80;

  // BIST seen at the ports, counted in core_clk edges from the edge that
  // performs the START write. A lane_sob from BIST_RESUME on locks the lanes,
  // a STATUS read sampled at BIST_BUSY_LAST still shows BIST_BUSY, and one
  // sampled at BIST_BUSY_CLEAR shows the result.
  localparam int BIST_RESUME       = 2565;
  localparam int BIST_BUSY_LAST    = 2566;
  localparam int BIST_BUSY_CLEAR   = 2568;

  // ---------------------------------------------------------------------------
  // Run state and failure reporting
  // ---------------------------------------------------------------------------
  longint cycle       = 0;
  int     error_count = 0;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 40) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void note(input string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------
  // The bench keeps its own generator so that an error pattern depends on
  // the seed plusarg alone, not on the simulator's seed.
  class prng;
    bit [63:0] state;

    function new(input bit [63:0] seed);
      state = seed ^ 64'h5DEE_CE66_D1CE_4E5B;
    endfunction

    function bit [63:0] next();
      bit [63:0] z;
      state = state + 64'h9E37_79B9_7F4A_7C15;
      z = state;
      z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
      return z ^ (z >> 31);
    endfunction

    function int below(input int limit);
      bit [63:0] value;
      value = next();
      return int'(value % 64'(limit));
    endfunction

    function int range(input int low, input int high);
      return low + below(high - low + 1);
    endfunction

    // uniform on (0, 1]
    function real uniform();
      bit [63:0] value;
      value = next() >> 11;
      return (real'(value) + 1.0) / 9007199254740992.0;
    endfunction

    function bit chance(input real probability);
      return uniform() <= probability;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Code tables
  // ---------------------------------------------------------------------------
  logic [7:0]  gf_exp [0:254];
  int          gf_log [0:255];
  logic [15:0] exponent_remainder [0:254];
  logic [16:0] generator_polynomial;

  function automatic logic [7:0] gf_times(input logic [7:0] a, input logic [7:0] b);
    if (a == 0 || b == 0) begin
      return 8'h00;
    end
    return gf_exp[(gf_log[a] + gf_log[b]) % 255];
  endfunction

  // GF(2^8) with x^8 + x^4 + x^3 + x^2 + 1, g(x) = m1(x) m3(x)
  function automatic void build_code_tables();
    logic [7:0]  value;
    logic [7:0]  minimal [0:8];
    logic [7:0]  product [0:8];
    logic [7:0]  root;
    logic [8:0]  m1;
    logic [8:0]  m3;
    logic [16:0] remainder;

    value = 8'h01;
    for (int e = 0; e < 255; e++) begin
      gf_exp[e]     = value;
      gf_log[value] = e;
      value = {value[6:0], 1'b0} ^ (value[7] ? 8'h1D : 8'h00);
    end

    // minimal polynomial of alpha^3 from its eight conjugates
    for (int i = 0; i <= 8; i++) begin
      minimal[i] = 8'h00;
    end
    minimal[0] = 8'h01;
    for (int j = 0; j < 8; j++) begin
      root = gf_exp[(3 << j) % 255];
      for (int i = 0; i <= 8; i++) begin
        product[i] = gf_times(minimal[i], root);
        if (i > 0) begin
          product[i] = product[i] ^ minimal[i-1];
        end
      end
      minimal = product;
    end
    m3 = '0;
    for (int i = 0; i <= 8; i++) begin
      if (minimal[i] > 8'h01) begin
        fail("m3(x) has a coefficient outside GF(2)");
      end
      m3[i] = minimal[i][0];
    end
    m1 = 9'h11D;

    generator_polynomial = '0;
    for (int i = 0; i <= 8; i++) begin
      if (m1[i]) begin
        generator_polynomial = generator_polynomial ^ (17'(m3) << i);
      end
    end

    remainder = 17'h00001;
    for (int e = 0; e < 255; e++) begin
      exponent_remainder[e] = remainder[15:0];
      remainder = remainder << 1;
      if (remainder[16]) begin
        remainder = remainder ^ generator_polynomial;
      end
    end
  endfunction

  // Syndrome of one bit: [7:0] S1, [15:8] S3, [16] parity
  function automatic logic [16:0] exponent_syndrome(input int exponent);
    return {1'b1, gf_exp[(3 * exponent) % 255], gf_exp[exponent % 255]};
  endfunction

  function automatic logic [16:0] column_bit_syndrome(input int row);
    return exponent_syndrome(254 - row);
  endfunction

  function automatic logic [16:0] row_bit_syndrome(input int column);
    if (column == COLUMNS - 1) begin
      return 17'h10000;
    end
    return exponent_syndrome(126 - column);
  endfunction

  // column_part[k] is row k of the previous block's column, row_part[c] is column c
  function automatic logic [16:0] codeword_syndrome(input logic [127:0] column_part,
                                                    input logic [127:0] row_part);
    logic [16:0] syndrome;
    syndrome = '0;
    for (int k = 0; k < ROWS; k++) begin
      if (column_part[k]) begin
        syndrome = syndrome ^ column_bit_syndrome(k);
      end
    end
    for (int c = 0; c < COLUMNS; c++) begin
      if (row_part[c]) begin
        syndrome = syndrome ^ row_bit_syndrome(c);
      end
    end
    return syndrome;
  endfunction

  function automatic logic [127:0] block_column(input logic [127:0] rows [ROWS], input int column);
    logic [127:0] bits;
    for (int k = 0; k < ROWS; k++) begin
      bits[k] = rows[k][column];
    end
    return bits;
  endfunction

  // ---------------------------------------------------------------------------
  // Blocks as sent
  // ---------------------------------------------------------------------------
  int block_serial = 0;

  class tx_block;
    int           id;
    int           lane;
    int           stream;
    int           number;
    bit           after_zero;
    bit           lenient;
    logic [127:0] data     [ROWS];
    logic [127:0] errors   [ROWS];
    logic [127:0] residual [ROWS];
    int           row_errors    [ROWS];
    int           column_errors [COLUMNS];
    int           error_count;
    bit [127:0]   flags;

    function new(input int lane_index);
      id   = block_serial;
      lane = lane_index;
      block_serial++;
      for (int i = 0; i < ROWS; i++) begin
        data[i]     = '0;
        errors[i]   = '0;
        residual[i] = '0;
      end
      error_count = 0;
      flags       = '0;
      lenient     = 0;
      after_zero  = 0;
    endfunction

    function logic [63:0] received_word(input int word);
      logic [127:0] row;
      row = data[word / 2] ^ errors[word / 2];
      return (word % 2 == 1) ? row[127:64] : row[63:0];
    endfunction

    function void add_error(input int row, input int column);
      errors[row][column] = ~errors[row][column];
    endfunction

    // reference state starts from the channel errors
    function void load_residual();
      error_count = 0;
      for (int i = 0; i < ROWS; i++) begin
        row_errors[i]    = 0;
        column_errors[i] = 0;
      end
      for (int i = 0; i < ROWS; i++) begin
        residual[i] = errors[i];
        row_errors[i] = $countones(errors[i]);
        error_count += row_errors[i];
        for (int c = 0; c < COLUMNS; c++) begin
          if (errors[i][c]) begin
            column_errors[c]++;
          end
        end
      end
    endfunction

    function void clear_error(input int row, input int column);
      residual[row][column] = 1'b0;
      row_errors[row]--;
      column_errors[column]--;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Staircase encoder
  // ---------------------------------------------------------------------------
  class staircase_encoder;
    logic [127:0] previous [ROWS];

    function new();
      restart();
    endfunction

    function void restart();
      for (int i = 0; i < ROWS; i++) begin
        previous[i] = '0;
      end
    endfunction

    function bit previous_is_zero();
      for (int i = 0; i < ROWS; i++) begin
        if (previous[i] != '0) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // info bits: column part at exponents 254..127, payload at 126..16
    function void encode(input logic [110:0] payload [ROWS], tx_block block);
      logic [15:0] remainder;
      logic        parity;
      logic [127:0] row;

      block.after_zero = previous_is_zero();
      for (int i = 0; i < ROWS; i++) begin
        remainder = '0;
        parity    = 1'b0;
        for (int k = 0; k < ROWS; k++) begin
          if (previous[k][i]) begin
            remainder = remainder ^ exponent_remainder[254 - k];
            parity    = ~parity;
          end
        end
        for (int c = 0; c < PAYLOAD_BITS; c++) begin
          if (payload[i][c]) begin
            remainder = remainder ^ exponent_remainder[126 - c];
            parity    = ~parity;
          end
        end
        row = '0;
        row[110:0] = payload[i];
        for (int e = 0; e < 16; e++) begin
          row[126 - e] = remainder[e];
        end
        row[127] = parity ^ (^remainder);
        block.data[i] = row;
      end
      for (int i = 0; i < ROWS; i++) begin
        previous[i] = block.data[i];
      end
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Lane transmitter with binary symmetric channel
  // ---------------------------------------------------------------------------
  class block_plan;
    bit new_stream;
    bit zero_payload;
    bit random_errors;
    bit missing_sob;
    int abort_at;
    bit lenient;
    int error_rows    [$];
    int error_columns [$];

    function new();
      new_stream    = 0;
      zero_payload  = 0;
      random_errors = 1;
      missing_sob   = 0;
      abort_at      = -1;
      lenient       = 0;
    endfunction

    function void add_error(input int row, input int column);
      error_rows.push_back(row);
      error_columns.push_back(column);
    endfunction
  endclass

  class tx_lane;
    int               lane;
    prng              random;
    prng              noise;
    staircase_encoder encoder;

    // set by the test
    bit  active;
    bit  hold;
    real bit_error_rate;
    real hole_chance;
    real long_gap_chance;
    int  long_gap_min;
    int  long_gap_max;
    bit  junk_sob;
    block_plan plans [$];
    longint restart_cycle;
    int     block_limit;

    // stream position
    tx_block   current;
    block_plan current_plan;
    int        word;
    int        stream;
    int        number;
    int        gap_left;
    longint    bits_to_error;
    int        errors_sent;

    function new(input int lane_index, input bit [63:0] seed);
      lane            = lane_index;
      random          = new(seed + 64'(lane_index) * 64'h0123_4567_89AB_CDEF);
      noise           = new(~seed + 64'(lane_index) * 64'h0F1E_2D3C_4B5A_6978);
      encoder         = new();
      active          = 0;
      hold            = 0;
      bit_error_rate  = 0.0;
      hole_chance     = 0.0;
      long_gap_chance = 0.0;
      long_gap_min    = 2;
      long_gap_max    = 2;
      junk_sob        = 0;
      restart_cycle   = -1;
      block_limit     = 1 << 30;
      current         = null;
      current_plan    = null;
      word            = 0;
      stream          = 0;
      number          = 0;
      gap_left        = 0;
      bits_to_error   = 0;
      errors_sent     = 0;
      draw_error_gap();
    endfunction

    // words sent so far of the current stream, or of one that is about to begin
    function int position();
      if (cycle < restart_cycle) begin
        return 0;
      end
      if (current == null) begin
        return number * WORDS;
      end
      return current.number * WORDS + word;
    endfunction

    function void draw_error_gap();
      real u;
      if (bit_error_rate <= 0.0) begin
        bits_to_error = 64'h7FFF_FFFF_FFFF;
        return;
      end
      u = random.uniform();
      bits_to_error = longint'($floor($ln(u) / $ln(1.0 - bit_error_rate)));
    endfunction

    function void set_error_rate(input real rate);
      bit_error_rate = rate;
      draw_error_gap();
    endfunction

    // Only the next error's position is carried. Under Verilator 5.046 the
    // block offset of a loop that counted from 0 read 0 once the loop ended,
    // so each block began with a negative gap and took about twice the rate.
    function void add_channel_errors(tx_block block);
      longint next_error;
      next_error = bits_to_error;
      while (next_error < longint'(BLOCK_BITS)) begin
        block.add_error(int'(next_error / COLUMNS), int'(next_error % COLUMNS));
        draw_error_gap();
        next_error = next_error + 1 + bits_to_error;
      end
      bits_to_error = next_error - longint'(BLOCK_BITS);
    endfunction

    function void start_block(input bit force_restart);
      logic [110:0] payload [ROWS];
      block_plan    plan;
      logic [63:0]  high;
      logic [63:0]  low;

      if (plans.size() > 0) begin
        plan = plans.pop_front();
      end else begin
        plan = new();
      end
      if (plan.new_stream || force_restart) begin
        encoder.restart();
        stream++;
        number = 0;
      end
      for (int i = 0; i < ROWS; i++) begin
        high = random.next();
        low  = random.next();
        payload[i] = plan.zero_payload ? '0 : {high[46:0], low};
      end
      current = new(lane);
      current.stream  = stream;
      current.number  = number;
      current.lenient = plan.lenient;
      encoder.encode(payload, current);
      if (plan.random_errors && !plan.zero_payload) begin
        add_channel_errors(current);
      end
      for (int i = 0; i < plan.error_rows.size(); i++) begin
        current.add_error(plan.error_rows[i], plan.error_columns[i]);
      end
      for (int i = 0; i < ROWS; i++) begin
        errors_sent += $countones(current.errors[i]);
      end
      current_plan = plan;
      word = 0;
      number++;
    endfunction

    // one lane word a cycle
    function void step(output bit valid, output bit sob, output logic [63:0] data,
                       output tx_block block, output int word_index);
      logic [63:0] junk;
      junk       = noise.next();
      valid      = 0;
      sob        = junk_sob ? junk[63] : 1'b0;
      data       = noise.next();
      block      = null;
      word_index = -1;

      if (!active) begin
        return;
      end

      if (cycle == restart_cycle) begin
        gap_left = 0;
        start_block(1);
      end else begin
        if (current == null) begin
          if (hold || cycle < restart_cycle || number >= block_limit) begin
            return;
          end
        end
        if (gap_left > 0) begin
          gap_left--;
          return;
        end
        if (hole_chance > 0.0 && noise.chance(hole_chance)) begin
          return;
        end
        if (long_gap_chance > 0.0 && noise.chance(long_gap_chance)) begin
          gap_left = noise.range(long_gap_min, long_gap_max) - 1;
          return;
        end
        if (current == null) begin
          start_block(0);
        end else if (current_plan.abort_at == word) begin
          start_block(1);
        end
      end

      valid      = 1;
      sob        = (word == 0) && !current_plan.missing_sob;
      data       = current.received_word(word);
      block      = current;
      word_index = word;
      word++;
      if (word == WORDS) begin
        current = null;
      end
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Expected fabric rows
  // ---------------------------------------------------------------------------
  // flag: 0 or 1 exactly, 2 for either. A row of a nonzero chunk may be cut
  // by a reset or a mode change, together with every later row of its chunk.
  typedef struct {
    int           block_id;
    int           stream;
    int           number;
    int           row;
    logic [110:0] payload;
    logic [110:0] clean;
    logic [110:0] allowed;
    int           flag;
    bit           lenient;
    int           chunk;
    longint       pushed;
    bit           yields;
  } expected_row_t;

  expected_row_t expected_rows [LANES][$];
  longint        last_push     [LANES] = '{default: -1};
  int            next_chunk = 1;

  // every row still owed on a lane may now be cut
  function automatic int make_lane_droppable(input int lane);
    int chunk;
    chunk = next_chunk;
    next_chunk++;
    foreach (expected_rows[lane][i]) begin
      if (expected_rows[lane][i].chunk == 0) begin
        expected_rows[lane][i].chunk = chunk;
      end
    end
    return chunk;
  endfunction

  function automatic int owed_rows(input int lane);
    int count;
    count = 0;
    foreach (expected_rows[lane][i]) begin
      if (expected_rows[lane][i].chunk == 0) begin
        count++;
      end
    end
    return count;
  endfunction

  // ---------------------------------------------------------------------------
  // Lane reference
  // ---------------------------------------------------------------------------
  // Follows the synchronization rules on the words that a lane takes, and
  // decodes the window by peeling: a codeword with one or two errors left is
  // cleared when its boundary is decodable. With at most three errors in a
  // codeword there is no miscorrection, so the result does not depend on
  // the order of decodes.
  class lane_model;
    int      lane;
    bit      synced;
    int      word;
    tx_block window [$];
    int      landing;
    bit      zero_start;
    bit      correct;
    bit      first_decodable;
    int      chunk;
    longint  flips;
    longint  lenient_errors;
    longint  uncorrectable;
    longint  flips_spread;
    bit      counters_exact;
    bit      strict_seed;

    function new(input int lane_index);
      lane            = lane_index;
      synced          = 0;
      word            = 0;
      landing         = -1;
      zero_start      = 1;
      correct         = 1;
      first_decodable = 1;
      chunk           = 0;
      flips           = 0;
      lenient_errors  = 0;
      uncorrectable   = 0;
      flips_spread    = 0;
      counters_exact  = 1;
      strict_seed     = 1;
    endfunction

    // CORRECT changed between rotations; decodes resume on the decodable boundaries
    function void set_correct(input bit enable);
      correct = enable;
      if (enable && synced) begin
        peel((word == 0) ? landing : landing - 1);
      end
    endfunction

    // CORRECT set once word 240 of the landing block has landed: (W1, W2)
    // and (W2, W3) wait for the rotation
    function void resume_after_cutoff();
      correct = 1;
      if (synced) begin
        peel(landing - 1, 1);
      end
    endfunction

    function void clear_counters();
      flips          = 0;
      flips_spread   = 0;
      lenient_errors = 0;
      uncorrectable  = 0;
      counters_exact = 1;
    endfunction

    function tx_block block_at(input int index);
      if (index < 0 || index > landing) begin
        return null;
      end
      return window[index - (landing - (window.size() - 1))];
    endfunction

    // valid bits cleared: rows still owed may be cut
    function void drop_sync(input bit cut);
      if (cut) begin
        chunk = make_lane_droppable(lane);
      end
      for (int b = landing - 6; b <= landing; b++) begin
        if (block_at(b) != null) begin
          if (block_at(b).error_count > 0) begin
            counters_exact = 0;
          end
        end
      end
      synced  = 0;
      word    = 0;
      landing = -1;
      window.delete();
    endfunction

    function void begin_cut();
      chunk = make_lane_droppable(lane);
    endfunction

    function void start_segment(tx_block block);
      drop_sync(0);
      chunk           = 0;
      synced          = 1;
      first_decodable = zero_start;
      if (zero_start && !block.after_zero) begin
        fail($sformatf("bench setup: lane %0d synchronizes with ZERO_START on a block not sent after a zero block", lane));
      end
    endfunction

    // a word that the lane takes
    function void take(tx_block block, input int index, input bit sob);
      tx_block leaving;

      if (sob) begin
        if (!(synced && word == 0)) begin
          start_segment(block);
        end
      end else if (!synced) begin
        return;
      end else if (word == 0) begin
        drop_sync(0);
        return;
      end
      if (index != word) begin
        fail($sformatf("bench: lane %0d reference at word %0d, transmitter at word %0d", lane, word, index));
      end

      if (word == 0) begin
        block.load_residual();
        take_expected_counts(block);
        window.push_back(block);
        landing++;
        if (window.size() > 9) begin
          void'(window.pop_front());
        end
        check_seed(landing);
      end

      leaving = block_at(landing - LEAVE_DISTANCE);
      if (leaving != null) begin
        if (word == 0) begin
          take_expected(leaving);
          if (leaving.flags != '0) begin
            uncorrectable++;
          end
        end
        if (word % 2 == 1) begin
          push_row(leaving, word / 2);
        end
      end

      word++;
      if (word == WORDS) begin
        word = 0;
        complete(landing);
      end
    endfunction

    function void push_row(tx_block block, input int row);
      expected_row_t entry;
      tx_block       previous_block;
      entry.block_id = block.id;
      entry.stream   = block.stream;
      entry.number   = block.number;
      entry.row      = row;
      entry.clean    = block.data[row][110:0];
      entry.payload  = block.data[row][110:0] ^ block.residual[row][110:0];
      entry.allowed  = block.errors[row][110:0];
      entry.lenient  = block.lenient;
      entry.flag     = block.flags[row];
      previous_block         = block_at(block_index(block) - 1);
      if (block.lenient) begin
        entry.flag = 2;
      end else if (previous_block != null) begin
        if (previous_block.lenient) begin
          entry.flag = 2;
        end
      end
      entry.chunk    = chunk;
      entry.pushed   = cycle;
      entry.yields   = (lane >= 4) ? (last_push[(lane + 4) % LANES] == cycle) : 1'b0;
      last_push[lane] = cycle;
      expected_rows[lane].push_back(entry);
    endfunction

    function int block_index(tx_block block);
      for (int b = landing; b > landing - int'(window.size()); b--) begin
        if (block_at(b) == block) begin
          return b;
        end
      end
      return -100;
    endfunction

    // the landing block's last word has landed
    function void complete(input int newest);
      tx_block row_block;
      tx_block column_block;
      int      count;
      bit      never;

      // release (newest-6, newest-5)
      row_block    = block_at(newest - 5);
      column_block = block_at(newest - 6);
      if (row_block != null) begin
        never = 0;
        if (column_block == null) begin
          never = !first_decodable;
        end
        for (int i = 0; i < ROWS; i++) begin
          count = row_block.row_errors[i];
          if (column_block != null) begin
            count += column_block.column_errors[i];
          end
          row_block.flags[i] = (count > 0) || never;
        end
      end

      if (correct) begin
        peel(newest);
      end
    endfunction

    function bit boundary_decodable(input int row_index);
      if (row_index < 0) begin
        return 0;
      end
      if (row_index == 0) begin
        return first_decodable;
      end
      return 1;
    endfunction

    // decode every decodable boundary of the window until nothing changes
    function void peel(input int newest, input bit cut = 0);
      bit      changed;
      tx_block row_block;
      tx_block column_block;
      int      count;

      if (!synced || newest < 0) begin
        return;
      end
      do begin
        changed = 0;
        for (int b = newest - (cut ? 2 : 4); b <= newest; b++) begin
          if (!boundary_decodable(b)) begin
            continue;
          end
          row_block    = block_at(b);
          column_block = block_at(b - 1);
          for (int i = 0; i < ROWS; i++) begin
            count = row_block.row_errors[i];
            if (column_block != null) begin
              count += column_block.column_errors[i];
            end
            if (count >= 1 && count <= 2) begin
              for (int c = 0; c < COLUMNS; c++) begin
                if (row_block.residual[i][c]) begin
                  row_block.clear_error(i, c);
                  count_flip(row_block);
                end
              end
              if (column_block != null) begin
                for (int k = 0; k < ROWS; k++) begin
                  if (column_block.residual[k][i]) begin
                    column_block.clear_error(k, i);
                    count_flip(column_block);
                  end
                end
              end
              changed = 1;
            end
          end
        end
      end while (changed);
    endfunction

    function void count_flip(tx_block block);
      if (fec_expected_pkg::loaded) begin
        return;
      end
      if (!block.lenient) begin
        flips++;
      end
    endfunction

    // -------------------------------------------------------------------------
    // Reference model outcomes
    // -------------------------------------------------------------------------
    // Where the model's file covers the run, its rows and flags replace the
    // peeled ones as a block leaves, and its flips replace the peeled count,
    // so miscorrections are predicted too. A miscorrection cycle gives a
    // range of flips, because the model does not count the design's passes.
    function void take_expected(tx_block block);
      if (!fec_expected_pkg::covers(lane, block.stream, block.number)) begin
        return;
      end
      for (int r = 0; r < ROWS; r++) begin
        block.residual[r] = fec_expected_pkg::residual(lane, block.number, r);
        block.flags[r]    = fec_expected_pkg::flagged(lane, block.number, r);
      end
    endfunction

    function void take_expected_counts(tx_block block);
      if (!fec_expected_pkg::covers(lane, block.stream, block.number) || block.number != 0) begin
        return;
      end
      if (!fec_expected_pkg::determined[lane]) begin
        fail($sformatf("bench setup: the model's outcome of lane %0d depends on decode timing", lane));
      end
      flips        = fec_expected_pkg::flips_least[lane];
      flips_spread = fec_expected_pkg::flips_most[lane] - fec_expected_pkg::flips_least[lane];
    endfunction

    // Four or more errors in a codeword can be miscorrected, after which the
    // outcome depends on the order of decodes. Such a seed is refused unless
    // the model's file covers it.
    function void check_seed(input int newest);
      tx_block row_block;
      tx_block column_block;
      int      count;
      row_block    = block_at(newest);
      column_block = block_at(newest - 1);
      for (int i = 0; i < ROWS; i++) begin
        count = row_block.row_errors[i];
        if (column_block != null) begin
          count += column_block.column_errors[i];
        end
        if (count >= 4 && strict_seed && !fec_expected_pkg::loaded) begin
          fail($sformatf("bench setup: lane %0d codeword %0d of block %0d has %0d errors; add the seed to model/make_expected.py",
                         lane, i, newest, count));
        end
      end
      if (row_block.lenient) begin
        lenient_errors += row_block.error_count;
      end
    endfunction
  endclass

endpackage
