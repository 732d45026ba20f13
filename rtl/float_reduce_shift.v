// =============================================================================
// float_reduce_shift.v: shift that brings a band sum into mantissa range
// =============================================================================

module float_reduce_shift (
  input  wire [31:0] sum_re,
  input  wire [31:0] sum_im,
  input  wire        auto_entry,
  output wire [2:0]  shift
);

  // Count of sign copies below bit 31, 31 for 0 and -1
  function [4:0] headroom;
    input [31:0] value;
    reg   [30:0] change;
    reg          found;
    integer      k;
    begin
      change   = value[31:1] ^ value[30:0];
      headroom = 5'd31;
      found    = 1'b0;
      for (k = 30; k >= 0; k = k - 1) begin
        if (!found && change[k]) begin
          headroom = 5'd30 - k[4:0];
          found    = 1'b1;
        end
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Floor shift that fits both parts
  // ---------------------------------------------------------------------------

  wire [4:0] room_re   = headroom(sum_re);
  wire [4:0] room_im   = headroom(sum_im);
  wire [4:0] room      = (room_re < room_im) ? room_re : room_im;
  wire [4:0] spare     = auto_entry ? 5'd6 : 5'd4;
  wire [2:0] floor_cut = (room >= spare) ? 3'd0 : spare[2:0] - room[2:0];

  // ---------------------------------------------------------------------------
  // One more bit when rounding carries past the largest mantissa
  // ---------------------------------------------------------------------------

  // Rounding at shift r overflows when the sum reaches 2^(W-1+r) - 2^(r-1)
  wire [5:0]  top_bit   = (auto_entry ? 6'd25 : 6'd27) + {3'd0, floor_cut};
  wire [32:0] threshold = (33'd1 << top_bit) - (33'd1 << (floor_cut - 3'd1));

  wire over_re = ~sum_re[31] & ({1'b0, sum_re} >= threshold);
  wire over_im = ~sum_im[31] & ({1'b0, sum_im} >= threshold);

  assign shift = floor_cut + {2'd0, (floor_cut != 3'd0) & (over_re | over_im)};

endmodule
