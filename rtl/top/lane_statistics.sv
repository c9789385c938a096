// =============================================================================
// lane_statistics.sv : correction and uncorrectable counts of one lane
// =============================================================================

module lane_statistics (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        axi_first_half,
  input  logic [3:0]  stat_flips,
  input  logic        stat_uncorrectable,
  input  logic        clear_corrected,
  input  logic        clear_uncorrectable,
  output logic [31:0] corrected,
  output logic [31:0] uncorrectable
);

  logic       increment_clk;
  logic       increment_enable;
  logic       arriving;
  logic       holding;
  logic [3:0] flips;
  logic       block_failed;

  // ---------------------------------------------------------------------------
  // Increment register
  // ---------------------------------------------------------------------------
  // Placed beside the counters, so the wire from a far lane is a path of its
  // own and the adder starts from a local flop.
  assign arriving         = (stat_flips != 4'd0) | stat_uncorrectable;
  assign holding          = (flips != 4'd0) | block_failed;
  assign increment_enable = arriving | holding | !rst_n;

  clock_gate u_gate (
    .clk         (core_clk),
    .enable      (increment_enable),
    .test_enable (scan_en),
    .gated_clk   (increment_clk)
  );

  always_ff @(posedge increment_clk) begin
    if (!rst_n) begin
      flips        <= 4'd0;
      block_failed <= 1'b0;
    end else begin
      flips        <= stat_flips;
      block_failed <= stat_uncorrectable;
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------
  // A clear request lasts a whole axi_clk cycle and acts only in its first
  // core cycle, so each request clears exactly once.
  saturating_counter u_corrected (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (flips),
    .clear     (clear_corrected & axi_first_half),
    .count     (corrected)
  );

  saturating_counter u_uncorrectable (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment ({3'd0, block_failed}),
    .clear     (clear_uncorrectable & axi_first_half),
    .count     (uncorrectable)
  );

endmodule
