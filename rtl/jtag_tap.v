// =============================================================================
// jtag_tap.v: IEEE 1149.1 TAP with scan and BIST registers
// =============================================================================

module jtag_tap (
  input  wire        tck,
  input  wire        trst_n,
  input  wire        tms,
  input  wire        tdi,
  output reg         tdo,

  output reg         test_mode,
  output reg         bist_request,
  input  wire        bist_done,
  input  wire        bist_served,
  input  wire [11:0] bist_fail,
  input  wire [15:0] bist_cycles
);

  // ---------------------------------------------------------------------------
  // Encodings
  // ---------------------------------------------------------------------------

  localparam [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam [3:0] SELECT_DR        = 4'h7;
  localparam [3:0] CAPTURE_DR       = 4'h6;
  localparam [3:0] SHIFT_DR         = 4'h2;
  localparam [3:0] EXIT1_DR         = 4'h1;
  localparam [3:0] PAUSE_DR         = 4'h3;
  localparam [3:0] EXIT2_DR         = 4'h0;
  localparam [3:0] UPDATE_DR        = 4'h5;
  localparam [3:0] SELECT_IR        = 4'h4;
  localparam [3:0] CAPTURE_IR       = 4'hE;
  localparam [3:0] SHIFT_IR         = 4'hA;
  localparam [3:0] EXIT1_IR         = 4'h9;
  localparam [3:0] PAUSE_IR         = 4'hB;
  localparam [3:0] EXIT2_IR         = 4'h8;
  localparam [3:0] UPDATE_IR        = 4'hD;

  localparam [3:0] IR_IDCODE        = 4'h1;
  localparam [3:0] IR_SCAN_MODE     = 4'h8;
  localparam [3:0] IR_BIST_CTRL     = 4'h9;
  localparam [3:0] IR_BIST_STATUS   = 4'hA;

  localparam [3:0]  IR_CAPTURE      = 4'b0101;
  localparam [31:0] IDCODE_VALUE    = 32'h1B3F0001;

  // ---------------------------------------------------------------------------
  // TAP controller
  // ---------------------------------------------------------------------------

  reg [3:0] state;
  reg [3:0] state_next;

  always @(*) begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR        : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
    endcase
  end

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= state_next;
  end

  // ---------------------------------------------------------------------------
  // Instruction register
  // ---------------------------------------------------------------------------

  reg [3:0] instruction_shift;
  reg [3:0] instruction;

  // test_mode is a decoded copy of the instruction register, kept as its own
  // flop so that the case analysis of the test modes has a clean pin
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_shift <= IR_CAPTURE;
      instruction       <= IR_IDCODE;
      test_mode         <= 1'b0;
    end else begin
      case (state)
        TEST_LOGIC_RESET: begin
          instruction <= IR_IDCODE;
          test_mode   <= 1'b0;
        end
        CAPTURE_IR: instruction_shift <= IR_CAPTURE;
        SHIFT_IR:   instruction_shift <= {tdi, instruction_shift[3:1]};
        UPDATE_IR: begin
          instruction <= instruction_shift;
          test_mode   <= instruction_shift == IR_SCAN_MODE;
        end
        default: ;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // BIST result view
  // ---------------------------------------------------------------------------

  // A raised request hides the result until the run it starts has ended.
  // served falls with the request, which stays low for at least four tck
  // edges before any raise, so served seen high again means that run has
  // ended, even if tck stood still. A request lowered during the run ends
  // the hold once done is seen low.
  wire        done_synced;
  wire        served_synced;
  reg         result_stale;
  reg  [31:0] data_shift;

  synchronizer #(.RESET_VALUE(1'b0)) u_done_sync (
    .clk      (tck),
    .rst_n    (trst_n),
    .data_in  (bist_done),
    .data_out (done_synced)
  );

  synchronizer #(.RESET_VALUE(1'b0)) u_served_sync (
    .clk      (tck),
    .rst_n    (trst_n),
    .data_in  (bist_served),
    .data_out (served_synced)
  );

  wire select_bist_ctrl   = instruction == IR_BIST_CTRL;
  wire select_bist_status = instruction == IR_BIST_STATUS;
  wire select_idcode      = instruction == IR_IDCODE;
  wire long_register      = select_idcode | select_bist_status;
  wire request_rising     = state == UPDATE_DR && select_bist_ctrl && data_shift[0] && !bist_request;
  wire result_held_off    = result_stale & ~served_synced;
  wire result_valid       = done_synced & ~result_held_off;

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      result_stale <= 1'b0;
    else if (request_rising)
      result_stale <= 1'b1;
    else if (served_synced || (!bist_request && !done_synced))
      result_stale <= 1'b0;
  end

  // pass is formed here from the fail flags, which rst_n leaves alone, so a
  // capture while rst_n clears done still reads the whole result
  wire        bist_pass   = ~|bist_fail;
  wire [31:0] status_word = result_valid ? {bist_cycles, 2'b00, bist_pass, 1'b1, bist_fail}
                                         : 32'd0;

  // ---------------------------------------------------------------------------
  // Data registers
  // ---------------------------------------------------------------------------

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      data_shift   <= 32'd0;
      bist_request <= 1'b0;
    end else begin
      case (state)
        TEST_LOGIC_RESET: bist_request <= 1'b0;
        CAPTURE_DR: begin
          if (select_idcode)
            data_shift <= IDCODE_VALUE;
          else if (select_bist_status)
            data_shift <= status_word;
          else if (select_bist_ctrl)
            data_shift <= {31'd0, bist_request};
          else
            data_shift <= 32'd0;
        end
        SHIFT_DR: begin
          if (long_register)
            data_shift <= {tdi, data_shift[31:1]};
          else
            data_shift[0] <= tdi;
        end
        UPDATE_DR: begin
          if (select_bist_ctrl)
            bist_request <= data_shift[0];
        end
        default: ;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Test data out
  // ---------------------------------------------------------------------------

  always @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      tdo <= 1'b0;
    else if (state == SHIFT_IR)
      tdo <= instruction_shift[0];
    else if (state == SHIFT_DR)
      tdo <= data_shift[0];
    else
      tdo <= 1'b0;
  end

endmodule
