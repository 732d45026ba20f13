// =============================================================================
// butterfly.v: radix-2 butterfly and window multiply datapath
// =============================================================================

module butterfly (
  input  wire        clk,
  input  wire        proc_rst_n,

  input  wire [31:0] sample_in,
  input  wire [15:0] weight,
  input  wire [31:0] data_in,
  input  wire [15:0] twiddle_re,
  input  wire [15:0] twiddle_im,
  input  wire [1:0]  shift,

  input  wire        point_valid,
  input  wire        bottom_valid,
  input  wire        top_valid,
  output reg  [31:0] result_top,
  output reg  [31:0] result_bottom
);

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // Points are {im, re}. A sample pair on point_valid is in result_top,
  // windowed, four cycles later. A butterfly takes its bottom point on
  // bottom_valid and its top point five cycles later, in the cycle that
  // loads both results.

  reg point_delay1;
  reg point_delay2;
  reg point_delay3;
  reg bottom_delay1;
  reg bottom_delay2;
  reg bottom_delay3;
  reg bottom_delay4;

  always @(posedge clk or negedge proc_rst_n) begin
    if (!proc_rst_n) begin
      point_delay1  <= 1'b0;
      point_delay2  <= 1'b0;
      point_delay3  <= 1'b0;
      bottom_delay1 <= 1'b0;
      bottom_delay2 <= 1'b0;
      bottom_delay3 <= 1'b0;
      bottom_delay4 <= 1'b0;
    end else begin
      point_delay1  <= point_valid;
      point_delay2  <= point_delay1;
      point_delay3  <= point_delay2;
      bottom_delay1 <= bottom_valid;
      bottom_delay2 <= bottom_delay1;
      bottom_delay3 <= bottom_delay2;
      bottom_delay4 <= bottom_delay3;
    end
  end

  // ---------------------------------------------------------------------------
  // Operands
  // ---------------------------------------------------------------------------

  // Multiplier 0 takes the real part, multiplier 1 the imaginary part. A
  // bottom point meets (Tr, Ti) in its first cycle and (Ti, Tr) in its
  // second, a window point meets its weight in both.
  reg signed [15:0] factor_re;
  reg signed [15:0] factor_im;
  reg [16:0] coefficient0;
  reg [16:0] coefficient1;

  wire [16:0] extended_re = {twiddle_re[15], twiddle_re};
  wire [16:0] extended_im = {twiddle_im[15], twiddle_im};

  always @(posedge clk or negedge proc_rst_n) begin
    if (!proc_rst_n) begin
      factor_re    <= 16'd0;
      factor_im    <= 16'd0;
      coefficient0 <= 17'd0;
      coefficient1 <= 17'd0;
    end else begin
      if (point_valid) begin
        factor_re <= sample_in[15:0];
        factor_im <= sample_in[31:16];
      end else if (bottom_valid) begin
        factor_re <= data_in[15:0];
        factor_im <= data_in[31:16];
      end
      if (point_valid) begin
        coefficient0 <= {1'b0, weight};
        coefficient1 <= {1'b0, weight};
      end else if (bottom_valid) begin
        coefficient0 <= extended_re;
        coefficient1 <= extended_im;
      end else if (bottom_delay1) begin
        coefficient0 <= extended_im;
        coefficient1 <= extended_re;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Multipliers
  // ---------------------------------------------------------------------------

  // Two pipeline stages: partial products of the coefficient below and from
  // bit 9, then their sum. Product 1 is inverted for tr, so the next stage
  // subtracts by adding it with a carry.
  wire signed [9:0]  low_coefficient0  = {1'b0, coefficient0[8:0]};
  wire signed [7:0]  high_coefficient0 = coefficient0[16:9];
  wire signed [9:0]  low_coefficient1  = {1'b0, coefficient1[8:0]};
  wire signed [7:0]  high_coefficient1 = coefficient1[16:9];

  wire signed [24:0] partial_low0  = factor_re * low_coefficient0;
  wire signed [22:0] partial_high0 = factor_re * high_coefficient0;
  wire signed [24:0] partial_low1  = factor_im * low_coefficient1;
  wire signed [22:0] partial_high1 = factor_im * high_coefficient1;

  reg [24:0] low0;
  reg [22:0] high0;
  reg [24:0] low1;
  reg [22:0] high1;
  reg [31:0] product0;
  reg [31:0] product1;

  always @(posedge clk or negedge proc_rst_n) begin
    if (!proc_rst_n) begin
      low0     <= 25'd0;
      high0    <= 23'd0;
      low1     <= 25'd0;
      high1    <= 23'd0;
      product0 <= 32'd0;
      product1 <= 32'd0;
    end else begin
      low0     <= partial_low0;
      high0    <= partial_high0;
      low1     <= partial_low1;
      high1    <= partial_high1;
      product0 <= {{7{low0[24]}}, low0} + {high0, 9'd0};
      product1 <= ({{7{low1[24]}}, low1} + {high1, 9'd0}) ^ {32{bottom_delay2}};
    end
  end

  // ---------------------------------------------------------------------------
  // Twiddle product
  // ---------------------------------------------------------------------------

  // tr = qr*Tr - qi*Ti and ti = qr*Ti + qi*Tr, one cycle apart. Each keeps
  // bit 13 as its rounding bit, which enters the lane adders as carry.
  wire [31:0] combine_sum      = product0 + product1 + {31'd0, bottom_delay3};
  wire [12:0] unused_low_bits  = combine_sum[12:0];

  reg [18:0] twiddled_re;
  reg [18:0] twiddled_im;

  always @(posedge clk or negedge proc_rst_n) begin
    if (!proc_rst_n) begin
      twiddled_re <= 19'd0;
      twiddled_im <= 19'd0;
    end else begin
      if (bottom_delay3)
        twiddled_re <= combine_sum[31:13];
      if (bottom_delay4)
        twiddled_im <= combine_sum[31:13];
    end
  end

  // ---------------------------------------------------------------------------
  // Output lanes
  // ---------------------------------------------------------------------------

  // A window point rounds as the upper half of the product plus its bit 15
  wire        window_output = point_delay3;
  wire [1:0]  lane_shift    = window_output ? 2'd0 : shift;

  wire [15:0] base_re   = window_output ? 16'd0 : data_in[15:0];
  wire [15:0] base_im   = window_output ? 16'd0 : data_in[31:16];
  wire [17:0] offset_re = window_output ? {{2{product0[31]}}, product0[31:16]} : twiddled_re[18:1];
  wire [17:0] offset_im = window_output ? {{2{product1[31]}}, product1[31:16]} : twiddled_im[18:1];
  wire        round_re  = window_output ? product0[15] : twiddled_re[0];
  wire        round_im  = window_output ? product1[15] : twiddled_im[0];

  wire [17:0] extended_base_re = {{2{base_re[15]}}, base_re};
  wire [17:0] extended_base_im = {{2{base_im[15]}}, base_im};

  wire [17:0] sum_re        = extended_base_re + offset_re + {17'd0, round_re};
  wire [17:0] sum_im        = extended_base_im + offset_im + {17'd0, round_im};
  wire [17:0] difference_re = extended_base_re + ~offset_re + {17'd0, ~round_re};
  wire [17:0] difference_im = extended_base_im + ~offset_im + {17'd0, ~round_im};

  function [15:0] scale;
    input [17:0] value;
    input [1:0]  amount;
    begin
      case (amount)
        2'd1:    scale = value[16:1];
        2'd2:    scale = value[17:2];
        default: scale = value[15:0];
      endcase
    end
  endfunction

  wire [31:0] top_value    = {scale(sum_im, lane_shift), scale(sum_re, lane_shift)};
  wire [31:0] bottom_value = {scale(difference_im, lane_shift), scale(difference_re, lane_shift)};

  always @(posedge clk or negedge proc_rst_n) begin
    if (!proc_rst_n) begin
      result_top    <= 32'd0;
      result_bottom <= 32'd0;
    end else begin
      if (window_output || top_valid)
        result_top <= top_value;
      if (top_valid)
        result_bottom <= bottom_value;
    end
  end

endmodule
