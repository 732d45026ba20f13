// =============================================================================
// mac_lane.v: complex multiply-accumulate lane for pairs and pixels
// =============================================================================

module mac_lane (
  input  wire        clk,
  input  wire        proc_rst_n,

  input  wire        map_mode,
  input  wire        operand_valid,
  input  wire        operand_first,
  input  wire        operand_last,

  // Pair operands: row and column words and the channel of each
  input  wire [63:0] row_word,
  input  wire [63:0] column_word,
  input  wire        row_half,
  input  wire        column_half,

  // Map operands: {ci, cr} and {sine, cosine} of two bands
  input  wire [63:0] map_coefficients,
  input  wire [63:0] map_rotations,

  output wire        accumulate_valid,
  output reg         result_valid,
  output reg  [31:0] result_a,
  output reg  [31:0] result_b
);

  // ---------------------------------------------------------------------------
  // Operand select
  // ---------------------------------------------------------------------------

  wire [31:0] row_channel    = row_half    ? row_word[63:32]    : row_word[31:0];
  wire [31:0] column_channel = column_half ? column_word[63:32] : column_word[31:0];

  wire [15:0] row_re    = row_channel[15:0];
  wire [15:0] row_im    = row_channel[31:16];
  wire [15:0] column_re = column_channel[15:0];
  wire [15:0] column_im = column_channel[31:16];

  wire [15:0] left_1  = map_mode ? map_coefficients[15:0]  : row_re;
  wire [15:0] left_2  = map_mode ? map_coefficients[31:16] : row_im;
  wire [15:0] left_3  = map_mode ? map_coefficients[47:32] : row_im;
  wire [15:0] left_4  = map_mode ? map_coefficients[63:48] : row_re;
  wire [15:0] right_1 = map_mode ? map_rotations[15:0]     : column_re;
  wire [15:0] right_2 = map_mode ? map_rotations[31:16]    : column_im;
  wire [15:0] right_3 = map_mode ? map_rotations[47:32]    : column_re;
  wire [15:0] right_4 = map_mode ? map_rotations[63:48]    : column_im;

  // ---------------------------------------------------------------------------
  // Operand register
  // ---------------------------------------------------------------------------

  reg        operand_reg_valid;
  reg        operand_reg_first;
  reg        operand_reg_last;
  reg        operand_reg_map;
  reg [63:0] left;
  reg [63:0] right;

  always @(posedge clk or negedge proc_rst_n) begin
    if (!proc_rst_n) begin
      operand_reg_valid <= 1'b0;
    end else begin
      operand_reg_valid <= operand_valid;
    end
  end

  always @(posedge clk) begin
    if (operand_valid) begin
      operand_reg_first <= operand_first;
      operand_reg_last  <= operand_last;
      operand_reg_map   <= map_mode;
      left              <= {left_4, left_3, left_2, left_1};
      right             <= {right_4, right_3, right_2, right_1};
    end
  end

  // ---------------------------------------------------------------------------
  // Multiplier stage 1: products and their sums in carry-save form
  // ---------------------------------------------------------------------------

  wire [131:0] product_sum;
  wire [131:0] product_carry;

  genvar g;

  generate
    for (g = 0; g < 4; g = g + 1) begin : multiplier
      booth_multiplier #(
        .A_WIDTH (16),
        .B_WIDTH (16),
        .P_WIDTH (33)
      ) u_booth_multiplier (
        .multiplicand (left[16*g+:16]),
        .multiplier   (right[16*g+:16]),
        .sum          (product_sum[33*g+:33]),
        .carry        (product_carry[33*g+:33])
      );
    end
  endgenerate

  function [65:0] compress;
    input [32:0] x;
    input [32:0] y;
    input [32:0] z;
    reg   [32:0] majority;
    begin
      majority = (x & y) | (x & z) | (y & z);
      compress = {majority[31:0], 1'b0, x ^ y ^ z};
    end
  endfunction

  // In pair mode the fourth product is subtracted: both of its vectors are
  // inverted and the two missing ones enter as carry-ins at bit 0.
  wire        subtract  = ~operand_reg_map;
  wire [32:0] invert    = {33{subtract}};

  wire [65:0] first_a   = compress(product_sum[32:0], product_carry[32:0], product_sum[65:33]);
  wire [65:0] second_a  = compress(first_a[32:0], first_a[65:33], product_carry[65:33]);
  wire [65:0] first_b   = compress(product_sum[98:66], product_carry[98:66], product_sum[131:99] ^ invert);
  wire [65:0] second_b  = compress(first_b[32:0], {first_b[65:34], subtract},
                                   product_carry[131:99] ^ invert);

  reg        partial_valid;
  reg        partial_first;
  reg        partial_last;
  reg        partial_map;
  reg [32:0] partial_sum_a;
  reg [32:0] partial_carry_a;
  reg [32:0] partial_sum_b;
  reg [32:0] partial_carry_b;

  always @(posedge clk or negedge proc_rst_n) begin
    if (!proc_rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= operand_reg_valid;
    end
  end

  always @(posedge clk) begin
    if (operand_reg_valid) begin
      partial_first   <= operand_reg_first;
      partial_last    <= operand_reg_last;
      partial_map     <= operand_reg_map;
      partial_sum_a   <= second_a[32:0];
      partial_carry_a <= second_a[65:33];
      partial_sum_b   <= second_b[32:0];
      partial_carry_b <= {second_b[65:34], subtract};
    end
  end

  // ---------------------------------------------------------------------------
  // Multiplier stage 2: carry-propagate additions
  // ---------------------------------------------------------------------------

  // Pair terms are rounded before the shift by four
  wire [32:0] rounding = {29'd0, ~partial_map, 3'd0};
  wire [32:0] dot_a    = partial_sum_a + partial_carry_a + rounding;
  wire [32:0] dot_b    = partial_sum_b + partial_carry_b + rounding;

  reg         pair_valid;
  reg         pair_first;
  reg         pair_last;
  reg         pair_map;
  reg  [32:4] pair_a;
  reg  [32:4] pair_b;

  always @(posedge clk or negedge proc_rst_n) begin
    if (!proc_rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= partial_valid;
    end
  end

  always @(posedge clk) begin
    if (partial_valid) begin
      pair_first <= partial_first;
      pair_last  <= partial_last;
      pair_map   <= partial_map;
      pair_a     <= dot_a[32:4];
      pair_b     <= dot_b[32:4];
    end
  end

  // ---------------------------------------------------------------------------
  // Fixed shift and accumulate
  // ---------------------------------------------------------------------------

  // Pair terms carry weight 1/16 so that twelve bins fit 32 bits; map terms
  // carry 1/512, the doubled weight of a pair in the half matrix.
  wire [31:0] term_a = pair_map ? {{8{pair_a[32]}}, pair_a[32:9]} : {{3{pair_a[32]}}, pair_a[32:4]};
  wire [31:0] term_b = pair_map ? {{8{pair_b[32]}}, pair_b[32:9]} : {{3{pair_b[32]}}, pair_b[32:4]};

  reg  [31:0] accumulator_a;
  reg  [31:0] accumulator_b;

  wire [31:0] total_a = (pair_first ? 32'd0 : accumulator_a) + term_a;
  wire [31:0] total_b = (pair_first ? 32'd0 : accumulator_b) + term_b;

  always @(posedge clk) begin
    if (pair_valid) begin
      accumulator_a <= total_a;
      accumulator_b <= total_b;
    end
  end

  always @(posedge clk or negedge proc_rst_n) begin
    if (!proc_rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= pair_valid & pair_last;
    end
  end

  always @(posedge clk) begin
    if (pair_valid & pair_last) begin
      result_a <= total_a;
      result_b <= total_b;
    end
  end

  assign accumulate_valid = pair_valid;

endmodule
