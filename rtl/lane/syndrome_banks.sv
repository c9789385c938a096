// =============================================================================
// syndrome_banks.sv : six syndrome banks with read and write ports
// =============================================================================

module syndrome_banks (
  input  logic                clk,

  input  logic [5:0]          select_read_enable,
  input  logic [5:0][5:0]     select_read_address,
  input  logic [5:0]          update_read_enable,
  input  logic [5:0][5:0]     update_read_address,
  output logic [5:0][63:0]    read_data,

  input  logic [5:0]          write_enable,
  input  logic [5:0][5:0]     write_address,
  input  logic [5:0][1:0]     write_halves,
  input  logic [5:0][16:0]    write_value,

  input  logic                bist_active,
  input  logic                bist_write_enable,
  input  logic [5:0]          bist_write_address,
  input  logic [63:0]         bist_write_data,
  input  logic                bist_read_enable,
  input  logic [5:0]          bist_read_address
);

  // Codeword 2a sits in bits 16:0 of word a and codeword 2a+1 in bits 48:32.
  for (genvar bank = 0; bank < 6; bank++) begin : g_bank
    logic        read_enable;
    logic [5:0]  read_address;
    logic [63:0] write_data;
    logic [63:0] write_mask;

    assign read_enable  = update_read_enable[bank] | select_read_enable[bank];
    assign read_address = update_read_enable[bank] ? update_read_address[bank] : select_read_address[bank];
    assign write_data   = {15'd0, write_value[bank], 15'd0, write_value[bank]};
    assign write_mask   = {15'd0, {17{write_halves[bank][1]}}, 15'd0, {17{write_halves[bank][0]}}};

    regfile_64x64 u_regfile (
      .clk                (clk),
      .read_enable        (read_enable),
      .read_address       (read_address),
      .read_data          (read_data[bank]),
      .write_enable       (write_enable[bank]),
      .write_address      (write_address[bank]),
      .write_data         (write_data),
      .write_mask         (write_mask),
      .bist_active        (bist_active),
      .bist_write_enable  (bist_write_enable),
      .bist_write_address (bist_write_address),
      .bist_write_data    (bist_write_data),
      .bist_read_enable   (bist_read_enable),
      .bist_read_address  (bist_read_address)
    );
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    if (!bist_active) begin
      assert (!(|(select_read_enable & update_read_enable)))
        else $error("selection and update read one bank together");
    end
  end

endmodule
