// =============================================================================
// row_assembler.sv : joins two lane words into a payload row
// =============================================================================

module row_assembler (
  input  logic         core_clk,
  input  logic         scan_en,
  input  logic         out_valid,
  input  logic         out_sob,
  input  logic [63:0]  out_data,
  input  logic         out_row_bad,
  output logic         row_valid,
  output logic [118:0] row
);

  logic        word_clk;
  logic [7:0]  word_index;
  logic [63:0] previous_word;

  clock_gate u_gate (
    .clk         (core_clk),
    .enable      (out_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  // A leaving block always starts with out_sob, so the index needs no reset
  always_ff @(posedge word_clk) begin
    previous_word <= out_data;
    if (out_sob) begin
      word_index <= 8'd1;
    end else begin
      word_index <= word_index + 8'd1;
    end
  end

  // Row r completes with word 2r+1, whose bits 63..47 are parity columns
  assign row_valid = out_valid & !out_sob & word_index[0];

  // Flag, row index, payload columns 110..0
  assign row = {out_row_bad, word_index[7:1], out_data[46:0], previous_word};

endmodule
