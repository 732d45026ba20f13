// =============================================================================
// phase_rotation.v: cosine and sine of a steering phase difference
// =============================================================================

module phase_rotation (
  input  wire [9:0]  turn,
  output wire [15:0] cosine,
  output wire [15:0] sine
);

  wire [1:0] quadrant = turn[9:8];
  wire [7:0] step     = turn[7:0];

  // ---------------------------------------------------------------------------
  // Quadrant folding and table reads
  // ---------------------------------------------------------------------------

  // The fold inverts the table index rather than choosing between two table
  // outputs, so only an XOR lies ahead of each table.
  wire [7:0]  sine_index   = step ^ {8{quadrant[0]}};
  wire [7:0]  cosine_index = step ^ {8{~quadrant[0]}};
  wire [14:0] sine_magnitude;
  wire [14:0] cosine_magnitude;

  sine_rom u_sine (
    .index (sine_index),
    .value (sine_magnitude)
  );

  sine_rom u_cosine (
    .index (cosine_index),
    .value (cosine_magnitude)
  );

  // ---------------------------------------------------------------------------
  // Signs
  // ---------------------------------------------------------------------------

  wire sine_negative   = quadrant[1];
  wire cosine_negative = quadrant[1] ^ quadrant[0];

  assign sine   = sine_negative   ? -{1'b0, sine_magnitude}   : {1'b0, sine_magnitude};
  assign cosine = cosine_negative ? -{1'b0, cosine_magnitude} : {1'b0, cosine_magnitude};

endmodule
