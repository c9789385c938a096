// =============================================================================
// fec_lane_bist_tb.sv : unit testbench of the partition's BIST start
// =============================================================================

module fec_lane_bist_tb;

  localparam int RESET_CYCLES = 6;
  localparam int START_DELAY  = 12;
  localparam int HOLD_CYCLES  = 16;
  localparam int PRINT_LIMIT  = 6;
  localparam int WATCHDOG     = 400000;

  // BIST at the partition's pins, in cycles after the pulse of a taken start
  localparam int LAST_OP      = 2561;
  localparam int DONE_DELAY   = 2563;
  localparam int LAST_IGNORED = 2560;

  // A taken start clears bist_done and bist_fail through the port register,
  // so the previous result is still on the pins in the cycle after the pulse.
  localparam int CLEAR_DELAY  = 2;

  // Lane words
  localparam int BLOCK_WORDS  = 256;
  localparam int MAX_BLOCKS   = 10;
  localparam int WINDOW       = 7;
  localparam int OUT_DELAY    = 4;

  // Planted fault
  localparam int    FAULT_SRAM  = 6;
  localparam int    FAULT_BIT   = 37;
  localparam string FAULT_MACRO = "dut.u_data_memory.g_sram[6].u_sram.u_macro";

  // ---------------------------------------------------------------------------
  // Clock and counters
  // ---------------------------------------------------------------------------
  logic clk = 1'b0;
  always #0.5 clk = !clk;

  int cycle = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  int    errors       = 0;
  int    case_errors  = 0;
  int    case_reports = 0;
  int    failed_cases = 0;
  string case_name    = "";
  int    origin       = 0;

  // Checked outputs
  localparam int CHECK_DONE  = 0;
  localparam int CHECK_FAIL  = 1;
  localparam int CHECK_VALID = 2;
  localparam int CHECK_SOB   = 3;
  localparam int CHECK_DATA  = 4;
  localparam int CHECK_FLIPS = 5;
  localparam int CHECKS      = 6;

  bit stretch [CHECKS];

  // A wrong output is counted in every cycle and reported in the first cycle
  // of each stretch.
  function automatic bit mismatch(input int check, input bit differs);
    bit starts;
    starts         = differs && !stretch[check];
    stretch[check] = differs;
    if (differs) begin
      errors++;
      case_errors++;
    end
    return starts;
  endfunction

  function automatic void report(input int at, input string text);
    case_reports++;
    if (case_reports <= PRINT_LIMIT) begin
      $display("BENCH FAIL %s: cycle +%0d: %s", case_name, at - origin, text);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Unit under test
  // ---------------------------------------------------------------------------
  logic        core_rst_n = 1'b0;
  logic        in_valid   = 1'b0;
  logic        in_sob     = 1'b0;
  logic [63:0] in_data    = '0;
  logic        bist_start = 1'b0;
  logic        out_valid;
  logic        out_sob;
  logic [63:0] out_data;
  logic        out_row_bad;
  logic [3:0]  stat_flips;
  logic        stat_uncorrectable;
  logic        bist_done;
  logic [13:0] bist_fail;
  logic [3:0]  scan_out;

  // Detection only, so every word leaves as it was sent
  fec_lane dut (
    .core_clk           (clk),
    .core_rst_n         (core_rst_n),
    .in_valid           (in_valid),
    .in_sob             (in_sob),
    .in_data            (in_data),
    .out_valid          (out_valid),
    .out_sob            (out_sob),
    .out_data           (out_data),
    .out_row_bad        (out_row_bad),
    .stat_flips         (stat_flips),
    .stat_uncorrectable (stat_uncorrectable),
    .cfg_enable         (1'b1),
    .cfg_correct        (1'b0),
    .cfg_zero_start     (1'b1),
    .bist_start         (bist_start),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            (4'd0),
    .scan_out           (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------
  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic logic [63:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  // ---------------------------------------------------------------------------
  // Scenario and expected results
  // ---------------------------------------------------------------------------
  // Cycles are absolute. A value driven at the falling edge is on the pin in
  // that cycle, and an output is read at the falling edge of its cycle.
  int          pulses [$];
  int          taken [$];
  int          fault_cycle   = -1;
  int          lane_first    = -1;
  int          lane_blocks   = 0;
  int          lock_block    = -1;
  int          words_seen    = 0;
  logic [63:0] sent [MAX_BLOCKS * BLOCK_WORDS];

  // A start is ignored up to and including the cycle in which the last
  // operation of the run reaches the macros.
  function automatic void take_starts();
    taken.delete();
    foreach (pulses[index]) begin
      if (taken.size() == 0 || pulses[index] > taken[taken.size() - 1] + LAST_OP) begin
        taken.push_back(pulses[index]);
      end
    end
  endfunction

  function automatic bit word_ignored(input int at);
    foreach (taken[index]) begin
      if (at >= taken[index] && at <= taken[index] + LAST_IGNORED) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The lane locks on the first word 0 that it takes, and the scenario keeps
  // every later word out of the BIST windows.
  function automatic void plan_lane();
    lock_block  = -1;
    lane_blocks = 0;
    if (lane_first < 0) begin
      return;
    end
    for (int block = 0; block < MAX_BLOCKS - WINDOW && lock_block < 0; block++) begin
      if (!word_ignored(lane_first + block * BLOCK_WORDS)) begin
        lock_block = block;
      end
    end
    if (lock_block < 0) begin
      $fatal(1, "%s: no block outside the BIST windows", case_name);
    end
    lane_blocks = lock_block + WINDOW + 1;
    for (int at = lane_first + lock_block * BLOCK_WORDS; at < lane_first + lane_blocks * BLOCK_WORDS; at++) begin
      if (word_ignored(at)) begin
        $fatal(1, "%s: lane word at +%0d falls in a BIST window", case_name, at - origin);
      end
    end
    for (int index = 0; index < lane_blocks * BLOCK_WORDS; index++) begin
      sent[index] = random_word();
    end
  endfunction

  function automatic int last_cycle();
    int last;
    last = pulses[pulses.size() - 1] + DONE_DELAY + HOLD_CYCLES;
    if (lane_first >= 0 && lane_first + lane_blocks * BLOCK_WORDS + OUT_DELAY + HOLD_CYCLES > last) begin
      last = lane_first + lane_blocks * BLOCK_WORDS + OUT_DELAY + HOLD_CYCLES;
    end
    return last;
  endfunction

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  function automatic void check_bist(input int at);
    int          run;
    logic        expect_done;
    logic [13:0] expect_fail;

    run = -1;
    foreach (taken[index]) begin
      if (taken[index] + CLEAR_DELAY <= at) begin
        run = taken[index];
      end
    end
    expect_done = run >= 0 && at >= run + DONE_DELAY;
    expect_fail = (fault_cycle == run + LAST_OP) ? 14'd1 << FAULT_SRAM : 14'd0;

    if (mismatch(CHECK_DONE, bist_done !== expect_done)) begin
      if (run < 0) begin
        report(at, $sformatf("bist_done %b, expected 0 before the first run", bist_done));
      end else begin
        report(at, $sformatf("bist_done %b, expected %b for the run started at +%0d", bist_done, expect_done,
                             run - origin));
      end
    end
    if (mismatch(CHECK_FAIL, expect_done && bist_fail !== expect_fail)) begin
      report(at, $sformatf("bist_fail %b, expected %b for the run started at +%0d", bist_fail, expect_fail,
                           run - origin));
    end
  endfunction

  function automatic void check_lane(input int at);
    int   position;
    int   block;
    int   word;
    logic expect_valid;

    position     = at - OUT_DELAY - lane_first;
    expect_valid = 1'b0;
    block        = 0;
    word         = 0;
    if (lane_first >= 0 && position >= 0 && position < lane_blocks * BLOCK_WORDS) begin
      block        = position / BLOCK_WORDS - WINDOW;
      word         = position % BLOCK_WORDS;
      expect_valid = block >= lock_block;
    end

    if (mismatch(CHECK_VALID, out_valid !== expect_valid)) begin
      if (expect_valid) begin
        report(at, $sformatf("out_valid %b, expected word %0d of block %0d", out_valid, word, block));
      end else begin
        report(at, $sformatf("out_valid %b, expected 0", out_valid));
      end
    end
    if (mismatch(CHECK_SOB, out_sob !== (expect_valid && word == 0))) begin
      report(at, $sformatf("out_sob %b, expected %b", out_sob, expect_valid && word == 0));
    end
    if (mismatch(CHECK_FLIPS, stat_flips !== 4'd0)) begin
      report(at, $sformatf("stat_flips %0d with decoding off", stat_flips));
    end
    if (mismatch(CHECK_DATA, expect_valid && out_valid && out_data !== sent[block * BLOCK_WORDS + word])) begin
      report(at, $sformatf("out_data %h, expected %h, word %0d of block %0d", out_data,
                           sent[block * BLOCK_WORDS + word], word, block));
    end
    if (expect_valid) begin
      words_seen++;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  task automatic drive(input int at);
    int position;

    bist_start = 1'b0;
    foreach (pulses[index]) begin
      if (pulses[index] == at) begin
        bist_start = 1'b1;
      end
    end

    // The fault is seen by the one read that reaches the macro at the end of
    // this cycle.
    fec_fault_pkg::fault_macro = (at == fault_cycle) ? FAULT_MACRO : "";
    fec_fault_pkg::fault_bit   = FAULT_BIT;

    position = at - lane_first;
    if (lane_first >= 0 && position >= 0 && position < lane_blocks * BLOCK_WORDS) begin
      in_valid = 1'b1;
      in_sob   = position % BLOCK_WORDS == 0;
      in_data  = sent[position];
    end else begin
      in_valid = 1'b0;
      in_sob   = 1'b0;
      in_data  = random_word();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Cases
  // ---------------------------------------------------------------------------
  // Each case starts from reset and idle, with the first pulse START_DELAY
  // cycles after the reset and the offsets counted from that pulse.
  task automatic run_case(input string name, input int second, input bit fault, input int lane);
    int release_cycle;
    int last;

    case_name    = name;
    case_errors  = 0;
    case_reports = 0;
    words_seen   = 0;
    stretch      = '{default: 1'b0};

    core_rst_n = 1'b0;
    bist_start = 1'b0;
    in_valid   = 1'b0;
    in_sob     = 1'b0;
    fec_fault_pkg::fault_macro = "";
    repeat (RESET_CYCLES) @(negedge clk);

    release_cycle = cycle;
    origin        = release_cycle + START_DELAY;
    pulses.delete();
    pulses.push_back(origin);
    if (second >= 0) begin
      pulses.push_back(origin + second);
    end
    take_starts();
    fault_cycle = fault ? origin + LAST_OP : -1;
    lane_first  = lane >= 0 ? origin + lane : -1;
    plan_lane();
    last = last_cycle();

    core_rst_n = 1'b1;
    for (int at = release_cycle; at <= last; at++) begin
      if (cycle != at) begin
        $fatal(1, "%s: bench out of step at cycle %0d", case_name, cycle);
      end
      check_bist(at);
      check_lane(at);
      drive(at);
      @(negedge clk);
    end

    // A lane case that expected no words checked nothing.
    if (lane_first >= 0 && words_seen != BLOCK_WORDS) begin
      errors++;
      case_errors++;
      report(last, $sformatf("%0d words expected at out_*, not %0d", BLOCK_WORDS, words_seen));
    end
    if (case_reports > PRINT_LIMIT) begin
      $display("BENCH FAIL %s: %0d further reports not printed", case_name, case_reports - PRINT_LIMIT);
    end
    if (case_errors != 0) begin
      failed_cases++;
    end
    $display("bench: %-48s %6d cycles, %0d starts taken, %0d mismatches", case_name, last - release_cycle + 1,
             taken.size(), case_errors);
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  initial begin
    repeat (4) @(negedge clk);

    // One start
    run_case("single start",                                 -1,   1'b0, -1);
    run_case("single start, fault on the last read",         -1,   1'b1, -1);
    run_case("single start, lane from +2560",                -1,   1'b0, 2560);
    run_case("single start, lane from +2561",                -1,   1'b0, 2561);

    // Second start while the run goes on
    for (int offset = 2556; offset <= 2561; offset++) begin
      run_case($sformatf("second start at +%0d", offset),   offset, 1'b0, -1);
    end
    run_case("second start at +2561, fault on the last read", 2561, 1'b1, -1);
    run_case("second start at +2561, lane from +2561",       2561, 1'b0, 2561);

    // Second start after the last operation
    run_case("second start at +2562, fault on the last read", 2562, 1'b1, -1);
    run_case("second start at +2563",                        2563, 1'b0, -1);
    run_case("second start at +3000",                        3000, 1'b0, -1);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors in %0d cases)", errors, failed_cases);
    end
    $finish;
  end

  initial begin
    #(WATCHDOG);
    $display("BENCH FAIL watchdog in %s", case_name);
    $finish;
  end

endmodule
