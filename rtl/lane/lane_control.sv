// =============================================================================
// lane_control.sv : lane synchronization, block sequence and SRAM roles
// =============================================================================

module lane_control (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  output logic        rst_n,

  // lane in
  input  logic        in_valid,
  input  logic        in_sob,
  input  logic [63:0] in_data,

  // configuration
  input  logic        cfg_enable,
  input  logic        cfg_correct,
  input  logic        cfg_zero_start,
  output logic        correct_enable,

  input  logic        bist_busy,

  // landing stage
  output logic        land_valid,
  output logic [7:0]  land_word,
  output logic [63:0] land_data,
  output logic [7:0]  land_select,
  output logic [7:0]  leave_select,
  output logic        land_first_row,
  output logic        land_last,
  output logic        land_w6_real,
  output logic        lane_cleared,

  // roles after the landing word
  output logic [7:0]  role_landing,
  output logic [7:0]  role_leaving,
  output logic [7:0]  role_oldest,
  output logic [7:0]  sram_real,
  output logic        oldest_closed,

  // decode side view
  output logic        rotate,
  output logic [3:0]  landing_seq,
  output logic [2:0]  landing_sram,
  output logic [2:0]  landing_bank,
  output logic [7:0]  landing_word,
  output logic [7:0]  sram_valid,
  output logic [7:0]  sram_zero
);

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------
  logic        in_valid_q;
  logic        in_sob_q;
  logic [63:0] in_data_q;
  logic        cfg_enable_q;
  logic        cfg_zero_start_q;
  logic        port_clk;

  always_ff @(posedge clk) begin
    rst_n <= core_rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q       <= 1'b0;
      in_sob_q         <= 1'b0;
      cfg_enable_q     <= 1'b0;
      correct_enable   <= 1'b0;
      cfg_zero_start_q <= 1'b0;
    end else begin
      in_valid_q       <= in_valid;
      in_sob_q         <= in_sob;
      cfg_enable_q     <= cfg_enable;
      correct_enable   <= cfg_correct;
      cfg_zero_start_q <= cfg_zero_start;
    end
  end

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    in_data_q <= in_data;
  end

  // ---------------------------------------------------------------------------
  // Synchronization and word position
  // ---------------------------------------------------------------------------
  logic       synced;
  logic [7:0] next_index;
  logic [3:0] seq;
  logic [2:0] bank;
  logic [7:0] valid;
  logic [7:0] zero;

  logic       clear_lane;
  logic       word_in;
  logic       block_start;
  logic       abandon;
  logic       lost_sync;
  logic       accept;
  logic [7:0] word_index;
  logic [2:0] word_sram;
  logic [2:0] leave_sram;
  logic       block_end;
  logic       advance;

  assign clear_lane  = !cfg_enable_q || bist_busy;
  assign word_in     = in_valid_q && !clear_lane;
  assign block_start = word_in && in_sob_q && (!synced || next_index != 8'd0);
  assign lost_sync   = word_in && !in_sob_q && synced && next_index == 8'd0;
  assign accept      = block_start || (word_in && synced && !lost_sync);

  // An in_sob inside a block ends that block early. The sequence advances as
  // at a rotation, so the decode side opens a fresh forming bank.
  assign abandon     = block_start && next_index != 8'd0;
  assign word_index  = block_start ? 8'd0 : next_index;
  assign word_sram   = abandon ? seq[2:0] + 3'd1 : seq[2:0];
  assign leave_sram  = seq[2:0] + 3'd1;
  assign block_end   = accept && word_index == 8'd255;
  assign advance     = abandon || block_end;

  // ---------------------------------------------------------------------------
  // Lane state
  // ---------------------------------------------------------------------------
  logic       synced_next;
  logic [7:0] next_index_next;
  logic [3:0] seq_next;
  logic [2:0] bank_next;
  logic [7:0] valid_next;
  logic [7:0] zero_next;
  logic       valid_clear;
  logic       state_change;

  assign valid_clear = clear_lane || lost_sync || block_start;

  always_comb begin
    synced_next = synced;
    if (clear_lane || lost_sync) begin
      synced_next = 1'b0;
    end else if (block_start) begin
      synced_next = 1'b1;
    end

    next_index_next = next_index;
    if (accept) begin
      next_index_next = word_index + 8'd1;
    end

    seq_next  = seq;
    bank_next = bank;
    if (advance) begin
      seq_next  = seq + 4'd1;
      bank_next = (bank == 3'd5) ? 3'd0 : bank + 3'd1;
    end

    valid_next = valid;
    zero_next  = zero;
    if (valid_clear) begin
      valid_next = 8'd0;
      zero_next  = 8'd0;
    end
    if (block_start && cfg_zero_start_q) begin
      valid_next[word_sram - 3'd1] = 1'b1;
      zero_next[word_sram - 3'd1]  = 1'b1;
    end
    if (accept && word_index == 8'd0) begin
      valid_next[word_sram] = 1'b1;
    end
    if (block_end) begin
      valid_next[leave_sram] = 1'b0;
      zero_next[leave_sram]  = 1'b0;
    end
  end

  assign state_change = accept || lost_sync || (clear_lane && (synced || valid != 8'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      synced     <= 1'b0;
      next_index <= 8'd0;
      seq        <= 4'd0;
      bank       <= 3'd0;
      valid      <= 8'd0;
      zero       <= 8'd0;
    end else begin
      synced     <= synced_next;
      next_index <= next_index_next;
      seq        <= seq_next;
      bank       <= bank_next;
      valid      <= valid_next;
      zero       <= zero_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Landing stage
  // ---------------------------------------------------------------------------
  logic land_clk;
  logic land_abandon;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_valid   <= 1'b0;
      land_select  <= 8'd0;
      leave_select <= 8'd0;
      land_last    <= 1'b0;
      land_abandon <= 1'b0;
      lane_cleared <= 1'b0;
    end else begin
      land_valid   <= accept;
      land_select  <= accept ? (8'd1 << word_sram) : 8'd0;
      leave_select <= (accept && !block_start && valid[leave_sram] && !zero[leave_sram]) ? (8'd1 << leave_sram) : 8'd0;
      land_last    <= block_end;
      land_abandon <= abandon;
      lane_cleared <= valid_clear;
    end
  end

  clock_gate u_land_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (land_clk)
  );

  always_ff @(posedge land_clk) begin
    land_word      <= word_index;
    land_data      <= in_data_q;
    land_first_row <= word_index[7:1] == 7'd0;
    land_w6_real   <= !block_start && valid[seq[2:0] - 3'd1] && !zero[seq[2:0] - 3'd1];
  end

  // ---------------------------------------------------------------------------
  // Roles
  // ---------------------------------------------------------------------------
  assign role_landing  = 8'd1 << seq[2:0];
  assign role_leaving  = 8'd1 << (seq[2:0] + 3'd1);
  assign role_oldest   = 8'd1 << (seq[2:0] + 3'd2);
  assign sram_real     = valid & ~zero;
  assign oldest_closed = next_index == 8'd255;

  // ---------------------------------------------------------------------------
  // Decode side view
  // ---------------------------------------------------------------------------
  // The view is the lane state two cycles late, so in the cycle in which the
  // syndrome engine hands over a word's formation it shows the state before
  // that word. The two stages load only after a change.
  logic       change_first;
  logic       change_second;
  logic       view_first_clk;
  logic       view_second_clk;
  logic [7:0] view_index;
  logic [3:0] view_seq;
  logic [2:0] view_bank;
  logic [7:0] view_valid;
  logic [7:0] view_zero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      change_first  <= 1'b1;
      change_second <= 1'b1;
      rotate        <= 1'b0;
    end else begin
      change_first  <= state_change;
      change_second <= change_first;
      rotate        <= land_last || land_abandon;
    end
  end

  clock_gate u_view_first_gate (
    .clk         (clk),
    .enable      (change_first),
    .test_enable (scan_en),
    .gated_clk   (view_first_clk)
  );

  clock_gate u_view_second_gate (
    .clk         (clk),
    .enable      (change_second),
    .test_enable (scan_en),
    .gated_clk   (view_second_clk)
  );

  always_ff @(posedge view_first_clk) begin
    view_index <= next_index;
    view_seq   <= seq;
    view_bank  <= bank;
    view_valid <= valid;
    view_zero  <= zero;
  end

  always_ff @(posedge view_second_clk) begin
    landing_word <= view_index;
    landing_seq  <= view_seq;
    landing_bank <= view_bank;
    sram_valid   <= view_valid;
    sram_zero    <= view_zero;
  end

  assign landing_sram = landing_seq[2:0];

endmodule
