// =============================================================================
// float_cut.v: floating mantissa to 16 bits at a precomputed shift
// =============================================================================

module float_cut #(
  parameter WIDTH = 28
) (
  input  wire [WIDTH-1:0] mantissa,
  input  wire [5:0]       shift,
  output wire [15:0]      value
);

  localparam SPAN = WIDTH + 16;

  // ---------------------------------------------------------------------------
  // Shift and saturate
  // ---------------------------------------------------------------------------

  wire signed [SPAN-1:0] placed  = {mantissa, 16'b0};
  wire signed [SPAN-1:0] shifted = placed >>> shift;

  wire fits = (&shifted[SPAN-1:15]) | ~(|shifted[SPAN-1:15]);

  assign value = fits            ? shifted[15:0] :
                 shifted[SPAN-1] ? 16'h8000 :
                                   16'h7FFF;

endmodule
