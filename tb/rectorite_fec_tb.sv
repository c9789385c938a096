// =============================================================================
// rectorite_fec_tb.sv : self-checking top-level testbench
// =============================================================================

module rectorite_fec_tb;

  import fec_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Run options
  // ---------------------------------------------------------------------------
  real    period_ns = 1.0;
  string  test_name = "workload";
  longint seed      = 1;
  int     fault_lane  = 5;
  int     fault_index = 10;
  string  expected_file;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  logic         core_clk   = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         axi_rst_n  = 1'b0;
  logic [7:0]   lane_valid = '0;
  logic [7:0]   lane_sob   = '0;
  logic [511:0] lane_data  = '0;
  logic         fab_valid;
  logic [511:0] fab_data;
  logic         ctl_clk;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic [2:0]   axi_awprot;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic [2:0]   axi_arprot;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         scan_en    = 1'b0;
  logic         test_mode  = 1'b0;
  logic [33:0]  scan_in    = '0;
  logic [33:0]  scan_out;

  rectorite_fec dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .axi_rst_n   (axi_rst_n),
    .lane_valid  (lane_valid),
    .lane_sob    (lane_sob),
    .lane_data   (lane_data),
    .fab_valid   (fab_valid),
    .fab_data    (fab_data),
    .ctl_clk     (ctl_clk),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_awprot  (axi_awprot),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arprot  (axi_arprot),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  axi_lite_master u_master (
    .core_clk    (core_clk),
    .ctl_clk     (ctl_clk),
    .axi_rst_n   (axi_rst_n),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_awprot  (axi_awprot),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arprot  (axi_arprot),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp)
  );

  fabric_monitor u_monitor (
    .core_clk  (core_clk),
    .fab_valid (fab_valid),
    .fab_data  (fab_data)
  );

  // ---------------------------------------------------------------------------
  // Lane traffic
  // ---------------------------------------------------------------------------
  // Words change on the falling edge. A lane's reference takes a word unless
  // the word falls in that lane's ignore window, whose first cycle also
  // clears the reference's valid bits.
  tx_lane    tx           [LANES];
  lane_model model        [LANES];
  longint    ignore_from  [LANES];
  longint    ignore_until [LANES];
  bit        drop_pending [LANES];

  initial begin
    for (int k = 0; k < LANES; k++) begin
      ignore_from[k]  = -1;
      ignore_until[k] = -1;
      drop_pending[k] = 0;
    end
  end

  always @(negedge core_clk) begin : lane_driver
    bit          valid;
    bit          sob;
    logic [63:0] data;
    tx_block     block;
    int          index;

    cycle++;
    u_monitor.sample();
    for (int k = 0; k < LANES; k++) begin
      if (tx[k] != null) begin
        tx[k].step(valid, sob, data, block, index);
        lane_valid[k]          = valid;
        lane_sob[k]            = sob;
        lane_data[64 * k +: 64] = data;
        if (cycle >= ignore_from[k] && cycle < ignore_until[k]) begin
          if (drop_pending[k]) begin
            model[k].drop_sync(0);
            drop_pending[k] = 0;
          end
        end else if (valid) begin
          model[k].take(block, index, sob);
        end
      end
    end
  end

  function automatic void ignore_lane(input int lane, input longint from_cycle, input longint to_cycle);
    ignore_from[lane]  = from_cycle;
    ignore_until[lane] = to_cycle;
    drop_pending[lane] = 1;
  endfunction

  // first row of each lane on the fabric while the window is open
  bit       window_open = 0;
  bit [7:0] first_row_seen = '0;
  bit [7:0] first_row_zero = '0;

  always @(negedge core_clk) begin : first_rows
    logic [127:0] slot;
    int           lane;
    if (window_open) begin
      for (int s = 0; s < 4; s++) begin
        slot = fab_data[128 * s +: 128];
        lane = int'(slot[114:112]);
        if (slot[111] && !first_row_seen[lane]) begin
          first_row_seen[lane] = 1;
          first_row_zero[lane] = (slot[110:0] == '0);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Clock checks
  // ---------------------------------------------------------------------------
  longint  ctl_quiet_from  = -1;
  longint  ctl_quiet_until = -1;
  realtime last_ctl_edge   = -1.0;
  bit      ctl_checked     = 0;

  // ctl_clk stops within three edges of a core reset and rises again in
  // the cycle in which the lanes take words again
  always @(posedge ctl_clk) begin
    if (cycle >= ctl_quiet_from && cycle < ctl_quiet_until) begin
      fail($sformatf("ctl_clk rose %0d cycles before the end of its core reset stop", ctl_quiet_until - cycle));
    end
    if (ctl_checked && last_ctl_edge >= 0.0 && $realtime - last_ctl_edge < 2.0 * period_ns - 0.001) begin
      fail($sformatf("ctl_clk rose %.3f ns after its last rise", $realtime - last_ctl_edge));
    end
    last_ctl_edge = $realtime;
  end

  // ---------------------------------------------------------------------------
  // Control port
  // ---------------------------------------------------------------------------
  logic [31:0] ctrl_value = CTRL_RESET;

  // the references follow CTRL once a write has taken effect
  function automatic void apply_ctrl(input logic [31:0] value);
    ctrl_value = value & 32'h0000_03FF;
    for (int k = 0; k < LANES; k++) begin
      model[k].zero_start = ctrl_value[9];
      if (model[k].correct != ctrl_value[8]) begin
        model[k].set_correct(ctrl_value[8]);
      end
    end
  endfunction

  task automatic write_register(input logic [11:0] address,
                                input logic [31:0] data,
                                input logic [3:0]  strobe = 4'hF,
                                input logic [1:0]  expected = RESP_OKAY);
    logic [1:0] response;
    bit         done;
    longint     accepted;
    u_master.write(address, data, strobe, response, done, accepted);
    if (!done) begin
      fail($sformatf("write 0x%03h did not complete", address));
    end else if (response !== expected) begin
      fail($sformatf("write 0x%03h: BRESP %02b, expected %02b", address, response, expected));
    end
  endtask

  task automatic read_register(input  logic [11:0] address,
                               output logic [31:0] data,
                               input  logic [1:0]  expected = RESP_OKAY);
    logic [1:0] response;
    bit         done;
    longint     accepted;
    u_master.read(address, data, response, done, accepted);
    if (!done) begin
      fail($sformatf("read 0x%03h did not complete", address));
    end else if (response !== expected) begin
      fail($sformatf("read 0x%03h: RRESP %02b, expected %02b", address, response, expected));
    end
  endtask

  task automatic expect_register(input logic [11:0] address,
                                 input logic [31:0] expected,
                                 input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)",
                     address, data, expected, mask));
    end
  endtask

  task automatic write_ctrl(input logic [31:0] value);
    write_register(ADDR_CTRL, value);
    wait_cycles(CONFIG_SETTLE);
    apply_ctrl(value);
  endtask

  // counters against the references
  task automatic check_counters(input string when);
    logic [31:0] corrected;
    logic [31:0] uncorrectable;
    longint      expected;
    for (int k = 0; k < LANES; k++) begin
      read_register(ADDR_CORRECTED + 12'(4 * k), corrected);
      read_register(ADDR_UNCORRECTABLE + 12'(4 * k), uncorrectable);
      if (!model[k].counters_exact) begin
        fail($sformatf("bench setup: lane %0d counters checked after an unknown number of flips", k));
      end
      expected = model[k].flips + model[k].lenient_errors - u_monitor.lenient_residual[k];
      if (model[k].flips_spread > 0) begin
        note($sformatf("%s: CORRECTED[%0d] = %0d, the model gives %0d to %0d",
                       when, k, corrected, expected, expected + model[k].flips_spread));
      end
      if (longint'(corrected) < expected || longint'(corrected) > expected + model[k].flips_spread) begin
        fail($sformatf("%s: CORRECTED[%0d] = %0d, expected %0d", when, k, corrected, expected));
      end
      expected = model[k].uncorrectable;
      if (model[k].lenient_errors > 0) begin
        expected = u_monitor.flagged_blocks[k];
      end
      if (longint'(uncorrectable) != expected) begin
        fail($sformatf("%s: UNCORRECTABLE[%0d] = %0d, expected %0d", when, k, uncorrectable, expected));
      end
      if (u_monitor.flagged_blocks[k] != model[k].uncorrectable && model[k].lenient_errors == 0) begin
        fail($sformatf("%s: lane %0d left %0d flagged blocks, expected %0d",
                       when, k, u_monitor.flagged_blocks[k], model[k].uncorrectable));
      end
    end
  endtask

  // clears every counter between the lanes' events
  task automatic clear_counters();
    write_register(ADDR_COUNT_CLEAR, 32'h0000_FFFF);
    for (int k = 0; k < LANES; k++) begin
      model[k].clear_counters();
      u_monitor.clear_counts(k);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  localparam int POWER_UP_SETTLE = 8;

  longint last_core_release = 0;
  prng    test_random;

  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(posedge core_clk);
    end
  endtask

  // Asserted on the next falling edge and released length cycles later.
  // Every lane is cut: rows still owed may be lost, and the lanes take
  // nothing from the entry cycle to the exit cycle. With with_axi,
  // axi_rst_n falls axi_delay cycles after core_rst_n and is low for
  // axi_length cycles (by default together with core_rst_n), and a lane
  // that CTRL disabled takes words again from the exit cycle, under CTRL's
  // reset value. A core reset alone leaves such a lane disabled.
  task automatic pulse_core_reset(input int length, input bit with_axi,
                                  input int axi_delay = 0, input int axi_length = -1);
    longint asserted;
    @(posedge core_clk);
    asserted = cycle + 1;
    for (int k = 0; k < LANES; k++) begin
      model[k].begin_cut();
      if (ctrl_value[k]) begin
        ignore_lane(k, asserted + CORE_RESET_ENTRY, asserted + length + CORE_RESET_EXIT);
      end else if (with_axi) begin
        ignore_until[k] = asserted + length + CORE_RESET_EXIT;
      end
    end
    u_monitor.quiet_from  = asserted + CORE_RESET_ENTRY;
    u_monitor.quiet_until = asserted + length + CORE_RESET_EXIT;
    ctl_quiet_from        = asserted + CORE_RESET_ENTRY;
    ctl_quiet_until       = asserted + length + CTL_RESTART;
    if (axi_length < 0) begin
      axi_length = length - axi_delay;
    end
    @(negedge core_clk);
    core_rst_n = 1'b0;
    fork
      begin
        repeat (length) begin
          @(negedge core_clk);
        end
        core_rst_n = 1'b1;
        if (with_axi) begin
          apply_ctrl(CTRL_RESET);
        end
        last_core_release = asserted + length;
        for (int k = 0; k < LANES; k++) begin
          model[k].clear_counters();
          u_monitor.clear_counts(k);
        end
        fork
          check_ctl_restart(asserted + length + CTL_RESTART);
        join_none
      end
      if (with_axi) begin
        repeat (axi_delay) begin
          @(negedge core_clk);
        end
        axi_rst_n = 1'b0;
        repeat (axi_length) begin
          @(negedge core_clk);
        end
        axi_rst_n = 1'b1;
      end
    join
  endtask

  task automatic check_ctl_restart(input longint expected_cycle);
    @(posedge ctl_clk);
    if (cycle != expected_cycle) begin
      fail($sformatf("ctl_clk restarted %0d cycles after core_rst_n rose, expected %0d",
                     cycle - (expected_cycle - CTL_RESTART), CTL_RESTART));
    end
  endtask

  // held for a number of ctl_clk cycles while the lanes keep running
  task automatic pulse_axi_reset(input int axi_cycles);
    @(negedge core_clk);
    axi_rst_n = 1'b0;
    repeat (axi_cycles) begin
      @(posedge ctl_clk);
    end
    @(negedge core_clk);
    axi_rst_n = 1'b1;
    apply_ctrl(CTRL_RESET);
  endtask

  // Release orders of a reset of both domains
  localparam int ORDER_CORE_FIRST = 0;
  localparam int ORDER_AXI_FIRST  = 1;
  localparam int ORDER_TOGETHER   = 2;
  localparam int POWER_UP_STAGGER = 3;

  function automatic string order_name(input int order);
    case (order)
      ORDER_CORE_FIRST: return "core_rst_n released first";
      ORDER_AXI_FIRST:  return "axi_rst_n released first";
      default:          return "both released on one edge";
    endcase
  endfunction

  // Without an order both resets are released together at cycle 20. With
  // one, both are low for the minimum length and the later release follows
  // POWER_UP_STAGGER cycles after the first.
  function automatic longint power_up_release(input int order, input bit core);
    if (order < 0) begin
      return 20;
    end
    if (core) begin
      return CORE_RESET_MIN + ((order == ORDER_AXI_FIRST) ? POWER_UP_STAGGER : 0);
    end
    return CORE_RESET_MIN + ((order == ORDER_CORE_FIRST) ? POWER_UP_STAGGER : 0);
  endfunction

  task automatic power_up(input int order = -1);
    longint core_release;
    longint axi_release;

    // a test that follows another in the same run starts from both resets
    if (cycle > 0) begin
      pulse_core_reset(CORE_RESET_MIN, 1);
      repeat (4) begin
        @(posedge ctl_clk);
      end
      return;
    end
    core_release = power_up_release(order, 1);
    axi_release  = power_up_release(order, 0);
    core_rst_n = 1'b0;
    axi_rst_n  = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      ignore_lane(k, 0, core_release + CORE_RESET_EXIT);
    end
    // From power-up the pin has no falling edge, so the reset is judged
    // only once its synchronizer has been clocked through.
    ctl_quiet_from        = POWER_UP_SETTLE;
    ctl_quiet_until       = core_release + CTL_RESTART;
    u_monitor.quiet_from  = POWER_UP_SETTLE;
    u_monitor.quiet_until = core_release + CORE_RESET_EXIT;
    wait (cycle == POWER_UP_SETTLE);
    u_monitor.enabled = 1;
    for (longint release_cycle = POWER_UP_SETTLE + 1; core_rst_n !== 1'b1 || axi_rst_n !== 1'b1; release_cycle++) begin
      @(negedge core_clk);
      if (release_cycle == core_release) begin
        core_rst_n = 1'b1;
      end
      if (release_cycle == axi_release) begin
        axi_rst_n = 1'b1;
      end
    end
    last_core_release = core_release;

    // the power-up reset had no falling edge for the master to see
    u_master.resets_seen++;
    fork
      check_ctl_restart(core_release + CTL_RESTART);
    join_none
    repeat (4) begin
      @(posedge ctl_clk);
    end
    ctl_checked = 1;
  endtask

  // ---------------------------------------------------------------------------
  // Traffic helpers
  // ---------------------------------------------------------------------------
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  // a lane's stream begins at the given cycle, encoded against the all-zero block
  task automatic start_stream(input int lane, input longint at_cycle);
    tx[lane].active        = 1;
    tx[lane].hold          = 0;
    tx[lane].restart_cycle = at_cycle;
  endtask

  // every lane from one cycle, each after a random delay up to spread cycles
  task automatic start_all_streams(input int spread);
    longint first;
    first = cycle + 8;
    if (first < last_core_release + CORE_RESET_EXIT) begin
      first = last_core_release + CORE_RESET_EXIT;
    end
    for (int k = 0; k < LANES; k++) begin
      start_stream(k, first + ((spread > 0) ? test_random.below(spread + 1) : 0));
    end
  endtask

  function automatic int block_now(input int lane);
    return tx[lane].position() / WORDS;
  endfunction

  task automatic wait_position(input int lane, input int number, input int word);
    while (tx[lane].position() <= number * WORDS + word) begin
      @(posedge core_clk);
    end
  endtask

  function automatic block_plan clean_plan();
    block_plan plan;
    plan = new();
    plan.random_errors = 0;
    return plan;
  endfunction

  task automatic push_plans(input int lane, input int count, input bit noisy);
    block_plan plan;
    for (int b = 0; b < count; b++) begin
      plan = new();
      plan.random_errors = noisy;
      tx[lane].plans.push_back(plan);
    end
  endtask

  // the plan of block number of the lane's current stream, counted from the next block to start
  function automatic block_plan plan_at(input int lane, input int number);
    block_plan plan;
    int        index;
    index = number - tx[lane].number;
    if (index < 0) begin
      fail($sformatf("bench: block %0d of lane %0d has started already", number, lane));
      return clean_plan();
    end
    while (tx[lane].plans.size() <= index) begin
      tx[lane].plans.push_back(clean_plan());
    end
    return tx[lane].plans[index];
  endfunction

  // every planned block sent and every owed row delivered
  task automatic drain();
    for (int k = 0; k < LANES; k++) begin
      tx[k].block_limit = tx[k].number + tx[k].plans.size();
    end
    for (int k = 0; k < LANES; k++) begin
      while (tx[k].active && (tx[k].plans.size() > 0 || tx[k].position() % WORDS != 0)) begin
        @(posedge core_clk);
      end
      tx[k].hold = 1;
      tx[k].block_limit = 1 << 30;
    end
    wait_cycles(DRAIN_CYCLES);
    u_monitor.check_drained();
  endtask

  // The model's file must hold the channel that the lanes sent. Without it,
  // the peeled reference holds only where every error was corrected.
  function automatic void check_noisy_lanes();
    for (int k = 0; k < LANES; k++) begin
      if (fec_expected_pkg::loaded) begin
        if (tx[k].errors_sent != fec_expected_pkg::errors_sent[k]) begin
          fail($sformatf("bench setup: lane %0d sent %0d errors, the model's file %0d",
                         k, tx[k].errors_sent, fec_expected_pkg::errors_sent[k]));
        end
      end else if (model[k].uncorrectable != 0 || model[k].flips != tx[k].errors_sent) begin
        fail($sformatf("bench setup: lane %0d leaves errors at this seed", k));
      end
    end
  endfunction

  task automatic hold_all_lanes();
    for (int k = 0; k < LANES; k++) begin
      tx[k].hold = 1;
    end
    for (int k = 0; k < LANES; k++) begin
      while (tx[k].current != null) begin
        @(posedge core_clk);
      end
    end
  endtask

  // lane k resumes k cycles after lane 0
  task automatic release_all_lanes();
    for (int k = 0; k < LANES; k++) begin
      tx[k].hold = 0;
      @(posedge core_clk);
    end
  endtask

  // START, then STATUS and the fail words while BIST runs
  task automatic bist_start(output longint start_edge);
    logic [31:0] value;
    write_register(ADDR_BIST_CTRL, 32'h1);
    start_edge = u_master.write_cycle;
    read_register(ADDR_STATUS, value);
    if (value[10:8] !== 3'b001) begin
      fail($sformatf("STATUS 0x%08h after START, expected BIST_BUSY alone", value));
    end
    for (int j = 0; j < 4; j++) begin
      expect_register(ADDR_BIST_FAIL + 12'(4 * j), 32'h0);
    end
    write_register(ADDR_BIST_CTRL, 32'h1);
  endtask

  // STATUS sampled at one given core_clk edge, which must be an axi_clk edge
  task automatic read_status_at(input longint sample_edge, output logic [31:0] status);
    while (cycle < sample_edge - 3) begin
      @(posedge core_clk);
    end
    if (cycle != sample_edge - 3) begin
      fail($sformatf("bench setup: STATUS read at edge %0d asked for too late", sample_edge));
    end
    read_register(ADDR_STATUS, status);
    if (u_master.read_cycle != sample_edge) begin
      fail($sformatf("bench setup: STATUS sampled at edge %0d, not %0d", u_master.read_cycle, sample_edge));
    end
  endtask

  task automatic bist_wait(output logic [31:0] status);
    logic [31:0] value;
    int          polls;
    polls = 0;
    do begin
      wait_cycles(200);
      read_register(ADDR_STATUS, value);
      polls++;
    end while (value[STATUS_BIST_BUSY] && polls < 30);
    if (value[STATUS_BIST_BUSY] || !value[STATUS_BIST_DONE]) begin
      fail($sformatf("BIST did not finish, STATUS 0x%08h", value));
    end
    status = value;
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Workload: all lanes at line rate at 1.0e-3
  // ---------------------------------------------------------------------------
  localparam int WORKLOAD_NOISY = 16;

  task automatic test_workload();
    realtime first_time;
    realtime last_time;
    longint  bits;
    real     gbps;

    power_up();
    for (int k = 0; k < LANES; k++) begin
      tx[k].set_error_rate(1.0e-3);
      push_plans(k, WORKLOAD_NOISY, 1);
      push_plans(k, LEAVE_DISTANCE, 0);
    end
    start_all_streams(0);

    wait_position(0, LEAVE_DISTANCE, 0);
    $display("FIGURE power_from_ns %.1f", $realtime);
    wait_position(0, WORKLOAD_NOISY, 0);
    $display("FIGURE power_to_ns %.1f", $realtime);
    drain();

    // whole blocks of every lane between two row-0 beats of lane 0
    if (u_monitor.block_times.size() < WORKLOAD_NOISY) begin
      fail($sformatf("workload: only %0d blocks of lane 0 left", u_monitor.block_times.size()));
    end else begin
      first_time = u_monitor.block_times[0];
      last_time  = u_monitor.block_times[WORKLOAD_NOISY - 1];
      bits       = u_monitor.block_bits[WORKLOAD_NOISY - 1] - u_monitor.block_bits[0];
      gbps       = real'(bits) / (last_time - first_time);
      $display("FIGURE payload_gbps %.3f", gbps);
    end
    for (int k = 0; k < LANES; k++) begin
      note($sformatf("lane %0d: %0d errors sent, %0d corrected, %0d flagged blocks",
                     k, tx[k].errors_sent, model[k].flips, model[k].uncorrectable));
    end
    check_noisy_lanes();
    check_counters("workload");
  endtask

  // ---------------------------------------------------------------------------
  // Idle: no valid input, control port quiet
  // ---------------------------------------------------------------------------
  // After the power window every lane decodes one block with a single error
  // in row 9 + k, column 40 + k, and its input stops at the block's end, so
  // the flip's crossing update reaches codeword 40 + k of the forming
  // boundary. Clearing LANE_ENABLE then starts a forming reset in the idle
  // lane, which must mark that codeword STALE again, so the new stream's
  // first block leaves with row 40 + k unflagged.
  //
  // The new stream runs with CORRECT at 0. Block 2 holds two errors in each
  // of columns 4, 11, ..., 109, in rows 32 to 63, one error a row. CORRECT
  // is set again at word 244 of block 7, after the word-240 cut-off, so the
  // row codewords of (1, 2), then (W1, W2), must stay pending and flag all
  // 32 rows. After the rotation the 16 column codewords each flip two bits
  // of block 2 at once, so its flip queue fills.
  //
  // Word 244 is three words past the cut-off, yet early enough that a decode
  // selected at once would clear its codeword before the rotation, so a
  // missing cut-off shows as an unflagged row.
  //
  // Block 1 holds an error in row 127, column 100, so codeword 127 of (0, 1)
  // is still PENDING when that boundary is released, and its bank then forms
  // (6, 7). Block 7 holds an error in row 127, column 50 + k, whose formation
  // is written after the rotation, when no other selectable codeword is
  // pending. A selection of the newest boundary before that write takes the
  // old state, and the formation's state write makes the codeword PENDING
  // again while its first decode is in the loop, so the bit is flipped twice
  // and CORRECTED is off.
  //
  // Such a selection is granted only in the loop's current phase. Bank 3
  // only ever holds boundaries with an odd sequence number, and in this
  // stream the loop is in the even phase at both rotations that make one of
  // them newest. CORRECT is therefore cleared again at word 244 of block 8,
  // whose row 127 holds an error, so codeword 127 of (7, 8) in bank 3 is
  // still PENDING when the lanes are disabled. A third stream then runs with
  // CORRECT set. Its block 0 has an odd sequence number, and the decode of
  // its one error crosses only into the forming boundary, which leaves the
  // loop in the odd phase with no work. Block 4 forms its boundary in bank 3
  // and holds an error in row 127, which must be corrected once.
  localparam int IDLE_WINDOW    = 4000;
  localparam int IDLE_SETTLE    = 64;
  localparam int CUTOFF_WORD    = 240;
  localparam int CUTOFF_BLOCK   = 2;
  localparam int CUTOFF_PAIRS   = 16;
  localparam int CORRECT_WORD   = 244;
  localparam int STALE_BLOCK    = 1;
  localparam int STALE_COLUMN   = 100;
  localparam int LATE_COLUMN    = 50;
  localparam int PENDING_BLOCK  = 8;
  localparam int PENDING_COLUMN = 70;
  localparam int THIRD_BLOCKS   = 5;
  localparam int PHASE_ROW      = 16;
  localparam int PHASE_COLUMN   = 80;
  localparam int NEWEST_COLUMN  = 20;
  localparam int FLIGHT_START   = 86;

  task automatic test_idle();
    block_plan plan;
    longint    stream_start;
    longint    flight_end;

    power_up();
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_CTRL, CTRL_RESET);
    wait_cycles(16);
    u_monitor.quiet_from  = cycle;
    u_monitor.quiet_until = cycle + IDLE_WINDOW;
    $display("FIGURE power_from_ns %.1f", $realtime);
    wait_cycles(IDLE_WINDOW);
    $display("FIGURE power_to_ns %.1f", $realtime);

    // one block a lane
    for (int k = 0; k < LANES; k++) begin
      plan = plan_at(k, 0);
      plan.add_error(9 + k, 40 + k);
    end
    start_all_streams(0);
    for (int k = 0; k < LANES; k++) begin
      tx[k].hold = 1;
    end
    for (int k = 0; k < LANES; k++) begin
      wait_position(k, 0, WORDS - 1);
    end
    wait_cycles(IDLE_SETTLE);
    check_counters("idle after a block");

    // forming reset in idle
    set_lane_enable(8'h00);
    clear_counters();

    // new stream, CORRECT set after the cut-off
    write_ctrl(32'h0000_0200);
    set_lane_enable(8'hFF);
    @(posedge ctl_clk);
    stream_start = cycle + 8;
    for (int k = 0; k < LANES; k++) begin
      tx[k].plans.delete();
      push_plans(k, CUTOFF_BLOCK + 1 + LEAVE_DISTANCE, 0);
      plan = tx[k].plans[CUTOFF_BLOCK];
      for (int j = 0; j < CUTOFF_PAIRS; j++) begin
        plan.add_error(32 + 2 * j, 4 + 7 * j);
        plan.add_error(33 + 2 * j, 4 + 7 * j);
      end
      plan = tx[k].plans[STALE_BLOCK];
      plan.add_error(ROWS - 1, STALE_COLUMN);
      plan = tx[k].plans[CUTOFF_BLOCK + 5];
      plan.add_error(ROWS - 1, LATE_COLUMN + k);
      plan = tx[k].plans[PENDING_BLOCK];
      plan.add_error(ROWS - 1, PENDING_COLUMN + k);
      start_stream(k, stream_start);
    end
    write_ctrl_at(stream_start + (CUTOFF_BLOCK + 5) * WORDS + CORRECT_WORD, CTRL_RESET);
    for (int k = 0; k < LANES; k++) begin
      if (model[k].word <= CUTOFF_WORD) begin
        fail($sformatf("bench setup: CORRECT reached lane %0d at word %0d", k, model[k].word));
      end
      model[k].resume_after_cutoff();
    end
    apply_ctrl(CTRL_RESET);

    // CORRECT cleared after block 8's cut-off
    write_ctrl_at(stream_start + PENDING_BLOCK * WORDS + CORRECT_WORD, 32'h0000_02FF);
    apply_ctrl(32'h0000_02FF);
    drain();
    check_counters("idle");

    // third stream, CORRECT set
    set_lane_enable(8'h00);
    clear_counters();
    write_ctrl(32'h0000_0300);
    set_lane_enable(8'hFF);
    @(posedge ctl_clk);
    stream_start = cycle + 8;
    for (int k = 0; k < LANES; k++) begin
      tx[k].plans.delete();
      push_plans(k, THIRD_BLOCKS, 0);
      plan = tx[k].plans[0];
      plan.add_error(PHASE_ROW + k, PHASE_COLUMN + k);
      plan = tx[k].plans[THIRD_BLOCKS - 1];
      plan.add_error(ROWS - 1, NEWEST_COLUMN + k);
      tx[k].block_limit = THIRD_BLOCKS;
      start_stream(k, stream_start);
    end
    for (int k = 0; k < LANES; k++) begin
      wait_position(k, THIRD_BLOCKS - 1, WORDS - 1);
    end
    wait_cycles(IDLE_SETTLE);
    check_counters("idle, third stream");

    // decodes in flight at a lane clear
    //
    // From both resets, so that the decode timing does not depend on the
    // steps before. Block 0 holds two errors in every row and column, and
    // its row decodes cross into the forming boundary for hundreds of cycles.
    // LANE_ENABLE is cleared right after the block and set again, and the new
    // stream's block 0 must leave unflagged. A decode side that kept the old
    // blocks valid writes a crossing picked just before the new state reaches
    // it after the one-cycle forming reset, and that row is flagged. Such
    // picks fall in 8 of every 13 cycles, and FLIGHT_START is inside a run.
    power_up();
    for (int k = 0; k < LANES; k++) begin
      tx[k].plans.delete();
      push_plans(k, 1, 0);
      plan = tx[k].plans[0];
      for (int r = 0; r < ROWS; r++) begin
        plan.add_error(r, (37 * r + 11) % COLUMNS);
        plan.add_error(r, (37 * r + 75) % COLUMNS);
      end
      tx[k].block_limit = 1;
    end
    start_all_streams(0);
    for (int k = 0; k < LANES; k++) begin
      wait_position(k, 0, WORDS - 1);
    end
    flight_end = cycle;
    for (int k = 0; k < LANES; k++) begin
      tx[k].hold        = 1;
      tx[k].block_limit = 1 << 30;
    end
    set_lane_enable(8'h00);
    clear_counters();
    set_lane_enable(8'hFF);
    if (cycle + 8 > flight_end + FLIGHT_START) begin
      fail("bench setup: LANE_ENABLE set again too late for the new stream");
    end
    for (int k = 0; k < LANES; k++) begin
      tx[k].plans.delete();
      push_plans(k, 1 + LEAVE_DISTANCE, 0);
      start_stream(k, flight_end + FLIGHT_START);
    end
    drain();
    check_counters("idle, clear in flight");
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  // Lanes restart after a core reset in one of two ways. A new stream whose
  // word 0 comes in the exit cycle must be taken at once. A literal
  // all-zero block whose word 0 comes one cycle earlier must be ignored, so
  // the lane synchronizes on the next block, which was sent after a zero
  // block and leaves as the first block.
  task automatic restart_after_core_reset(input bit zero_first_on_odd);
    block_plan plan;
    for (int k = 0; k < LANES; k++) begin
      tx[k].plans.delete();
      tx[k].active = 1;
      tx[k].hold   = 0;
      if ((k % 2 == 1) == zero_first_on_odd) begin
        plan = clean_plan();
        plan.zero_payload = 1;
        tx[k].plans.push_back(plan);
        tx[k].restart_cycle = last_core_release + CORE_RESET_EXIT - 1;
      end else begin
        tx[k].restart_cycle = last_core_release + CORE_RESET_EXIT;
      end
    end
  endtask

  task automatic expect_ready_edge(input longint release_edges, input longint accepted, input string what);
    if (accepted - release_edges != AXI_READY_EDGE - 1) begin
      fail($sformatf("%s accepted at ctl_clk edge %0d after axi_rst_n rose, expected %0d",
                     what, accepted - release_edges + 1, AXI_READY_EDGE));
    end
  endtask

  // one reset of the given kind, asserted delay core cycles after a
  // transfer that crosses between core_clk and axi_clk has begun
  task automatic reset_during_transfer(input int kind, input int transfer, input int delay, input int length);
    logic [31:0] data;
    logic [1:0]  response;
    bit          done;
    longint      accepted;
    logic [31:0] ctrl_before;
    logic [31:0] ctrl_written;
    longint      release_edges;

    ctrl_before  = ctrl_value;
    ctrl_written = ctrl_value ^ 32'h0000_0100;
    fork
      begin
        case (transfer)
          0: u_master.write(ADDR_CTRL, ctrl_written, 4'hF, response, done, accepted, 0, 0, 1);
          1: u_master.read(ADDR_CORRECTED, data, response, done, accepted, 1);
          2: u_master.write(ADDR_COUNT_CLEAR, 32'h0000_FFFF, 4'hF, response, done, accepted, 0, 0, 1);
          default: u_master.read(ADDR_STATUS, data, response, done, accepted, 1);
        endcase
        if (done && response !== RESP_OKAY) begin
          fail($sformatf("transfer %0d cut by reset %0d: response %02b", transfer, kind, response));
        end
        if (kind == 0 && !done) begin
          fail($sformatf("transfer %0d did not complete across a core reset", transfer));
        end
      end
      begin
        @(posedge ctl_clk);
        wait_cycles(delay);
        case (kind)
          0: pulse_core_reset(length, 0);
          1: pulse_axi_reset(AXI_RESET_MIN);
          default: pulse_core_reset(length, 1);
        endcase
      end
    join
    release_edges = u_master.edges;

    // a request in the first cycle after the reset
    u_master.read(ADDR_CTRL, data, response, done, accepted);
    if (kind == 0 && transfer == 0) begin
      ctrl_before = ctrl_written;
    end
    if (!done || response !== RESP_OKAY) begin
      fail($sformatf("read of CTRL in the first cycle after reset %0d (transfer %0d, delay %0d) failed",
                     kind, transfer, delay));
      data = (kind == 0) ? ctrl_before : CTRL_RESET;
    end
    if (kind == 0) begin
      if (data !== ctrl_before) begin
        fail($sformatf("CTRL 0x%08h after a core reset, expected 0x%08h kept", data, ctrl_before));
      end
    end else begin
      if (data !== CTRL_RESET) begin
        fail($sformatf("CTRL 0x%08h after a control-port reset", data));
      end
    end
    if (kind == 1) begin
      expect_ready_edge(release_edges, accepted, "read in the first cycle after axi_rst_n");
    end
    apply_ctrl(data);
  endtask

  // ---------------------------------------------------------------------------
  // First blocks after a reset of both domains
  // ---------------------------------------------------------------------------
  // Every lane starts a stream whose lane_sob comes in the exit cycle of the
  // last reset, the cycle that ends at the sixth core_clk edge after
  // core_rst_n rose. Block 0 is all zero but for three errors in column
  // FIRST_COLUMN + k, in rows 0, 40 + k and 80 + k. Its column codeword then
  // fails, so only the row codewords against the all-zero block correct
  // them, and row 0 leaves zero only when the lane took that lane_sob under
  // ZERO_START = 1. A lane that ignored it locks on block 1, whose row 0 is
  // not zero.
  localparam int FIRST_COLUMN  = 20;
  localparam int FIRST_STATUS  = 16;
  localparam int ORDER_LENGTH  = 17;
  localparam int ORDER_DELAY   = 6;
  localparam int ORDER_TRAFFIC = 100;

  task automatic start_first_blocks(input longint sob_cycle);
    block_plan plan;
    if (cycle >= sob_cycle) begin
      fail($sformatf("bench setup: streams for cycle %0d started too late", sob_cycle));
    end
    for (int k = 0; k < LANES; k++) begin
      tx[k].plans.delete();
      plan = clean_plan();
      plan.zero_payload = 1;
      plan.add_error(0, FIRST_COLUMN + k);
      plan.add_error(40 + k, FIRST_COLUMN + k);
      plan.add_error(80 + k, FIRST_COLUMN + k);
      tx[k].plans.push_back(plan);
      push_plans(k, LEAVE_DISTANCE + 1, 0);
      tx[k].active = 1;
      tx[k].hold   = 0;
      start_stream(k, sob_cycle);
    end
  endtask

  // LANE_LOCKED before block 1, then block 0 of every lane on the fabric,
  // the counters and CTRL
  task automatic check_first_blocks(input string name);
    logic [31:0] status;
    bit          taken;
    string       outcome;

    window_open    = 1;
    first_row_seen = '0;
    first_row_zero = '0;
    while (cycle < last_core_release + CORE_RESET_EXIT + FIRST_STATUS) begin
      @(posedge core_clk);
    end
    read_register(ADDR_STATUS, status);
    if (status[7:0] !== 8'hFF) begin
      fail($sformatf("%s: LANE_LOCKED 0x%02h after a lane_sob at the sixth edge after core_rst_n rose, expected 0xFF",
                     name, status[7:0]));
    end

    for (int k = 0; k < LANES; k++) begin
      wait_position(k, LEAVE_DISTANCE + 1, ROW_LATENCY + 4);
    end
    for (int k = 0; k < LANES; k++) begin
      taken   = first_row_seen[k] && first_row_zero[k];
      outcome = taken ? "decoded" : "not decoded";
      note($sformatf("%s: lane %0d LANE_LOCKED %0b, block 0 %s", name, k, status[k], outcome));
      if (!first_row_seen[k]) begin
        fail($sformatf("%s: lane %0d sent no row after its lane_sob", name, k));
      end else if (!status[k]) begin
        fail($sformatf("%s: lane %0d ignored the lane_sob at the sixth edge after core_rst_n rose", name, k));
      end else if (!taken) begin
        fail($sformatf("%s: lane %0d did not decode block 0 against the all-zero block", name, k));
      end
    end
    window_open = 0;
    check_counters(name);
    expect_register(ADDR_CTRL, CTRL_RESET);
  endtask

  // CTRL = 0x0000_01FB in traffic, then a core reset with axi_rst_n falling
  // ORDER_DELAY cycles into it. axi_rst_n rises 4 cycles after core_rst_n,
  // 3 cycles before it or on the same edge, always before ctl_clk restarts.
  task automatic reset_order(input int order);
    int axi_length;
    write_ctrl(32'h0000_01FF);
    set_lane_enable(8'hFB);
    wait_cycles(ORDER_TRAFFIC);
    case (order)
      ORDER_CORE_FIRST: axi_length = ORDER_LENGTH - ORDER_DELAY + 4;
      ORDER_AXI_FIRST:  axi_length = ORDER_LENGTH - ORDER_DELAY - 3;
      default:          axi_length = ORDER_LENGTH - ORDER_DELAY;
    endcase
    fork
      pulse_core_reset(ORDER_LENGTH, 1, ORDER_DELAY, axi_length);
      begin
        @(posedge core_rst_n);
        @(posedge core_clk);
        start_first_blocks(cycle + CORE_RESET_EXIT);
      end
    join
    check_first_blocks($sformatf("reset, %s", order_name(order)));
  endtask

  // The run starts from random register states, those of the Verilator seed
  // that the design file gives the run: the reset control's registers and
  // CTRL take whatever value that seed gives them, and the divider may give
  // no axi_clk edge during the reset. The bench's seed picks the order in
  // which the power-up resets are released.
  task automatic test_reset_restart();
    int order;
    order = int'(seed % 3);
    start_first_blocks(power_up_release(order, 1) + CORE_RESET_EXIT);
    power_up(order);
    check_first_blocks($sformatf("power-up, %s", order_name(order)));
    for (int next = ORDER_CORE_FIRST; next <= ORDER_TOGETHER; next++) begin
      reset_order(next);
    end
    drain();
  endtask

  task automatic test_reset();
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0]  response;
    bit          done;
    longint      accepted;
    longint      release_edges;
    longint      enable_edge;
    block_plan   plan;
    int          offset;
    bit          taken;
    string       outcome;

    // A stuck three by three pattern in rows 0 to 2 of block 6 leaves failed
    // codewords in syndrome bank 0 at the core reset in block 8 or 9. The
    // first boundary after the reset is formed in bank 0 again. Rows 0 to 2
    // of the landing block had been formed before the reset, and they must
    // still start from zero.
    power_up();
    start_all_streams(255);
    for (int k = 0; k < LANES; k++) begin
      wait_position(k, 0, 0);
      add_pattern(k, 6, '{0, 1, 2}, '{3, 50, 100});
    end
    wait_position(0, 9, test_random.below(256));

    // core reset alone, a write response held across it
    fork
      begin
        u_master.write(ADDR_CTRL, 32'h0000_02FF, 4'hF, response, done, accepted, 0, 0, 6);
        if (!done || response !== RESP_OKAY) begin
          fail("write held across a core reset did not complete");
        end
      end
      begin
        wait_cycles(4);
        pulse_core_reset(CORE_RESET_MIN, 0);
        restart_after_core_reset(1);
        read_register(ADDR_CTRL, data);
        if (data !== 32'h0000_02FF) begin
          fail($sformatf("CTRL 0x%08h after a core reset, expected 0x000002FF", data));
        end
      end
    join
    apply_ctrl(32'h0000_02FF);
    write_ctrl(CTRL_RESET);

    // Control-port reset alone. Lanes 0 to 3 run on untouched. Lanes 4 to 7
    // are disabled before it, and CTRL's reset value must enable them as a
    // write at edge W, the third axi_clk edge after axi_rst_n falls, would.
    // Lane k starts a new stream at edge W + k - 6, and only lane 7, one
    // cycle after W, may take its lane_sob.
    wait_position(0, 2, test_random.below(256));
    set_lane_enable(8'h0F);
    window_open    = 1;
    first_row_seen = '0;
    first_row_zero = '0;
    fork
      u_master.read(ADDR_ID, data, response, done, accepted, 3);
      begin
        @(posedge ctl_clk);
        wait_cycles(2);
        enable_edge = cycle + 2 * AXI_RESET_ENTRY;
        for (int k = LANES / 2; k < LANES; k++) begin
          ignore_until[k] = enable_edge + 1;
          tx[k].plans.delete();
          plan = clean_plan();
          plan.zero_payload = 1;
          tx[k].plans.push_back(plan);
          start_stream(k, enable_edge + k - 6);
        end
        pulse_axi_reset(AXI_RESET_MIN);
      end
    join
    release_edges = u_master.edges;
    u_master.read(ADDR_CTRL, data, response, done, accepted);
    expect_ready_edge(release_edges, accepted, "read in the first cycle after axi_rst_n");
    if (!done || data !== CTRL_RESET) begin
      fail($sformatf("CTRL 0x%08h after a control-port reset", data));
    end
    read_register(ADDR_STATUS, status);
    if (status[7:0] !== 8'h8F) begin
      fail($sformatf("control-port reset: LANE_LOCKED 0x%02h, expected 0x8F (lanes 0 to 3 running, lane 7 locked at edge W+1)",
                     status[7:0]));
    end
    for (int k = LANES / 2; k < LANES; k++) begin
      wait_position(k, LEAVE_DISTANCE + 1, ROW_LATENCY + 4);
      offset  = k - 6;
      taken   = first_row_seen[k] && first_row_zero[k];
      outcome = taken ? "decoded" : "not decoded";
      note($sformatf("control-port reset: lane %0d lane_sob at edge %s: LANE_LOCKED %0b, block 0 %s",
                     k, window_position(offset), status[k], outcome));
      if (!first_row_seen[k]) begin
        fail($sformatf("control-port reset: lane %0d sent no row after its lane_sob at edge %s",
                       k, window_position(offset)));
      end
      if (taken != status[k]) begin
        fail($sformatf("control-port reset: lane_sob at edge %s: LANE_LOCKED %0b, but block 0 %s",
                       window_position(offset), status[k], outcome));
      end
      if (taken && offset <= 0) begin
        fail($sformatf("control-port reset: lane_sob at edge %s taken, expected ignored", window_position(offset)));
      end
      if (!taken && offset > 0) begin
        fail($sformatf("control-port reset: lane_sob at edge %s ignored, expected taken", window_position(offset)));
      end
    end
    window_open = 0;

    // both together
    wait_position(0, 4, test_random.below(256));
    fork
      u_master.write(ADDR_CTRL, 32'h0000_02FF, 4'hF, response, done, accepted, 0, 0, 6);
      begin
        wait_cycles(4);
        pulse_core_reset(CORE_RESET_MIN, 1);
        restart_after_core_reset(0);
      end
    join
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_CTRL, CTRL_RESET);

    // recovery: the new streams leave in full
    wait_position(0, LEAVE_DISTANCE + 2, 0);
    for (int k = 0; k < LANES; k++) begin
      tx[k].plans.delete();
      push_plans(k, 1, 0);
    end
    drain();
    expect_register(ADDR_STATUS, 32'h0000_00FF);
    check_counters("after resets");

    // each reset in each cycle of a transfer between the clocks, lanes idle
    for (int delay = 0; delay < 16; delay++) begin
      for (int kind = 0; kind < 3; kind++) begin
        for (int transfer = 0; transfer < 4; transfer += 1 + (delay % 2)) begin
          reset_during_transfer(kind, transfer, delay, CORE_RESET_MIN + (transfer % 2));
        end
      end
    end

    // core_rst_n released in each of two adjacent cycles, ctl_clk phase both ways
    for (int extra = 0; extra < 2; extra++) begin
      @(posedge ctl_clk);
      pulse_core_reset(CORE_RESET_MIN + extra, 0);
      expect_register(ADDR_ID, ID_VALUE);
      write_register(ADDR_CTRL, CTRL_RESET);
      expect_register(ADDR_CTRL, CTRL_RESET);
    end
    apply_ctrl(CTRL_RESET);
  endtask

  // ---------------------------------------------------------------------------
  // Gaps in lane_valid at 1.0e-3
  // ---------------------------------------------------------------------------
  localparam int GAPS_NOISY = 12;

  task automatic test_gaps();
    power_up();
    for (int k = 0; k < LANES; k++) begin
      tx[k].set_error_rate(1.0e-3);
      tx[k].hole_chance     = 0.08;
      tx[k].long_gap_chance = 0.004;
      tx[k].long_gap_min    = 2;
      tx[k].long_gap_max    = 48;
      tx[k].junk_sob        = 1;
      push_plans(k, GAPS_NOISY, 1);
      push_plans(k, LEAVE_DISTANCE, 0);
    end
    start_all_streams(63);
    drain();
    check_noisy_lanes();
    check_counters("gaps");
  endtask

  // ---------------------------------------------------------------------------
  // Synchronization, LANE_ENABLE and ZERO_START
  // ---------------------------------------------------------------------------
  // disabled lanes are cut from the start of the write and ignored once it is done
  task automatic set_lane_enable(input logic [7:0] enable);
    logic [7:0] turned_off;
    logic [7:0] turned_on;
    logic [31:0] value;
    turned_off = ctrl_value[7:0] & ~enable;
    turned_on  = ~ctrl_value[7:0] & enable;
    value      = {ctrl_value[31:8], enable};
    for (int k = 0; k < LANES; k++) begin
      if (turned_off[k]) begin
        model[k].begin_cut();
      end
    end
    write_register(ADDR_CTRL, value);
    wait_cycles(CONFIG_SETTLE);
    for (int k = 0; k < LANES; k++) begin
      if (turned_off[k]) begin
        ignore_lane(k, cycle + 1, NEVER);
      end
      if (turned_on[k]) begin
        ignore_until[k] = cycle + 1;
      end
    end
    apply_ctrl(value);
  endtask

  localparam int RESYNC_BLOCK  = 3;
  localparam int RESYNC_WORD   = 100;
  localparam int RESYNC_SETTLE = 64;
  localparam int RESYNC_GAP    = 24;

  task automatic test_sync();
    block_plan   plan;
    longint      window_edge;
    logic [31:0] corrected;

    power_up();
    start_all_streams(31);

    // Block 0 comes without lane_sob, so no lane may lock on it. It is all
    // zero, so block 1 is decoded right against the zero start block.
    for (int k = 0; k < LANES; k++) begin
      plan = plan_at(k, 0);
      plan.missing_sob  = 1;
      plan.zero_payload = 1;
    end
    plan = plan_at(0, 2);
    plan.add_error(37, 50);
    plan_at(1, 9).abort_at = 100;
    plan_at(5, 9).abort_at = 255;
    plan_at(6, 10).missing_sob = 1;

    // One error in every row and every column of block 2 of lane 4 gives
    // 128 decodes, which the flip queue of that block lets through at one
    // flip every two cycles, so they are still in flight when the lane
    // synchronizes again at word 100 of block 3. Their crossings aim at the
    // forming boundary of block 3, which the new synchronization clears.
    // The plans after block 3 are those of the new stream, whose first two
    // blocks carry errors of their own, so that both decode phases must
    // still work after it.
    plan = plan_at(4, RESYNC_BLOCK - 1);
    for (int r = 0; r < ROWS; r++) begin
      plan.add_error(r, (37 * r + 11) % COLUMNS);
    end
    plan = plan_at(4, RESYNC_BLOCK);
    plan.abort_at = RESYNC_WORD;
    plan = plan_at(4, RESYNC_BLOCK + 1);
    plan.add_error(5, 90);
    plan.add_error(70, 3);
    plan = plan_at(4, RESYNC_BLOCK + 2);
    plan.add_error(12, 40);
    plan.add_error(101, 127);

    for (int k = 0; k < LANES; k++) begin
      wait_position(k, 0, 8);
    end
    expect_register(ADDR_STATUS, 32'h0000_0000);

    for (int k = 0; k < LANES; k++) begin
      wait_position(k, 1, 0);
    end
    expect_register(ADDR_STATUS, 32'h0000_00FF);

    // Lane 4's input pauses after word 0 of its new first block, so the
    // forming reset lasts while the decodes in flight retire.
    while (tx[4].stream < 2 || tx[4].position() < 1) begin
      @(posedge core_clk);
    end
    tx[4].gap_left = RESYNC_GAP;

    // Lane 4's own counters restart once the flips in flight at its new
    // synchronization have settled, because how many of them were made
    // depends on the decode timing.
    while (tx[4].stream < 2 || tx[4].position() < RESYNC_SETTLE) begin
      @(posedge core_clk);
    end
    read_register(ADDR_CORRECTED + 12'(4 * 4), corrected);
    note($sformatf("sync: lane 4 made %0d of %0d flips before its new synchronization", corrected, ROWS));
    if (corrected == 0 || corrected >= ROWS) begin
      fail($sformatf("bench setup: lane 4 made %0d of %0d flips, so no decode was in flight at word %0d",
                     corrected, ROWS, RESYNC_WORD));
    end
    write_register(ADDR_COUNT_CLEAR, 32'h0000_1010);
    model[4].clear_counters();
    u_monitor.clear_counts(4);

    wait_position(0, 9, 40);
    set_lane_enable(8'h73);

    wait_position(0, 10, 64);
    write_ctrl({ctrl_value[31:10], 1'b0, ctrl_value[8:0]});
    expect_register(ADDR_STATUS, 32'h0000_0033);

    wait_position(0, 10, 180);
    set_lane_enable(8'h7F);

    wait_position(0, 11, 128);
    write_ctrl({ctrl_value[31:10], 1'b1, ctrl_value[8:0]});
    expect_register(ADDR_STATUS, 32'h0000_007F);

    set_lane_enable(8'h00);
    enable_set_window(window_edge);
    expect_register(ADDR_STATUS, 32'h0000_00FF);
    enable_clear_window(window_edge);
    for (int k = 0; k < LANES; k++) begin
      tx[k].plans.delete();
      push_plans(k, 1, 0);
    end
    drain();
    expect_register(ADDR_STATUS, 32'h0000_0000);
    check_counters("sync");
  endtask

  // ---------------------------------------------------------------------------
  // Directed error patterns
  // ---------------------------------------------------------------------------
  localparam int PATTERN_BLOCK = 3;

  task automatic add_pattern(input int lane, input int number, input int rows [$], input int columns [$]);
    block_plan plan;
    plan = plan_at(lane, number);
    foreach (rows[i]) begin
      foreach (columns[j]) begin
        plan.add_error(rows[i], columns[j]);
      end
    end
  endtask

  // The key row holds errors in columns 0 and 1 of the list, the second row
  // in all four, and the last two rows in columns 0, 2, 3 and 1, 2, 3. Every
  // column then holds three errors, so only the key row can start the
  // decode, and once it is corrected the columns and the other rows follow.
  task automatic add_keyed_pattern(input int lane, input int number, input int rows [4], input int columns [4]);
    add_pattern(lane, number, '{rows[0]}, '{columns[0], columns[1]});
    add_pattern(lane, number, '{rows[1]}, '{columns[0], columns[1], columns[2], columns[3]});
    add_pattern(lane, number, '{rows[2]}, '{columns[0], columns[2], columns[3]});
    add_pattern(lane, number, '{rows[3]}, '{columns[1], columns[2], columns[3]});
  endtask

  task automatic test_uncorrectable();
    block_plan plan;

    power_up();
    start_all_streams(15);

    // three rows by three columns: stuck in both boundaries
    add_pattern(0, PATTERN_BLOCK, '{5, 60, 99}, '{7, 64, 110});
    add_pattern(4, PATTERN_BLOCK, '{0, 1, 127}, '{0, 111, 127});

    // three errors in one row, each corrected by its column
    add_pattern(1, PATTERN_BLOCK, '{9}, '{20, 70, 100});
    add_pattern(7, PATTERN_BLOCK, '{64}, '{0, 64, 127});

    // decodes whose crossings fall in one decodable bank
    add_pattern(2, PATTERN_BLOCK, '{10, 11}, '{30, 31, 32});
    add_pattern(2, PATTERN_BLOCK, '{40, 41}, '{80, 81, 82});

    // decodes whose crossings fall in the forming bank
    for (int r = 10; r < 14; r++) begin
      add_pattern(3, PATTERN_BLOCK, '{r}, '{r - 7, r + 80});
    end

    // every decode case of the table
    plan = plan_at(5, PATTERN_BLOCK);
    plan.add_error(20, 127);
    plan.add_error(30, 40);
    plan.add_error(40, 115);
    plan.add_error(50, 10);
    plan.add_error(50, 127);
    plan.add_error(60, 0);
    plan.add_error(60, 126);
    plan = plan_at(5, PATTERN_BLOCK - 1);
    plan.add_error(3, 70);
    plan.add_error(4, 70);
    plan.add_error(3, 71);

    // two rows by two columns
    add_pattern(6, PATTERN_BLOCK, '{33, 90}, '{12, 100});

    // Key row 28 is the first pending codeword of the forming boundary
    // (1, 2) and must stay pending through the formations and crossing
    // updates that follow it. One error in each of rows 0 to 63 of block 1
    // keeps the selection of (0, 1) running well past the formation of
    // row 28.
    plan = plan_at(6, PATTERN_BLOCK - 2);
    for (int r = 0; r < 64; r++) begin
      plan.add_error(r, 64 + r);
    end
    add_keyed_pattern(6, PATTERN_BLOCK - 1, '{28, 36, 44, 52}, '{10, 46, 78, 102});

    // Lane 1 synchronizes again inside block 2, so its new first block lands
    // in data SRAM 3 against the zero block in SRAM 2. Four errors in row 4
    // decode to column 103 of the row and row 15 of the zero block's column,
    // so that decode must fail, and the columns correct the row later.
    plan = plan_at(1, PATTERN_BLOCK - 1);
    plan.abort_at = 128;
    add_pattern(1, PATTERN_BLOCK, '{4}, '{57, 60, 63, 97});
    model[1].strict_seed = 0;

    // Stuck three by three patterns in rows 10, 11 and 70 and in rows 68,
    // 76 and 84 of eight blocks in a row, so every bank of every lane holds
    // failed codewords that are written early in the formation and must be
    // flagged when they leave. Rows 68, 76 and 84 fail while their odd
    // neighbours stay zero.
    for (int k = 0; k < LANES; k++) begin
      for (int b = PATTERN_BLOCK + 2; b < PATTERN_BLOCK + 10; b++) begin
        add_pattern(k, b, '{10, 11, 70}, '{20 + b, 50 + b, 90 + b});
        add_pattern(k, b, '{68, 76, 84}, '{5, 40, 80});
      end
    end

    // Six keyed patterns a block, whose key rows are 11, 31, 41, 94, 28 and
    // 4, in six blocks in a row, so that each key row is decoded once in
    // every bank. The four errors of each pattern's second row give a
    // syndrome that the trace rule rejects, so nothing is miscorrected.
    // Key row 28 stays pending while rows 20 and 24 of its half are granted.
    // Key row 4 is the first pending codeword of the forming bank, so it
    // stays pending through the formations that follow it, and row 86 of
    // its pattern is decoded with success in the last step.
    for (int k = 0; k < LANES; k++) begin
      model[k].strict_seed = 0;
      for (int b = PATTERN_BLOCK + 10; b < PATTERN_BLOCK + 16; b++) begin
        add_keyed_pattern(k, b, '{11, 20, 24, 29}, '{3, 16, 35, 66});
        add_keyed_pattern(k, b, '{31, 36, 44, 51}, '{8, 22, 57, 89});
        add_keyed_pattern(k, b, '{41, 47, 53, 59}, '{6, 27, 70, 97});
        add_keyed_pattern(k, b, '{94, 73, 79, 88}, '{14, 38, 84, 107});
        add_keyed_pattern(k, b, '{28, 100, 110, 118}, '{10, 46, 78, 102});
        add_keyed_pattern(k, b, '{4, 106, 86, 122}, '{18, 50, 76, 98});
      end
    end

    for (int k = 0; k < LANES; k++) begin
      void'(plan_at(k, PATTERN_BLOCK + 16 + LEAVE_DISTANCE));
    end
    drain();
    check_counters("patterns");
  endtask

  // ---------------------------------------------------------------------------
  // Registers and counters
  // ---------------------------------------------------------------------------
  task automatic check_register_reset_values();
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_CTRL, CTRL_RESET);
    expect_register(ADDR_STATUS, 32'h0);
    expect_register(ADDR_BIST_CTRL, 32'h0);
    expect_register(ADDR_COUNT_CLEAR, 32'h0);
    for (int j = 0; j < 4; j++) begin
      expect_register(ADDR_BIST_FAIL + 12'(4 * j), 32'h0);
    end
    for (int k = 0; k < LANES; k++) begin
      expect_register(ADDR_CORRECTED + 12'(4 * k), 32'h0);
      expect_register(ADDR_UNCORRECTABLE + 12'(4 * k), 32'h0);
    end
  endtask

  task automatic check_unmapped(input logic [11:0] address);
    logic [31:0] data;
    write_register(address, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
    read_register(address, data, RESP_SLVERR);
    if (data !== 32'h0) begin
      fail($sformatf("unmapped 0x%03h reads 0x%08h", address, data));
    end
  endtask

  // every lane's counter of one kind, read between the lanes' increments
  task automatic read_counters(input logic [11:0] base, output logic [31:0] values [LANES]);
    for (int k = 0; k < LANES; k++) begin
      read_register(base + 12'(4 * k), values[k]);
    end
  endtask

  // A clear that meets an increment keeps the increment, and one that
  // does not meet it clears the earlier count. Either way a counter reads 0
  // or 1 after one increment, never the old count plus one. The lanes are
  // one cycle apart and each step moves the clear 8 cycles later in the
  // block, so over the steps the clear falls on every cycle of a window
  // after lane 0's block boundary in some lane, the increment's cycle
  // among them.
  task automatic clear_sweep(input logic [11:0] base, input logic [31:0] clear, input string name,
                             input int first_word, input int steps);
    logic [31:0] values [LANES];
    int          number;
    for (int step = 0; step < steps; step++) begin
      number = block_now(0) + 1;
      wait_position(0, number - 1, first_word + 8 * step);
      write_register(ADDR_COUNT_CLEAR, clear);
      wait_position(0, number, 128);
      read_counters(base, values);
      for (int k = 0; k < LANES; k++) begin
        if (values[k] > 1) begin
          fail($sformatf("%s[%0d] = %0d after a clear and one increment", name, k, values[k]));
        end
      end
    end
  endtask

  task automatic compare_counters(input logic [11:0] base, input string when);
    logic [31:0] values [LANES];
    longint      expected;
    read_counters(base, values);
    for (int k = 0; k < LANES; k++) begin
      expected = (base == ADDR_CORRECTED) ? model[k].flips : model[k].uncorrectable;
      if (longint'(values[k]) != expected) begin
        fail($sformatf("counter 0x%03h = %0d %s, expected %0d", base + 12'(4 * k), values[k], when, expected));
      end
    end
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] values [LANES];
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    bit          write_done;
    bit          read_done;
    longint      write_edge;
    longint      read_edge;
    block_plan   plan;
    logic [31:0] read_value;
    logic [11:0] neighbour;
    logic [1:0]  expected;

    power_up();
    check_register_reset_values();

    // read-only and write-only registers
    write_register(ADDR_ID, 32'h0);
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    write_register(ADDR_BIST_FAIL, 32'hFFFF_FFFF);
    write_register(ADDR_CORRECTED + 12'h8, 32'hFFFF_FFFF);
    write_register(ADDR_UNCORRECTABLE + 12'h1C, 32'hFFFF_FFFF);
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_CORRECTED + 12'h8, 32'h0);
    expect_register(ADDR_UNCORRECTABLE + 12'h1C, 32'h0);

    // unmapped addresses
    check_unmapped(12'h024);
    check_unmapped(12'h0FC);
    check_unmapped(12'h140);
    check_unmapped(12'h800);
    check_unmapped(12'hFFC);
    expect_register(ADDR_CTRL, CTRL_RESET);

    // low address bits are ignored
    expect_register(ADDR_ID + 12'h3, ID_VALUE);

    // CTRL fields and strobes
    write_register(ADDR_CTRL, 32'hFFFF_FFFF);
    expect_register(ADDR_CTRL, 32'h0000_03FF);
    write_register(ADDR_CTRL, 32'h0000_0000);
    expect_register(ADDR_CTRL, 32'h0000_0000);
    write_register(ADDR_CTRL, 32'h0000_02A5, 4'b0001);
    expect_register(ADDR_CTRL, 32'h0000_00A5);
    write_register(ADDR_CTRL, 32'h0000_0200, 4'b0010);
    expect_register(ADDR_CTRL, 32'h0000_02A5);
    write_register(ADDR_CTRL, 32'hFFFF_FFFF, 4'b1100);
    expect_register(ADDR_CTRL, 32'h0000_02A5);
    write_register(ADDR_CTRL, 32'h0000_015A, 4'b0011);
    expect_register(ADDR_CTRL, 32'h0000_015A);

    // START with its strobe low does nothing
    write_register(ADDR_BIST_CTRL, 32'h0000_0001, 4'b1110);
    expect_register(ADDR_STATUS, 32'h0);

    // address and data in either order, responses held
    u_master.write(ADDR_CTRL, 32'h0000_03C3, 4'hF, write_response, write_done, write_edge, 0, 3, 2);
    expect_register(ADDR_CTRL, 32'h0000_03C3);
    u_master.write(ADDR_CTRL, 32'h0000_013C, 4'hF, write_response, write_done, write_edge, 4, 0, 0);
    expect_register(ADDR_CTRL, 32'h0000_013C);
    u_master.read(ADDR_CTRL, data, read_response, read_done, read_edge, 3);
    if (data !== 32'h0000_013C) begin
      fail($sformatf("CTRL read with RREADY late gives 0x%08h", data));
    end

    // either order at every address one bit away from CTRL, none of which
    // may reach CTRL
    for (int b = 2; b < 12; b++) begin
      neighbour = ADDR_CTRL ^ 12'(1 << b);
      expected  = ((neighbour < 12'h024) || (neighbour >= 12'h100 && neighbour < 12'h140)) ? RESP_OKAY : RESP_SLVERR;
      for (int order = 0; order < 2; order++) begin
        u_master.write(neighbour, 32'h0, 4'hF, write_response, write_done, write_edge,
                       (order == 0) ? 0 : 3, (order == 0) ? 3 : 0, 0);
        if (!write_done || write_response !== expected) begin
          fail($sformatf("write 0x%03h with %s first: BRESP %02b, expected %02b",
                         neighbour, (order == 0) ? "AW" : "W", write_response, expected));
        end
      end
    end
    expect_register(ADDR_CTRL, 32'h0000_013C);

    // read and write of one register together
    fork
      u_master.write(ADDR_CTRL, 32'h0000_03FF, 4'hF, write_response, write_done, write_edge);
      u_master.read(ADDR_CTRL, read_value, read_response, read_done, read_edge);
    join
    if (read_edge <= write_edge && read_value !== 32'h0000_013C) begin
      fail($sformatf("read in the cycle of a write returned 0x%08h, not the old value", read_value));
    end
    if (read_edge > write_edge && read_value !== 32'h0000_03FF) begin
      fail($sformatf("read after a write returned 0x%08h", read_value));
    end
    if (read_edge != write_edge) begin
      note($sformatf("read accepted %0d edges from the write", read_edge - write_edge));
    end

    // read and write of different registers together
    fork
      u_master.write(ADDR_CTRL, 32'h0000_02FF, 4'hF, write_response, write_done, write_edge);
      u_master.read(ADDR_ID, read_value, read_response, read_done, read_edge);
    join
    if (read_value !== ID_VALUE || write_response !== RESP_OKAY) begin
      fail("read and write of two registers together");
    end
    expect_register(ADDR_CTRL, 32'h0000_02FF);
    apply_ctrl(32'h0000_02FF);

    // detection only: one error a block, every block counted
    for (int k = 0; k < LANES; k++) begin
      for (int b = 1; b < 40; b++) begin
        plan = clean_plan();
        plan.add_error(test_random.below(ROWS), test_random.below(PAYLOAD_BITS));
        tx[k].plans.push_back(plan);
      end
      tx[k].plans.push_front(clean_plan());
      start_stream(k, cycle + 8 + k);
    end
    wait_position(0, LEAVE_DISTANCE + 4, 128);
    clear_sweep(ADDR_UNCORRECTABLE, 32'h0000_FF00, "UNCORRECTABLE", 244, 5);

    // counts taken as read, then cleared lane by lane and by strobes, each
    // step between two blocks' increments
    wait_position(0, block_now(0) + 1, 40);
    read_counters(ADDR_UNCORRECTABLE, values);
    for (int k = 0; k < LANES; k++) begin
      model[k].uncorrectable = values[k];
    end
    write_register(ADDR_COUNT_CLEAR, 32'h0000_0400);
    model[2].uncorrectable = 0;
    write_register(ADDR_COUNT_CLEAR, 32'h0000_FF00, 4'b0001);
    compare_counters(ADDR_UNCORRECTABLE, "after clearing lane 2 alone");

    wait_position(0, block_now(0) + 1, 40);
    for (int k = 0; k < LANES; k++) begin
      model[k].uncorrectable++;
    end
    write_register(ADDR_COUNT_CLEAR, 32'h0000_FFFF, 4'b0010);
    for (int k = 0; k < LANES; k++) begin
      model[k].uncorrectable = 0;
    end
    compare_counters(ADDR_UNCORRECTABLE, "after a clear strobed on byte 1");
    compare_counters(ADDR_CORRECTED, "with CORRECT at 0");

    // CORRECT set while the lanes wait at a block boundary
    hold_all_lanes();
    wait_cycles(40);
    write_ctrl(CTRL_RESET);
    wait_cycles(200);
    compare_counters(ADDR_CORRECTED, "after CORRECT was set");
    release_all_lanes();

    // clears against corrections, one a block in every lane
    wait_position(0, block_now(0) + 1, 100);
    clear_sweep(ADDR_CORRECTED, 32'h0000_00FF, "CORRECTED", 244, 6);

    // exact counts from a clear between events to the end
    wait_position(0, block_now(0) + 1, 150);
    clear_counters();
    for (int k = 0; k < LANES; k++) begin
      tx[k].plans.delete();
      push_plans(k, LEAVE_DISTANCE + 1, 0);
    end
    drain();
    check_counters("registers");
  endtask

  // ---------------------------------------------------------------------------
  // Memory BIST
  // ---------------------------------------------------------------------------
  // LANE_ENABLE before START, twice during the run and at its last edge
  // (bit k is lane k), and the lanes whose first lane_sob after the run
  // comes after the STATUS read at BIST_BUSY_CLEAR
  localparam logic [7:0] BIST_ENABLE_START  = 8'h9F;
  localparam logic [7:0] BIST_ENABLE_FIRST  = 8'h33;
  localparam logic [7:0] BIST_ENABLE_SECOND = 8'h37;
  localparam logic [7:0] BIST_ENABLE_LAST   = 8'hAF;
  localparam logic [7:0] BIST_LATE          = 8'hA2;

  task automatic test_bist();
    logic [31:0] status;
    longint      start_edge;

    power_up();
    bist_start(start_edge);
    read_status_at(start_edge + BIST_BUSY_LAST, status);
    if (status !== 32'h0000_0100) begin
      fail($sformatf("STATUS 0x%08h at the last edge of BIST_BUSY, expected BIST_BUSY alone", status));
    end
    bist_wait(status);
    if (status !== 32'h0000_0600) begin
      fail($sformatf("STATUS 0x%08h after BIST before traffic, expected DONE and PASS", status));
    end
    for (int j = 0; j < 4; j++) begin
      expect_register(ADDR_BIST_FAIL + 12'(4 * j), 32'h0);
    end

    // traffic with lanes 5 and 6 disabled, then BIST in the middle of it
    start_all_streams(255);
    wait_position(0, LEAVE_DISTANCE + 2, test_random.below(256));
    set_lane_enable(BIST_ENABLE_START);
    expect_register(ADDR_STATUS, {21'h0, 3'b110, BIST_ENABLE_START});
    for (int k = 0; k < LANES; k++) begin
      model[k].begin_cut();
    end
    bist_start(start_edge);
    for (int k = 0; k < LANES; k++) begin
      ignore_lane(k, cycle + 1, NEVER);
    end
    u_monitor.quiet_from  = cycle + 1;
    u_monitor.quiet_until = NEVER;

    // LANE_ENABLE changed twice while the streams still run into the lanes
    wait_cycles(300);
    bist_enable_write(BIST_ENABLE_FIRST);
    wait_cycles(300);
    bist_enable_write(BIST_ENABLE_SECOND);
    wait_cycles(800);
    hold_all_lanes();

    // Lanes with BIST_LATE set begin their new stream after the STATUS read
    // at BIST_BUSY_CLEAR, the others in the first cycle in which BIST has
    // released the lanes. The enable written at the last edge of the run
    // decides which lanes take their stream, and each of those must lock
    // and leave in full.
    u_monitor.quiet_until = start_edge + BIST_RESUME;
    for (int k = 0; k < LANES; k++) begin
      if (BIST_ENABLE_LAST[k]) begin
        ignore_until[k] = start_edge + BIST_RESUME;
      end
      tx[k].plans.delete();
      start_stream(k, start_edge + (BIST_LATE[k] ? BIST_BUSY_CLEAR + 4 : BIST_RESUME));
    end
    fork
      begin
        write_ctrl_at(start_edge + BIST_RESUME - 1, {ctrl_value[31:8], BIST_ENABLE_LAST});
        apply_ctrl({ctrl_value[31:8], BIST_ENABLE_LAST});
      end
      read_status_at(start_edge + BIST_BUSY_CLEAR, status);
    join
    if (status !== {21'h0, 3'b110, BIST_ENABLE_LAST & ~BIST_LATE}) begin
      fail($sformatf("STATUS 0x%08h at the first edge after BIST_BUSY, expected 0x%08h (DONE, PASS and the lanes enabled at edge %0d with a lane_sob at edge %0d)",
                     status, {21'h0, 3'b110, BIST_ENABLE_LAST & ~BIST_LATE}, BIST_RESUME - 1, BIST_RESUME));
    end
    for (int j = 0; j < 4; j++) begin
      expect_register(ADDR_BIST_FAIL + 12'(4 * j), 32'h0);
    end

    // streams of the enabled lanes leave in full, the disabled lanes stay idle
    wait_position(0, 2, 0);
    expect_register(ADDR_STATUS, {21'h0, 3'b110, BIST_ENABLE_LAST});
    wait_position(0, LEAVE_DISTANCE + 1, 0);
    for (int k = 0; k < LANES; k++) begin
      push_plans(k, 1, 0);
    end
    drain();
    expect_register(ADDR_STATUS, {21'h0, 3'b110, BIST_ENABLE_LAST});
    check_counters("bist");
  endtask

  // The lock tracking is held clear while BIST runs, whatever the enable.
  task automatic bist_enable_write(input logic [7:0] enable);
    logic [31:0] status;
    write_ctrl({ctrl_value[31:8], enable});
    read_register(ADDR_STATUS, status);
    if (status !== 32'h0000_0100) begin
      fail($sformatf("STATUS 0x%08h while BIST runs with LANE_ENABLE 0x%02h, expected BIST_BUSY alone",
                     status, enable));
    end
  endtask

  // one macro's model holds a read data bit at 1
  task automatic test_bist_fault();
    logic [31:0] status;
    longint      start_edge;
    logic [31:0] expected;
    int          position;
    string       suffix;

    if (fault_index < 8) begin
      suffix = $sformatf("u_lane%0d.u_data_memory.g_sram[%0d].u_sram.u_macro", fault_lane, fault_index);
    end else begin
      suffix = $sformatf("u_lane%0d.u_decode_core.u_banks.g_bank[%0d].u_regfile.u_macro", fault_lane, fault_index - 8);
    end
    fec_fault_pkg::fault_macro = suffix;
    fec_fault_pkg::fault_bit   = 37;
    note($sformatf("fault planted in %s", suffix));

    power_up();
    bist_start(start_edge);
    read_status_at(start_edge + BIST_BUSY_CLEAR, status);
    if (status !== 32'h0000_0200) begin
      fail($sformatf("STATUS 0x%08h after BIST with a fault, expected DONE without PASS", status));
    end
    position = 14 * fault_lane + fault_index;
    for (int j = 0; j < 4; j++) begin
      expected = (position / 32 == j) ? (32'h1 << (position % 32)) : 32'h0;
      expect_register(ADDR_BIST_FAIL + 12'(4 * j), expected);
    end
  endtask

  // ---------------------------------------------------------------------------
  // First lane_sob around the end of BIST
  // ---------------------------------------------------------------------------
  // Lane k's new stream begins at edge first + k after the START write, and
  // two runs move first by eight, so the first lane_sob falls on every edge
  // from WINDOW_FIRST to WINDOW_FIRST + 15. Block 0 of each stream is all
  // zero, so the lane's first row on the fabric tells whether the lane took
  // that lane_sob. A lane_sob before BIST_RESUME must be ignored by the lane
  // and by LANE_LOCKED alike, and one from BIST_RESUME on must do both.
  localparam int WINDOW_FIRST = 2557;

  task automatic test_bist_window();
    logic [31:0] status;
    longint      start_edge;
    block_plan   plan;
    int          first;
    int          sob_edge;
    bit          taken;
    bit          expected;
    string       outcome;

    power_up();
    for (int run = 0; run < 2; run++) begin
      first = WINDOW_FIRST + LANES * run;

      // lanes stopped at a block boundary, their windows lost to BIST
      if (run > 0) begin
        hold_all_lanes();
        wait_cycles(ROW_LATENCY + 2);
        for (int k = 0; k < LANES; k++) begin
          model[k].begin_cut();
          ignore_lane(k, cycle + 1, NEVER);
        end
      end
      u_monitor.quiet_from = cycle + 1;
      u_monitor.quiet_until = NEVER;
      window_open    = 0;
      first_row_seen = '0;
      first_row_zero = '0;

      bist_start(start_edge);
      u_monitor.quiet_until = start_edge + BIST_RESUME;
      for (int k = 0; k < LANES; k++) begin
        ignore_until[k] = start_edge + BIST_RESUME;
        tx[k].plans.delete();
        plan = clean_plan();
        plan.zero_payload = 1;
        tx[k].plans.push_back(plan);
        start_stream(k, start_edge + first + k);
      end
      window_open = 1;

      // LANE_LOCKED after the last lane_sob of the run, before block 1
      while (cycle < start_edge + first + LANES + 24) begin
        @(posedge core_clk);
      end
      read_register(ADDR_STATUS, status);
      if (status[10:8] !== 3'b110) begin
        fail($sformatf("bist window run %0d: STATUS 0x%08h, expected DONE and PASS", run, status));
      end

      // first row of every lane, block 0 or block 1
      for (int k = 0; k < LANES; k++) begin
        wait_position(k, LEAVE_DISTANCE + 1, 16);
      end
      wait_cycles(ROW_LATENCY + 4);
      for (int k = 0; k < LANES; k++) begin
        sob_edge = first + k;
        expected = (sob_edge >= BIST_RESUME);
        taken    = first_row_seen[k] && first_row_zero[k];
        outcome  = taken ? "decoded" : "not decoded";
        note($sformatf("bist window: lane %0d lane_sob at edge %0d: LANE_LOCKED %0b, block 0 %s",
                       k, sob_edge, status[k], outcome));
        if (!first_row_seen[k]) begin
          fail($sformatf("bist window: lane %0d sent no row after its lane_sob at edge %0d", k, sob_edge));
        end
        if (taken != status[k]) begin
          fail($sformatf("bist window: lane_sob at edge %0d: LANE_LOCKED %0b, but block 0 %s",
                         sob_edge, status[k], outcome));
        end
        if (taken && !expected) begin
          fail($sformatf("bist window: lane_sob at edge %0d taken, expected ignored", sob_edge));
        end
        if (!taken && expected) begin
          fail($sformatf("bist window: lane_sob at edge %0d ignored, expected taken", sob_edge));
        end
      end
      window_open = 0;
    end

    for (int k = 0; k < LANES; k++) begin
      push_plans(k, 1, 0);
    end
    drain();
    expect_register(ADDR_STATUS, 32'h0000_06FF);
    check_counters("bist window");
  endtask

  // ---------------------------------------------------------------------------
  // LANE_ENABLE written around a lane_sob
  // ---------------------------------------------------------------------------
  // One CTRL write sets or clears every lane's enable at edge W, while lane k
  // presents a lane_sob at edge W + k - ENABLE_LEAD, so the window covers
  // every edge from W - 4 to W + 3. A lane that is set takes the words from
  // edge W + 1 on, and a lane that is cleared takes none from edge W on.
  localparam int ENABLE_LEAD = 4;

  // CTRL written at one given core_clk edge, which must be an axi_clk edge
  task automatic write_ctrl_at(input longint write_edge, input logic [31:0] value);
    while (cycle < write_edge - 3) begin
      @(posedge core_clk);
    end
    if (cycle != write_edge - 3) begin
      fail($sformatf("bench setup: CTRL write at edge %0d asked for too late", write_edge));
    end
    write_register(ADDR_CTRL, value);
    if (u_master.write_cycle != write_edge) begin
      fail($sformatf("bench setup: CTRL written at edge %0d, not %0d", u_master.write_cycle, write_edge));
    end
  endtask

  function automatic string window_position(input int offset);
    return $sformatf("W%s%0d", (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset);
  endfunction

  // Every lane is disabled, and each starts a new stream in the window. Block
  // 0 of the stream is all zero, so the lane's first row on the fabric tells
  // whether it took that lane_sob or the next one.
  task automatic enable_set_window(output longint write_edge);
    logic [31:0] status;
    block_plan   plan;
    int          offset;
    bit          taken;
    bit          expected;
    string       outcome;
    bit [7:0]    judged;

    @(posedge ctl_clk);
    write_edge     = cycle + 2 * ENABLE_LEAD + 8;
    window_open    = 0;
    first_row_seen = '0;
    first_row_zero = '0;
    for (int k = 0; k < LANES; k++) begin
      ignore_until[k] = write_edge + 1;
      tx[k].plans.delete();
      plan = clean_plan();
      plan.zero_payload = 1;
      tx[k].plans.push_back(plan);
      start_stream(k, write_edge + k - ENABLE_LEAD);
    end
    write_ctrl_at(write_edge, {ctrl_value[31:8], 8'hFF});
    apply_ctrl({ctrl_value[31:8], 8'hFF});
    window_open = 1;

    // LANE_LOCKED after the last lane_sob of the window, before block 1
    while (cycle < write_edge + ENABLE_LEAD + 8) begin
      @(posedge core_clk);
    end
    read_register(ADDR_STATUS, status);

    // Each lane's first row, of block 0 or block 1, is judged as it leaves,
    // ahead of the scoreboard's failures on the rows that follow it.
    judged = '0;
    while (judged != '1) begin
      @(posedge core_clk);
      for (int k = 0; k < LANES; k++) begin
        if (judged[k] || !(first_row_seen[k] || tx[k].position() > (LEAVE_DISTANCE + 1) * WORDS + 32)) begin
          continue;
        end
        judged[k] = 1;
        offset    = k - ENABLE_LEAD;
        expected  = (offset > 0);
        taken     = first_row_seen[k] && first_row_zero[k];
        outcome   = taken ? "decoded" : "not decoded";
        note($sformatf("enable window: lane %0d lane_sob at edge %s: LANE_LOCKED %0b, block 0 %s",
                       k, window_position(offset), status[k], outcome));
        if (!first_row_seen[k]) begin
          fail($sformatf("enable window: lane %0d sent no row after its lane_sob at edge %s",
                         k, window_position(offset)));
        end
        if (taken != status[k]) begin
          fail($sformatf("enable window: lane_sob at edge %s: LANE_LOCKED %0b, but block 0 %s",
                         window_position(offset), status[k], outcome));
        end
        if (taken && !expected) begin
          fail($sformatf("enable window: lane_sob at edge %s taken, expected ignored", window_position(offset)));
        end
        if (!taken && expected) begin
          fail($sformatf("enable window: lane_sob at edge %s ignored, expected taken", window_position(offset)));
        end
      end
    end
    window_open = 0;
  endtask

  // The streams of the set window run on without gaps, so a write a whole
  // number of blocks later meets each lane's lane_sob at the same offset. The
  // words around the edge complete rows in some lanes, so the scoreboard sees
  // a lane that stops one word early or late.
  task automatic enable_clear_window(input longint set_edge);
    logic [31:0] status;
    longint      write_edge;
    int          offset;

    write_edge = set_edge + (LEAVE_DISTANCE + 2) * WORDS;
    while (cycle < write_edge - 8) begin
      @(posedge core_clk);
    end
    for (int k = 0; k < LANES; k++) begin
      offset = k - ENABLE_LEAD;
      if ((tx[k].position() + (write_edge + offset - cycle) - 1) % WORDS != 0) begin
        fail($sformatf("bench setup: lane %0d has no lane_sob at edge %s", k, window_position(offset)));
      end
      ignore_lane(k, write_edge, NEVER);
    end
    write_ctrl_at(write_edge, {ctrl_value[31:8], 8'h00});
    apply_ctrl({ctrl_value[31:8], 8'h00});
    read_register(ADDR_STATUS, status);
    if (status[7:0] !== 8'h00) begin
      fail($sformatf("enable window: STATUS 0x%08h after LANE_ENABLE was cleared", status));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Reset corners
  // ---------------------------------------------------------------------------
  // A read of CTRL presented at the release of a reset, before the next
  // ctl_clk edge, must be accepted at ctl_clk edge first_edge after it.
  task automatic access_at_release(input int kind, input longint first_edge, input logic [31:0] ctrl_expected);
    logic [31:0] data;
    logic [1:0]  response;
    bit          done;
    longint      accepted;
    longint      release_edges;
    string       name;

    name = (kind == 0) ? "core_rst_n" : (kind == 1) ? "axi_rst_n" : "both resets";
    case (kind)
      0: pulse_core_reset(CORE_RESET_MIN, 0);
      1: pulse_axi_reset(AXI_RESET_MIN);
      default: pulse_core_reset(CORE_RESET_MIN, 1);
    endcase
    release_edges = u_master.edges;
    u_master.read(ADDR_CTRL, data, response, done, accepted, 0, 1);
    note($sformatf("%s: read presented at the release accepted at ctl_clk edge %0d after it",
                   name, accepted - release_edges + 1));
    if (!done || response !== RESP_OKAY || data !== ctrl_expected) begin
      fail($sformatf("%s: read of CTRL at the release gives 0x%08h, expected 0x%08h", name, data, ctrl_expected));
    end
    if (accepted - release_edges + 1 != first_edge) begin
      fail($sformatf("%s: read presented at the release accepted at ctl_clk edge %0d, expected %0d",
                     name, accepted - release_edges + 1, first_edge));
    end
    apply_ctrl(data);
  endtask

  task automatic test_reset_cycles();
    block_plan   plan;
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0]  response;
    bit          done;
    longint      accepted;
    longint      release_edges;
    longint      start_edge;

    power_up();
    check_register_reset_values();

    // reads cut by each reset of minimum length in every core cycle
    for (int delay = 0; delay < 16; delay++) begin
      for (int kind = 0; kind < 3; kind++) begin
        for (int transfer = 1; transfer < 4; transfer += 2) begin
          reset_during_transfer(kind, transfer, delay, CORE_RESET_MIN);
        end
      end
    end

    // axi_rst_n pulsed while a core reset holds ctl_clk
    write_ctrl(32'h0000_02FF);
    fork
      pulse_core_reset(CORE_RESET_MIN, 0);
      begin
        @(negedge core_rst_n);
        repeat (6) begin
          @(negedge core_clk);
        end
        axi_rst_n = 1'b0;
        repeat (AXI_RESET_MIN) begin
          @(negedge core_clk);
        end
        axi_rst_n = 1'b1;
      end
    join
    release_edges = u_master.edges;
    u_master.read(ADDR_CTRL, data, response, done, accepted, 0, 1);
    note($sformatf("axi_rst_n inside core_rst_n: CTRL 0x%08h, read accepted at ctl_clk edge %0d after the release",
                   data, accepted - release_edges + 1));
    if (!done || data !== CTRL_RESET) begin
      fail($sformatf("CTRL 0x%08h after axi_rst_n inside a core reset, expected 0x%08h", data, CTRL_RESET));
    end
    if (accepted - release_edges + 1 != AXI_READY_EDGE) begin
      fail($sformatf("axi_rst_n inside core_rst_n: read accepted at ctl_clk edge %0d after the release, expected %0d",
                     accepted - release_edges + 1, AXI_READY_EDGE));
    end
    apply_ctrl(CTRL_RESET);

    // a request presented at the release of a control-port reset
    write_ctrl(32'h0000_01FF);
    access_at_release(1, AXI_READY_EDGE, CTRL_RESET);
    access_at_release(2, AXI_READY_EDGE, CTRL_RESET);

    // core reset while BIST runs: the run stops without a result
    bist_start(start_edge);
    wait_cycles(600);
    pulse_core_reset(CORE_RESET_MIN, 0);
    restart_after_core_reset(0);
    read_register(ADDR_STATUS, status);
    if (status[10:8] !== 3'b000) begin
      fail($sformatf("STATUS 0x%08h after a core reset during BIST, expected BUSY, DONE and PASS at 0", status));
    end
    for (int j = 0; j < 4; j++) begin
      expect_register(ADDR_BIST_FAIL + 12'(4 * j), 32'h0);
    end

    // The lanes take the streams begun at the release, which must lock and
    // leave in full. Past the edge at which the stopped run would have ended
    // there is still no result.
    while (cycle < start_edge + BIST_BUSY_CLEAR + 2) begin
      @(posedge core_clk);
    end
    read_register(ADDR_STATUS, status);
    if (status !== 32'h0000_00FF) begin
      fail($sformatf("STATUS 0x%08h after the end of a BIST run stopped by a core reset, expected every lane locked alone",
                     status));
    end
    for (int j = 0; j < 4; j++) begin
      expect_register(ADDR_BIST_FAIL + 12'(4 * j), 32'h0);
    end
    wait_position(0, LEAVE_DISTANCE + 2, 0);
    for (int k = 0; k < LANES; k++) begin
      tx[k].plans.delete();
      push_plans(k, 1, 0);
    end
    drain();

    // Control-port reset while BIST runs, with CTRL and a START written
    // before it. CTRL returns to its reset value, a START is ignored while
    // the lanes finish, and the top holds back lane words up to the last
    // edge of the run, so a lane_sob at that edge is ignored (lanes 0 to 3)
    // and one at the next is taken (lanes 4 to 7). Block 0 of each new
    // stream is all zero, so a lane that ignores it locks on block 1.
    write_ctrl(32'h0000_01FF);
    for (int k = 0; k < LANES; k++) begin
      model[k].begin_cut();
    end
    bist_start(start_edge);
    for (int k = 0; k < LANES; k++) begin
      ignore_lane(k, cycle + 1, start_edge + BIST_RESUME);
      tx[k].plans.delete();
      plan = clean_plan();
      plan.zero_payload = 1;
      tx[k].plans.push_back(plan);
      start_stream(k, start_edge + BIST_RESUME - ((k < 4) ? 1 : 0));
    end
    wait_cycles(600);
    pulse_axi_reset(AXI_RESET_MIN);
    read_register(ADDR_STATUS, status);
    if (status[10:8] !== 3'b001) begin
      fail($sformatf("STATUS 0x%08h after a control-port reset during BIST, expected BUSY alone", status));
    end
    expect_register(ADDR_CTRL, CTRL_RESET);
    write_register(ADDR_BIST_CTRL, 32'h1);
    read_status_at(start_edge + BIST_RESUME - 5, status);
    if (status !== 32'h0000_0100) begin
      fail($sformatf("STATUS 0x%08h at edge %0d of a BIST run cut by a control-port reset, expected BUSY alone",
                     status, BIST_RESUME - 5));
    end
    read_status_at(start_edge + BIST_RESUME + 1, status);
    if (status !== 32'h0000_00F0) begin
      fail($sformatf("STATUS 0x%08h at edge %0d of a BIST run cut by a control-port reset, expected lanes 4 to 7 locked alone",
                     status, BIST_RESUME + 1));
    end
    for (int j = 0; j < 4; j++) begin
      expect_register(ADDR_BIST_FAIL + 12'(4 * j), 32'h0);
    end
    wait_position(0, LEAVE_DISTANCE + 2, 0);
    for (int k = 0; k < LANES; k++) begin
      push_plans(k, 1, 0);
    end
    drain();
    expect_register(ADDR_STATUS, 32'h0000_00FF);
    check_counters("BIST cut by resets");

    // a full run after both cuts, which ends the lanes' streams
    for (int k = 0; k < LANES; k++) begin
      ignore_lane(k, cycle + 1, cycle + 2);
    end
    bist_start(start_edge);
    read_status_at(start_edge + BIST_BUSY_CLEAR, status);
    if (status[10:8] !== 3'b110) begin
      fail($sformatf("STATUS 0x%08h after a BIST run that followed the resets", status));
    end

    // each reset in each core cycle of a transfer, lanes in traffic
    start_all_streams(255);
    wait_position(0, 1, test_random.below(256));
    for (int delay = 0; delay < 16; delay++) begin
      for (int kind = 0; kind < 3; kind++) begin
        fork
          reset_during_transfer(kind, (delay / 2) % 4, delay, CORE_RESET_MIN);
          if (kind != 1) begin
            @(posedge core_rst_n);
            @(negedge core_clk);
            restart_after_core_reset(delay % 2);
          end
        join
      end
    end

    // the lanes recover
    wait_position(0, LEAVE_DISTANCE + 2, 0);
    for (int k = 0; k < LANES; k++) begin
      tx[k].plans.delete();
      push_plans(k, 1, 0);
    end
    drain();
    expect_register(ADDR_STATUS, 32'h0000_00FF);
    check_counters("resets in traffic");
  endtask

  // After core_rst_n alone a request presented at the release must be
  // accepted at the fourth ctl_clk edge after it.
  task automatic test_reset_release();
    power_up();
    write_ctrl(32'h0000_01FF);
    access_at_release(0, 4, 32'h0000_01FF);
    write_ctrl(CTRL_RESET);
  endtask

  // ---------------------------------------------------------------------------
  // Flips that meet the formation of their crossing codeword
  // ---------------------------------------------------------------------------
  // Every row and every column of the block holds one error, so all 128
  // row codewords decode at once when CORRECT is set again, and each flip
  // reaches its column codeword around that codeword's formation. Lanes
  // are 32 cycles apart, so together they cover every column, and each
  // trial moves the lanes by one more cycle. In the last trial two lanes
  // stand in a gap while the flips arrive.
  localparam int FORMATION_TRIALS = 4;

  task automatic test_formation();
    block_plan plan;
    int        columns [ROWS];
    int        number;
    int        swap;
    int        other;

    power_up();
    for (int k = 0; k < LANES; k++) begin
      start_stream(k, last_core_release + CORE_RESET_EXIT + 32 * k);
    end

    for (int trial = 0; trial < FORMATION_TRIALS; trial++) begin
      number = 2 + 3 * trial;
      for (int k = 0; k < LANES; k++) begin
        for (int c = 0; c < COLUMNS; c++) begin
          columns[c] = c;
        end
        for (int c = COLUMNS - 1; c > 0; c--) begin
          swap = test_random.below(c + 1);
          other = columns[c];
          columns[c] = columns[swap];
          columns[swap] = other;
        end
        plan = plan_at(k, number);
        for (int r = 0; r < ROWS; r++) begin
          plan.add_error(r, columns[r]);
        end
      end

      wait_position(0, number, 100);
      write_ctrl(32'h0000_02FF);
      wait_position(0, number + 1, 240 + trial);
      if (trial == FORMATION_TRIALS - 1) begin
        tx[2].gap_left = 40;
        tx[5].gap_left = 40;
      end
      write_ctrl(CTRL_RESET);
      for (int k = 0; k < LANES; k++) begin
        tx[k].gap_left = trial % 2;
      end
    end
    for (int k = 0; k < LANES; k++) begin
      void'(plan_at(k, 2 + 3 * FORMATION_TRIALS + LEAVE_DISTANCE));
    end
    drain();
    check_counters("formation");
  endtask

  // ---------------------------------------------------------------------------
  // Decodes that meet a rotation
  // ---------------------------------------------------------------------------
  // With CORRECT at 0 for six blocks, the boundary (A, A+1) reaches W1 and W2
  // undecoded. CORRECT is set again late in the landing block, and the lanes
  // are 12 cycles apart, so across them the decodes of that boundary are
  // selected from well before the word-240 cut-off to after it. Twelve of
  // them flip two bits each in words 0 and 2 of W1, more than its
  // read-modify-writes can apply by word 253, and one codeword can be
  // cleared by a (W2, W3) decode. Which decodes make the cut-off depends on the design's latency,
  // so these blocks are judged by consistency: only received errors may
  // stay, every row and column that keeps one is flagged, and the counters
  // match what left.
  //
  // Block A+5 holds two errors in each of rows 96 to 119, in columns 40 to
  // 87, and is the newest decodable block when CORRECT returns. Its row
  // codewords are then decoded in the same phase as those of (A, A+1), so
  // the third decoder also takes its second slot, and the second flip of
  // such a decode must cross into the forming boundary. Its columns are
  // still forming at that point, so the decodes start on its rows, and the
  // block is judged exactly.
  localparam int ROTATION_BLOCK = 2;
  localparam int W1_COLUMNS [12] = '{3, 5, 9, 12, 17, 20, 29, 33, 41, 47, 58, 63};
  localparam int BURST_ROWS     = 24;

  task automatic test_rotation();
    block_plan plan;

    power_up();
    for (int k = 0; k < LANES; k++) begin
      model[k].strict_seed = 0;
      start_stream(k, last_core_release + CORE_RESET_EXIT + 12 * k + test_random.below(2));
      plan = plan_at(k, ROTATION_BLOCK);
      plan.lenient = 1;
      foreach (W1_COLUMNS[i]) begin
        plan.add_error(0, W1_COLUMNS[i]);
        plan.add_error(1, W1_COLUMNS[i]);
      end
      plan = plan_at(k, ROTATION_BLOCK + 1);
      plan.lenient = 1;
      plan.add_error(50, 30);
      plan = plan_at(k, ROTATION_BLOCK + 5);
      for (int r = 0; r < BURST_ROWS; r++) begin
        plan.add_error(96 + r, 40 + 2 * r);
        plan.add_error(96 + r, 41 + 2 * r);
      end
      void'(plan_at(k, ROTATION_BLOCK + 2 * LEAVE_DISTANCE + 1));
    end

    wait_position(0, ROTATION_BLOCK - 1, 200);
    write_ctrl(32'h0000_02FF);
    wait_position(0, ROTATION_BLOCK + 6, 240);
    write_ctrl(CTRL_RESET);
    drain();
    for (int k = 0; k < LANES; k++) begin
      note($sformatf("lane %0d: %0d received errors left, %0d flagged blocks",
                     k, u_monitor.lenient_residual[k], u_monitor.flagged_blocks[k]));
    end
    check_counters("rotation");
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================
  int watchdog_cycles = 50000;

  initial begin : run
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($value$plusargs("fault_lane=%d", fault_lane));
    void'($value$plusargs("fault_macro=%d", fault_index));
    u_master.drive_delay_ns = period_ns / 4.0;

    build_code_tables();
    check_code_files();
    check_encoder();
    if (!$value$plusargs("expected=%s", expected_file)) begin
      expected_file = "tests/cases/decoder_expected.hex";
    end
    if (fec_expected_pkg::load(expected_file, test_name, seed)) begin
      note($sformatf("model outcomes of %s, seed %0d, from %s", test_name, seed, expected_file));
    end
    if (fec_expected_pkg::problem != "") begin
      fail(fec_expected_pkg::problem);
    end
    test_random = new(64'(seed) ^ 64'h7E57);
    for (int k = 0; k < LANES; k++) begin
      tx[k]    = new(k, 64'(seed));
      model[k] = new(k);
    end

    fork
      forever begin
        #(period_ns / 2.0);
        core_clk = ~core_clk;
      end
      begin
        #(period_ns * watchdog_cycles);
        fail($sformatf("watchdog: test %s ran past %0d cycles", test_name, watchdog_cycles));
        $display("BENCH FAIL (watchdog)");
        $finish;
      end
    join_none

    case (test_name)
      "workload":      test_workload();
      "idle":          test_idle();
      "reset":         begin
                         test_reset_restart();
                         test_reset();
                         test_reset_cycles();
                         test_reset_release();
                       end
      "gaps":          test_gaps();
      "sync":          test_sync();
      "uncorrectable": test_uncorrectable();
      "registers":     test_registers();
      "bist":          begin
                         test_bist();
                         test_bist_window();
                       end
      "bist_fault":    test_bist_fault();
      "formation":     test_formation();
      "rotation":      test_rotation();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase

    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
    end
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Encoder checks
  // ---------------------------------------------------------------------------
  // The model's vectors: the syndrome of every bit position, and four
  // blocks of a stream, which are encoded again here from their payload.
  logic [16:0] file_syndromes [0:255];
  logic [63:0] file_words     [0:1023];

  function automatic void check_code_files();
    staircase_encoder encoder;
    tx_block          block;
    logic [110:0]     payload [ROWS];
    logic [127:0]     row;
    int               mismatches;

    for (int i = 0; i < 256; i++) begin
      file_syndromes[i] = 'x;
    end
    for (int i = 0; i < 1024; i++) begin
      file_words[i] = 'x;
    end
    $readmemh("tests/cases/bit_syndromes.hex", file_syndromes);
    $readmemh("tests/cases/encoded_blocks.hex", file_words);

    mismatches = 0;
    for (int c = 0; c < COLUMNS; c++) begin
      if (file_syndromes[c] !== row_bit_syndrome(c)) begin
        mismatches++;
      end
    end
    for (int k = 0; k < ROWS; k++) begin
      if (file_syndromes[128 + k] !== column_bit_syndrome(k)) begin
        mismatches++;
      end
    end
    if (mismatches > 0) begin
      fail($sformatf("bit syndromes differ from tests/cases/bit_syndromes.hex in %0d places", mismatches));
    end

    encoder    = new();
    mismatches = 0;
    for (int b = 0; b < 4; b++) begin
      for (int r = 0; r < ROWS; r++) begin
        row = {file_words[256 * b + 2 * r + 1], file_words[256 * b + 2 * r]};
        payload[r] = row[110:0];
      end
      block = new(0);
      encoder.encode(payload, block);
      for (int r = 0; r < ROWS; r++) begin
        row = {file_words[256 * b + 2 * r + 1], file_words[256 * b + 2 * r]};
        if (block.data[r] !== row) begin
          mismatches++;
        end
      end
    end
    if (mismatches > 0) begin
      fail($sformatf("encoder differs from tests/cases/encoded_blocks.hex in %0d rows", mismatches));
    end
  endfunction

  // Every codeword of two encoded blocks must have a zero syndrome, and one
  // flipped bit must give that bit's syndrome.
  function automatic void check_encoder();
    staircase_encoder encoder;
    tx_block          first;
    tx_block          second;
    logic [110:0]     payload [ROWS];
    logic [16:0]      syndrome;
    prng              random;
    logic [63:0]      high;
    logic [63:0]      low;

    encoder = new();
    random  = new(64'hC0DE);
    first   = new(0);
    second  = new(0);
    for (int i = 0; i < ROWS; i++) begin
      high = random.next();
      low  = random.next();
      payload[i] = {high[46:0], low};
    end
    encoder.encode(payload, first);
    for (int i = 0; i < ROWS; i++) begin
      high = random.next();
      low  = random.next();
      payload[i] = {high[46:0], low};
    end
    encoder.encode(payload, second);
    for (int i = 0; i < ROWS; i++) begin
      syndrome = codeword_syndrome(block_column(first.data, i), second.data[i]);
      if (syndrome != '0) begin
        fail($sformatf("encoder: codeword %0d has syndrome %05h", i, syndrome));
      end
      syndrome = codeword_syndrome('0, first.data[i]);
      if (syndrome != '0) begin
        fail($sformatf("encoder: first block codeword %0d has syndrome %05h", i, syndrome));
      end
    end
    syndrome = codeword_syndrome(block_column(first.data, 5), second.data[5] ^ (128'h1 << 40));
    if (syndrome != row_bit_syndrome(40)) begin
      fail("encoder: a flipped bit does not give its syndrome");
    end
  endfunction

endmodule
