// =============================================================================
// fec_pkg.sv : staircase code constants and GF(2^8) helpers
// =============================================================================

package fec_pkg;

  // ---------------------------------------------------------------------------
  // Code geometry
  // ---------------------------------------------------------------------------
  localparam int BLOCK_ROWS      = 128;
  localparam int BLOCK_COLUMNS   = 128;
  localparam int WORDS_PER_BLOCK = 256;
  localparam int PAYLOAD_COLUMNS = 111;
  localparam int SYNDROME_BITS   = 17;

  // Syndrome layout: [7:0] S1, [15:8] S3, [16] overall parity
  localparam int S1_LSB     = 0;
  localparam int S3_LSB     = 8;
  localparam int PARITY_BIT = 16;

  // x^8 + x^4 + x^3 + x^2 + 1
  localparam logic [7:0] FIELD_REDUCTION = 8'h1D;

  // ---------------------------------------------------------------------------
  // GF(2^8) arithmetic
  // ---------------------------------------------------------------------------
  function automatic logic [7:0] gf_times_alpha(input logic [7:0] value);
    gf_times_alpha = {value[6:0], 1'b0} ^ (value[7] ? FIELD_REDUCTION : 8'h00);
  endfunction

  function automatic logic [7:0] gf_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'h00;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product = product ^ shifted;
      end
      shifted = gf_times_alpha(shifted);
    end
    gf_multiply = product;
  endfunction

  function automatic logic [7:0] alpha_power(input int exponent);
    logic [7:0] value;
    value = 8'h01;
    for (int i = 0; i < (exponent % 255); i++) begin
      value = gf_times_alpha(value);
    end
    alpha_power = value;
  endfunction

  // ---------------------------------------------------------------------------
  // Bit positions inside a codeword
  // ---------------------------------------------------------------------------
  // Codeword i of boundary (B-1, B) is row i of B plus column i of B-1.
  // Column part, row k      : exponent 254 - k
  // Row part, column c < 127 : exponent 126 - c  (c = 111..126 are BCH parity)
  // Row part, column 127     : overall parity bit, no exponent
  function automatic int column_part_exponent(input int row);
    column_part_exponent = 254 - row;
  endfunction

  function automatic int row_part_exponent(input int column);
    row_part_exponent = 126 - column;
  endfunction

  // Syndrome contribution of one set bit at a polynomial exponent
  function automatic logic [16:0] exponent_syndrome(input int exponent);
    logic [16:0] syndrome;
    syndrome[7:0]   = alpha_power(exponent);
    syndrome[15:8]  = alpha_power(3 * exponent);
    syndrome[16]    = 1'b1;
    exponent_syndrome = syndrome;
  endfunction

  function automatic logic [16:0] row_bit_syndrome(input int column);
    if (column == BLOCK_COLUMNS - 1) begin
      row_bit_syndrome = 17'h10000;
    end else begin
      row_bit_syndrome = exponent_syndrome(row_part_exponent(column));
    end
  endfunction

  function automatic logic [16:0] column_bit_syndrome(input int row);
    column_bit_syndrome = exponent_syndrome(column_part_exponent(row));
  endfunction

endpackage
