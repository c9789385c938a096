// =============================================================================
// memory_bist.sv : March C- test of the lane's 14 macros
// =============================================================================

module memory_bist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // control
  input  logic         bist_start,
  output logic         bist_done,
  output logic [13:0]  bist_fail,
  output logic         busy,

  // data SRAMs
  output logic         sram_active,
  output logic         sram_enable,
  output logic         sram_write,
  output logic [7:0]   sram_address,
  output logic         sram_value,
  input  logic [511:0] sram_read_data,

  // syndrome banks
  output logic         bank_write,
  output logic         bank_read,
  output logic [5:0]   bank_address,
  output logic [63:0]  bank_write_data,
  input  logic [383:0] bank_read_data
);

  // ---------------------------------------------------------------------------
  // March C- elements
  // ---------------------------------------------------------------------------
  //   0  up    w0
  //   1  up    r0 w1
  //   2  up    r1 w0
  //   3  down  r0 w1
  //   4  down  r1 w0
  //   5  up    r0
  // The banks hold 64 words and follow the data SRAMs' addresses below 64,
  // which keeps their order in the down elements.
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       start_q;
  logic       start_taken;
  logic       running;
  logic [2:0] element;
  logic [7:0] address;
  logic       second_op;
  logic       bist_clk;

  logic       paired;
  logic       descending;
  logic [2:0] next_element;
  logic       op_write;
  logic       op_value;
  logic       in_banks;
  logic       element_end;
  logic       march_end;

  // The element's pairing and direction are held in flops beside it, which
  // keeps them off the address path.
  assign next_element = element + 3'd1;
  assign op_write    = element == 3'd0 || (paired && second_op);
  assign op_value    = op_write ? (element == 3'd1 || element == 3'd3) : (element == 3'd2 || element == 3'd4);
  assign in_banks    = address[7:6] == 2'd0;
  assign element_end = (!paired || second_op) && address == (descending ? 8'd0 : 8'd255);
  assign march_end   = element_end && element == LAST_ELEMENT;

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  logic       check_valid;
  logic       check_banks;
  logic       check_value;
  logic       check_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
    end else begin
      start_q <= bist_start;
    end
  end

  // A start is taken only with no run and no compare under way: in the
  // cycle after the last operation, the last read is still compared, and a
  // start then is ignored like one while the run goes on.
  assign start_taken = start_q && !running && !check_valid;
  assign busy        = start_taken || running;

  clock_gate u_bist_gate (
    .clk         (clk),
    .enable      (busy || check_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

  always_ff @(posedge bist_clk) begin
    if (!rst_n) begin
      running    <= 1'b0;
      element    <= 3'd0;
      paired     <= 1'b0;
      descending <= 1'b0;
      address    <= 8'd0;
      second_op  <= 1'b0;
    end else if (!running) begin
      running    <= start_taken;
      element    <= 3'd0;
      paired     <= 1'b0;
      descending <= 1'b0;
      address    <= 8'd0;
      second_op  <= 1'b0;
    end else if (paired && !second_op) begin
      second_op  <= 1'b1;
    end else if (element_end) begin
      running    <= !march_end;
      element    <= next_element;
      paired     <= next_element != LAST_ELEMENT;
      descending <= next_element == 3'd3 || next_element == 3'd4;
      address    <= (next_element == 3'd3 || next_element == 3'd4) ? 8'd255 : 8'd0;
      second_op  <= 1'b0;
    end else begin
      address    <= descending ? address - 8'd1 : address + 8'd1;
      second_op  <= 1'b0;
    end
  end

  // Commands
  assign sram_active     = running;
  assign sram_enable     = running;
  assign sram_write      = op_write;
  assign sram_address    = address;
  assign sram_value      = op_value;
  assign bank_write      = running && in_banks && op_write;
  assign bank_read       = running && in_banks && !op_write;
  assign bank_address    = address[5:0];
  assign bank_write_data = {64{op_value}};

  // ---------------------------------------------------------------------------
  // Compare
  // ---------------------------------------------------------------------------
  always_ff @(posedge bist_clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_banks <= 1'b0;
      check_value <= 1'b0;
      check_last  <= 1'b0;
      bist_done   <= 1'b0;
      bist_fail   <= 14'd0;
    end else begin
      check_valid <= running && !op_write;
      check_banks <= in_banks;
      check_value <= op_value;
      check_last  <= running && march_end;
      if (start_taken) begin
        bist_done <= 1'b0;
        bist_fail <= 14'd0;
      end else if (check_valid) begin
        bist_done <= check_last;
        for (int j = 0; j < 8; j++) begin
          bist_fail[j] <= bist_fail[j] || sram_read_data[j*64 +: 64] != {64{check_value}};
        end
        for (int b = 0; b < 6; b++) begin
          bist_fail[8 + b] <= bist_fail[8 + b] || (check_banks && bank_read_data[b*64 +: 64] != {64{check_value}});
        end
      end
    end
  end

endmodule
