// =============================================================================
// activity_probes.sv : clock-gate and macro activity probes
// =============================================================================

// Bound into the system testbench's design for a separate build. Cycles are
// the bench's own count, which is stable at every rising edge of core_clk.

// -----------------------------------------------------------------------------
// Idle window of the bench
// -----------------------------------------------------------------------------
// The idle run's power window, in bench cycles at the rising edge, both ends
// included. Other quiet windows of the monitor cover resets.
`define ACTIVITY_IDLE_WINDOW(at) \
  (idle_run && rectorite_fec_tb.u_monitor.quiet_until - rectorite_fec_tb.u_monitor.quiet_from == rectorite_fec_tb.IDLE_WINDOW \
   && (at) >= rectorite_fec_tb.u_monitor.quiet_from && (at) <= rectorite_fec_tb.u_monitor.quiet_until)

// -----------------------------------------------------------------------------
// Lane ports
// -----------------------------------------------------------------------------
module activity_lane_probe (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        in_valid,
  input logic        in_sob,
  input logic [63:0] in_data,
  input logic        cfg_enable,
  input logic        bist_start
);

  import fec_tb_pkg::*;

  // Distances in core_clk edges. BIST reaches the macros from the second to
  // the 2561st edge after bist_start on the pin. A cfg_enable that falls in
  // cycle n gives the update unit's gated edge at n + 5: valid bits at n + 1,
  // the two view stages at n + 2 and n + 3, forming_reset at n + 4.
  localparam int ARM_EDGES         = 2;
  localparam int BIST_FIRST        = 2;
  localparam int BIST_LAST         = 2561;
  localparam int FORMING_GATE_EDGE = 5;
  localparam int FORMING_WINDOW    = 16;

  string  path;
  bit     idle_run;
  longint now            = -1;
  int     reset_edges    = 0;
  bit     armed          = 0;
  bit     reset_before   = 0;
  bit     enable_before  = 0;

  initial begin
    path     = $sformatf("%m");
    idle_run = $test$plusargs("test=idle");
  end

  // ---------------------------------------------------------------------------
  // BIST window
  // ---------------------------------------------------------------------------
  // Macro operations of a run fall on the edges from bist_first to bist_last.
  longint bist_first = -1;
  longint bist_last  = -1;

  function automatic bit bist_running(input longint at);
    return at >= bist_first && at <= bist_last;
  endfunction

  // ---------------------------------------------------------------------------
  // Word position
  // ---------------------------------------------------------------------------
  // The port registers take the pins only when the reset was released at
  // the edge before.
  bit reset_pin_before = 0;

  always @(posedge core_clk) begin
    reset_pin_before <= core_rst_n;
  end

  function automatic bit rst_settled();
    return reset_pin_before;
  endfunction

  // Synchronization as the lane's port stage decides it, from the pins alone.
  bit         synced     = 0;
  logic [7:0] next_index = '0;
  logic [2:0] seq        = '0;

  // Landing due at the edge after next, and at this edge
  bit          land_next_valid  = 0;
  logic [2:0]  land_next_sram   = '0;
  logic [7:0]  land_next_word   = '0;
  logic [63:0] land_next_data   = '0;
  bit          land_valid       = 0;
  logic [2:0]  land_sram        = '0;
  logic [7:0]  land_word        = '0;
  logic [63:0] land_data        = '0;

  // Idle state and the forming reset under check
  bit     block_complete  = 0;
  longint forming_from    = -1;
  longint forming_base    = 0;
  longint forming_checks  = 0;
  bit     forming_quiet   = 0;
  longint idle_edges      = 0;

  always @(posedge core_clk) begin
    bit          word_in;
    bit          clear;
    bit          block_start;
    bit          lost_sync;
    bit          accept;
    bit          abandon;
    logic [7:0]  index;
    logic [2:0]  sram;
    bit          expect_valid;

    now          = cycle;
    expect_valid = 0;
    index        = '0;
    sram         = '0;

    // the window of the edge before, set by now
    if (`ACTIVITY_IDLE_WINDOW(now - 1)) begin
      idle_edges++;
    end

    // forming reset of an idle lane, on the state before this cycle's word
    if (armed && core_rst_n && enable_before && !cfg_enable && block_complete && synced && !in_valid
        && !bist_running(now) && !bist_running(now + FORMING_WINDOW) && forming_from < 0) begin
      forming_from = now;
    end

    // reset and arming
    if (!core_rst_n) begin
      reset_edges = 0;
      armed       = 0;
    end else if (reset_edges < ARM_EDGES) begin
      reset_edges++;
      armed = reset_edges == ARM_EDGES && reset_before;
    end
    if (!core_rst_n) begin
      reset_before = 1;
    end

    // BIST run, cut short by a reset
    if (!core_rst_n) begin
      if (bist_last > now + 1) begin
        bist_last <= now + 1;
      end
    end else if (bist_start && !bist_running(now + 1)) begin
      bist_first <= now + BIST_FIRST;
      bist_last  <= now + BIST_LAST;
    end

    // port stage
    if (!core_rst_n) begin
      synced         = 0;
      next_index     = '0;
      seq            = '0;
      block_complete = 0;
    end else begin
      clear       = !(cfg_enable && rst_settled()) || bist_start || bist_running(now + 1);
      word_in     = in_valid && rst_settled() && !clear;
      block_start = word_in && in_sob && (!synced || next_index != 8'd0);
      lost_sync   = word_in && !in_sob && synced && next_index == 8'd0;
      accept      = block_start || (word_in && synced && !lost_sync);
      abandon     = block_start && next_index != 8'd0;
      index       = block_start ? 8'd0 : next_index;
      sram        = abandon ? seq + 3'd1 : seq;

      if (clear || lost_sync) begin
        synced = 0;
      end else if (block_start) begin
        synced = 1;
      end
      if (accept) begin
        next_index     = index + 8'd1;
        block_complete = index == 8'd255;
      end
      if (abandon || (accept && index == 8'd255)) begin
        seq = seq + 3'd1;
      end
      expect_valid = accept;
    end

    land_next_valid <= expect_valid;
    land_next_sram  <= sram;
    land_next_word  <= index;
    land_next_data  <= in_data;
    land_valid      <= land_next_valid;
    land_sram       <= land_next_sram;
    land_word       <= land_next_word;
    land_data       <= land_next_data;

    enable_before <= cfg_enable;
  end

  // ---------------------------------------------------------------------------
  // Forming reset in an idle lane
  // ---------------------------------------------------------------------------
  // A lane that completed a block and took no word since opens the update
  // unit's gate for the first cycle of the forming reset that a cleared
  // cfg_enable starts. When the gate was quiet before, that edge must be its
  // only one in the window. The gate's count is read on the falling edge,
  // after every gated edge of the rising edge.
  always @(negedge core_clk) begin
    longint edges;
    if (forming_from >= 0) begin
      edges = u_decode_core.u_update.u_gate.u_icg.u_activity_gate.edge_count;
      if (!core_rst_n) begin
        forming_from = -1;
      end else if (now == forming_from) begin
        forming_base  = edges;
        forming_quiet = u_decode_core.u_update.u_gate.u_icg.u_activity_gate.edge_cycle < now - FORMING_WINDOW;
      end else if (now == forming_from + FORMING_GATE_EDGE) begin
        if (u_decode_core.u_update.u_gate.u_icg.u_activity_gate.edge_cycle != now) begin
          fail($sformatf("%s: forming reset from cycle %0d: no gated edge of the update unit at cycle %0d",
                         path, forming_from, now));
        end
      end else if (now == forming_from + FORMING_WINDOW) begin
        if (forming_quiet && edges - forming_base != 1) begin
          fail($sformatf("%s: forming reset from cycle %0d: %0d gated edges of the update unit in %0d cycles, expected 1",
                         path, forming_from, edges - forming_base, FORMING_WINDOW));
        end
        forming_checks++;
        forming_from = -1;
      end
    end
  end

  final begin
    if (idle_run && idle_edges == 0) begin
      fail($sformatf("%s: the idle window was never reached", path));
    end
    if (idle_run && forming_checks == 0) begin
      fail($sformatf("%s: no forming reset of an idle lane was seen", path));
    end
  end

endmodule

// -----------------------------------------------------------------------------
// Clock gates
// -----------------------------------------------------------------------------
module activity_gate_probe (
  input logic CLK,
  input logic ENA,
  input logic SE,
  input logic GCLK
);

  import fec_tb_pkg::*;

  string  path;
  bit     idle_run;
  bit     held_in_idle;
  longint edge_count   = 0;
  longint edge_cycle   = -1;
  bit     edge_pending = 0;

  // Every gate of a lane and of the top's datapath holds still in idle. The
  // divider and the control port's own gates are left out.
  initial begin
    path         = $sformatf("%m");
    idle_run     = $test$plusargs("test=idle");
    held_in_idle = !(has(path, ".u_divider.") || has(path, ".u_axi.") || has(path, ".u_registers."));
  end

  function automatic bit has(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1;
      end
    end
    return 0;
  endfunction

  always @(posedge GCLK) begin
    edge_count++;
    edge_cycle   = cycle;
    edge_pending = idle_run && held_in_idle;
  end

  // judged after the edge, once the bench has set its window
  always @(negedge CLK) begin
    if (edge_pending) begin
      edge_pending = 0;
      if (`ACTIVITY_IDLE_WINDOW(edge_cycle)) begin
        fail($sformatf("%s: gated edge at cycle %0d in the idle window", path, edge_cycle));
      end
    end
  end

endmodule

// -----------------------------------------------------------------------------
// Data SRAMs
// -----------------------------------------------------------------------------
module activity_sram_probe (
  input logic        clk,
  input logic        ce_in,
  input logic        we_in,
  input logic [7:0]  addr_in,
  input logic [63:0] wd_in,
  input logic [63:0] rd_out
);

  import fec_tb_pkg::*;

  string      path;
  bit         idle_run;
  int         sram;
  bit         active_before = 0;
  bit         read_before   = 0;
  bit         leave_before  = 0;
  logic [7:0] read_address  = '0;

  initial begin
    path     = $sformatf("%m");
    idle_run = $test$plusargs("test=idle");
    sram     = -1;
    for (int i = 0; i + 7 < path.len(); i++) begin
      if (path.substr(i, i + 6) == "g_sram[") begin
        sram = path.getc(i + 7) - "0";
      end
    end
    if (sram < 0 || sram > 7) begin
      fail($sformatf("%s: no SRAM index in the path", path));
    end
  end

  always @(posedge clk) begin
    longint now;
    bit     bist;
    bit     checked;
    bit     landing;
    bit     flip;

    now     = cycle;
    bist    = u_activity_lane.bist_running(now);
    checked = u_activity_lane.armed && !bist;

    // idle window, judged an edge late once the bench has set it
    if (active_before && `ACTIVITY_IDLE_WINDOW(now - 1)) begin
      fail($sformatf("%s: enabled at cycle %0d in the idle window", path, now - 1));
    end

    // a read that no write follows is a leaving read
    if (checked && read_before && !leave_before && !(ce_in && we_in && addr_in == read_address)) begin
      fail($sformatf("%s: read of word %0d at cycle %0d is neither a leaving read nor a flip's read",
                     path, read_address, now - 1));
    end

    landing = u_activity_lane.land_valid && u_activity_lane.land_sram == 3'(sram);
    if (checked) begin
      // landing write of the word taken at the pins two cycles before
      if (landing && !(ce_in && we_in && addr_in == u_activity_lane.land_word && wd_in == u_activity_lane.land_data)) begin
        fail($sformatf("%s: word %0d taken at the pins in cycle %0d not written at cycle %0d",
                       path, u_activity_lane.land_word, now - 2, now));
      end

      // otherwise a flip: the word read at the edge before, one bit inverted
      flip = read_before && addr_in == read_address && $countones(wd_in ^ rd_out) == 1;
      if (ce_in && we_in && !landing && !flip) begin
        fail($sformatf("%s: write of word %0d at cycle %0d is neither a landing write nor a flip",
                       path, addr_in, now));
      end
    end

    active_before <= ce_in;
    read_before   <= ce_in && !we_in && !bist;
    read_address  <= addr_in;
    leave_before  <= u_activity_lane.land_valid && u_activity_lane.land_sram + 3'd1 == 3'(sram)
                     && u_activity_lane.land_word == addr_in;
  end

endmodule

// -----------------------------------------------------------------------------
// Syndrome banks
// -----------------------------------------------------------------------------
module activity_bank_probe (
  input logic        rclk,
  input logic        ren_in,
  input logic        wen_in,
  input logic [63:0] wmask_in
);

  import fec_tb_pkg::*;

  // Bits 63:49 and 31:17 of a bank word are never written outside BIST.
  localparam logic [63:0] CODEWORD_BITS = {15'd0, 17'h1FFFF, 15'd0, 17'h1FFFF};

  string path;
  bit    idle_run;
  bit    active_before = 0;

  initial begin
    path     = $sformatf("%m");
    idle_run = $test$plusargs("test=idle");
  end

  always @(posedge rclk) begin
    longint now;
    now = cycle;

    if (active_before && `ACTIVITY_IDLE_WINDOW(now - 1)) begin
      fail($sformatf("%s: enabled at cycle %0d in the idle window", path, now - 1));
    end

    if (u_activity_lane.armed && !u_activity_lane.bist_running(now) && wen_in && (wmask_in & ~CODEWORD_BITS) != '0) begin
      fail($sformatf("%s: write at cycle %0d with mask %016h outside the codewords", path, now, wmask_in));
    end

    active_before <= ren_in || wen_in;
  end

endmodule

`undef ACTIVITY_IDLE_WINDOW

// -----------------------------------------------------------------------------
// Binds
// -----------------------------------------------------------------------------
bind fec_lane activity_lane_probe u_activity_lane (
  .core_clk   (core_clk),
  .core_rst_n (core_rst_n),
  .in_valid   (in_valid),
  .in_sob     (in_sob),
  .in_data    (in_data),
  .cfg_enable (cfg_enable),
  .bist_start (bist_start)
);

bind ICGx1_ASAP7_75t_R activity_gate_probe u_activity_gate (
  .CLK  (CLK),
  .ENA  (ENA),
  .SE   (SE),
  .GCLK (GCLK)
);

bind fakeram_256x64 activity_sram_probe u_activity_sram (
  .clk     (clk),
  .ce_in   (ce_in),
  .we_in   (we_in),
  .addr_in (addr_in),
  .wd_in   (wd_in),
  .rd_out  (rd_out)
);

bind fakeregfile_64x64 activity_bank_probe u_activity_bank (
  .rclk     (rclk),
  .ren_in   (ren_in),
  .wen_in   (wen_in),
  .wmask_in (wmask_in)
);
