// =============================================================================
// syndrome_update.sv : decode slots, crossing and formation bank updates
// =============================================================================

module syndrome_update
  import fec_pkg::*;
#(
  parameter int DECODERS = 4
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            rotate,
  input  logic [2:0]                      landing_bank,
  input  logic [7:0]                      landing_word,
  input  logic                            landing_real,
  input  logic [5:0][2:0]                 view_age,
  input  logic [5:0]                      view_live,
  input  logic                            view_settling,
  input  logic                            forming_reset,

  input  logic [DECODERS-1:0]             grant_valid,
  input  logic [DECODERS-1:0]             grant_slot,
  input  logic [DECODERS-1:0][2:0]        grant_bank,
  input  logic [DECODERS-1:0][6:0]        grant_index,
  input  logic [DECODERS-1:0][3:0]        grant_tag,

  input  logic [DECODERS-1:0]             result_valid,
  input  logic [DECODERS-1:0]             result_slot,
  input  logic [DECODERS-1:0]             result_success,
  input  logic [DECODERS-1:0][1:0]        result_flip_valid,
  input  logic [DECODERS-1:0][1:0]        result_flip_part,
  input  logic [DECODERS-1:0][1:0][6:0]   result_flip_index,

  input  logic                            form_valid,
  input  logic [6:0]                      form_index,
  input  logic [16:0]                     form_syndrome,

  input  logic [5:0][63:0]                bank_read_data,
  output logic [5:0]                      update_read_enable,
  output logic [5:0][5:0]                 update_read_address,
  output logic [5:0]                      bank_write_enable,
  output logic [5:0][5:0]                 bank_write_address,
  output logic [5:0][1:0]                 bank_write_halves,
  output logic [5:0][16:0]                bank_write_value,
  output logic [5:0]                      update_read_bank,

  output logic [5:0]                      state_write_enable,
  output logic [5:0][5:0]                 state_write_address,
  output logic [5:0][1:0]                 state_write_halves,
  output logic [5:0]                      state_write_nonzero,

  output logic                            push_valid,
  output logic [2:0]                      push_sram,
  output logic [13:0]                     push_flip,

  output logic [2*DECODERS-1:0]           slot_busy,
  output logic [2*DECODERS-1:0][2:0]      slot_bank,
  output logic                            late_pending,
  output logic                            loop_active,
  output logic                            update_active
);

  localparam int SLOTS = 2 * DECODERS;

  // ---------------------------------------------------------------------------
  // Crossing deltas
  // ---------------------------------------------------------------------------
  // A row-part flip of codeword i lands at row i of its crossing codeword's
  // column part, exponent 254-i. A column-part flip lands at column i of its
  // row part, exponent 126-i, which is alpha^127 times the first; column 127
  // is the parity bit alone.
  function automatic logic [1023:0] build_column_power_table(input int multiple);
    logic [1023:0] table_value;
    for (int index = 0; index < 128; index++) begin
      table_value[8 * index +: 8] = alpha_power(multiple * (254 - index));
    end
    return table_value;
  endfunction

  localparam logic [1023:0] COLUMN_S1 = build_column_power_table(1);
  localparam logic [1023:0] COLUMN_S3 = build_column_power_table(3);
  localparam logic [7:0]    ROW_S1    = alpha_power(127);
  localparam logic [7:0]    ROW_S3    = alpha_power(3 * 127);

  // Delta from the two powers of the crossing's row or column
  function automatic logic [16:0] crossing_delta(input logic column_part, input logic parity_only,
                                                 input logic [7:0] s1, input logic [7:0] s3);
    if (!column_part) begin
      return {1'b1, s3, s1};
    end else if (parity_only) begin
      return 17'h10000;
    end else begin
      return {1'b1, gf_multiply(s3, ROW_S3), gf_multiply(s1, ROW_S1)};
    end
  endfunction

  function automatic logic [2:0] bank_after(input logic [2:0] bank);
    return (bank == 3'd5) ? 3'd0 : bank + 3'd1;
  endfunction

  function automatic logic [2:0] bank_before(input logic [2:0] bank);
    return (bank == 3'd0) ? 3'd5 : bank - 3'd1;
  endfunction

  function automatic logic [16:0] half_of(input logic [63:0] word, input logic half);
    return half ? word[48:32] : word[16:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------
  logic                gated_clk;
  logic                gate_enable;
  logic [DECODERS-1:0] clear_valid;
  logic                pick_valid;
  logic                arrival_valid;
  logic                formation_valid;
  logic                formation_write_valid;
  logic                server_write_valid;
  logic                crossing_state_valid;

  // The forming reset lasts for as long as no real block has landed, which
  // is all of an idle lane's time. Its first cycle sets the forming
  // boundary's registers, so later cycles open the gate only by other terms.
  logic forming_reset_applied;
  logic forming_reset_first;

  always_ff @(posedge clk) begin
    forming_reset_applied <= rst_n & forming_reset;
  end

  assign forming_reset_first = forming_reset & !forming_reset_applied;

  assign gate_enable = (|slot_busy) | (|grant_valid) | (|clear_valid) | pick_valid | server_write_valid
                     | form_valid | arrival_valid | formation_valid | formation_write_valid | (|state_write_enable)
                     | rotate | forming_reset_first | !rst_n;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Decode slots
  // ---------------------------------------------------------------------------
  // Decoder d owns slots 2d and 2d+1. A slot is taken at selection and freed
  // when its decode fails or its last flip is pushed to a flip queue. Each
  // slot offers the crossing of its next flip to the server.
  logic [SLOTS-1:0]          slot_picked;
  logic [SLOTS-1:0]          pick_slot;
  logic                      pick_last;
  logic                      pick_live;
  logic [2:0]                pick_bank;
  logic [6:0]                pick_index;
  logic                      formation_issue;
  logic                      formation_next;
  logic [2:0]                formation_next_bank;
  logic [2:0]                formation_bank;
  logic [6:0]                formation_codeword;

  wire  [SLOTS-1:0]          slot_busy_bits;
  wire  [SLOTS-1:0][2:0]     slot_bank_bits;
  wire  [SLOTS-1:0][2:0]     slot_age_bits;
  wire  [SLOTS-1:0][6:0]     slot_index_bits;
  wire  [SLOTS-1:0]          candidate_work;
  wire  [SLOTS-1:0]          candidate_last;
  wire  [SLOTS-1:0]          candidate_part;
  wire  [SLOTS-1:0][6:0]     candidate_index;
  wire  [SLOTS-1:0][3:0]     candidate_tag;
  wire  [SLOTS-1:0][2:0]     candidate_sram;
  wire  [SLOTS-1:0][2:0]     candidate_target_bank;
  wire  [SLOTS-1:0]          candidate_live;
  wire  [SLOTS-1:0]          candidate_urgent;
  wire  [SLOTS-1:0]          candidate_conflict;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    localparam int   DECODER = slot / 2;
    localparam logic HALF    = 1'(slot % 2);

    logic            grant;
    logic            result;
    logic            busy;
    logic            resolved;
    logic [3:0]      tag;
    logic [2:0]      age;
    logic [2:0]      bank;
    logic [6:0]      index;
    logic [1:0]      flip_pending;
    logic [1:0]      flip_part;
    logic [1:0][6:0] flip_index;
    logic            current;
    logic            part;
    logic [6:0]      crossing;
    logic [2:0]      target_age;
    logic [2:0]      target_bank;
    logic            live;

    assign grant   = grant_valid[DECODER] & (grant_slot[DECODER] == HALF);
    assign result  = result_valid[DECODER] & (result_slot[DECODER] == HALF);
    assign current = !flip_pending[0];

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        busy     <= 1'b0;
        resolved <= 1'b0;
      end else if (grant) begin
        busy     <= 1'b1;
        resolved <= 1'b0;
      end else if (result) begin
        busy     <= result_success[DECODER] & (|result_flip_valid[DECODER]);
        resolved <= result_success[DECODER] & (|result_flip_valid[DECODER]);
      end else begin
        if (slot_picked[slot] && candidate_last[slot]) begin
          resolved <= 1'b0;
        end
        if (pick_valid && pick_last && pick_slot[slot]) begin
          busy <= 1'b0;
        end
      end
    end

    // The age follows the boundary through the rotations.
    always_ff @(posedge gated_clk) begin
      if (grant) begin
        age <= view_age[grant_bank[DECODER]] + 3'(rotate);
      end else if (rotate && age != 3'd7) begin
        age <= age + 3'd1;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (grant) begin
        tag   <= grant_tag[DECODER];
        bank  <= grant_bank[DECODER];
        index <= grant_index[DECODER];
      end
      if (result) begin
        flip_pending <= result_flip_valid[DECODER];
        flip_part    <= result_flip_part[DECODER];
        flip_index   <= result_flip_index[DECODER];
      end else if (slot_picked[slot]) begin
        flip_pending <= current ? {1'b0, flip_pending[0]} : {flip_pending[1], 1'b0};
      end
    end

    // The crossing of a column-part flip lies in the boundary one block
    // older, in the bank before; a row-part flip crosses into the next,
    // younger boundary.
    assign part        = flip_part[current];
    assign crossing    = flip_index[current];
    assign target_age  = part ? age + 3'd1 : age - 3'd1;
    assign target_bank = part ? bank_before(bank) : bank_after(bank);
    assign live        = (target_age <= 3'd5) & view_live[target_bank];

    // A crossing may not read a word whose read-modify-write is under way,
    // nor a bank that a formation reads in the next cycle.
    assign candidate_conflict[slot] = live
                                    & ((pick_valid & pick_live & (pick_bank == target_bank) & (pick_index[6:1] == crossing[6:1]))
                                     | (formation_issue & (formation_bank == target_bank) & (formation_codeword[6:1] == crossing[6:1]))
                                     | (formation_next & (formation_next_bank == target_bank)));

    assign slot_busy_bits[slot]        = busy;
    assign slot_bank_bits[slot]        = bank;
    assign slot_age_bits[slot]         = age;
    assign slot_index_bits[slot]       = index;
    assign candidate_work[slot]        = resolved & (|flip_pending);
    assign candidate_last[slot]        = current | !flip_pending[1];
    assign candidate_part[slot]        = part;
    assign candidate_index[slot]       = crossing;
    assign candidate_tag[slot]         = tag;
    assign candidate_sram[slot]        = tag[2:0];
    assign candidate_target_bank[slot] = target_bank;
    assign candidate_live[slot]        = live;
    assign candidate_urgent[slot]      = (age >= 3'd4);
  end

  assign slot_busy = slot_busy_bits;
  assign slot_bank = slot_bank_bits;

  // ---------------------------------------------------------------------------
  // Own clears
  // ---------------------------------------------------------------------------
  // A successful decode clears its codeword by a masked write of zero in the
  // cycle after its result.
  logic [DECODERS-1:0][2:0] clear_bank;
  logic [DECODERS-1:0][6:0] clear_codeword;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      clear_valid <= '0;
    end else begin
      clear_valid <= result_valid & result_success;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int decoder = 0; decoder < DECODERS; decoder++) begin
      clear_bank[decoder]     <= slot_bank_bits[2 * decoder + 32'(result_slot[decoder])];
      clear_codeword[decoder] <= slot_index_bits[2 * decoder + 32'(result_slot[decoder])];
    end
  end

  // ---------------------------------------------------------------------------
  // Formation buffer
  // ---------------------------------------------------------------------------
  // Formations are registered on arrival with the bank they belong to. The
  // formation of a last row can come after the rotation: an upper-half index
  // while the landing block is still in its lower half belongs to the
  // boundary that was forming before.
  logic [2:0]  form_bank;
  logic [2:0]  arrival_bank;
  logic [6:0]  arrival_codeword;
  logic [16:0] arrival_value;
  logic [6:0]  formation_next_codeword;
  logic [16:0] formation_value;

  assign form_bank = (form_index[6] & !landing_word[7]) ? bank_before(landing_bank) : landing_bank;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= form_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (form_valid) begin
      arrival_bank     <= form_bank;
      arrival_codeword <= form_index;
      arrival_value    <= form_syndrome;
    end
  end

  assign formation_next          = arrival_valid | (formation_valid & !formation_issue);
  assign formation_next_bank     = arrival_valid ? arrival_bank : formation_bank;
  assign formation_next_codeword = arrival_valid ? arrival_codeword : formation_codeword;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      formation_valid <= 1'b0;
    end else begin
      formation_valid <= formation_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    formation_bank     <= formation_next_bank;
    formation_codeword <= formation_next_codeword;
    if (arrival_valid) begin
      formation_value <= arrival_value;
    end
  end

  // The issue decision is taken one cycle ahead, from the crossing and the
  // formation that will write in the next cycle: a formation waits while
  // either of them writes its word.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      formation_issue <= 1'b0;
    end else begin
      formation_issue <= formation_next
                       & !(pick_valid & pick_live & (pick_bank == formation_next_bank) & (pick_index[6:1] == formation_next_codeword[6:1]))
                       & !(formation_issue & (formation_bank == formation_next_bank) & (formation_codeword[6:1] == formation_next_codeword[6:1]));
    end
  end

  // ---------------------------------------------------------------------------
  // Server
  // ---------------------------------------------------------------------------
  // One flip a cycle is picked, slots of (W1,W2) and (W2,W3) first so that
  // their work ends before the cut-off, and issued in the next cycle: its
  // crossing word is read and the flip goes to its data SRAM's queue. The
  // pick ignores conflicts, which are rare; a picked flip that conflicts
  // stays in its slot for a later cycle.
  logic [SLOTS-1:0] urgent_work;
  logic [SLOTS-1:0] pick_vector;
  logic [SLOTS-1:0] pick_choice;
  logic             pick_blocked;

  assign urgent_work = candidate_work & candidate_urgent;
  assign pick_vector = (|urgent_work) ? urgent_work : candidate_work;

  always_comb begin
    pick_choice = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (pick_vector[slot]) begin
        pick_choice       = '0;
        pick_choice[slot] = 1'b1;
      end
    end
  end

  assign pick_blocked = view_settling | (|(pick_choice & candidate_conflict));
  assign slot_picked  = pick_blocked ? '0 : pick_choice;

  logic        pick_part;
  logic [6:0]  pick_source;
  logic [2:0]  pick_sram;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= |slot_picked;
    end
  end

  always_ff @(posedge gated_clk) begin
    logic        part;
    logic [6:0]  crossing;
    logic [6:0]  source;
    logic [2:0]  sram;
    logic [2:0]  bank;
    logic        live;
    part     = 1'b0;
    crossing = '0;
    source   = '0;
    sram     = '0;
    bank     = '0;
    live     = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      part     = part | (candidate_part[slot] & pick_choice[slot]);
      crossing = crossing | (candidate_index[slot] & {7{pick_choice[slot]}});
      source   = source | (slot_index_bits[slot] & {7{pick_choice[slot]}});
      sram     = sram | (candidate_sram[slot] & {3{pick_choice[slot]}});
      bank     = bank | (candidate_target_bank[slot] & {3{pick_choice[slot]}});
      live     = live | (candidate_live[slot] & pick_choice[slot]);
    end
    pick_slot   <= pick_choice;
    pick_last   <= |(pick_choice & candidate_last);
    pick_part   <= part;
    pick_index  <= crossing;
    pick_source <= source;
    pick_sram   <= sram;
    pick_bank   <= bank;
    pick_live   <= live;
  end

  // Every flip goes to its data SRAM; its crossing is dropped when the
  // crossing boundary has been released or is not valid.
  assign push_valid = pick_valid;
  assign push_sram  = pick_part ? pick_sram - 3'd1 : pick_sram;
  assign push_flip  = pick_part ? {pick_index, pick_source} : {pick_source, pick_index};

  // ---------------------------------------------------------------------------
  // Stale codewords
  // ---------------------------------------------------------------------------
  // The forming boundary's codewords read as zero until their first write;
  // the flag is taken when the read is issued. The formations of the last
  // eight rows can be written after the rotation, so their stale and formed
  // flags move to the previous boundary there.
  logic [127:0] forming_stale;
  logic [7:0]   forming_tail_formed;
  logic [7:0]   previous_stale;
  logic [7:0]   previous_unformed;
  logic [2:0]   previous_bank;
  logic         server_forming_hit;
  logic         formation_forming_hit;
  logic         server_issue_stale;
  logic         formation_issue_stale;

  assign previous_bank         = bank_before(landing_bank);
  assign server_forming_hit    = forming_stale[pick_index];
  assign formation_forming_hit = forming_stale[formation_codeword];
  assign server_issue_stale    = ((pick_bank == landing_bank) & server_forming_hit)
                               | ((pick_bank == previous_bank) & (pick_index[6:3] == 4'hF) & previous_stale[pick_index[2:0]]);
  assign formation_issue_stale = ((formation_bank == landing_bank) & formation_forming_hit)
                               | ((formation_bank == previous_bank) & (formation_codeword[6:3] == 4'hF) & previous_stale[formation_codeword[2:0]]);

  logic        server_write_half;
  logic        formation_write_half;
  logic [2:0]  server_write_bank;
  logic [5:0]  server_write_word;
  logic [2:0]  formation_write_bank;
  logic [5:0]  formation_write_word;
  logic [6:0]  server_write_codeword;
  logic [6:0]  formation_write_codeword;
  logic        server_to_forming;
  logic        formation_to_forming;
  logic        server_to_previous;
  logic        formation_to_previous;
  logic [7:0]  tail_write;
  logic [7:0]  tail_formation;

  assign server_write_codeword    = {server_write_word, server_write_half};
  assign formation_write_codeword = {formation_write_word, formation_write_half};
  assign server_to_forming        = server_write_valid & (server_write_bank == landing_bank);
  assign formation_to_forming     = formation_write_valid & (formation_write_bank == landing_bank);
  assign server_to_previous       = server_write_valid & (server_write_bank == previous_bank) & (server_write_word[5:2] == 4'hF);
  assign formation_to_previous    = formation_write_valid & (formation_write_bank == previous_bank) & (formation_write_word[5:2] == 4'hF);

  always_comb begin
    for (int tail = 0; tail < 8; tail++) begin
      tail_formation[tail] = formation_to_forming & (formation_write_codeword == 7'(120 + tail));
      tail_write[tail]     = tail_formation[tail] | (server_to_forming & (server_write_codeword == 7'(120 + tail)));
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rotate || forming_reset) begin
      forming_stale <= '1;
    end else begin
      if (server_to_forming) begin
        forming_stale[server_write_codeword] <= 1'b0;
      end
      if (formation_to_forming) begin
        forming_stale[formation_write_codeword] <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n || forming_reset) begin
      forming_tail_formed <= '0;
      previous_stale      <= '0;
      previous_unformed   <= '0;
    end else if (rotate) begin
      forming_tail_formed <= '0;
      previous_stale      <= forming_stale[127:120] & ~tail_write;
      previous_unformed   <= landing_real ? ~(forming_tail_formed | tail_formation) : 8'd0;
    end else begin
      forming_tail_formed <= forming_tail_formed | tail_formation;
      if (server_to_previous) begin
        previous_stale[server_write_codeword[2:0]] <= 1'b0;
      end
      if (formation_to_previous) begin
        previous_stale[formation_write_codeword[2:0]]    <= 1'b0;
        previous_unformed[formation_write_codeword[2:0]] <= 1'b0;
      end
    end
  end

  assign late_pending = |previous_unformed;

  // ---------------------------------------------------------------------------
  // Read-modify-write stages
  // ---------------------------------------------------------------------------
  // The crossing's two powers are looked up at issue and go straight into
  // flops, which keeps the tables in the issue stage.
  logic        server_write_part;
  logic        server_write_parity;
  logic [7:0]  server_write_s1;
  logic [7:0]  server_write_s3;
  logic        server_write_stale;
  logic [5:0]  server_write_select;
  logic        formation_write_stale;
  logic [16:0] formation_write_value;
  logic [5:0]  formation_write_select;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      server_write_valid    <= 1'b0;
      formation_write_valid <= 1'b0;
    end else begin
      server_write_valid    <= pick_valid & pick_live;
      formation_write_valid <= formation_issue;
    end
  end

  always_ff @(posedge gated_clk) begin
    server_write_bank      <= pick_bank;
    server_write_select    <= 6'(1) << pick_bank;
    server_write_word      <= pick_index[6:1];
    server_write_half      <= pick_index[0];
    server_write_part      <= pick_part;
    server_write_parity    <= (pick_source == 7'd127);
    server_write_s1        <= COLUMN_S1[8 * pick_source +: 8];
    server_write_s3        <= COLUMN_S3[8 * pick_source +: 8];
    server_write_stale     <= server_issue_stale;
    formation_write_bank   <= formation_bank;
    formation_write_select <= 6'(1) << formation_bank;
    formation_write_word   <= formation_codeword[6:1];
    formation_write_half   <= formation_codeword[0];
    formation_write_value  <= formation_value;
    formation_write_stale  <= formation_issue_stale;
  end

  always_comb begin
    for (int bank = 0; bank < 6; bank++) begin
      update_read_enable[bank]  = 1'b0;
      update_read_address[bank] = formation_codeword[6:1];
      if (formation_issue && formation_bank == 3'(bank)) begin
        update_read_enable[bank] = 1'b1;
      end
      if (pick_valid && pick_live && pick_bank == 3'(bank)) begin
        update_read_enable[bank]  = 1'b1;
        update_read_address[bank] = pick_index[6:1];
      end
    end
  end

  // Banks the update unit may read this cycle, from flops only: the issued
  // crossing and a waiting formation.
  always_comb begin
    for (int bank = 0; bank < 6; bank++) begin
      update_read_bank[bank] = (pick_valid & pick_live & (pick_bank == 3'(bank))) | (formation_valid & (formation_bank == 3'(bank)));
    end
  end

  logic [63:0] server_read_data;
  logic [63:0] formation_read_data;
  logic [16:0] server_new_value;
  logic [16:0] formation_new_value;

  always_comb begin
    server_read_data    = '0;
    formation_read_data = '0;
    for (int bank = 0; bank < 6; bank++) begin
      server_read_data    = server_read_data | (bank_read_data[bank] & {64{server_write_select[bank]}});
      formation_read_data = formation_read_data | (bank_read_data[bank] & {64{formation_write_select[bank]}});
    end
  end

  assign server_new_value    = (server_write_stale ? 17'd0 : half_of(server_read_data, server_write_half))
                             ^ crossing_delta(server_write_part, server_write_parity, server_write_s1, server_write_s3);
  assign formation_new_value = (formation_write_stale ? 17'd0 : half_of(formation_read_data, formation_write_half))
                             ^ formation_write_value;

  // ---------------------------------------------------------------------------
  // Bank writes
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int bank = 0; bank < 6; bank++) begin
      logic        enable;
      logic [5:0]  address;
      logic [1:0]  halves;
      logic [16:0] value;
      logic [6:0]  codeword;
      enable  = 1'b0;
      address = '0;
      halves  = '0;
      value   = '0;
      for (int decoder = 0; decoder < DECODERS; decoder++) begin
        codeword = clear_codeword[decoder];
        if (clear_valid[decoder] && clear_bank[decoder] == 3'(bank)) begin
          enable  = 1'b1;
          address = address | codeword[6:1];
          halves  = halves | (2'b01 << codeword[0]);
        end
      end
      if (server_write_valid && server_write_select[bank]) begin
        enable  = 1'b1;
        address = address | server_write_word;
        halves  = halves | (2'b01 << server_write_half);
        value   = value | server_new_value;
      end
      if (formation_write_valid && formation_write_select[bank]) begin
        enable  = 1'b1;
        address = address | formation_write_word;
        halves  = halves | (2'b01 << formation_write_half);
        value   = value | formation_new_value;
      end
      bank_write_enable[bank]  = enable;
      bank_write_address[bank] = address;
      bank_write_halves[bank]  = halves;
      bank_write_value[bank]   = value;
    end
  end

  // Codeword states follow the bank writes one cycle later.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      state_write_enable   <= '0;
      crossing_state_valid <= 1'b0;
    end else begin
      state_write_enable   <= bank_write_enable;
      crossing_state_valid <= server_write_valid | (|clear_valid);
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int bank = 0; bank < 6; bank++) begin
      state_write_address[bank] <= bank_write_address[bank];
      state_write_halves[bank]  <= bank_write_halves[bank];
      state_write_nonzero[bank] <= |bank_write_value[bank];
    end
  end

  // Formations go to a boundary that is not selected, so they do not hold
  // back a phase change.
  assign loop_active   = pick_valid | server_write_valid | crossing_state_valid | (|clear_valid);
  assign update_active = loop_active | arrival_valid | formation_valid | formation_write_valid | (|state_write_enable);

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // Loop time of each slot, less the cycles in which another slot or a
  // conflict held its flip back.
  // A misplaced block start also rotates, with the block incomplete and every
  // block about to be invalid; the rotation checks apply to complete blocks.
  logic [SLOTS-1:0][7:0] check_age;
  logic [SLOTS-1:0][7:0] check_wait;
  logic [2:0]            released_bank;
  logic                  complete_rotation;
  logic                  previous_complete;

  assign released_bank     = bank_after(landing_bank);
  assign complete_rotation = rotate & (landing_word == 8'd255);

  always @(posedge clk) begin
    if (!rst_n || forming_reset) begin
      previous_complete <= 1'b0;
    end else if (rotate) begin
      previous_complete <= complete_rotation;
    end
  end

  always @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (grant_valid[slot / 2] && grant_slot[slot / 2] == 1'(slot % 2)) begin
        check_age[slot]  <= 8'd1;
        check_wait[slot] <= 8'd0;
      end else begin
        check_age[slot]  <= check_age[slot] + 8'd1;
        check_wait[slot] <= check_wait[slot] + 8'(candidate_work[slot] & !slot_picked[slot]);
      end
    end
  end

  // The assertions hold from the first reset on: before it the registers
  // hold whatever the simulator's start gave them (simulation only).
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      // one read-modify-write of a bank word at a time, one reader a bank
      if (pick_valid && pick_live) begin
        assert (!(server_write_valid && server_write_bank == pick_bank && server_write_word == pick_index[6:1]))
          else $error("overlapping read-modify-write of bank %0d word %0d", pick_bank, pick_index[6:1]);
        assert (!(formation_write_valid && formation_write_bank == pick_bank && formation_write_word == pick_index[6:1]))
          else $error("crossing overlaps formation in bank %0d word %0d", pick_bank, pick_index[6:1]);
        assert (!(formation_issue && formation_bank == pick_bank))
          else $error("crossing and formation read bank %0d together", pick_bank);
      end
      if (formation_issue) begin
        assert (!(server_write_valid && server_write_bank == formation_bank && server_write_word == formation_codeword[6:1]))
          else $error("formation overlaps crossing in bank %0d", formation_bank);
      end
      assert (!(arrival_valid && formation_valid && !formation_issue))
        else $error("formation arrived while the previous one waits");
      assert (!(previous_complete && formation_write_valid && formation_write_bank == previous_bank && formation_write_word[5:2] != 4'hF))
        else $error("formation of row %0d written after the rotation", formation_write_codeword);

      // one write source a bank; clears of one bank share a word
      for (int bank = 0; bank < 6; bank++) begin
        logic clear_hit;
        clear_hit = 1'b0;
        for (int decoder = 0; decoder < DECODERS; decoder++) begin
          clear_hit = clear_hit | (clear_valid[decoder] && clear_bank[decoder] == 3'(bank));
        end
        assert (!(clear_hit && (server_write_valid && server_write_bank == 3'(bank)
                                || formation_write_valid && formation_write_bank == 3'(bank))))
          else $error("bank %0d written by a clear and an update together", bank);
        assert (!(server_write_valid && formation_write_valid && server_write_bank == 3'(bank) && formation_write_bank == 3'(bank)))
          else $error("bank %0d written by a crossing and a formation together", bank);
      end

      // decodes in the loop are all of one phase, and no two of them flip one bit
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int other = 0; other < SLOTS; other++) begin
          if (slot != other && slot_busy[slot] && slot_busy[other]) begin
            logic [3:0]  tag;
            logic [3:0]  other_tag;
            logic [13:0] position;
            logic [13:0] other_position;
            tag            = candidate_tag[slot];
            other_tag      = candidate_tag[other];
            position       = candidate_part[slot] ? {candidate_index[slot], slot_index_bits[slot]} : {slot_index_bits[slot], candidate_index[slot]};
            other_position = candidate_part[other] ? {candidate_index[other], slot_index_bits[other]} : {slot_index_bits[other], candidate_index[other]};
            assert (tag[0] == other_tag[0])
              else $error("slots %0d and %0d decode neighbouring boundaries", slot, other);
            if (candidate_work[slot] && candidate_work[other]) begin
              assert (!(tag - 4'(candidate_part[slot]) == other_tag - 4'(candidate_part[other]) && position == other_position))
                else $error("slots %0d and %0d flip one bit", slot, other);
            end
          end
        end
      end

      // every uncontended decode retires within 10 cycles of its selection
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_picked[slot] && candidate_last[slot]) begin
          assert (check_age[slot] + 8'd3 - check_wait[slot] <= 8'd10)
            else $error("slot %0d took %0d cycles with %0d contended", slot, check_age[slot] + 8'd3, check_wait[slot]);
        end
      end

      // after its first cycle, the forming reset finds its registers set
      if (forming_reset && forming_reset_applied) begin
        assert (&forming_stale && forming_tail_formed == '0 && previous_stale == '0 && previous_unformed == '0)
          else $error("forming boundary registers changed during a forming reset");
      end

      // nothing aimed at W1 or (W1,W2) is outstanding at a rotation
      if (complete_rotation) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          assert (!(slot_busy[slot] && slot_age_bits[slot] >= 3'd4))
            else $error("slot %0d of boundary age %0d busy at rotation", slot, slot_age_bits[slot]);
        end
        assert (!(pick_valid && pick_live && pick_bank == released_bank))
          else $error("crossing read of the released boundary at rotation");
        assert (!bank_write_enable[released_bank] && !state_write_enable[released_bank])
          else $error("write to the released boundary at rotation");
      end
    end
  end

endmodule
