// =============================================================================
// decode_core.sv : decode side of the lane partition
// =============================================================================

module decode_core #(
  parameter int DECODERS = 4
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          cfg_correct,

  input  logic          rotate,
  input  logic [3:0]    landing_seq,
  input  logic [2:0]    landing_sram,
  input  logic [2:0]    landing_bank,
  input  logic [7:0]    landing_word,
  input  logic [7:0]    sram_valid,
  input  logic [7:0]    sram_zero,

  input  logic          form_valid,
  input  logic [6:0]    form_index,
  input  logic [16:0]   form_syndrome,

  output logic [7:0]    flip_req,
  output logic [63:0]   flip_word,
  output logic [47:0]   flip_bit,
  input  logic [7:0]    flip_ack,

  output logic [127:0]  leaving_row_bad,

  input  logic          bist_active,
  input  logic          bist_we,
  input  logic [5:0]    bist_waddr,
  input  logic [63:0]   bist_wdata,
  input  logic          bist_re,
  input  logic [5:0]    bist_raddr,
  output logic [383:0]  bist_rdata,

  output logic          busy
);

  localparam int SLOTS = 2 * DECODERS;

  // ---------------------------------------------------------------------------
  // Blocks and boundaries
  // ---------------------------------------------------------------------------
  // The boundary of age a has its rows in the block a places before the
  // landing block and its columns in the block before that. Age 0 is the
  // forming boundary, which takes crossings once W6 is a real block.
  logic [7:0] block_real;
  logic [7:0] block_present;
  logic [2:0] newest_sram;
  logic       forming_reset;
  logic       landing_real;
  logic       released_valid;

  assign block_real     = sram_valid & ~sram_zero;
  assign block_present  = sram_valid | sram_zero;
  assign newest_sram    = landing_sram - 3'd1;
  assign landing_real   = block_real[landing_sram];
  assign released_valid = block_real[landing_sram - 3'd5] & block_present[landing_sram - 3'd6];

  // The forming boundary starts stale when W6 is not real (after reset or a
  // new synchronization), before its first formation can arrive.
  always_ff @(posedge clk) begin
    forming_reset <= !block_real[newest_sram] & (landing_word < 8'd2);
  end

  // Age, sequence number and validity of the boundary in each bank are
  // registered, so that selection and crossings start from flops. They lag
  // a rotation by one cycle, in which neither selects nor issues.
  logic [5:0][2:0] view_age;
  logic [5:0][3:0] view_tag;
  logic [5:0]      view_live;
  logic            view_settling;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 6; bank++) begin
      logic [2:0] age;
      logic [2:0] row_sram;
      age                = (landing_bank >= 3'(bank)) ? landing_bank - 3'(bank) : landing_bank + 3'(6 - bank);
      row_sram           = landing_sram - age;
      view_age[bank]    <= age;
      view_tag[bank]    <= landing_seq - 4'(age);
      view_live[bank]   <= (age == 3'd0) ? block_real[newest_sram] : block_real[row_sram] & block_present[row_sram - 3'd1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      view_settling <= 1'b1;
    end else begin
      view_settling <= rotate;
    end
  end

  // ---------------------------------------------------------------------------
  // Scheduler
  // ---------------------------------------------------------------------------
  logic [5:0]                    select_read_enable;
  logic [5:0][5:0]               select_read_address;
  logic [DECODERS-1:0]           grant_valid;
  logic [DECODERS-1:0]           grant_slot;
  logic [DECODERS-1:0][2:0]      grant_bank;
  logic [DECODERS-1:0]           grant_half;
  logic [DECODERS-1:0][6:0]      grant_index;
  logic [DECODERS-1:0][3:0]      grant_tag;
  logic [SLOTS-1:0]              slot_busy;
  logic [SLOTS-1:0][2:0]         slot_bank;
  logic [7:0][3:0]               queue_count;
  logic [5:0]                    update_read_bank;
  logic                          late_pending;
  logic                          loop_active;
  logic                          update_active;
  logic [5:0]                    bank_write_enable;
  logic [5:0][5:0]               bank_write_address;
  logic [5:0][1:0]               bank_write_halves;
  logic [5:0][16:0]              bank_write_value;
  logic [5:0]                    state_write_enable;
  logic [5:0][5:0]               state_write_address;
  logic [5:0][1:0]               state_write_halves;
  logic [5:0]                    state_write_nonzero;
  logic                          pending_work;

  scheduler #(
    .DECODERS (DECODERS)
  ) u_scheduler (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .cfg_correct         (cfg_correct),
    .rotate              (rotate),
    .landing_bank        (landing_bank),
    .landing_word        (landing_word),
    .released_valid      (released_valid),
    .view_age            (view_age),
    .view_tag            (view_tag),
    .view_live           (view_live),
    .view_settling       (view_settling),
    .bist_active         (bist_active),
    .slot_busy           (slot_busy),
    .slot_bank           (slot_bank),
    .queue_count         (queue_count),
    .update_read_bank    (update_read_bank),
    .late_pending        (late_pending),
    .loop_active         (loop_active),
    .state_write_enable  (state_write_enable),
    .state_write_address (state_write_address),
    .state_write_halves  (state_write_halves),
    .state_write_nonzero (state_write_nonzero),
    .select_read_enable  (select_read_enable),
    .select_read_address (select_read_address),
    .grant_valid         (grant_valid),
    .grant_slot          (grant_slot),
    .grant_bank          (grant_bank),
    .grant_half          (grant_half),
    .grant_index         (grant_index),
    .grant_tag           (grant_tag),
    .leaving_row_bad     (leaving_row_bad),
    .pending_work        (pending_work)
  );

  // ---------------------------------------------------------------------------
  // Syndrome banks
  // ---------------------------------------------------------------------------
  logic [5:0][63:0] bank_read_data;
  logic [5:0]       update_read_enable;
  logic [5:0][5:0]  update_read_address;

  syndrome_banks u_banks (
    .clk                 (clk),
    .select_read_enable  (select_read_enable),
    .select_read_address (select_read_address),
    .update_read_enable  (update_read_enable),
    .update_read_address (update_read_address),
    .read_data           (bank_read_data),
    .write_enable        (bank_write_enable),
    .write_address       (bank_write_address),
    .write_halves        (bank_write_halves),
    .write_value         (bank_write_value),
    .bist_active         (bist_active),
    .bist_write_enable   (bist_we),
    .bist_write_address  (bist_waddr),
    .bist_write_data     (bist_wdata),
    .bist_read_enable    (bist_re),
    .bist_read_address   (bist_raddr)
  );

  assign bist_rdata = bank_read_data;

  // ---------------------------------------------------------------------------
  // Component decoders
  // ---------------------------------------------------------------------------
  logic [DECODERS-1:0]           result_valid;
  logic [DECODERS-1:0]           result_slot;
  logic [DECODERS-1:0]           result_success;
  logic [DECODERS-1:0][1:0]      result_flip_valid;
  logic [DECODERS-1:0][1:0]      result_flip_part;
  logic [DECODERS-1:0][1:0][6:0] result_flip_index;

  for (genvar decoder = 0; decoder < DECODERS; decoder++) begin : g_decoder
    component_decoder u_decoder (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .start             (grant_valid[decoder]),
      .start_bank        (grant_bank[decoder]),
      .start_half        (grant_half[decoder]),
      .start_slot        (grant_slot[decoder]),
      .start_sram        (grant_tag[decoder][2:0]),
      .bank_read_data    (bank_read_data),
      .block_real        (block_real),
      .result_valid      (result_valid[decoder]),
      .result_slot       (result_slot[decoder]),
      .result_success    (result_success[decoder]),
      .result_flip_valid (result_flip_valid[decoder]),
      .result_flip_part  (result_flip_part[decoder]),
      .result_flip_index (result_flip_index[decoder])
    );
  end

  // ---------------------------------------------------------------------------
  // Syndrome update unit
  // ---------------------------------------------------------------------------
  logic        push_valid;
  logic [2:0]  push_sram;
  logic [13:0] push_flip;

  syndrome_update #(
    .DECODERS (DECODERS)
  ) u_update (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .rotate              (rotate),
    .landing_bank        (landing_bank),
    .landing_word        (landing_word),
    .landing_real        (landing_real),
    .view_age            (view_age),
    .view_live           (view_live),
    .view_settling       (view_settling),
    .forming_reset       (forming_reset),
    .grant_valid         (grant_valid),
    .grant_slot          (grant_slot),
    .grant_bank          (grant_bank),
    .grant_index         (grant_index),
    .grant_tag           (grant_tag),
    .result_valid        (result_valid),
    .result_slot         (result_slot),
    .result_success      (result_success),
    .result_flip_valid   (result_flip_valid),
    .result_flip_part    (result_flip_part),
    .result_flip_index   (result_flip_index),
    .form_valid          (form_valid),
    .form_index          (form_index),
    .form_syndrome       (form_syndrome),
    .bank_read_data      (bank_read_data),
    .update_read_enable  (update_read_enable),
    .update_read_address (update_read_address),
    .bank_write_enable   (bank_write_enable),
    .bank_write_address  (bank_write_address),
    .bank_write_halves   (bank_write_halves),
    .bank_write_value    (bank_write_value),
    .update_read_bank    (update_read_bank),
    .state_write_enable  (state_write_enable),
    .state_write_address (state_write_address),
    .state_write_halves  (state_write_halves),
    .state_write_nonzero (state_write_nonzero),
    .push_valid          (push_valid),
    .push_sram           (push_sram),
    .push_flip           (push_flip),
    .slot_busy           (slot_busy),
    .slot_bank           (slot_bank),
    .late_pending        (late_pending),
    .loop_active         (loop_active),
    .update_active       (update_active)
  );

  // ---------------------------------------------------------------------------
  // Flip queues
  // ---------------------------------------------------------------------------
  // The landing SRAM and SRAMs without a valid block hold no flips.
  for (genvar sram = 0; sram < 8; sram++) begin : g_queue
    logic [13:0] head_flip;

    flip_queue u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .flush      ((landing_sram == 3'(sram)) | !sram_valid[sram]),
      .push       (push_valid & (push_sram == 3'(sram))),
      .push_flip  (push_flip),
      .pop        (flip_ack[sram]),
      .head_valid (flip_req[sram]),
      .head_flip  (head_flip),
      .count      (queue_count[sram])
    );

    assign flip_word[8 * sram +: 8] = head_flip[13:6];
    assign flip_bit[6 * sram +: 6]  = head_flip[5:0];
  end

  assign busy = pending_work | (|slot_busy) | update_active;

endmodule
