// =============================================================================
// reset_synchronizer.sv : asynchronous-assert reset synchronizer
// =============================================================================

module reset_synchronizer (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic first_stage;
  logic second_stage;

  // The two stages are cleared by the pin itself, so the output asserts
  // without a clock and releases only after two clean edges.
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  assign sync_rst_n = second_stage;

endmodule
