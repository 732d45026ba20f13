// =============================================================================
// steering_phase.v: per-pixel steering phase table writer
// =============================================================================

module steering_phase (
  input  wire        clk,
  input  wire        proc_rst_n,

  input  wire        restart,
  input  wire        start,
  output reg         busy,

  input  wire [15:0] ux0,
  input  wire [15:0] dux,
  input  wire [15:0] uy0,
  input  wire [15:0] duy,
  input  wire [63:0] band_k,

  output reg  [4:0]  coord_index,
  input  wire [15:0] coord_x,
  input  wire [15:0] coord_y,

  output reg         write_valid,
  output reg         write_bank,
  output reg  [4:0]  write_address,
  output reg  [63:0] write_data
);

  localparam [2:0] OP_X  = 3'd0;
  localparam [2:0] OP_Y  = 3'd1;
  localparam [2:0] OP_K3 = 3'd7;

  // ---------------------------------------------------------------------------
  // Pixel direction
  // ---------------------------------------------------------------------------

  reg  [4:0]  column;
  reg  [4:0]  row;
  reg  [16:0] ux;
  reg  [16:0] uy;
  reg         table_bank;
  wire        table_done;

  always @(posedge clk or negedge proc_rst_n) begin
    if (!proc_rst_n) begin
      column     <= 5'd0;
      row        <= 5'd0;
      table_bank <= 1'b0;
    end else if (restart) begin
      column     <= 5'd0;
      row        <= 5'd0;
      table_bank <= 1'b0;
    end else if (table_done) begin
      table_bank <= ~table_bank;
      if (column == 5'd23) begin
        column <= 5'd0;
        row    <= row + 5'd1;
      end else begin
        column <= column + 5'd1;
      end
    end
  end

  // The direction is formed from the live registers when a table starts,
  // so that one table uses one value and a write reaches every later pixel
  wire [16:0] ux_pixel = {ux0[15], ux0} + {dux[15], dux} * column;
  wire [16:0] uy_pixel = {uy0[15], uy0} + {duy[15], duy} * row;

  always @(posedge clk or negedge proc_rst_n) begin
    if (!proc_rst_n) begin
      ux <= 17'd0;
      uy <= 17'd0;
    end else if (restart) begin
      ux <= {ux0[15], ux0};
      uy <= {uy0[15], uy0};
    end else if (start) begin
      ux <= ux_pixel;
      uy <= uy_pixel;
    end
  end

  // ---------------------------------------------------------------------------
  // Microphone schedule
  // ---------------------------------------------------------------------------

  // One microphone starts every ten cycles. Step 0 reads the coordinates,
  // steps 1 and 2 issue x*ux and y*uy, and steps 6 to 9 issue the four band
  // products of the delay.
  reg  [3:0] step;
  reg        issuing;

  always @(posedge clk or negedge proc_rst_n) begin
    if (!proc_rst_n) begin
      issuing     <= 1'b0;
      step        <= 4'd0;
      coord_index <= 5'd0;
    end else if (start) begin
      issuing     <= 1'b1;
      step        <= 4'd0;
      coord_index <= 5'd0;
    end else if (issuing) begin
      if (step == 4'd9) begin
        step        <= 4'd0;
        coord_index <= coord_index + 5'd1;
        if (coord_index == 5'd31)
          issuing <= 1'b0;
      end else begin
        step <= step + 4'd1;
      end
    end
  end

  wire [1:0] band_index = step[1:0] + 2'd2;
  wire       issue      = issuing & (step == 4'd1 || step == 4'd2 || step >= 4'd6);
  wire [2:0] issue_op   = (step == 4'd1) ? OP_X :
                          (step == 4'd2) ? OP_Y :
                                           {1'b1, band_index};

  // ---------------------------------------------------------------------------
  // Coordinate register
  // ---------------------------------------------------------------------------

  // The coordinate table read is a 32-way multiplexer in the configuration
  // registers, so it gets a cycle of its own ahead of the multiplier.
  reg  [15:0] coordinate_x;
  reg  [15:0] coordinate_y;

  always @(posedge clk) begin
    coordinate_x <= coord_x;
    coordinate_y <= coord_y;
  end

  // ---------------------------------------------------------------------------
  // Multiplier, two stages
  // ---------------------------------------------------------------------------

  reg  [18:0] delay;

  wire [18:0] issue_left  = (step == 4'd1) ? {{3{coordinate_x[15]}}, coordinate_x} :
                            (step == 4'd2) ? {{3{coordinate_y[15]}}, coordinate_y} :
                                             delay;
  wire [15:0] band_factor = band_k[16*band_index+:16];
  wire [16:0] issue_right = (step == 4'd1) ? ux :
                            (step == 4'd2) ? uy :
                                             {1'b0, band_factor};

  reg         operand_valid;
  reg  [2:0]  operand_op;
  reg  [18:0] operand_left;
  reg  [16:0] operand_right;

  always @(posedge clk or negedge proc_rst_n) begin
    if (!proc_rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= issue;
    end
  end

  always @(posedge clk) begin
    if (issue) begin
      operand_op    <= issue_op;
      operand_left  <= issue_left;
      operand_right <= issue_right;
    end
  end

  wire [33:0] product_sum_next;
  wire [33:0] product_carry_next;

  booth_multiplier #(
    .A_WIDTH (19),
    .B_WIDTH (17),
    .P_WIDTH (34)
  ) u_booth_multiplier (
    .multiplicand (operand_left),
    .multiplier   (operand_right),
    .sum          (product_sum_next),
    .carry        (product_carry_next)
  );

  reg         partial_valid;
  reg  [2:0]  partial_op;
  reg  [33:0] partial_sum;
  reg  [33:0] partial_carry;

  always @(posedge clk or negedge proc_rst_n) begin
    if (!proc_rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= operand_valid;
    end
  end

  always @(posedge clk) begin
    if (operand_valid) begin
      partial_op    <= operand_op;
      partial_sum   <= product_sum_next;
      partial_carry <= product_carry_next;
    end
  end

  wire [33:0] product = partial_sum + partial_carry;

  // ---------------------------------------------------------------------------
  // Delay and phase word
  // ---------------------------------------------------------------------------

  // Both terms are registered before their sum, one adder per cycle
  reg  [33:0] x_term;
  reg  [33:0] y_term;
  reg         terms_valid;
  wire [33:0] delay_sum = x_term + y_term;

  always @(posedge clk or negedge proc_rst_n) begin
    if (!proc_rst_n) begin
      terms_valid <= 1'b0;
    end else begin
      terms_valid <= partial_valid & (partial_op == OP_Y);
    end
  end

  always @(posedge clk) begin
    if (partial_valid && partial_op == OP_X)
      x_term <= product;
    if (partial_valid && partial_op == OP_Y)
      y_term <= product;
    if (terms_valid)
      delay <= delay_sum[33:15];
    // Constant lanes, because the synthesis front end misreads a variable
    // part-select on the left of an assignment
    if (partial_valid && partial_op[2])
      case (partial_op[1:0])
        2'd0:    write_data[15:0]  <= product[23:8];
        2'd1:    write_data[31:16] <= product[23:8];
        2'd2:    write_data[47:32] <= product[23:8];
        default: write_data[63:48] <= product[23:8];
      endcase
  end

  always @(posedge clk or negedge proc_rst_n) begin
    if (!proc_rst_n) begin
      write_valid   <= 1'b0;
      write_address <= 5'd0;
      write_bank    <= 1'b0;
    end else begin
      write_valid <= partial_valid & (partial_op == OP_K3);
      if (partial_valid && partial_op == OP_Y) begin
        write_address <= coord_index;
        write_bank    <= table_bank;
      end
    end
  end

  assign table_done = write_valid & (write_address == 5'd31);

  always @(posedge clk or negedge proc_rst_n) begin
    if (!proc_rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (table_done) begin
      busy <= 1'b0;
    end
  end

endmodule
