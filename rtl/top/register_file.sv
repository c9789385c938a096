// =============================================================================
// register_file.sv : control registers and read multiplexer
// =============================================================================

module register_file (
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ctrl_reset_pending,

  input  logic         write_enable,
  input  logic [9:0]   write_address,
  input  logic [31:0]  write_data,
  input  logic [3:0]   write_strobe,
  output logic         write_error,
  input  logic [9:0]   read_address,
  output logic [31:0]  read_data,
  output logic         read_error,

  input  logic [7:0]   lane_locked,
  input  logic         bist_busy,
  input  logic         bist_done,
  input  logic         bist_pass,
  input  logic [111:0] bist_fail,
  input  logic [255:0] corrected,
  input  logic [255:0] uncorrectable,

  output logic [7:0]   lane_enable,
  output logic         cfg_correct,
  output logic         cfg_zero_start,
  output logic         bist_start_write,
  output logic [7:0]   clear_corrected,
  output logic [7:0]   clear_uncorrectable
);

  // ---------------------------------------------------------------------------
  // Register map (word addresses)
  // ---------------------------------------------------------------------------
  localparam logic [9:0]  ID_ADDRESS          = 10'h000;
  localparam logic [9:0]  CTRL_ADDRESS        = 10'h001;
  localparam logic [9:0]  STATUS_ADDRESS      = 10'h002;
  localparam logic [9:0]  BIST_CTRL_ADDRESS   = 10'h003;
  localparam logic [9:0]  BIST_FAIL0_ADDRESS  = 10'h004;
  localparam logic [9:0]  BIST_FAIL1_ADDRESS  = 10'h005;
  localparam logic [9:0]  BIST_FAIL2_ADDRESS  = 10'h006;
  localparam logic [9:0]  BIST_FAIL3_ADDRESS  = 10'h007;
  localparam logic [9:0]  COUNT_CLEAR_ADDRESS = 10'h008;
  localparam logic [5:0]  COUNTER_PAGE        = 6'h04;

  localparam logic [31:0] ID_VALUE            = 32'h4645_4331;
  localparam logic [9:0]  CTRL_RESET          = 10'h3FF;

  logic [9:0]  ctrl;
  logic [9:0]  ctrl_lanes;
  logic        ctrl_write;
  logic        ctrl_enable;
  logic        ctrl_clk;
  logic        clear_write;
  logic        clear_enable;
  logic        clear_clk;
  logic [15:0] clear_request;
  logic [15:0] clear_next;
  logic [2:0]  counter_index;

  // ---------------------------------------------------------------------------
  // Write decode
  // ---------------------------------------------------------------------------
  assign write_error = (write_address > COUNT_CLEAR_ADDRESS) & (write_address[9:4] != COUNTER_PAGE);
  assign ctrl_write  = write_enable & (write_address == CTRL_ADDRESS);
  assign clear_write = write_enable & (write_address == COUNT_CLEAR_ADDRESS);

  assign bist_start_write = write_enable & (write_address == BIST_CTRL_ADDRESS) & write_strobe[0] & write_data[0];

  // ---------------------------------------------------------------------------
  // CTRL
  // ---------------------------------------------------------------------------
  assign ctrl_enable = ctrl_write | !rst_n;

  clock_gate u_ctrl_gate (
    .clk         (axi_clk),
    .enable      (ctrl_enable),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) begin
      ctrl <= CTRL_RESET;
    end else begin
      if (write_strobe[0]) begin
        ctrl[7:0] <= write_data[7:0];
      end
      if (write_strobe[1]) begin
        ctrl[9:8] <= write_data[9:8];
      end
    end
  end

  // The lanes read the reset value while a control-domain reset that came
  // within a core reset has not yet reached CTRL (reset_control.sv). Reads
  // of CTRL through the port return the register itself.
  assign ctrl_lanes     = ctrl_reset_pending ? CTRL_RESET : ctrl;
  assign lane_enable    = ctrl_lanes[7:0];
  assign cfg_correct    = ctrl_lanes[8];
  assign cfg_zero_start = ctrl_lanes[9];

  // ---------------------------------------------------------------------------
  // Counter clear requests
  // ---------------------------------------------------------------------------
  // Each request bit is high for exactly one axi_clk cycle
  assign clear_next[7:0]  = clear_write ? (write_data[7:0] & {8{write_strobe[0]}}) : 8'd0;
  assign clear_next[15:8] = clear_write ? (write_data[15:8] & {8{write_strobe[1]}}) : 8'd0;
  assign clear_enable     = clear_write | (clear_request != 16'd0) | !rst_n;

  clock_gate u_clear_gate (
    .clk         (axi_clk),
    .enable      (clear_enable),
    .test_enable (scan_en),
    .gated_clk   (clear_clk)
  );

  always_ff @(posedge clear_clk) begin
    if (!rst_n) begin
      clear_request <= 16'd0;
    end else begin
      clear_request <= clear_next;
    end
  end

  assign clear_corrected     = clear_request[7:0];
  assign clear_uncorrectable = clear_request[15:8];

  // ---------------------------------------------------------------------------
  // Read multiplexer
  // ---------------------------------------------------------------------------
  // Counters and the lock and run flags are core_clk registers, read here as
  // plain synchronous paths one core cycle long.
  assign counter_index = read_address[2:0];

  always_comb begin
    read_data  = 32'd0;
    read_error = 1'b0;
    case (read_address)
      ID_ADDRESS:          read_data = ID_VALUE;
      CTRL_ADDRESS:        read_data = {22'd0, ctrl};
      STATUS_ADDRESS:      read_data = {21'd0, bist_pass, bist_done, bist_busy, lane_locked};
      BIST_CTRL_ADDRESS:   read_data = 32'd0;
      BIST_FAIL0_ADDRESS:  read_data = bist_fail[31:0];
      BIST_FAIL1_ADDRESS:  read_data = bist_fail[63:32];
      BIST_FAIL2_ADDRESS:  read_data = bist_fail[95:64];
      BIST_FAIL3_ADDRESS:  read_data = {16'd0, bist_fail[111:96]};
      COUNT_CLEAR_ADDRESS: read_data = 32'd0;
      default: begin
        if (read_address[9:4] != COUNTER_PAGE) begin
          read_error = 1'b1;
        end else if (read_address[3]) begin
          read_data = uncorrectable[32*counter_index +: 32];
        end else begin
          read_data = corrected[32*counter_index +: 32];
        end
      end
    endcase
  end

endmodule
