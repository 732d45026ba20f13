// =============================================================================
// float_reduce_shift.v: reduce shift with the rounding carry included
// =============================================================================

module float_reduce_shift (
  input  wire [31:0] sum_re,
  input  wire [31:0] sum_im,
  input  wire        auto_entry,
  input  wire [2:0]  floor_cut,
  output wire [2:0]  shift
);

  // Rounding at shift r overflows when the sum reaches 2^(W-1+r) - 2^(r-1),
  // which costs one more bit
  wire [5:0]  top_bit   = (auto_entry ? 6'd25 : 6'd27) + {3'd0, floor_cut};
  wire [32:0] threshold = (33'd1 << top_bit) - (33'd1 << (floor_cut - 3'd1));

  wire over_re = ~sum_re[31] & ({1'b0, sum_re} >= threshold);
  wire over_im = ~sum_im[31] & ({1'b0, sum_im} >= threshold);

  assign shift = floor_cut + {2'd0, (floor_cut != 3'd0) & (over_re | over_im)};

endmodule
