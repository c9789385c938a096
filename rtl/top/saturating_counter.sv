// =============================================================================
// saturating_counter.sv : 32-bit saturating event counter
// =============================================================================

module saturating_counter (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  increment,
  input  logic        clear,
  output logic [31:0] count
);

  logic        count_clk;
  logic        count_enable;
  logic [32:0] sum;

  assign count_enable = (increment != 4'd0) | clear | !rst_n;

  clock_gate u_gate (
    .clk         (core_clk),
    .enable      (count_enable),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  assign sum = 33'(count) + 33'(increment);

  // A clear keeps the increment of its own cycle, so no event is lost
  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      count <= 32'd0;
    end else if (clear) begin
      count <= 32'(increment);
    end else if (sum[32]) begin
      count <= 32'hFFFF_FFFF;
    end else begin
      count <= sum[31:0];
    end
  end

endmodule
