// =============================================================================
// float_cut.v: floating entry to 16 bits at a band exponent
// =============================================================================

module float_cut #(
  parameter WIDTH          = 28,
  parameter EXPONENT_WIDTH = 8
) (
  input  wire [WIDTH-1:0]          mantissa,
  input  wire [EXPONENT_WIDTH-1:0] exponent,
  input  wire [6:0]                band_exponent,
  output wire [15:0]               value
);

  localparam       SPAN      = WIDTH + 16;
  localparam [9:0] SHIFT_MAX = WIDTH + 15;

  // ---------------------------------------------------------------------------
  // Shift distance
  // ---------------------------------------------------------------------------

  // The mantissa is placed 16 bits up, so one right shift by 16 + Eb - F
  // covers both directions of the cut.
  wire [10:0] distance = 11'd16 + {4'b0, band_exponent}
                                 - {{(11 - EXPONENT_WIDTH){1'b0}}, exponent};

  wire [5:0] shift = distance[10]                ? 6'd0 :
                     (distance[9:0] > SHIFT_MAX) ? SHIFT_MAX[5:0] :
                                                   distance[5:0];

  // ---------------------------------------------------------------------------
  // Shift and saturate
  // ---------------------------------------------------------------------------

  wire signed [SPAN-1:0] placed  = {mantissa, 16'b0};
  wire signed [SPAN-1:0] shifted = placed >>> shift;

  wire fits = (&shifted[SPAN-1:15]) | ~(|shifted[SPAN-1:15]);

  assign value = fits             ? shifted[15:0] :
                 shifted[SPAN-1]  ? 16'h8000 :
                                    16'h7FFF;

endmodule
