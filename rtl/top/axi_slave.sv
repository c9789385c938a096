// =============================================================================
// axi_slave.sv : AXI4-Lite slave with one write and one read
// =============================================================================

module axi_slave (
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        port_open,

  input  logic        awvalid,
  output logic        awready,
  input  logic [11:0] awaddr,
  input  logic        wvalid,
  output logic        wready,
  input  logic [31:0] wdata,
  input  logic [3:0]  wstrb,
  output logic        bvalid,
  input  logic        bready,
  output logic [1:0]  bresp,

  input  logic        arvalid,
  output logic        arready,
  input  logic [11:0] araddr,
  output logic        rvalid,
  input  logic        rready,
  output logic [31:0] rdata,
  output logic [1:0]  rresp,

  output logic        write_enable,
  output logic [9:0]  write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic        write_error,
  output logic [9:0]  read_address,
  input  logic [31:0] read_data,
  input  logic        read_error
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic        address_ready;
  logic        data_ready;
  logic        response_valid;
  logic        read_ready;
  logic        read_valid;
  logic        response_accept;
  logic        address_accept;
  logic        data_accept;
  logic        address_held;
  logic        data_held;
  logic        address_present;
  logic        data_present;
  logic        address_held_next;
  logic        data_held_next;
  logic        response_valid_next;
  logic        write_failed;
  logic [9:0]  held_address;
  logic [31:0] held_data;
  logic [3:0]  held_strobe;
  logic        address_hold;
  logic        data_hold;
  logic        address_clk;
  logic        data_clk;
  logic        read_accept;
  logic        read_valid_next;
  logic        data_return;
  logic        read_failed;
  logic        read_clk;
  logic        read_enable;

  // ---------------------------------------------------------------------------
  // Port
  // ---------------------------------------------------------------------------
  // No request is taken for three axi_clk edges after a core reset (see
  // reset_control). Valid outputs stay as they are, because a response that
  // was offered before the reset must not be withdrawn.
  assign awready = address_ready & port_open;
  assign wready  = data_ready & port_open;
  assign arready = read_ready & port_open;
  assign bvalid  = response_valid;
  assign rvalid  = read_valid;

  // ---------------------------------------------------------------------------
  // Write
  // ---------------------------------------------------------------------------
  // The write is performed at the end of the cycle in which the later of the
  // AW and W handshakes occurs. A channel that arrives first is held.
  assign address_accept  = awvalid & awready;
  assign data_accept     = wvalid & wready;
  assign address_present = address_held | address_accept;
  assign data_present    = data_held | data_accept;

  assign write_enable  = address_present & data_present;
  assign write_address = address_held ? held_address : awaddr[11:2];
  assign write_data    = data_held ? held_data : wdata;
  assign write_strobe  = data_held ? held_strobe : wstrb;

  assign response_accept     = bvalid & bready;
  assign address_held_next   = address_present & !write_enable;
  assign data_held_next      = data_present & !write_enable;
  assign response_valid_next = write_enable | (response_valid & !response_accept);

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      address_held   <= 1'b0;
      data_held      <= 1'b0;
      address_ready  <= 1'b0;
      data_ready     <= 1'b0;
      response_valid <= 1'b0;
      write_failed   <= 1'b0;
    end else begin
      address_held   <= address_held_next;
      data_held      <= data_held_next;
      address_ready  <= !address_held_next & !response_valid_next;
      data_ready     <= !data_held_next & !response_valid_next;
      response_valid <= response_valid_next;
      if (write_enable) begin
        write_failed <= write_error;
      end
    end
  end

  assign address_hold = address_accept & !data_present;
  assign data_hold    = data_accept & !address_present;

  clock_gate u_address_gate (
    .clk         (axi_clk),
    .enable      (address_hold),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    held_address <= awaddr[11:2];
  end

  clock_gate u_data_gate (
    .clk         (axi_clk),
    .enable      (data_hold),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    held_data   <= wdata;
    held_strobe <= wstrb;
  end

  assign bresp = write_failed ? RESP_SLVERR : RESP_OKAY;

  // ---------------------------------------------------------------------------
  // Read
  // ---------------------------------------------------------------------------
  // Read data are sampled at the end of the AR handshake cycle, before any
  // write of that cycle takes effect.
  assign read_accept     = arvalid & arready;
  assign data_return     = rvalid & rready;
  assign read_address    = araddr[11:2];
  assign read_valid_next = read_accept | (read_valid & !data_return);

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      read_ready <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_ready <= !read_valid_next;
      read_valid <= read_valid_next;
    end
  end

  assign read_enable = read_accept | !rst_n;

  clock_gate u_read_gate (
    .clk         (axi_clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      rdata       <= 32'd0;
      read_failed <= 1'b0;
    end else begin
      rdata       <= read_data;
      read_failed <= read_error;
    end
  end

  assign rresp = read_failed ? RESP_SLVERR : RESP_OKAY;

endmodule
