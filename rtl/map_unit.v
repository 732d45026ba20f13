// =============================================================================
// map_unit.v: band exponents, pixel loop and map packet words
// =============================================================================

module map_unit #(
  parameter  LANES     = 2,
  localparam MAP_LANES = (LANES >= 2) ? 2 : 1
) (
  input  wire                    clk,
  input  wire                    rst_n,
  input  wire                    proc_rst_n,

  // Control
  input  wire                    map_start,
  output reg                     map_done,
  output reg                     map_running,
  input  wire [14:0]             first_hop,
  output reg  [14:0]             map_count,

  // Configuration
  input  wire [63:0]             band_k,
  input  wire [15:0]             ux0,
  input  wire [15:0]             dux,
  input  wire [15:0]             uy0,
  input  wire [15:0]             duy,
  output wire [4:0]              coord_index,
  input  wire [15:0]             coord_x,
  input  wire [15:0]             coord_y,

  // Steering tables in the bin banks, read ahead of the corridor register
  output wire                    bin_read,
  output wire                    bin_read_bank,
  output wire [4:0]              bin_read_address,
  input  wire [63:0]             bin_read_data,
  output wire                    bin_write,
  output wire                    bin_write_bank,
  output wire [4:0]              bin_write_address,
  output wire [63:0]             bin_write_data,

  // CSM and auto reads; the CSM exponents are also taken ahead of the
  // corridor register
  output wire                    csm_read,
  output wire [8:0]              csm_read_address,
  input  wire [255:0]            csm_read_data,
  input  wire [255:0]            csm_words,
  output wire                    auto_read,
  output wire [5:0]              auto_read_address,
  input  wire [63:0]             auto_word,

  // Lane operands and results
  output wire                    lane_issue,
  output wire                    operand_valid,
  output wire                    operand_first,
  output wire                    operand_last,
  output wire [64*MAP_LANES-1:0] map_coefficients,
  output wire [64*MAP_LANES-1:0] map_rotations,
  input  wire                    lane_result_valid,
  input  wire [32*MAP_LANES-1:0] lane_result_a,
  input  wire [32*MAP_LANES-1:0] lane_result_b,

  // Packet words
  output reg  [15:0]             map_word,
  output reg                     map_word_valid,
  input  wire                    map_word_ready,
  output reg                     map_packet_start,
  output reg                     map_word_last
);

  localparam MAP_BANDS = 2 * MAP_LANES;

  localparam [2:0] STATE_IDLE     = 3'd0;
  localparam [2:0] STATE_EXPONENT = 3'd1;
  localparam [2:0] STATE_AUTO     = 3'd2;
  localparam [2:0] STATE_HEADER   = 3'd3;
  localparam [2:0] STATE_PIXELS   = 3'd4;
  localparam [2:0] STATE_FINISH   = 3'd5;

  localparam [8:0] LAST_PIXEL = 9'd431;
  localparam [8:0] LAST_PAIR  = 9'd495;

  reg  [2:0] state;
  wire       output_free = ~map_word_valid | map_word_ready;

  // ===========================================================================
  // Auto passes: band exponents, then the auto sums
  // ===========================================================================

  reg  [7:0] scan;
  wire       scan_pass = (state == STATE_EXPONENT) | (state == STATE_AUTO);
  wire       scan_end  = (scan == 8'd134);

  assign auto_read         = scan_pass & ~scan[7] & ~scan[0];
  assign auto_read_address = scan[6:1];

  reg  [3:0] scan_tag;
  reg  [3:0] scan_half;
  reg  [7:0] scan_band;
  reg  [3:0] scan_auto;

  always @(posedge clk or negedge proc_rst_n) begin
    if (!proc_rst_n) begin
      scan_tag <= 4'd0;
    end else begin
      scan_tag <= {scan_tag[2:0], scan_pass & ~scan[7]};
    end
  end

  always @(posedge clk) begin
    scan_half <= {scan_half[2:0], scan[0]};
    scan_band <= {scan_band[5:0], scan[6:5]};
    scan_auto <= {scan_auto[2:0], state == STATE_AUTO};
  end

  wire [31:0] auto_entry    = scan_half[3] ? auto_word[63:32] : auto_word[31:0];
  wire [1:0]  entry_band    = scan_band[7:6];

  function [4:0] bit_length;
    input [25:0] value;
    integer      k;
    begin
      bit_length = 5'd0;
      for (k = 0; k < 26; k = k + 1)
        if (value[k])
          bit_length = k[4:0] + 5'd1;
    end
  endfunction

  reg  [6:0]  band_exponent [0:3];
  reg  [19:0] auto_total    [0:3];
  wire [5:0]  auto_shift;

  cut_distance #(
    .WIDTH          (26),
    .EXPONENT_WIDTH (6)
  ) u_auto_distance (
    .exponent      (auto_entry[31:26]),
    .band_exponent (band_exponent[entry_band]),
    .shift         (auto_shift)
  );

  // Half select and cut distance, then the cut
  reg         split_valid;
  reg         split_auto;
  reg  [1:0]  split_band;
  reg  [25:0] split_mantissa;
  reg  [5:0]  split_exponent;
  reg  [5:0]  split_shift;

  always @(posedge clk or negedge proc_rst_n) begin
    if (!proc_rst_n) begin
      split_valid <= 1'b0;
    end else begin
      split_valid <= scan_tag[3];
    end
  end

  always @(posedge clk) begin
    split_auto     <= scan_auto[3];
    split_band     <= entry_band;
    split_mantissa <= auto_entry[25:0];
    split_exponent <= auto_entry[31:26];
    split_shift    <= auto_shift;
  end

  // Candidate exponent F + bitlen(M) - 15, kept with a sign bit
  wire [7:0]  candidate = {2'b0, split_exponent} + {3'b0, bit_length(split_mantissa)} - 8'd15;
  wire [15:0] auto_cut;

  float_cut #(
    .WIDTH (26)
  ) u_auto_cut (
    .mantissa (split_mantissa),
    .shift    (split_shift),
    .value    (auto_cut)
  );

  reg        entry_valid;
  reg        entry_auto;
  reg  [1:0] entry_band_reg;
  reg  [7:0] entry_candidate;
  reg  [14:0] entry_cut;

  always @(posedge clk or negedge proc_rst_n) begin
    if (!proc_rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= split_valid;
    end
  end

  always @(posedge clk) begin
    entry_auto      <= split_auto;
    entry_band_reg  <= split_band;
    entry_candidate <= candidate;
    entry_cut       <= auto_cut[14:0];
  end

  integer b;

  always @(posedge clk or negedge proc_rst_n) begin
    if (!proc_rst_n) begin
      for (b = 0; b < 4; b = b + 1) begin
        band_exponent[b] <= 7'd0;
        auto_total[b]    <= 20'd0;
      end
    end else if (map_start) begin
      for (b = 0; b < 4; b = b + 1) begin
        band_exponent[b] <= 7'd0;
        auto_total[b]    <= 20'd0;
      end
    end else if (entry_valid) begin
      if (entry_auto)
        auto_total[entry_band_reg] <= auto_total[entry_band_reg] + {5'd0, entry_cut};
      else if (!entry_candidate[7] && entry_candidate[6:0] > band_exponent[entry_band_reg])
        band_exponent[entry_band_reg] <= entry_candidate[6:0];
    end
  end

  // ===========================================================================
  // Steering tables
  // ===========================================================================

  wire steering_busy;
  wire steering_start;

  steering_phase u_steering_phase (
    .clk           (clk),
    .proc_rst_n    (proc_rst_n),
    .restart       (map_start),
    .start         (steering_start),
    .busy          (steering_busy),
    .ux0           (ux0),
    .dux           (dux),
    .uy0           (uy0),
    .duy           (duy),
    .band_k        (band_k),
    .coord_index   (coord_index),
    .coord_x       (coord_x),
    .coord_y       (coord_y),
    .write_valid   (bin_write),
    .write_bank    (bin_write_bank),
    .write_address (bin_write_address),
    .write_data    (bin_write_data)
  );

  // ===========================================================================
  // Pixel streams
  // ===========================================================================

  reg  [8:0] pixel;
  reg        pass;
  reg        streaming;
  reg        row_pending;
  reg  [8:0] pair;
  reg  [4:0] channel_i;
  reg  [4:0] channel_j;
  reg        issue_toggle;
  reg        consume_toggle;

  wire       last_pass    = (MAP_LANES == 2) | pass;
  wire       stream_start = (state == STATE_PIXELS) & ~streaming & (pass | ~steering_busy);
  wire       stall        = (pair == LAST_PAIR) & (issue_toggle != consume_toggle);
  wire       issue_pair   = streaming & ~row_pending & ~stall;
  wire       stream_end   = issue_pair & (pair == LAST_PAIR);

  assign steering_start = (state == STATE_IDLE & map_start) |
                          (stream_start & ~pass & (pixel != LAST_PIXEL));

  assign bin_read         = streaming & (row_pending | issue_pair);
  assign bin_read_bank    = pixel[0];
  assign bin_read_address = row_pending ? 5'd0 : channel_j;
  assign csm_read         = issue_pair;
  assign csm_read_address = pair;
  assign lane_issue       = issue_pair;

  always @(posedge clk or negedge proc_rst_n) begin
    if (!proc_rst_n) begin
      pixel        <= 9'd0;
      pass         <= 1'b0;
      streaming    <= 1'b0;
      row_pending  <= 1'b0;
      pair         <= 9'd0;
      channel_i    <= 5'd0;
      channel_j    <= 5'd1;
      issue_toggle <= 1'b0;
    end else if (map_start) begin
      pixel <= 9'd0;
      pass  <= 1'b0;
    end else if (stream_start) begin
      streaming   <= 1'b1;
      row_pending <= 1'b1;
      pair        <= 9'd0;
      channel_i   <= 5'd0;
      channel_j   <= 5'd1;
    end else if (streaming) begin
      row_pending <= 1'b0;
      if (issue_pair) begin
        pair <= pair + 9'd1;
        if (channel_j == 5'd31) begin
          channel_i <= channel_i + 5'd1;
          channel_j <= channel_i + 5'd2;
        end else begin
          channel_j <= channel_j + 5'd1;
        end
      end
      if (stream_end) begin
        streaming    <= 1'b0;
        issue_toggle <= ~issue_toggle;
        pass         <= ~last_pass & ~pass;
        if (last_pass)
          pixel <= pixel + 9'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tags to the read and corridor stages
  // ---------------------------------------------------------------------------

  // Index 2 marks the cycle in which a word leaves its read register, index 3
  // the cycle in which it sits in the corridor register.
  reg  [2:0] tag_row;
  reg  [3:0] tag_pair;
  reg  [3:0] tag_first;
  reg  [3:0] tag_last;
  reg  [2:0] tag_row_first;
  reg  [2:0] tag_row_last;
  reg  [3:0] tag_group;

  always @(posedge clk or negedge proc_rst_n) begin
    if (!proc_rst_n) begin
      tag_row  <= 3'd0;
      tag_pair <= 4'd0;
    end else begin
      tag_row  <= {tag_row[1:0], streaming & row_pending};
      tag_pair <= {tag_pair[2:0], issue_pair};
    end
  end

  always @(posedge clk) begin
    tag_first     <= {tag_first[2:0], pair == 9'd0};
    tag_last      <= {tag_last[2:0], pair == LAST_PAIR};
    tag_row_first <= {tag_row_first[1:0], channel_j == channel_i + 5'd1};
    tag_row_last  <= {tag_row_last[1:0], channel_j == 5'd31};
    tag_group     <= {tag_group[2:0], pass};
  end

  // ---------------------------------------------------------------------------
  // Row phases
  // ---------------------------------------------------------------------------

  // The first column word of row i is the row word of row i+1; it waits in
  // the next-row register until row i ends.
  reg  [63:0] row_phase;
  reg  [63:0] next_row_phase;

  always @(posedge clk) begin
    if (tag_row[2])
      row_phase <= bin_read_data;
    else if (tag_pair[2] && tag_row_last[2])
      row_phase <= next_row_phase;
    if (tag_pair[2] && tag_row_first[2])
      next_row_phase <= bin_read_data;
  end

  // ---------------------------------------------------------------------------
  // Corridor stage, then the sine table and the 16-bit cut per band
  // ---------------------------------------------------------------------------

  genvar s;

  generate
    for (s = 0; s < MAP_BANDS; s = s + 1) begin : band_operand
      localparam [1:0] SLOT = s;

      wire [1:0]  read_band     = (MAP_LANES == 2) ? SLOT : {tag_group[2], SLOT[0]};
      wire [1:0]  corridor_band = (MAP_LANES == 2) ? SLOT : {tag_group[3], SLOT[0]};

      // Only the top ten bits of the difference index the table
      wire [15:0] row_value    = row_phase[16*read_band+:16];
      wire [15:0] column_value = bin_read_data[16*read_band+:16];
      wire        borrow       = row_value[5:0] < column_value[5:0];
      wire [9:0]  difference   = row_value[15:6] - column_value[15:6] - {9'd0, borrow};
      wire [5:0]  distance;

      cut_distance #(
        .WIDTH          (28),
        .EXPONENT_WIDTH (8)
      ) u_cut_distance (
        .exponent      (csm_read_data[64*read_band+56+:8]),
        .band_exponent (band_exponent[read_band]),
        .shift         (distance)
      );

      reg  [9:0]  turn;
      reg  [5:0]  cut_shift;

      always @(posedge clk) begin
        turn      <= difference;
        cut_shift <= distance;
      end

      wire [63:0] entry = csm_words[64*corridor_band+:64];
      wire [15:0] cosine;
      wire [15:0] sine;
      wire [15:0] coefficient_re;
      wire [15:0] coefficient_im;

      phase_rotation u_phase_rotation (
        .turn   (turn),
        .cosine (cosine),
        .sine   (sine)
      );

      float_cut #(
        .WIDTH (28)
      ) u_cut_re (
        .mantissa (entry[27:0]),
        .shift    (cut_shift),
        .value    (coefficient_re)
      );

      float_cut #(
        .WIDTH (28)
      ) u_cut_im (
        .mantissa (entry[55:28]),
        .shift    (cut_shift),
        .value    (coefficient_im)
      );

      assign map_coefficients[32*s+:32] = {coefficient_im, coefficient_re};
      assign map_rotations[32*s+:32]    = {sine, cosine};
    end
  endgenerate

  assign operand_valid = tag_pair[3];
  assign operand_first = tag_first[3];
  assign operand_last  = tag_last[3];

  // ===========================================================================
  // Packet words
  // ===========================================================================

  reg  [2:0]  header_index;
  reg         results_unread;
  reg  [1:0]  word_band;
  reg         result_group;
  reg  [8:0]  result_pixel;
  reg         word_is_number;

  wire        band_last    = (MAP_LANES == 2) ? (word_band == 2'd3) : word_band[0];
  wire        pixel_last   = (word_band == 2'd3);
  wire [0:0]  source_lane  = (MAP_LANES == 2) ? word_band[1] : 1'b0;
  wire [31:0] source_sum   = word_band[0] ? lane_result_b[32*source_lane+:32]
                                          : lane_result_a[32*source_lane+:32];
  wire [31:0] power        = source_sum + {7'd0, auto_total[word_band], 5'd0};
  wire [15:0] pixel_word   = power[31]                ? 16'h0000 :
                             (power[30:14] > 17'hFFFE) ? 16'hFFFE :
                                                         power[29:14];

  wire [15:0] header_word  = (header_index == 3'd0) ? 16'hFF01 :
                             (header_index == 3'd1) ? {1'b0, map_count} :
                             (header_index == 3'd2) ? {1'b0, first_hop} :
                             (header_index == 3'd3) ? {1'b0, band_exponent[1], 1'b0, band_exponent[0]} :
                                                      {1'b0, band_exponent[3], 1'b0, band_exponent[2]};

  wire        load_header  = (state == STATE_HEADER) & output_free;
  wire        load_pixel   = results_unread & output_free;

  always @(posedge clk or negedge proc_rst_n) begin
    if (!proc_rst_n) begin
      map_word         <= 16'd0;
      map_word_valid   <= 1'b0;
      map_packet_start <= 1'b0;
      map_word_last    <= 1'b0;
      word_is_number   <= 1'b0;
    end else if (load_header) begin
      map_word         <= header_word;
      map_word_valid   <= 1'b1;
      map_packet_start <= (header_index == 3'd0);
      map_word_last    <= 1'b0;
      word_is_number   <= (header_index == 3'd1);
    end else if (load_pixel) begin
      map_word         <= pixel_word;
      map_word_valid   <= 1'b1;
      map_packet_start <= 1'b0;
      map_word_last    <= pixel_last & (result_pixel == LAST_PIXEL);
      word_is_number   <= 1'b0;
    end else if (map_word_ready) begin
      map_word_valid   <= 1'b0;
      map_packet_start <= 1'b0;
      map_word_last    <= 1'b0;
      word_is_number   <= 1'b0;
    end
  end

  always @(posedge clk or negedge proc_rst_n) begin
    if (!proc_rst_n) begin
      results_unread <= 1'b0;
      word_band      <= 2'd0;
      result_group   <= 1'b0;
      result_pixel   <= 9'd0;
      consume_toggle <= 1'b0;
    end else if (map_start) begin
      result_group <= 1'b0;
      result_pixel <= 9'd0;
    end else if (lane_result_valid && map_running) begin
      results_unread <= 1'b1;
      word_band      <= {(MAP_LANES == 1) & result_group, 1'b0};
    end else if (load_pixel) begin
      word_band <= word_band + 2'd1;
      if (band_last) begin
        results_unread <= 1'b0;
        consume_toggle <= ~consume_toggle;
        result_group   <= (MAP_LANES == 1) & ~result_group;
      end
      if (pixel_last)
        result_pixel <= result_pixel + 9'd1;
    end
  end

  // Map numbers count headers taken since rst_n, across soft resets
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_count <= 15'd0;
    end else if (word_is_number && map_word_valid && map_word_ready) begin
      map_count <= map_count + 15'd1;
    end
  end

  // ===========================================================================
  // Map sequence
  // ===========================================================================

  always @(posedge clk or negedge proc_rst_n) begin
    if (!proc_rst_n) begin
      state        <= STATE_IDLE;
      scan         <= 8'd0;
      header_index <= 3'd0;
      map_running  <= 1'b0;
      map_done     <= 1'b0;
    end else begin
      map_done <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (map_start) begin
            state       <= STATE_EXPONENT;
            scan        <= 8'd0;
            map_running <= 1'b1;
          end
        end
        STATE_EXPONENT, STATE_AUTO: begin
          scan <= scan + 8'd1;
          if (scan_end) begin
            scan         <= 8'd0;
            header_index <= 3'd0;
            state        <= (state == STATE_EXPONENT) ? STATE_AUTO : STATE_HEADER;
          end
        end
        STATE_HEADER: begin
          if (load_header) begin
            header_index <= header_index + 3'd1;
            if (header_index == 3'd4)
              state <= STATE_PIXELS;
          end
        end
        STATE_PIXELS: begin
          if (stream_end && last_pass && pixel == LAST_PIXEL)
            state <= STATE_FINISH;
        end
        default: begin
          if (issue_toggle == consume_toggle && !results_unread && !map_word_valid) begin
            state       <= STATE_IDLE;
            map_running <= 1'b0;
            map_done    <= 1'b1;
          end
        end
      endcase
    end
  end

endmodule
