// =============================================================================
// pair_engine.v: window sequencing and cross-spectral pair schedule
// =============================================================================

module pair_engine #(
  parameter LANES = 2
) (
  input  wire                  clk,
  input  wire                  rst_n,
  input  wire                  proc_rst_n,

  // Window control
  input  wire                  capture_enable,
  input  wire                  hop_boundary,
  input  wire [14:0]           hop_index,
  input  wire [10:0]           window_hops,
  input  wire                  frame_start,
  input  wire                  frame_done,
  input  wire [63:0]           exponents,
  output wire                  frame_enable,
  output reg  [14:0]           first_hop,
  output reg                   map_start,
  input  wire                  map_done,
  output reg  [15:0]           hop_cycles,
  output wire                  overrun_pulse,

  // Bin reads and the corridor word of the last one
  output wire                  bin_read,
  output wire                  bin_read_bank,
  output wire [8:0]            bin_read_address,
  input  wire [63:0]           bin_word,

  // Lane operands and results
  output wire                  lane_issue,
  output wire [LANES-1:0]      lane_valid,
  output wire [LANES-1:0]      lane_row_half,
  output wire [LANES-1:0]      lane_column_half,
  output wire                  lane_first,
  output wire                  lane_last,
  output wire [63:0]           row_word,
  input  wire [LANES-1:0]      lane_result_valid,
  input  wire [32*LANES-1:0]   lane_result_a,
  input  wire [32*LANES-1:0]   lane_result_b,

  // CSM and auto read-modify-write
  output wire                  csm_request,
  output wire                  csm_write,
  output wire [1:0]            csm_bank,
  output wire [8:0]            csm_address,
  output wire [63:0]           csm_write_data,
  output wire                  auto_request,
  output wire                  auto_write,
  output wire                  auto_upper,
  output wire [5:0]            auto_address,
  output wire [63:0]           auto_write_data,
  input  wire [255:0]          csm_words,
  input  wire [63:0]           auto_word
);

  localparam       FULL_SWEEPS = (4 + LANES - 1) / LANES;
  localparam       DIAG_SWEEPS = (3 + LANES - 1) / LANES;
  localparam [3:0] LANE_COUNT  = LANES;

  localparam [1:0] WINDOW_IDLE  = 2'd0;
  localparam [1:0] WINDOW_FRAME = 2'd1;
  localparam [1:0] WINDOW_PAIRS = 2'd2;
  localparam [1:0] WINDOW_MAP   = 2'd3;

  localparam [1:0] ISSUE_IDLE   = 2'd0;
  localparam [1:0] ISSUE_ROW    = 2'd1;
  localparam [1:0] ISSUE_COLUMN = 2'd2;
  localparam [1:0] ISSUE_DRAIN  = 2'd3;

  // ===========================================================================
  // Window control
  // ===========================================================================

  reg  [1:0]  window_state;
  reg  [10:0] frame_count;
  wire        pairs_done;

  wire [10:0] window_length = (window_hops == 11'd0)   ? 11'd1 :
                              (window_hops > 11'd1024) ? 11'd1024 :
                                                         window_hops;
  wire        last_frame    = (frame_count + 11'd1) >= window_length;
  wire        hop_valid     = hop_boundary & (hop_index != 15'd0);

  assign frame_enable  = capture_enable & (window_state == WINDOW_IDLE);
  assign overrun_pulse = hop_valid & capture_enable &
                         (window_state == WINDOW_FRAME || window_state == WINDOW_PAIRS);

  always @(posedge clk or negedge proc_rst_n) begin
    if (!proc_rst_n) begin
      window_state <= WINDOW_IDLE;
      frame_count  <= 11'd0;
      first_hop    <= 15'd0;
      map_start    <= 1'b0;
    end else begin
      map_start <= 1'b0;

      case (window_state)
        WINDOW_IDLE: begin
          if (frame_start) begin
            window_state <= WINDOW_FRAME;
            if (frame_count == 11'd0)
              first_hop <= hop_index;
          end
        end
        WINDOW_FRAME: begin
          if (frame_done)
            window_state <= WINDOW_PAIRS;
        end
        WINDOW_PAIRS: begin
          if (pairs_done) begin
            if (last_frame) begin
              window_state <= WINDOW_MAP;
              frame_count  <= 11'd0;
              map_start    <= 1'b1;
            end else begin
              window_state <= WINDOW_IDLE;
              frame_count  <= frame_count + 11'd1;
            end
          end
        end
        default: begin
          if (map_done)
            window_state <= WINDOW_IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Hop processing time
  // ---------------------------------------------------------------------------

  reg  [15:0] elapsed;
  reg         capture_seen;

  always @(posedge clk or negedge proc_rst_n) begin
    if (!proc_rst_n) begin
      elapsed      <= 16'd0;
      capture_seen <= 1'b0;
    end else begin
      capture_seen <= capture_seen | capture_enable;
      if (hop_boundary && window_state == WINDOW_IDLE)
        elapsed <= 16'd1;
      else if (elapsed != 16'hFFFF)
        elapsed <= elapsed + 16'd1;
    end
  end

  // The largest time survives a soft reset so that it can be read after
  // imaging stops; it clears when capture starts again.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hop_cycles <= 16'd0;
    end else if (capture_enable && !capture_seen) begin
      hop_cycles <= 16'd0;
    end else if (pairs_done && elapsed > hop_cycles) begin
      hop_cycles <= elapsed;
    end
  end

  // ===========================================================================
  // Read schedule
  // ===========================================================================

  reg  [1:0]  issue_state;
  reg  [3:0]  row;
  reg  [1:0]  band;
  reg  [3:0]  column;
  reg  [1:0]  sweep;
  reg  [3:0]  bin_step;
  reg  [3:0]  drain_count;

  wire        diagonal    = (column == row);
  wire [1:0]  sweep_limit = diagonal ? DIAG_SWEEPS[1:0] - 2'd1 : FULL_SWEEPS[1:0] - 2'd1;
  wire        step_end    = (bin_step == 4'd11);
  wire        sweep_end   = step_end & (sweep == sweep_limit);
  wire        block_end   = sweep_end & (column == 4'd15);
  wire        frame_end   = block_end & (band == 2'd3) & (row == 4'd15);

  wire [5:0]  bin         = {band, 3'b0} + {1'b0, band, 2'b0} + {2'b0, bin_step};
  wire        issue_row    = (issue_state == ISSUE_ROW);
  wire        issue_column = (issue_state == ISSUE_COLUMN);

  assign bin_read         = issue_row | issue_column;
  assign bin_read_bank    = bin[5];
  assign bin_read_address = {bin[4:0], issue_row ? row : column};
  assign lane_issue       = issue_column;

  always @(posedge clk or negedge proc_rst_n) begin
    if (!proc_rst_n) begin
      issue_state <= ISSUE_IDLE;
      row         <= 4'd0;
      band        <= 2'd0;
      column      <= 4'd0;
      sweep       <= 2'd0;
      bin_step    <= 4'd0;
      drain_count <= 4'd0;
    end else begin
      case (issue_state)
        ISSUE_IDLE: begin
          if (window_state == WINDOW_FRAME && frame_done) begin
            issue_state <= ISSUE_ROW;
            row         <= 4'd0;
            band        <= 2'd0;
            bin_step    <= 4'd0;
          end
        end
        ISSUE_ROW: begin
          bin_step <= step_end ? 4'd0 : bin_step + 4'd1;
          if (step_end) begin
            issue_state <= ISSUE_COLUMN;
            column      <= row;
            sweep       <= 2'd0;
          end
        end
        ISSUE_COLUMN: begin
          bin_step <= step_end ? 4'd0 : bin_step + 4'd1;
          if (frame_end) begin
            issue_state <= ISSUE_DRAIN;
            drain_count <= 4'd0;
          end else if (block_end) begin
            issue_state <= ISSUE_ROW;
            band        <= band + 2'd1;
            if (band == 2'd3)
              row <= row + 4'd1;
          end else if (sweep_end) begin
            sweep  <= 2'd0;
            column <= column + 4'd1;
          end else if (step_end) begin
            sweep <= sweep + 2'd1;
          end
        end
        default: begin
          if (drain_count != 4'd15)
            drain_count <= drain_count + 4'd1;
          if (pairs_done)
            issue_state <= ISSUE_IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Tags to the corridor stage
  // ---------------------------------------------------------------------------

  // Four registers: the port register, the macro, its read register and the
  // corridor register lie between an issue and its word.
  reg  [3:0] tag_row;
  reg  [3:0] tag_column;
  reg  [3:0] tag_diagonal;
  reg  [3:0] tag_first;
  reg  [3:0] tag_last;
  reg  [7:0] tag_sweep;

  always @(posedge clk or negedge proc_rst_n) begin
    if (!proc_rst_n) begin
      tag_row    <= 4'd0;
      tag_column <= 4'd0;
    end else begin
      tag_row    <= {tag_row[2:0], issue_row};
      tag_column <= {tag_column[2:0], issue_column};
    end
  end

  always @(posedge clk) begin
    tag_diagonal <= {tag_diagonal[2:0], diagonal};
    tag_first    <= {tag_first[2:0], bin_step == 4'd0};
    tag_last     <= {tag_last[2:0], step_end};
    tag_sweep    <= {tag_sweep[5:0], sweep};
  end

  wire       corridor_row      = tag_row[3];
  wire       corridor_column   = tag_column[3];
  wire       corridor_diagonal = tag_diagonal[3];
  wire [1:0] corridor_sweep    = tag_sweep[7:6];

  // ---------------------------------------------------------------------------
  // Row buffer
  // ---------------------------------------------------------------------------

  // A rotating buffer: the head is always the row word of the bin whose
  // column word is in the corridor.
  reg [63:0] row_buffer [0:11];
  integer    entry;

  always @(posedge clk) begin
    if (corridor_row || corridor_column) begin
      for (entry = 0; entry < 11; entry = entry + 1)
        row_buffer[entry] <= row_buffer[entry+1];
      row_buffer[11] <= corridor_row ? bin_word : row_buffer[0];
    end
  end

  assign row_word   = row_buffer[0];
  assign lane_first = tag_first[3];
  assign lane_last  = tag_last[3];

  // ---------------------------------------------------------------------------
  // Channel combinations per lane
  // ---------------------------------------------------------------------------

  // Combination c of a column word pairs row channel c[1] with column
  // channel c[0]. On the diagonal the mirrored pair (1,0) is skipped.
  function [2:0] combination;
    input [3:0] index;
    input       on_diagonal;
    begin
      if (on_diagonal)
        combination = (index == 4'd0) ? 3'b100 :
                      (index == 4'd1) ? 3'b101 :
                      (index == 4'd2) ? 3'b111 :
                                        3'b000;
      else
        combination = (index < 4'd4) ? {1'b1, index[1:0]} : 3'b000;
    end
  endfunction

  function [3:0] combination_index;
    input [1:0] sweep_number;
    input [1:0] lane_number;
    begin
      combination_index = {2'b0, sweep_number} * LANE_COUNT + {2'b0, lane_number};
    end
  endfunction

  genvar l;

  generate
    for (l = 0; l < LANES; l = l + 1) begin : lane_select
      localparam [1:0] LANE_NUMBER = l;

      wire [2:0] choice = combination(combination_index(corridor_sweep, LANE_NUMBER), corridor_diagonal);

      assign lane_valid[l]       = corridor_column & choice[2];
      assign lane_row_half[l]    = choice[1];
      assign lane_column_half[l] = choice[0];
    end
  endgenerate

  // ===========================================================================
  // Results to the floating accumulator
  // ===========================================================================

  // Context of the sweep whose last word was issued; its results arrive
  // before the next sweep ends.
  reg  [3:0]       context_row;
  reg  [3:0]       context_column;
  reg  [1:0]       context_band;
  reg  [1:0]       context_sweep;
  reg              context_diagonal;

  always @(posedge clk) begin
    if (issue_column && step_end) begin
      context_row      <= row;
      context_column   <= column;
      context_band     <= band;
      context_sweep    <= sweep;
      context_diagonal <= diagonal;
    end
  end

  reg  [3:0]       result_row;
  reg  [3:0]       result_column;
  reg  [1:0]       result_band;
  reg  [1:0]       result_sweep;
  reg              result_diagonal;
  reg  [5:0]       result_exponent;
  reg  [LANES-1:0] pending;

  wire [3:0]       exponent_row    = exponents[4*context_row+:4];
  wire [3:0]       exponent_column = exponents[4*context_column+:4];

  // Lane results count here only while a frame is folded in, not in a map
  wire pair_result = lane_result_valid[0] & (window_state == WINDOW_PAIRS);

  always @(posedge clk) begin
    if (pair_result) begin
      result_row      <= context_row;
      result_column   <= context_column;
      result_band     <= context_band;
      result_sweep    <= context_sweep;
      result_diagonal <= context_diagonal;
      result_exponent <= {2'b0, exponent_row} + {2'b0, exponent_column} + 6'd4;
    end
  end

  // ---------------------------------------------------------------------------
  // Operation issue, one lane per cycle
  // ---------------------------------------------------------------------------

  reg  [1:0]       pick;
  wire [LANES-1:0] lowest = pending & (~pending + {{(LANES-1){1'b0}}, 1'b1});
  integer          lane;

  always @(*) begin
    pick = 2'd0;
    for (lane = 0; lane < LANES; lane = lane + 1)
      if (lowest[lane])
        pick = lane[1:0];
  end

  always @(posedge clk or negedge proc_rst_n) begin
    if (!proc_rst_n) begin
      pending <= {LANES{1'b0}};
    end else if (pair_result) begin
      pending <= lane_result_valid;
    end else begin
      pending <= pending & ~lowest;
    end
  end

  wire       operation      = |pending;
  wire [2:0] pick_choice    = combination(combination_index(result_sweep, pick), result_diagonal);
  wire       pick_row_half  = pick_choice[1];
  wire       pick_auto      = result_diagonal & (pick_choice[1] == pick_choice[0]);
  wire [4:0] channel_i      = {result_row, pick_choice[1]};
  wire [4:0] channel_j      = {result_column, pick_choice[0]};

  // Entry address i*(63-i)/2 + j-i-1 of the pair (i, j)
  wire [10:0] row_start     = {6'd0, channel_i} * (11'd63 - {6'd0, channel_i});
  wire [8:0]  pair_address  = row_start[9:1] + {4'd0, channel_j} - {4'd0, channel_i} - 9'd1;

  wire       first_frame    = (frame_count == 11'd0);

  wire [2:0] pick_floor;

  float_reduce_floor u_float_reduce_floor (
    .sum_re     (lane_result_a[32*pick+:32]),
    .sum_im     (pick_auto ? 32'd0 : lane_result_b[32*pick+:32]),
    .auto_entry (pick_auto),
    .floor_cut  (pick_floor)
  );

  assign csm_request  = (operation & ~pick_auto & ~first_frame) | csm_write;
  assign auto_request = (operation &  pick_auto & ~first_frame) | auto_write;

  // ---------------------------------------------------------------------------
  // Operation tags to the corridor stage
  // ---------------------------------------------------------------------------

  localparam TAG_WIDTH = 13;

  reg  [3:0]           operation_delay;
  reg  [TAG_WIDTH:0]   operation_tag [0:3];
  reg  [1:0]           operation_lane [0:2];
  reg  [2:0]           operation_floor;
  reg  [2:0]           operation_shift [1:3];

  always @(posedge clk or negedge proc_rst_n) begin
    if (!proc_rst_n) begin
      operation_delay <= 4'd0;
    end else begin
      operation_delay <= {operation_delay[2:0], operation};
    end
  end

  // The band sum is reduced over three stages while its CSM word is read.
  // Lane results hold for a whole sweep, so every stage reads its sum from
  // the lane again rather than carrying it along.
  wire        check_auto = operation_tag[0][TAG_WIDTH];
  wire [31:0] check_re   = lane_result_a[32*operation_lane[0]+:32];
  wire [31:0] check_im   = check_auto ? 32'd0 : lane_result_b[32*operation_lane[0]+:32];
  wire [2:0]  check_shift;

  float_reduce_shift u_float_reduce_shift (
    .sum_re     (check_re),
    .sum_im     (check_im),
    .auto_entry (check_auto),
    .floor_cut  (operation_floor),
    .shift      (check_shift)
  );

  // Rounded shift, with the rounding bit kept below the LSB
  wire               cut_auto  = operation_tag[2][TAG_WIDTH];
  wire        [31:0] cut_re    = lane_result_a[32*operation_lane[2]+:32];
  wire        [31:0] cut_im    = lane_result_b[32*operation_lane[2]+:32];
  wire signed [33:0] cut_re_wide = {cut_re[31], cut_re, 1'b0};
  wire signed [33:0] cut_im_wide = {cut_im[31], cut_im, 1'b0};
  wire        [33:0] cut_re_shifted = cut_re_wide >>> operation_shift[2];
  wire        [33:0] cut_im_shifted = cut_im_wide >>> operation_shift[2];

  reg  [28:0]          operation_cut_re;
  reg  [28:0]          operation_cut_im;

  integer stage;

  always @(posedge clk) begin
    operation_tag[0]   <= {pick_auto, pick_row_half, result_band,
                           pick_auto ? {5'd0, result_row} : pair_address, first_frame};
    operation_lane[0]  <= pick;
    operation_floor    <= pick_floor;
    operation_shift[1] <= check_shift;
    for (stage = 1; stage < 4; stage = stage + 1)
      operation_tag[stage] <= operation_tag[stage-1];
    for (stage = 1; stage < 3; stage = stage + 1)
      operation_lane[stage] <= operation_lane[stage-1];
    for (stage = 2; stage < 4; stage = stage + 1)
      operation_shift[stage] <= operation_shift[stage-1];
    operation_cut_re <= cut_re_shifted[28:0];
    operation_cut_im <= cut_auto ? 29'd0 : cut_im_shifted[28:0];
  end

  wire [TAG_WIDTH-1:0] corridor_tag   = operation_tag[3][TAG_WIDTH:1];
  wire                 corridor_first = operation_tag[3][0];
  wire [2:0]           corridor_shift = operation_shift[3];
  wire                 corridor_auto  = corridor_tag[12];
  wire                 corridor_upper = corridor_tag[11];
  wire [1:0]           corridor_band  = corridor_tag[10:9];

  wire [63:0] stored_word = corridor_auto ? auto_word : csm_words[64*corridor_band+:64];

  // ---------------------------------------------------------------------------
  // Floating accumulation and write back
  // ---------------------------------------------------------------------------

  wire                 accumulate_write;
  wire [63:0]          accumulate_word;
  wire [TAG_WIDTH-1:0] write_tag;
  wire                 accumulate_busy;

  float_accumulate #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_float_accumulate (
    .clk             (clk),
    .proc_rst_n      (proc_rst_n),
    .operation_valid (operation_delay[3]),
    .auto_entry      (corridor_auto),
    .upper_half      (corridor_upper),
    .first_frame     (corridor_first),
    .stored_word     (stored_word),
    .cut_re          (operation_cut_re),
    .cut_im          (operation_cut_im),
    .reduce_shift    (corridor_shift),
    .sum_exponent    (result_exponent),
    .tag_in          (corridor_tag),
    .write_valid     (accumulate_write),
    .write_word      (accumulate_word),
    .tag_out         (write_tag),
    .busy            (accumulate_busy)
  );

  wire write_auto = write_tag[12];

  assign csm_write       = accumulate_write & ~write_auto;
  assign auto_write      = accumulate_write &  write_auto;
  assign csm_bank        = csm_write ? write_tag[10:9] : result_band;
  assign csm_address     = csm_write ? write_tag[8:0]  : pair_address;
  assign csm_write_data  = accumulate_word;
  assign auto_upper      = auto_write ? write_tag[11] : pick_row_half;
  assign auto_address    = auto_write ? {write_tag[10:9], write_tag[3:0]} : {result_band, result_row};
  assign auto_write_data = accumulate_word;

  // ---------------------------------------------------------------------------
  // End of a frame
  // ---------------------------------------------------------------------------

  // Results reach the pending register at most twelve cycles after the last
  // issue; from then on the pipeline only empties.
  assign pairs_done = (issue_state == ISSUE_DRAIN) & (drain_count >= 4'd12) &
                      ~operation & ~(|operation_delay) & ~accumulate_busy;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // Checking starts once the reset has been seen asserted and released,
  // because every register holds an arbitrary value before the reset acts
  reg reset_seen = 1'b0;
  reg checking   = 1'b0;

  always @(posedge clk) begin
    if (!proc_rst_n)
      reset_seen <= 1'b1;
    checking <= reset_seen & proc_rst_n;
  end

  always @(posedge clk) begin
    if (checking)
      single_access: assert (!(accumulate_write && operation));
  end

endmodule
