// =============================================================================
// phase_rotation.v: cosine and sine of a steering phase difference
// =============================================================================

module phase_rotation (
  input  wire [15:0] row_phase,
  input  wire [15:0] column_phase,
  output wire [15:0] cosine,
  output wire [15:0] sine
);

  // Only the top ten bits of the difference index the table
  wire        borrow   = row_phase[5:0] < column_phase[5:0];
  wire [9:0]  turn     = row_phase[15:6] - column_phase[15:6] - {9'd0, borrow};
  wire [1:0]  quadrant = turn[9:8];
  wire [7:0]  step     = turn[7:0];

  // ---------------------------------------------------------------------------
  // Table reads at t and 255 - t
  // ---------------------------------------------------------------------------

  wire [14:0] rising;
  wire [14:0] falling;

  sine_rom u_rising (
    .index (step),
    .value (rising)
  );

  sine_rom u_falling (
    .index (~step),
    .value (falling)
  );

  // ---------------------------------------------------------------------------
  // Quadrant folding
  // ---------------------------------------------------------------------------

  wire [15:0] sine_magnitude   = {1'b0, quadrant[0] ? falling : rising};
  wire [15:0] cosine_magnitude = {1'b0, quadrant[0] ? rising : falling};

  assign sine   = quadrant[1] ? -sine_magnitude : sine_magnitude;
  assign cosine = (quadrant[1] ^ quadrant[0]) ? -cosine_magnitude : cosine_magnitude;

endmodule
