// =============================================================================
// lane_input.sv : lane port register and lock tracking
// =============================================================================

module lane_input (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        lane_valid,
  input  logic        lane_sob,
  input  logic [63:0] lane_data,
  input  logic        lane_enable,
  input  logic        bist_running,
  output logic        in_valid,
  output logic        in_sob,
  output logic [63:0] in_data,
  output logic        locked
);

  logic       word_clk;
  logic [7:0] word_index;
  logic       locked_next;

  // ---------------------------------------------------------------------------
  // Port register
  // ---------------------------------------------------------------------------
  clock_gate u_gate (
    .clk         (core_clk),
    .enable      (lane_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    in_sob  <= lane_sob;
    in_data <= lane_data;
  end

  // ---------------------------------------------------------------------------
  // Lock tracking
  // ---------------------------------------------------------------------------
  // The partition has no lock output, so the top follows the same rules on
  // the words that it passes on. A word presented while BIST runs here, or
  // while the lane enable that this tracking reads is 0, is not passed on, so
  // the partition and this tracking start a lane at the same edge after a run
  // and after LANE_ENABLE is set, whatever the partition's own BIST state and
  // whichever edge the enable write takes. word_index is the index of the
  // next word and is only used while locked.
  always_ff @(posedge word_clk) begin
    if (lane_sob) begin
      word_index <= 8'd1;
    end else begin
      word_index <= word_index + 8'd1;
    end
  end

  always_comb begin
    if (!lane_enable || bist_running) begin
      locked_next = 1'b0;
    end else if (lane_valid) begin
      locked_next = lane_sob | (locked & (word_index != 8'd0));
    end else begin
      locked_next = locked;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      locked   <= 1'b0;
    end else begin
      in_valid <= lane_valid & lane_enable & !bist_running;
      locked   <= locked_next;
    end
  end

endmodule
