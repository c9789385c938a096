// =============================================================================
// fabric_monitor.sv : fabric bus checker and row scoreboard
// =============================================================================

module fabric_monitor (
  input logic         core_clk,
  input logic         fab_valid,
  input logic [511:0] fab_data
);

  import fec_tb_pkg::*;

  bit     enabled       = 0;
  longint quiet_from    = -1;
  longint quiet_until   = -1;
  longint payload_bits  = 0;
  longint rows_seen     [LANES];
  int     flagged_blocks [LANES];
  longint lenient_residual [LANES];

  // first row of each block of lane 0, for the throughput figure
  realtime block_times [$];
  longint  block_bits  [$];

  // rows that a lenient block's residual errors must flag in its successor
  bit [127:0] flag_next  [LANES];
  int         flag_stream [LANES];
  int         flag_number [LANES];
  int         last_block  [LANES];
  bit         last_flagged [LANES];

  initial begin
    for (int k = 0; k < LANES; k++) begin
      rows_seen[k]        = 0;
      flagged_blocks[k]   = 0;
      lenient_residual[k] = 0;
      flag_next[k]        = '0;
      flag_stream[k]      = -1;
      flag_number[k]      = -1;
      last_block[k]       = -1;
      last_flagged[k]     = 0;
    end
  end

  function automatic void clear_counts(input int lane);
    flagged_blocks[lane]   = 0;
    lenient_residual[lane] = 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Row matching
  // ---------------------------------------------------------------------------
  function automatic bit row_matches(input expected_row_t entry, input int row, input logic [110:0] payload);
    if (entry.row != row) begin
      return 0;
    end
    if (entry.lenient) begin
      return ((payload ^ entry.clean) & ~entry.allowed) == '0;
    end
    return payload == entry.payload;
  endfunction

  function automatic void take_row(input int lane, input int row, input bit flag, input logic [110:0] payload);
    expected_row_t entry;
    logic [110:0]  residual;
    int            chunk;

    rows_seen[lane]++;

    // a cut chunk gives up its remaining rows at once
    while (expected_rows[lane].size() > 0 && expected_rows[lane][0].chunk != 0
           && !row_matches(expected_rows[lane][0], row, payload)) begin
      chunk = expected_rows[lane][0].chunk;
      while (expected_rows[lane].size() > 0 && expected_rows[lane][0].chunk == chunk) begin
        void'(expected_rows[lane].pop_front());
      end
    end
    if (expected_rows[lane].size() == 0) begin
      fail($sformatf("lane %0d: unexpected row %0d on the fabric", lane, row));
      return;
    end
    entry = expected_rows[lane].pop_front();

    if (entry.row != row) begin
      fail($sformatf("lane %0d: row %0d left where row %0d of block %0d was due",
                     lane, row, entry.row, entry.number));
    end
    // six edges after the top registers the row's second word, one more when the row yields
    if (!(cycle - entry.pushed == ROW_LATENCY
          || (entry.yields && cycle - entry.pushed == ROW_LATENCY + 1))) begin
      fail($sformatf("lane %0d: row %0d left %0d cycles after its last word was driven", lane, row, cycle - entry.pushed));
    end

    if (entry.lenient) begin
      residual = payload ^ entry.clean;
      if ((residual & ~entry.allowed) != '0) begin
        fail($sformatf("lane %0d block %0d row %0d: payload bits changed that were received right (%h)",
                       lane, entry.number, row, residual & ~entry.allowed));
      end
      lenient_residual[lane] += $countones(residual);
      if (residual != '0 && !flag) begin
        fail($sformatf("lane %0d block %0d row %0d: left with errors but not flagged", lane, entry.number, row));
      end
      if (residual != '0) begin
        if (flag_stream[lane] != entry.stream || flag_number[lane] != entry.number + 1) begin
          flag_next[lane] = '0;
        end
        flag_stream[lane] = entry.stream;
        flag_number[lane] = entry.number + 1;
        for (int c = 0; c < PAYLOAD_BITS; c++) begin
          if (residual[c]) begin
            flag_next[lane][c] = 1'b1;
          end
        end
      end
    end else if (payload != entry.payload) begin
      fail($sformatf("lane %0d block %0d row %0d: payload differs in bits %h",
                     lane, entry.number, row, payload ^ entry.payload));
    end

    if (entry.flag != 2 && int'(flag) != entry.flag) begin
      fail($sformatf("lane %0d block %0d row %0d: row flag %0b, expected %0d",
                     lane, entry.number, row, flag, entry.flag));
    end
    if (flag_stream[lane] == entry.stream && flag_number[lane] == entry.number
        && flag_next[lane][row] && !flag) begin
      fail($sformatf("lane %0d block %0d row %0d: not flagged though its codeword kept an error",
                     lane, entry.number, row));
    end

    if (entry.block_id != last_block[lane]) begin
      last_block[lane]   = entry.block_id;
      last_flagged[lane] = 0;
    end
    if (flag && !last_flagged[lane]) begin
      last_flagged[lane] = 1;
      flagged_blocks[lane]++;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Beat checks
  // ---------------------------------------------------------------------------
  // called by the lane driver on every falling edge, before new words are driven
  function automatic void sample();
    logic [127:0] slot;
    bit           any;
    longint       bits_before;
    int           lane;

    if (enabled) begin
      any         = 0;
      bits_before = payload_bits;
      for (int s = 0; s < 4; s++) begin
        slot = fab_data[128 * s +: 128];
        if (!slot[111]) begin
          if (slot != '0) begin
            fail($sformatf("fabric slot %0d: not valid but not zero", s));
          end
          continue;
        end
        any  = 1;
        lane = int'(slot[114:112]);
        if (cycle >= quiet_from && cycle < quiet_until) begin
          fail($sformatf("fabric slot %0d: row of lane %0d while the fabric must be quiet", s, lane));
        end
        if (slot[127:123] != '0) begin
          fail($sformatf("fabric slot %0d: bits 127..123 not zero", s));
        end
        if (lane % 4 != s) begin
          fail($sformatf("fabric slot %0d carries lane %0d", s, lane));
        end
        if (lane == 0 && slot[121:115] == 7'd0) begin
          block_times.push_back($realtime);
          block_bits.push_back(bits_before);
        end
        payload_bits += PAYLOAD_BITS;
        take_row(lane, int'(slot[121:115]), slot[122], slot[110:0]);
      end
      if (fab_valid !== any) begin
        fail($sformatf("fab_valid %0b, slot valids give %0b", fab_valid, any));
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // End of run
  // ---------------------------------------------------------------------------
  function automatic void check_drained();
    for (int k = 0; k < LANES; k++) begin
      if (owed_rows(k) > 0) begin
        fail($sformatf("lane %0d: %0d rows never left, first row %0d of block %0d",
                       k, owed_rows(k), expected_rows[k][0].row, expected_rows[k][0].number));
      end
    end
  endfunction

endmodule
