// =============================================================================
// float_reduce_floor.v: floor shift that fits a band sum
// =============================================================================

module float_reduce_floor (
  input  wire [31:0] sum_re,
  input  wire [31:0] sum_im,
  input  wire        auto_entry,
  output wire [2:0]  floor_cut
);

  // Count of sign copies below bit 31, capped at 7. The floor shift is zero
  // from a headroom of 6 up, so only the top bits need a priority search.
  function [2:0] headroom;
    input [31:0] value;
    reg   [6:0]  change;
    reg          found;
    integer      k;
    begin
      change   = value[31:25] ^ value[30:24];
      headroom = 3'd7;
      found    = 1'b0;
      for (k = 6; k >= 0; k = k - 1) begin
        if (!found && change[k]) begin
          headroom = 3'd6 - k[2:0];
          found    = 1'b1;
        end
      end
    end
  endfunction

  wire [2:0] room_re = headroom(sum_re);
  wire [2:0] room_im = headroom(sum_im);
  wire [2:0] room    = (room_re < room_im) ? room_re : room_im;
  wire [2:0] spare   = auto_entry ? 3'd6 : 3'd4;

  assign floor_cut = (room >= spare) ? 3'd0 : spare - room;

endmodule
