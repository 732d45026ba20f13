// =============================================================================
// float_accumulate.v: band sum added into a floating CSM or auto entry
// =============================================================================

module float_accumulate #(
  parameter TAG_WIDTH = 16
) (
  input  wire                 clk,
  input  wire                 proc_rst_n,

  input  wire                 operation_valid,
  input  wire                 auto_entry,
  input  wire                 upper_half,
  input  wire                 first_frame,
  input  wire [63:0]          stored_word,
  input  wire [28:0]          cut_re,
  input  wire [28:0]          cut_im,
  input  wire [2:0]           reduce_shift,
  input  wire [5:0]           sum_exponent,
  input  wire [TAG_WIDTH-1:0] tag_in,

  output wire                 write_valid,
  output wire [63:0]          write_word,
  output wire [TAG_WIDTH-1:0] tag_out,
  output wire                 busy
);

  // ---------------------------------------------------------------------------
  // Stage 0: unpack the entry, round the reduced band sum
  // ---------------------------------------------------------------------------

  wire [31:0] auto_half = upper_half ? stored_word[63:32] : stored_word[31:0];

  wire [27:0] stored_re = first_frame ? 28'd0 :
                          auto_entry  ? {{2{auto_half[25]}}, auto_half[25:0]} :
                                        stored_word[27:0];
  wire [27:0] stored_im = (first_frame | auto_entry) ? 28'd0 : stored_word[55:28];
  wire [8:0]  stored_f  = first_frame ? 9'd0 :
                          auto_entry  ? {3'b0, auto_half[31:26]} :
                                        {1'b0, stored_word[63:56]};

  // The band sum arrives shifted, with its rounding bit below the LSB
  wire [27:0] reduced_re = cut_re[28:1] + {27'd0, cut_re[0]};
  wire [27:0] reduced_im = cut_im[28:1] + {27'd0, cut_im[0]};

  reg                 entry_valid;
  reg                 entry_auto;
  reg [27:0]          entry_stored_re;
  reg [27:0]          entry_stored_im;
  reg [8:0]           entry_stored_f;
  reg [27:0]          entry_sum_re;
  reg [27:0]          entry_sum_im;
  reg [8:0]           entry_sum_e;
  reg [TAG_WIDTH-1:0] entry_tag;

  always @(posedge clk or negedge proc_rst_n) begin
    if (!proc_rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= operation_valid;
    end
  end

  always @(posedge clk) begin
    if (operation_valid) begin
      entry_auto      <= auto_entry;
      entry_stored_re <= stored_re;
      entry_stored_im <= stored_im;
      entry_stored_f  <= stored_f;
      entry_sum_re    <= reduced_re;
      entry_sum_im    <= reduced_im;
      entry_sum_e     <= {3'b0, sum_exponent} + {6'd0, reduce_shift};
      entry_tag       <= tag_in;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1: common exponent and alignment
  // ---------------------------------------------------------------------------

  wire [9:0] stored_ahead = {1'b0, entry_stored_f} - {1'b0, entry_sum_e};
  wire [8:0] sum_ahead    = entry_sum_e - entry_stored_f;
  wire       stored_leads = ~stored_ahead[9];

  wire [8:0] common_e     = stored_leads ? entry_stored_f : entry_sum_e;
  wire [8:0] stored_gap   = stored_leads ? 9'd0 : sum_ahead;
  wire [8:0] sum_gap      = stored_leads ? stored_ahead[8:0] : 9'd0;

  wire [4:0] stored_shift = (stored_gap > 9'd31) ? 5'd31 : stored_gap[4:0];
  wire [4:0] sum_shift    = (sum_gap > 9'd31)    ? 5'd31 : sum_gap[4:0];

  // Each value is extended by one bit below its LSB, so the shifted LSB is
  // the rounding bit of a half-up rounding.
  wire signed [28:0] stored_re_wide = {entry_stored_re, 1'b0};
  wire signed [28:0] stored_im_wide = {entry_stored_im, 1'b0};
  wire signed [28:0] sum_re_aligned = {entry_sum_re, 1'b0};
  wire signed [28:0] sum_im_aligned = {entry_sum_im, 1'b0};

  reg                 align_valid;
  reg                 align_auto;
  reg [8:0]           align_e;
  reg [28:0]          align_stored_re;
  reg [28:0]          align_stored_im;
  reg [28:0]          align_sum_re;
  reg [28:0]          align_sum_im;
  reg [TAG_WIDTH-1:0] align_tag;

  always @(posedge clk or negedge proc_rst_n) begin
    if (!proc_rst_n) begin
      align_valid <= 1'b0;
    end else begin
      align_valid <= entry_valid;
    end
  end

  always @(posedge clk) begin
    if (entry_valid) begin
      align_auto      <= entry_auto;
      align_e         <= common_e;
      align_stored_re <= stored_re_wide >>> stored_shift;
      align_stored_im <= stored_im_wide >>> stored_shift;
      align_sum_re    <= sum_re_aligned >>> sum_shift;
      align_sum_im    <= sum_im_aligned >>> sum_shift;
      align_tag       <= entry_tag;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: rounded sum
  // ---------------------------------------------------------------------------

  function [29:0] rounded_sum;
    input [28:0] first;
    input [28:0] second;
    begin
      rounded_sum = {{2{first[28]}}, first[28:1]}
                  + {{2{second[28]}}, second[28:1]}
                  + {29'd0, first[0]}
                  + {29'd0, second[0]};
    end
  endfunction

  reg                 total_valid;
  reg                 total_auto;
  reg [8:0]           total_e;
  reg [29:0]          total_re;
  reg [29:0]          total_im;
  reg [TAG_WIDTH-1:0] total_tag;

  always @(posedge clk or negedge proc_rst_n) begin
    if (!proc_rst_n) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= align_valid;
    end
  end

  always @(posedge clk) begin
    if (align_valid) begin
      total_auto <= align_auto;
      total_e    <= align_e;
      total_re   <= rounded_sum(align_stored_re, align_sum_re);
      total_im   <= rounded_sum(align_stored_im, align_sum_im);
      total_tag  <= align_tag;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: overflow and headroom
  // ---------------------------------------------------------------------------

  // Count of sign copies below the sign bit of a 28-bit value, 31 for zero.
  function [4:0] headroom;
    input [29:0] value;
    reg   [26:0] change;
    reg          found;
    integer      k;
    begin
      change   = value[27:1] ^ value[26:0];
      headroom = 5'd27;
      found    = 1'b0;
      for (k = 26; k >= 0; k = k - 1) begin
        if (!found && change[k]) begin
          headroom = 5'd26 - k[4:0];
          found    = 1'b1;
        end
      end
      if (value == 30'd0)
        headroom = 5'd31;
    end
  endfunction

  wire over_re = total_auto ? ~((&total_re[29:25]) | ~(|total_re[29:25]))
                            : ~((&total_re[29:27]) | ~(|total_re[29:27]));
  wire over_im = ~((&total_im[29:27]) | ~(|total_im[29:27]));

  reg                 measure_valid;
  reg                 measure_auto;
  reg                 measure_over;
  reg                 measure_zero;
  reg [4:0]           measure_room_re;
  reg [4:0]           measure_room_im;
  reg [8:0]           measure_e;
  reg [28:0]          measure_re;
  reg [28:0]          measure_im;
  reg [TAG_WIDTH-1:0] measure_tag;

  always @(posedge clk or negedge proc_rst_n) begin
    if (!proc_rst_n) begin
      measure_valid <= 1'b0;
    end else begin
      measure_valid <= total_valid;
    end
  end

  always @(posedge clk) begin
    if (total_valid) begin
      measure_auto    <= total_auto;
      measure_over    <= over_re | over_im;
      measure_zero    <= ~(|total_re) & ~(|total_im);
      measure_room_re <= headroom(total_re);
      measure_room_im <= headroom(total_im);
      measure_e       <= total_e;
      measure_re      <= total_re[28:0];
      measure_im      <= total_im[28:0];
      measure_tag     <= total_tag;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 4: normalization distance and exponent
  // ---------------------------------------------------------------------------

  wire [4:0] room_both = (measure_room_re < measure_room_im) ? measure_room_re : measure_room_im;
  wire [4:0] room      = measure_auto ? room_both - 5'd2 : room_both;

  wire [8:0] lift      = measure_zero                ? measure_e :
                         ({4'b0, room} < measure_e)  ? {4'b0, room} :
                                                       measure_e;

  reg                 shape_valid;
  reg                 shape_auto;
  reg                 shape_over;
  reg [4:0]           shape_lift;
  reg [8:0]           shape_e;
  reg [28:0]          shape_re;
  reg [28:0]          shape_im;
  reg [TAG_WIDTH-1:0] shape_tag;

  always @(posedge clk or negedge proc_rst_n) begin
    if (!proc_rst_n) begin
      shape_valid <= 1'b0;
    end else begin
      shape_valid <= measure_valid;
    end
  end

  always @(posedge clk) begin
    if (measure_valid) begin
      shape_auto <= measure_auto;
      shape_over <= measure_over;
      shape_lift <= measure_zero ? 5'd0 : lift[4:0];
      shape_e    <= measure_over ? measure_e + 9'd1 : measure_e - lift;
      shape_re   <= measure_re;
      shape_im   <= measure_im;
      shape_tag  <= measure_tag;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 5: normalize, saturate and pack
  // ---------------------------------------------------------------------------

  wire [27:0] normal_re = shape_over ? shape_re[28:1] : shape_re[27:0] << shape_lift;
  wire [27:0] normal_im = shape_over ? shape_im[28:1] : shape_im[27:0] << shape_lift;

  wire        saturate  = shape_auto ? (shape_e > 9'd63) : (shape_e > 9'd255);

  wire [27:0] csm_re    = ~saturate       ? normal_re :
                          normal_re[27]   ? 28'h8000000 :
                                            28'h7FFFFFF;
  wire [27:0] csm_im    = ~saturate       ? normal_im :
                          normal_im[27]   ? 28'h8000000 :
                                            28'h7FFFFFF;
  wire [25:0] auto_m    = ~saturate       ? normal_re[25:0] :
                          normal_re[25]   ? 26'h2000000 :
                                            26'h1FFFFFF;

  wire [31:0] auto_half_word = {saturate ? 6'd63 : shape_e[5:0], auto_m};

  assign write_valid = shape_valid;
  assign write_word  = shape_auto ? {auto_half_word, auto_half_word}
                                  : {saturate ? 8'd255 : shape_e[7:0], csm_im, csm_re};
  assign tag_out     = shape_tag;
  assign busy        = entry_valid | align_valid | total_valid | measure_valid | shape_valid;

endmodule
