// =============================================================================
// saturating_counter_tb.sv : unit testbench of the saturating event counter
// =============================================================================

// The clock comes from tests/unit/clock_main.cpp, which toggles it without
// the timing scheduler, so the count can run into saturation (about 2.9e8
// cycles at the largest increment) in a few seconds.
module saturating_counter_tb (
  input logic core_clk
);

  localparam longint LIMIT        = 64'hFFFF_FFFF;
  localparam longint RESET_END    = 3;
  localparam longint RANDOM_END   = RESET_END + 20_000;
  localparam longint CLEAR_STEPS  = 4;
  localparam longint FULL_START   = RANDOM_END + CLEAR_STEPS;
  localparam longint FULL_CYCLES  = 286_331_160;
  localparam longint HOLD_END     = FULL_START + FULL_CYCLES + 8;
  localparam longint RESET_AT     = HOLD_END + 1_000;
  localparam longint LAST_CYCLE   = RESET_AT + 16;

  logic        rst_n     = 1'b0;
  logic        scan_en   = 1'b0;
  logic [3:0]  increment = 4'd0;
  logic        clear     = 1'b0;
  logic [31:0] count;

  longint      cycle     = 0;
  longint      expected  = 0;
  longint      errors    = 0;
  logic        crossed   = 1'b0;
  logic        saturated = 1'b0;
  logic        left      = 1'b0;
  int unsigned random    = 32'h1234_5678;

  saturating_counter dut (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (increment),
    .clear     (clear),
    .count     (count)
  );

  // Stimulus, on the falling edge
  always @(negedge core_clk) begin
    random = random ^ (random << 13);
    random = random ^ (random >> 17);
    random = random ^ (random << 5);

    rst_n     <= cycle >= RESET_END && cycle != RESET_AT;
    scan_en   <= cycle < RANDOM_END && random[31:26] == 6'd0;
    increment <= 4'd0;
    clear     <= 1'b0;

    if (cycle >= RESET_END && cycle < RANDOM_END) begin
      increment <= random[1:0] == 2'd0 ? 4'd0 : random[7:4];
      clear     <= random[19:12] < 8'd2;
    end else if (cycle == RANDOM_END) begin
      increment <= 4'd9;
      clear     <= 1'b1;
    end else if (cycle == RANDOM_END + 2) begin
      clear     <= 1'b1;
    end else if (cycle >= FULL_START && cycle < FULL_START + FULL_CYCLES) begin
      increment <= 4'd15;
    end else if (cycle >= FULL_START + FULL_CYCLES && cycle < HOLD_END - 2) begin
      increment <= 4'(cycle);
    end else if (cycle == HOLD_END - 2) begin
      increment <= 4'd3;
      clear     <= 1'b1;
    end else if (cycle >= HOLD_END && cycle <= RESET_AT) begin
      increment <= 4'd15;
    end
  end

  // Reference model and check
  always @(posedge core_clk) begin
    if (rst_n && longint'(count) != expected) begin
      errors <= errors + 1;
      if (errors < 10) begin
        $display("BENCH FAIL cycle %0d: count 0x%08h, expected 0x%08h", cycle, count, expected);
      end
    end

    if (!rst_n) begin
      expected <= 0;
    end else if (clear) begin
      expected <= longint'(increment);
      left     <= left | saturated;
    end else if (expected + longint'(increment) > LIMIT) begin
      expected  <= LIMIT;
      saturated <= 1'b1;
    end else begin
      expected <= expected + longint'(increment);
      crossed  <= crossed | expected[31];
    end

    cycle <= cycle + 1;
    if (cycle == LAST_CYCLE) begin
      if (!crossed || !saturated || !left) begin
        $display("BENCH FAIL: the count did not pass bit 31 (%0d), saturate (%0d) and clear from there (%0d)",
                 crossed, saturated, left);
        errors <= errors + 1;
      end
    end
    if (cycle == LAST_CYCLE + 1) begin
      $display("FIGURE cycles %0d", cycle);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL (%0d errors)", errors);
      end
      $finish;
    end
  end

endmodule
