// =============================================================================
// rectorite_fec.sv : staircase FEC decoder top with eight lanes
// =============================================================================

module rectorite_fec (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         axi_rst_n,

  input  logic [7:0]   lane_valid,
  input  logic [7:0]   lane_sob,
  input  logic [511:0] lane_data,

  output logic         fab_valid,
  output logic [511:0] fab_data,

  output logic         ctl_clk,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic [2:0]   axi_awprot,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  input  logic [2:0]   axi_arprot,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [33:0]  scan_in,
  output logic [33:0]  scan_out
);

  logic         core_reset_n;
  logic [7:0]   lane_reset_n;
  logic [3:0]   fabric_reset_n;
  logic         axi_reset_n;
  logic         axi_port_open;
  logic         ctrl_reset_pending;
  logic         axi_clk;
  logic         axi_first_half;

  logic [7:0]   in_valid;
  logic [7:0]   in_sob;
  logic [511:0] in_data;
  logic [7:0]   lane_locked;

  logic [7:0]   out_valid;
  logic [7:0]   out_sob;
  logic [511:0] out_data;
  logic [7:0]   out_row_bad;
  logic [31:0]  stat_flips;
  logic [7:0]   stat_uncorrectable;
  logic [7:0]   bist_done;
  logic [111:0] bist_fail;

  logic [7:0]   row_valid;
  logic [951:0] row;
  logic [3:0]   head_valid;
  logic [3:0]   head_upper;
  logic [475:0] head_row;

  logic [255:0] corrected;
  logic [255:0] uncorrectable;
  logic [7:0]   clear_corrected;
  logic [7:0]   clear_uncorrectable;

  logic [7:0]   lane_enable;
  logic         cfg_correct;
  logic         cfg_zero_start;
  logic [3:0]   column_start;
  logic         bist_start_write;
  logic         bist_running;
  logic         bist_busy;
  logic         bist_status_done;
  logic         bist_pass;
  logic [111:0] bist_result;

  logic         write_enable;
  logic [9:0]   write_address;
  logic [31:0]  write_data;
  logic [3:0]   write_strobe;
  logic         write_error;
  logic [9:0]   read_address;
  logic [31:0]  read_data;
  logic         read_error;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  axi_clock_divider u_divider (
    .core_clk       (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .axi_clk        (axi_clk),
    .axi_first_half (axi_first_half)
  );

  // The flow puts the forwarding buffer on this net
  assign ctl_clk = axi_clk;

  reset_control u_reset (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .core_reset_n  (core_reset_n),
    .lane_reset_n  (lane_reset_n),
    .fabric_reset_n(fabric_reset_n),
    .axi_reset_n   (axi_reset_n),
    .axi_port_open (axi_port_open),
    .ctrl_reset_pending (ctrl_reset_pending)
  );

  // ---------------------------------------------------------------------------
  // Lane ports and row assembly
  // ---------------------------------------------------------------------------
  for (genvar k = 0; k < 8; k++) begin : g_lane
    lane_input u_input (
      .core_clk     (core_clk),
      .rst_n        (lane_reset_n[k]),
      .scan_en      (scan_en),
      .lane_valid   (lane_valid[k]),
      .lane_sob     (lane_sob[k]),
      .lane_data    (lane_data[64*k +: 64]),
      .lane_enable  (lane_enable[k]),
      .bist_running (bist_running),
      .in_valid     (in_valid[k]),
      .in_sob       (in_sob[k]),
      .in_data      (in_data[64*k +: 64]),
      .locked       (lane_locked[k])
    );

    row_assembler u_assembler (
      .core_clk    (core_clk),
      .scan_en     (scan_en),
      .out_valid   (out_valid[k]),
      .out_sob     (out_sob[k]),
      .out_data    (out_data[64*k +: 64]),
      .out_row_bad (out_row_bad[k]),
      .row_valid   (row_valid[k]),
      .row         (row[119*k +: 119])
    );

    lane_statistics u_statistics (
      .core_clk            (core_clk),
      .rst_n               (core_reset_n),
      .scan_en             (scan_en),
      .axi_first_half      (axi_first_half),
      .stat_flips          (stat_flips[4*k +: 4]),
      .stat_uncorrectable  (stat_uncorrectable[k]),
      .clear_corrected     (clear_corrected[k]),
      .clear_uncorrectable (clear_uncorrectable[k]),
      .corrected           (corrected[32*k +: 32]),
      .uncorrectable       (uncorrectable[32*k +: 32])
    );
  end

  // ---------------------------------------------------------------------------
  // Partitions
  // ---------------------------------------------------------------------------
  fec_lane u_lane0 (
    .core_clk           (core_clk),
    .core_rst_n         (lane_reset_n[0]),
    .in_valid           (in_valid[0]),
    .in_sob             (in_sob[0]),
    .in_data            (in_data[63:0]),
    .out_valid          (out_valid[0]),
    .out_sob            (out_sob[0]),
    .out_data           (out_data[63:0]),
    .out_row_bad        (out_row_bad[0]),
    .stat_flips         (stat_flips[3:0]),
    .stat_uncorrectable (stat_uncorrectable[0]),
    .cfg_enable         (lane_enable[0]),
    .cfg_correct        (cfg_correct),
    .cfg_zero_start     (cfg_zero_start),
    .bist_start         (column_start[0]),
    .bist_done          (bist_done[0]),
    .bist_fail          (bist_fail[13:0]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[3:0]),
    .scan_out           (scan_out[3:0])
  );

  fec_lane u_lane1 (
    .core_clk           (core_clk),
    .core_rst_n         (lane_reset_n[1]),
    .in_valid           (in_valid[1]),
    .in_sob             (in_sob[1]),
    .in_data            (in_data[127:64]),
    .out_valid          (out_valid[1]),
    .out_sob            (out_sob[1]),
    .out_data           (out_data[127:64]),
    .out_row_bad        (out_row_bad[1]),
    .stat_flips         (stat_flips[7:4]),
    .stat_uncorrectable (stat_uncorrectable[1]),
    .cfg_enable         (lane_enable[1]),
    .cfg_correct        (cfg_correct),
    .cfg_zero_start     (cfg_zero_start),
    .bist_start         (column_start[1]),
    .bist_done          (bist_done[1]),
    .bist_fail          (bist_fail[27:14]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[7:4]),
    .scan_out           (scan_out[7:4])
  );

  fec_lane u_lane2 (
    .core_clk           (core_clk),
    .core_rst_n         (lane_reset_n[2]),
    .in_valid           (in_valid[2]),
    .in_sob             (in_sob[2]),
    .in_data            (in_data[191:128]),
    .out_valid          (out_valid[2]),
    .out_sob            (out_sob[2]),
    .out_data           (out_data[191:128]),
    .out_row_bad        (out_row_bad[2]),
    .stat_flips         (stat_flips[11:8]),
    .stat_uncorrectable (stat_uncorrectable[2]),
    .cfg_enable         (lane_enable[2]),
    .cfg_correct        (cfg_correct),
    .cfg_zero_start     (cfg_zero_start),
    .bist_start         (column_start[2]),
    .bist_done          (bist_done[2]),
    .bist_fail          (bist_fail[41:28]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[11:8]),
    .scan_out           (scan_out[11:8])
  );

  fec_lane u_lane3 (
    .core_clk           (core_clk),
    .core_rst_n         (lane_reset_n[3]),
    .in_valid           (in_valid[3]),
    .in_sob             (in_sob[3]),
    .in_data            (in_data[255:192]),
    .out_valid          (out_valid[3]),
    .out_sob            (out_sob[3]),
    .out_data           (out_data[255:192]),
    .out_row_bad        (out_row_bad[3]),
    .stat_flips         (stat_flips[15:12]),
    .stat_uncorrectable (stat_uncorrectable[3]),
    .cfg_enable         (lane_enable[3]),
    .cfg_correct        (cfg_correct),
    .cfg_zero_start     (cfg_zero_start),
    .bist_start         (column_start[3]),
    .bist_done          (bist_done[3]),
    .bist_fail          (bist_fail[55:42]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[15:12]),
    .scan_out           (scan_out[15:12])
  );

  fec_lane u_lane4 (
    .core_clk           (core_clk),
    .core_rst_n         (lane_reset_n[4]),
    .in_valid           (in_valid[4]),
    .in_sob             (in_sob[4]),
    .in_data            (in_data[319:256]),
    .out_valid          (out_valid[4]),
    .out_sob            (out_sob[4]),
    .out_data           (out_data[319:256]),
    .out_row_bad        (out_row_bad[4]),
    .stat_flips         (stat_flips[19:16]),
    .stat_uncorrectable (stat_uncorrectable[4]),
    .cfg_enable         (lane_enable[4]),
    .cfg_correct        (cfg_correct),
    .cfg_zero_start     (cfg_zero_start),
    .bist_start         (column_start[0]),
    .bist_done          (bist_done[4]),
    .bist_fail          (bist_fail[69:56]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[19:16]),
    .scan_out           (scan_out[19:16])
  );

  fec_lane u_lane5 (
    .core_clk           (core_clk),
    .core_rst_n         (lane_reset_n[5]),
    .in_valid           (in_valid[5]),
    .in_sob             (in_sob[5]),
    .in_data            (in_data[383:320]),
    .out_valid          (out_valid[5]),
    .out_sob            (out_sob[5]),
    .out_data           (out_data[383:320]),
    .out_row_bad        (out_row_bad[5]),
    .stat_flips         (stat_flips[23:20]),
    .stat_uncorrectable (stat_uncorrectable[5]),
    .cfg_enable         (lane_enable[5]),
    .cfg_correct        (cfg_correct),
    .cfg_zero_start     (cfg_zero_start),
    .bist_start         (column_start[1]),
    .bist_done          (bist_done[5]),
    .bist_fail          (bist_fail[83:70]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[23:20]),
    .scan_out           (scan_out[23:20])
  );

  fec_lane u_lane6 (
    .core_clk           (core_clk),
    .core_rst_n         (lane_reset_n[6]),
    .in_valid           (in_valid[6]),
    .in_sob             (in_sob[6]),
    .in_data            (in_data[447:384]),
    .out_valid          (out_valid[6]),
    .out_sob            (out_sob[6]),
    .out_data           (out_data[447:384]),
    .out_row_bad        (out_row_bad[6]),
    .stat_flips         (stat_flips[27:24]),
    .stat_uncorrectable (stat_uncorrectable[6]),
    .cfg_enable         (lane_enable[6]),
    .cfg_correct        (cfg_correct),
    .cfg_zero_start     (cfg_zero_start),
    .bist_start         (column_start[2]),
    .bist_done          (bist_done[6]),
    .bist_fail          (bist_fail[97:84]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[27:24]),
    .scan_out           (scan_out[27:24])
  );

  fec_lane u_lane7 (
    .core_clk           (core_clk),
    .core_rst_n         (lane_reset_n[7]),
    .in_valid           (in_valid[7]),
    .in_sob             (in_sob[7]),
    .in_data            (in_data[511:448]),
    .out_valid          (out_valid[7]),
    .out_sob            (out_sob[7]),
    .out_data           (out_data[511:448]),
    .out_row_bad        (out_row_bad[7]),
    .stat_flips         (stat_flips[31:28]),
    .stat_uncorrectable (stat_uncorrectable[7]),
    .cfg_enable         (lane_enable[7]),
    .cfg_correct        (cfg_correct),
    .cfg_zero_start     (cfg_zero_start),
    .bist_start         (column_start[3]),
    .bist_done          (bist_done[7]),
    .bist_fail          (bist_fail[111:98]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[31:28]),
    .scan_out           (scan_out[31:28])
  );

  // The top's own chains are stitched by the flow
  assign scan_out[33:32] = 2'b00;

  // ---------------------------------------------------------------------------
  // Fabric
  // ---------------------------------------------------------------------------
  for (genvar k = 0; k < 4; k++) begin : g_column
    column_merge u_merge (
      .core_clk   (core_clk),
      .rst_n      (core_reset_n),
      .scan_en    (scan_en),
      .low_valid  (row_valid[k]),
      .low_row    (row[119*k +: 119]),
      .high_valid (row_valid[k+4]),
      .high_row   (row[119*(k+4) +: 119]),
      .head_valid (head_valid[k]),
      .head_upper (head_upper[k]),
      .head_row   (head_row[119*k +: 119])
    );
  end

  fabric_register u_fabric (
    .core_clk   (core_clk),
    .rst_n      (fabric_reset_n),
    .scan_en    (scan_en),
    .head_valid (head_valid),
    .head_upper (head_upper),
    .head_row   (head_row),
    .fab_valid  (fab_valid),
    .fab_data   (fab_data)
  );

  // ---------------------------------------------------------------------------
  // Control port
  // ---------------------------------------------------------------------------
  axi_slave u_axi (
    .axi_clk       (axi_clk),
    .rst_n         (axi_reset_n),
    .scan_en       (scan_en),
    .port_open     (axi_port_open),
    .awvalid       (axi_awvalid),
    .awready       (axi_awready),
    .awaddr        (axi_awaddr),
    .wvalid        (axi_wvalid),
    .wready        (axi_wready),
    .wdata         (axi_wdata),
    .wstrb         (axi_wstrb),
    .bvalid        (axi_bvalid),
    .bready        (axi_bready),
    .bresp         (axi_bresp),
    .arvalid       (axi_arvalid),
    .arready       (axi_arready),
    .araddr        (axi_araddr),
    .rvalid        (axi_rvalid),
    .rready        (axi_rready),
    .rdata         (axi_rdata),
    .rresp         (axi_rresp),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .write_error   (write_error),
    .read_address  (read_address),
    .read_data     (read_data),
    .read_error    (read_error)
  );

  register_file u_registers (
    .axi_clk             (axi_clk),
    .rst_n               (axi_reset_n),
    .scan_en             (scan_en),
    .ctrl_reset_pending  (ctrl_reset_pending),
    .write_enable        (write_enable),
    .write_address       (write_address),
    .write_data          (write_data),
    .write_strobe        (write_strobe),
    .write_error         (write_error),
    .read_address        (read_address),
    .read_data           (read_data),
    .read_error          (read_error),
    .lane_locked         (lane_locked),
    .bist_busy           (bist_busy),
    .bist_done           (bist_status_done),
    .bist_pass           (bist_pass),
    .bist_fail           (bist_result),
    .corrected           (corrected),
    .uncorrectable       (uncorrectable),
    .lane_enable         (lane_enable),
    .cfg_correct         (cfg_correct),
    .cfg_zero_start      (cfg_zero_start),
    .bist_start_write    (bist_start_write),
    .clear_corrected     (clear_corrected),
    .clear_uncorrectable (clear_uncorrectable)
  );

  bist_control u_bist (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .axi_clk        (axi_clk),
    .axi_rst_n      (axi_reset_n),
    .scan_en        (scan_en),
    .axi_first_half (axi_first_half),
    .start_write    (bist_start_write),
    .lane_done      (bist_done),
    .lane_fail      (bist_fail),
    .column_start   (column_start),
    .running        (bist_running),
    .busy           (bist_busy),
    .done           (bist_status_done),
    .pass           (bist_pass),
    .fail           (bist_result)
  );

endmodule
