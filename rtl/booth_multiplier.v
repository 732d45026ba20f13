// =============================================================================
// booth_multiplier.v: signed radix-4 Booth product in carry-save form
// =============================================================================

module booth_multiplier #(
  parameter A_WIDTH = 16,
  parameter B_WIDTH = 16,
  parameter P_WIDTH = 33
) (
  input  wire [A_WIDTH-1:0] multiplicand,
  input  wire [B_WIDTH-1:0] multiplier,
  output wire [P_WIDTH-1:0] sum,
  output wire [P_WIDTH-1:0] carry
);

  // Up to nine Booth rows and one row of negation bits feed a fixed
  // five-level carry-save tree; the final addition is left to the caller.
  localparam ROWS = (B_WIDTH + 1) / 2;

  wire [2*ROWS:0] padded;

  generate
    if (B_WIDTH % 2 == 0) begin : even_width
      assign padded = {multiplier, 1'b0};
    end else begin : odd_width
      assign padded = {multiplier[B_WIDTH-1], multiplier, 1'b0};
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Booth rows
  // ---------------------------------------------------------------------------

  wire [P_WIDTH-1:0] row [0:9];
  wire [P_WIDTH-1:0] negation;

  genvar k;

  generate
    for (k = 0; k < 9; k = k + 1) begin : booth_row
      if (k < ROWS) begin : used
        wire [2:0]         digit  = padded[2*k+2:2*k];
        wire               single = digit[1] ^ digit[0];
        wire               double = (digit == 3'b100) | (digit == 3'b011);
        wire               minus  = digit[2] & ~(digit[1] & digit[0]);
        wire [P_WIDTH-1:0] extended = {{(P_WIDTH - A_WIDTH){multiplicand[A_WIDTH-1]}}, multiplicand};
        wire [P_WIDTH-1:0] chosen   = single ? extended :
                                      double ? {extended[P_WIDTH-2:0], 1'b0} :
                                               {P_WIDTH{1'b0}};

        assign row[k]          = (chosen ^ {P_WIDTH{minus}}) << (2 * k);
        assign negation[2*k]   = minus;
        assign negation[2*k+1] = 1'b0;
      end else begin : unused
        assign row[k] = {P_WIDTH{1'b0}};
      end
    end
  endgenerate

  generate
    if (P_WIDTH > 2 * ROWS) begin : negation_top
      assign negation[P_WIDTH-1:2*ROWS] = {(P_WIDTH - 2 * ROWS){1'b0}};
    end
  endgenerate

  assign row[9] = negation;

  // ---------------------------------------------------------------------------
  // Carry-save tree
  // ---------------------------------------------------------------------------

  function [2*P_WIDTH-1:0] compress;
    input [P_WIDTH-1:0] x;
    input [P_WIDTH-1:0] y;
    input [P_WIDTH-1:0] z;
    reg   [P_WIDTH-1:0] majority;
    begin
      majority = (x & y) | (x & z) | (y & z);
      compress = {majority[P_WIDTH-2:0], 1'b0, x ^ y ^ z};
    end
  endfunction

  wire [2*P_WIDTH-1:0] level_1a = compress(row[0], row[1], row[2]);
  wire [2*P_WIDTH-1:0] level_1b = compress(row[3], row[4], row[5]);
  wire [2*P_WIDTH-1:0] level_1c = compress(row[6], row[7], row[8]);

  wire [2*P_WIDTH-1:0] level_2a = compress(level_1a[P_WIDTH-1:0], level_1a[2*P_WIDTH-1:P_WIDTH],
                                           level_1b[P_WIDTH-1:0]);
  wire [2*P_WIDTH-1:0] level_2b = compress(level_1b[2*P_WIDTH-1:P_WIDTH], level_1c[P_WIDTH-1:0],
                                           level_1c[2*P_WIDTH-1:P_WIDTH]);

  wire [2*P_WIDTH-1:0] level_3  = compress(level_2a[P_WIDTH-1:0], level_2a[2*P_WIDTH-1:P_WIDTH],
                                           level_2b[P_WIDTH-1:0]);
  wire [2*P_WIDTH-1:0] level_4  = compress(level_3[P_WIDTH-1:0], level_3[2*P_WIDTH-1:P_WIDTH],
                                           level_2b[2*P_WIDTH-1:P_WIDTH]);
  wire [2*P_WIDTH-1:0] level_5  = compress(level_4[P_WIDTH-1:0], level_4[2*P_WIDTH-1:P_WIDTH],
                                           row[9]);

  assign sum   = level_5[P_WIDTH-1:0];
  assign carry = level_5[2*P_WIDTH-1:P_WIDTH];

endmodule
