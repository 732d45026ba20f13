// =============================================================================
// cut_distance.v: right shift that cuts a floating entry
// =============================================================================

module cut_distance #(
  parameter WIDTH          = 28,
  parameter EXPONENT_WIDTH = 8
) (
  input  wire [EXPONENT_WIDTH-1:0] exponent,
  input  wire [6:0]                band_exponent,
  output wire [5:0]                shift
);

  localparam [9:0] SHIFT_MAX = WIDTH + 15;

  // The mantissa is placed 16 bits up, so one right shift by 16 + Eb - F
  // covers both directions of the cut.
  wire [10:0] distance = 11'd16 + {4'b0, band_exponent}
                                 - {{(11 - EXPONENT_WIDTH){1'b0}}, exponent};

  assign shift = distance[10]                ? 6'd0 :
                 (distance[9:0] > SHIFT_MAX) ? SHIFT_MAX[5:0] :
                                               distance[5:0];

endmodule
