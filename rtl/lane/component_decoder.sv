// =============================================================================
// component_decoder.sv : pipelined closed-form double-error BCH decoder
// =============================================================================

module component_decoder
  import fec_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  start,
  input  logic [2:0]            start_bank,
  input  logic                  start_half,
  input  logic                  start_slot,
  input  logic [2:0]            start_sram,

  input  logic [5:0][63:0]      bank_read_data,
  input  logic [7:0]            block_real,

  output logic                  result_valid,
  output logic                  result_slot,
  output logic                  result_success,
  output logic [1:0]            result_flip_valid,
  output logic [1:0]            result_flip_part,
  output logic [1:0][6:0]       result_flip_index
);

  // ---------------------------------------------------------------------------
  // Tables
  // ---------------------------------------------------------------------------
  // Each table is indexed by a field element and built from the field itself.
  // Entry e of a table sits in bits 8e+7:8e.

  // x -> x^-3, zero for x = 0
  function automatic logic [2047:0] build_inverse_cube_table();
    logic [2047:0] table_value;
    logic [7:0]    element;
    logic [7:0]    inverse_cube;
    logic [7:0]    step;
    table_value  = '0;
    element      = 8'h01;
    inverse_cube = 8'h01;
    step         = alpha_power(252);
    for (int exponent = 0; exponent < 255; exponent++) begin
      table_value[8 * element +: 8] = inverse_cube;
      element                       = gf_times_alpha(element);
      inverse_cube                  = gf_multiply(inverse_cube, step);
    end
    return table_value;
  endfunction

  // c -> even root y of y^2 + y = c, zero where the trace of c is one
  function automatic logic [2047:0] build_quadratic_root_table();
    logic [2047:0] table_value;
    logic [7:0]    root;
    table_value = '0;
    for (int candidate = 0; candidate < 256; candidate += 2) begin
      root                                                = 8'(candidate);
      table_value[8 * (gf_multiply(root, root) ^ root) +: 8] = root;
    end
    return table_value;
  endfunction

  // alpha^e -> {column part, index}: row 254-e of the column part for
  // e >= 127, else column 126-e of the row part
  function automatic logic [2047:0] build_position_table();
    logic [2047:0] table_value;
    logic [7:0]    element;
    table_value = '0;
    element     = 8'h01;
    for (int exponent = 0; exponent < 255; exponent++) begin
      if (exponent >= 127) begin
        table_value[8 * element +: 8] = {1'b1, 7'(254 - exponent)};
      end else begin
        table_value[8 * element +: 8] = {1'b0, 7'(126 - exponent)};
      end
      element = gf_times_alpha(element);
    end
    return table_value;
  endfunction

  // bit i set where the trace of alpha^i is one
  function automatic logic [7:0] build_trace_mask();
    logic [7:0] mask;
    logic [7:0] power;
    logic [7:0] trace;
    mask = '0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      power = alpha_power(bit_index);
      trace = 8'h00;
      for (int step = 0; step < 8; step++) begin
        trace = trace ^ power;
        power = gf_multiply(power, power);
      end
      mask[bit_index] = trace[0];
    end
    return mask;
  endfunction

  // y -> y^2 + y is linear with kernel {0, 1}, so the even root is a linear
  // function of c on the elements of trace zero. Row j holds the root of
  // basis element j, taken through an element of trace one where needed.
  function automatic logic [63:0] build_root_basis();
    logic [2047:0] even_root;
    logic [7:0]    trace_mask;
    logic [7:0]    trace_one;
    logic [7:0]    element;
    logic [63:0]   basis;
    even_root  = build_quadratic_root_table();
    trace_mask = build_trace_mask();
    trace_one  = 8'h00;
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      if (trace_mask[bit_index]) begin
        trace_one = 8'h01 << bit_index;
      end
    end
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      element = 8'h01 << bit_index;
      if (trace_mask[bit_index]) begin
        element = element ^ trace_one;
      end
      basis[8 * bit_index +: 8] = even_root[8 * element +: 8];
    end
    return basis;
  endfunction

  // x^k reduced by the field polynomial, k = 8..14
  function automatic logic [55:0] build_reduction();
    logic [55:0] reduction;
    for (int power = 8; power < 15; power++) begin
      reduction[8 * (power - 8) +: 8] = alpha_power(power);
    end
    return reduction;
  endfunction

  // alpha^(2i), the square of each basis element
  function automatic logic [63:0] build_square_basis();
    logic [63:0] basis;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      basis[8 * bit_index +: 8] = alpha_power(2 * bit_index);
    end
    return basis;
  endfunction

  localparam logic [2047:0] INVERSE_CUBE = build_inverse_cube_table();
  localparam logic [2047:0] POSITION     = build_position_table();
  localparam logic [7:0]    TRACE_MASK   = build_trace_mask();
  localparam logic [63:0]   SQUARE_BASIS = build_square_basis();
  localparam logic [63:0]   ROOT_BASIS   = build_root_basis();
  localparam logic [55:0]   REDUCTION    = build_reduction();

  // Product as a carry-free multiply followed by one reduction step, which
  // keeps both XOR trees balanced.
  function automatic logic [7:0] gf_product(input logic [7:0] a, input logic [7:0] b);
    logic [14:0] wide;
    logic [7:0]  result;
    wide = '0;
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        wide[i + j] = wide[i + j] ^ (a[i] & b[j]);
      end
    end
    result = wide[7:0];
    for (int power = 8; power < 15; power++) begin
      result = result ^ (REDUCTION[8 * (power - 8) +: 8] & {8{wide[power]}});
    end
    return result;
  endfunction

  // Squaring and the root are linear: an XOR of basis rows.
  function automatic logic [7:0] linear_map(input logic [63:0] rows, input logic [7:0] value);
    logic [7:0] result;
    result = 8'h00;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      result = result ^ (rows[8 * bit_index +: 8] & {8{value[bit_index]}});
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------
  logic gated_clk;
  logic pipeline_active;
  logic gate_enable;

  assign gate_enable = start | pipeline_active | !rst_n;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Request
  // ---------------------------------------------------------------------------
  logic       request_valid;
  logic [5:0] request_bank;
  logic       request_half;
  logic       request_slot;
  logic [2:0] request_sram;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= start;
    end
  end

  always_ff @(posedge gated_clk) begin
    request_bank <= 6'(1) << start_bank;
    request_half <= start_half;
    request_slot <= start_slot;
    request_sram <= start_sram;
  end

  // ---------------------------------------------------------------------------
  // Stage 1: S1 cubed and its inverse
  // ---------------------------------------------------------------------------
  // Works straight from the bank read data, which arrives early in the cycle.
  logic [63:0] read_word;
  logic [16:0] read_syndrome;
  logic [7:0]  read_s1;

  always_comb begin
    read_word = '0;
    for (int bank = 0; bank < 6; bank++) begin
      read_word = read_word | (bank_read_data[bank] & {64{request_bank[bank]}});
    end
  end

  assign read_syndrome = request_half ? read_word[48:32] : read_word[16:0];
  assign read_s1       = read_syndrome[S1_LSB +: 8];

  logic       cube_valid;
  logic       cube_slot;
  logic [2:0] cube_sram;
  logic [7:0] cube_s1;
  logic       cube_parity;
  logic [7:0] cube_difference;
  logic [7:0] cube_inverse;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      cube_valid <= 1'b0;
    end else begin
      cube_valid <= request_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    cube_slot       <= request_slot;
    cube_sram       <= request_sram;
    cube_s1         <= read_s1;
    cube_parity     <= read_syndrome[PARITY_BIT];
    cube_difference <= gf_product(linear_map(SQUARE_BASIS, read_s1), read_s1) ^ read_syndrome[S3_LSB +: 8];
    cube_inverse    <= INVERSE_CUBE[8 * read_s1 +: 8];
  end

  // ---------------------------------------------------------------------------
  // Stage 2: ratio c = (S1^3 + S3) / S1^3 and the root of y^2 + y = c
  // ---------------------------------------------------------------------------
  // A single error takes y = 1, so that X1 = S1 in the next stage.
  logic [7:0] ratio;

  assign ratio = gf_product(cube_difference, cube_inverse);

  logic       root_valid;
  logic       root_slot;
  logic [2:0] root_sram;
  logic [7:0] root_s1;
  logic       root_parity;
  logic       root_single;
  logic       root_solvable;
  logic [7:0] root_value;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      root_valid <= 1'b0;
    end else begin
      root_valid <= cube_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    root_slot     <= cube_slot;
    root_sram     <= cube_sram;
    root_s1       <= cube_s1;
    root_parity   <= cube_parity;
    root_single   <= (cube_difference == 8'h00);
    root_solvable <= !(^(ratio & TRACE_MASK));
    root_value    <= (cube_difference == 8'h00) ? 8'h01 : linear_map(ROOT_BASIS, ratio);
  end

  // ---------------------------------------------------------------------------
  // Stage 3: error locations and case decision
  // ---------------------------------------------------------------------------
  logic       s1_zero;
  logic       locate_fail;
  logic [7:0] first_location;
  logic [1:0] locate_flip_valid;
  logic [1:0] locate_flip_parity;

  assign s1_zero        = (root_s1 == 8'h00);
  assign first_location = gf_product(root_s1, root_value);

  // Flip 0 is X1 or, with S1 = 0, the parity column; flip 1 is X2 or the
  // parity column beside a single error.
  always_comb begin
    locate_fail        = 1'b0;
    locate_flip_valid  = 2'b00;
    locate_flip_parity = 2'b00;
    if (s1_zero) begin
      locate_fail           = !root_single;
      locate_flip_valid[0]  = root_single & root_parity;
      locate_flip_parity[0] = 1'b1;
    end else if (root_single) begin
      locate_flip_valid     = {!root_parity, 1'b1};
      locate_flip_parity[1] = 1'b1;
    end else begin
      locate_fail       = root_parity | !root_solvable;
      locate_flip_valid = 2'b11;
    end
  end

  logic            location_valid;
  logic            location_slot;
  logic [2:0]      location_sram;
  logic            location_fail;
  logic [1:0]      location_flip_valid;
  logic [1:0]      location_flip_parity;
  logic [1:0][7:0] location_value;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      location_valid <= 1'b0;
    end else begin
      location_valid <= root_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    location_slot        <= root_slot;
    location_sram        <= root_sram;
    location_fail        <= locate_fail;
    location_flip_valid  <= locate_flip_valid;
    location_flip_parity <= locate_flip_parity;
    location_value[0]    <= first_location;
    location_value[1]    <= first_location ^ root_s1;
  end

  // ---------------------------------------------------------------------------
  // Stage 4: bit positions
  // ---------------------------------------------------------------------------
  // The table output goes straight into a flop, so that synthesis keeps the
  // lookup in this stage.
  logic            position_valid;
  logic            position_slot;
  logic [2:0]      position_sram;
  logic            position_fail;
  logic [1:0]      position_flip_valid;
  logic [1:0]      position_flip_parity;
  logic [1:0][7:0] position_value;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      position_valid <= 1'b0;
    end else begin
      position_valid <= location_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    position_slot        <= location_slot;
    position_sram        <= location_sram;
    position_fail        <= location_fail;
    position_flip_valid  <= location_flip_valid;
    position_flip_parity <= location_flip_parity;
    position_value[0]    <= POSITION[8 * location_value[0] +: 8];
    position_value[1]    <= POSITION[8 * location_value[1] +: 8];
  end

  assign pipeline_active = request_valid | cube_valid | root_valid | location_valid | position_valid;

  // ---------------------------------------------------------------------------
  // Result and block checks
  // ---------------------------------------------------------------------------
  // A flip into the all-zero start block or a block that is not valid makes
  // the decode fail.
  logic       row_block_real;
  logic       column_block_real;
  logic [1:0] flip_part;
  logic [1:0] flip_blocked;

  assign row_block_real    = block_real[position_sram];
  assign column_block_real = block_real[position_sram - 3'd1];

  for (genvar flip = 0; flip < 2; flip++) begin : g_flip
    assign flip_part[flip]         = !position_flip_parity[flip] & position_value[flip][7];
    assign result_flip_index[flip] = position_flip_parity[flip] ? 7'd127 : position_value[flip][6:0];
    assign flip_blocked[flip]      = position_flip_valid[flip] & (flip_part[flip] ? !column_block_real : !row_block_real);
  end

  assign result_valid      = position_valid;
  assign result_slot       = position_slot;
  assign result_success    = !position_fail & !(|flip_blocked);
  assign result_flip_valid = position_flip_valid;
  assign result_flip_part  = flip_part;

endmodule
