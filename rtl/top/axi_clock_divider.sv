// =============================================================================
// axi_clock_divider.sv : axi_clk from core_clk through a clock gate
// =============================================================================

module axi_clock_divider (
  input  logic core_clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  output logic axi_clk,
  output logic axi_first_half
);

  logic phase;
  logic first_half;
  logic gate_enable;

  // The gate passes the core edge that follows each cycle with phase high.
  // first_half marks the core cycle that starts on an axi_clk edge. It is
  // low during reset and in the first cycle after, before axi_clk restarts.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      phase      <= 1'b0;
      first_half <= 1'b0;
    end else begin
      phase      <= !phase;
      first_half <= phase;
    end
  end

  assign gate_enable = phase | test_mode;

  clock_gate u_gate (
    .clk         (core_clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (axi_clk)
  );

  // With the gate held open every core cycle starts an axi_clk cycle
  assign axi_first_half = first_half | test_mode;

endmodule
