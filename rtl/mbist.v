// =============================================================================
// mbist.v: March C- sequencer for all twelve SRAMs
// =============================================================================

module mbist (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       march_start,
  output reg        march_done,

  output reg        bist_men,
  output reg        bist_wen,
  output reg        bist_ren,
  output reg  [8:0] bist_addr,
  output reg        bist_data,
  output reg        bist_compare,
  output reg        bist_expect
);

  // ---------------------------------------------------------------------------
  // March elements
  // ---------------------------------------------------------------------------
  //   0  up    w0
  //   1  up    r0 w1
  //   2  up    r1 w0
  //   3  down  r0 w1
  //   4  down  r1 w0
  //   5  up    r0

  localparam [2:0] LAST_ELEMENT = 3'd5;
  localparam [8:0] TOP_ADDRESS  = 9'd511;

  reg       active;
  reg       busy;
  reg [2:0] element;
  reg       second_op;
  reg [8:0] address;

  wire two_ops      = element != 3'd0 && element != LAST_ELEMENT;
  wire descending   = element == 3'd3 || element == 3'd4;
  wire last_op      = !two_ops || second_op;
  wire last_address = descending ? address == 9'd0 : address == TOP_ADDRESS;
  wire next_down    = element == 3'd2 || element == 3'd3;

  wire op_write     = element == 3'd0 || second_op;
  wire write_value  = element == 3'd1 || element == 3'd3;
  wire read_value   = element == 3'd2 || element == 3'd4;

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active    <= 1'b0;
      element   <= 3'd0;
      second_op <= 1'b0;
      address   <= 9'd0;
    end else if (march_start) begin
      active    <= 1'b1;
      element   <= 3'd0;
      second_op <= 1'b0;
      address   <= 9'd0;
    end else if (active) begin
      if (!last_op) begin
        second_op <= 1'b1;
      end else begin
        second_op <= 1'b0;
        if (!last_address)
          address <= descending ? address - 9'd1 : address + 9'd1;
        else if (element == LAST_ELEMENT)
          active <= 1'b0;
        else begin
          element <= element + 3'd1;
          address <= next_down ? TOP_ADDRESS : 9'd0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  // The macros sit across the die, so every broadcast signal leaves a flop
  reg port_expect;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men    <= 1'b0;
      bist_wen    <= 1'b0;
      bist_ren    <= 1'b0;
      bist_addr   <= 9'd0;
      bist_data   <= 1'b0;
      port_expect <= 1'b0;
    end else begin
      bist_men    <= active;
      bist_wen    <= active & op_write;
      bist_ren    <= active & ~op_write;
      bist_addr   <= address;
      bist_data   <= write_value;
      port_expect <= read_value;
    end
  end

  // ---------------------------------------------------------------------------
  // Compare strobe
  // ---------------------------------------------------------------------------

  // Read data reach the wrappers' read registers two cycles after the read.
  // Each wrapper registers the strobe once more, so it leaves here one cycle
  // after the read and compare_pending tracks the wrapper stage.
  reg compare_pending;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_compare    <= 1'b0;
      bist_expect     <= 1'b0;
      compare_pending <= 1'b0;
    end else begin
      bist_compare    <= bist_ren;
      bist_expect     <= port_expect;
      compare_pending <= bist_compare;
    end
  end

  // ---------------------------------------------------------------------------
  // Completion
  // ---------------------------------------------------------------------------

  wire drained = !active && !bist_men && !bist_compare && !compare_pending;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      march_done <= 1'b0;
    end else begin
      march_done <= busy & drained;
      if (march_start)
        busy <= 1'b1;
      else if (drained)
        busy <= 1'b0;
    end
  end

endmodule
