// =============================================================================
// frame_unit.v: window, two-channel FFT and spectrum separation
// =============================================================================

module frame_unit (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        proc_rst_n,

  input  wire        hop_boundary,
  input  wire        previous_hop_valid,
  input  wire        frame_enable,
  output reg         frame_start,
  output reg         frame_done,
  output reg         frame_busy,
  output reg  [63:0] exponents,

  input  wire        ring_write,
  input  wire [1:0]  ring_write_select,
  input  wire [8:0]  ring_write_addr,
  input  wire [63:0] ring_write_data,
  input  wire [63:0] ring_write_mask,

  output wire        ring0_en,
  output wire        ring0_we,
  output wire [8:0]  ring0_addr,
  output wire [63:0] ring0_wdata,
  output wire [63:0] ring0_wmask,
  input  wire [63:0] ring0_rdata,

  output wire        ring1_en,
  output wire        ring1_we,
  output wire [8:0]  ring1_addr,
  output wire [63:0] ring1_wdata,
  output wire [63:0] ring1_wmask,
  input  wire [63:0] ring1_rdata,

  output wire        ring2_en,
  output wire        ring2_we,
  output wire [8:0]  ring2_addr,
  output wire [63:0] ring2_wdata,
  output wire [63:0] ring2_wmask,
  input  wire [63:0] ring2_rdata,

  output reg         work_ram_en,
  output reg         work_ram_we,
  output reg  [7:0]  work_ram_addr,
  output wire [31:0] work_ram_wdata,
  output wire [31:0] work_ram_wmask,
  input  wire [31:0] work_ram_rdata,

  output reg         bin_we,
  output reg  [9:0]  bin_addr,
  output reg  [63:0] bin_wdata
);

  // The processing reset is asserted whenever the chip reset is, so rst_n
  // is not needed here
  wire unused_reset = rst_n;

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  localparam [1:0] IDLE     = 2'd0;
  localparam [1:0] LOAD     = 2'd1;
  localparam [1:0] STAGE    = 2'd2;
  localparam [1:0] SEPARATE = 2'd3;

  // Last step of each phase. A load issues 128 ring reads and writes its last
  // point six cycles later. A stage runs 64 butterflies of four work_ram
  // cycles each, plus two slots to drain. Separation issues 96 reads and
  // writes its last bin two cycles later.
  localparam [8:0] LOAD_END     = 9'd133;
  localparam [8:0] STAGE_END    = 9'd263;
  localparam [8:0] SEPARATE_END = 9'd98;

  reg [1:0] phase;
  reg [3:0] pair;
  reg [2:0] stage;
  reg [8:0] step;
  reg [1:0] ring_old;
  reg [1:0] ring_new;
  reg [1:0] shift;
  reg [3:0] exponent;
  reg       above_8191;
  reg       above_16383;

  wire take_frame = hop_boundary && previous_hop_valid && frame_enable && !frame_busy;

  wire load_end     = (phase == LOAD) && (step == LOAD_END);
  wire stage_end    = (phase == STAGE) && (step == STAGE_END);
  wire separate_end = (phase == SEPARATE) && (step == SEPARATE_END);

  // ---------------------------------------------------------------------------
  // Block shift
  // ---------------------------------------------------------------------------

  // The shift of a stage follows the largest magnitude written by the step
  // before it, including the write in the transition cycle
  wire signed [15:0] written_re = work_ram_wdata[15:0];
  wire signed [15:0] written_im = work_ram_wdata[31:16];
  wire               written    = work_ram_en && work_ram_we;

  wire re_above_8191  = (written_re > 16'sd8191) || (written_re < -16'sd8191);
  wire im_above_8191  = (written_im > 16'sd8191) || (written_im < -16'sd8191);
  wire re_above_16383 = (written_re > 16'sd16383) || (written_re < -16'sd16383);
  wire im_above_16383 = (written_im > 16'sd16383) || (written_im < -16'sd16383);

  wire above_8191_next  = above_8191 || (written && (re_above_8191 || im_above_8191));
  wire above_16383_next = above_16383 || (written && (re_above_16383 || im_above_16383));

  wire [1:0] shift_next = above_16383_next ? 2'd2 :
                          above_8191_next  ? 2'd1 : 2'd0;

  // Exponents shift in from the top, so pair m sits in bits 4m+3:4m once all
  // sixteen pairs are done. The synthesis front end misreads a variable
  // part-select on the left of an assignment.
  always @(posedge clk or negedge proc_rst_n) begin
    if (!proc_rst_n) begin
      phase       <= IDLE;
      pair        <= 4'd0;
      stage       <= 3'd0;
      step        <= 9'd0;
      ring_old    <= 2'd0;
      ring_new    <= 2'd0;
      shift       <= 2'd0;
      exponent    <= 4'd0;
      above_8191  <= 1'b0;
      above_16383 <= 1'b0;
      exponents   <= 64'd0;
      frame_start <= 1'b0;
      frame_done  <= 1'b0;
      frame_busy  <= 1'b0;
    end else begin
      frame_start <= take_frame;
      frame_done  <= separate_end && (pair == 4'd15);
      above_8191  <= above_8191_next;
      above_16383 <= above_16383_next;
      step        <= step + 9'd1;

      case (phase)
        IDLE: begin
          step <= 9'd0;
          if (take_frame) begin
            phase      <= LOAD;
            pair       <= 4'd0;
            frame_busy <= 1'b1;
            // The segment before the boundary sits after the one being
            // written, the segment just completed two places after it
            ring_old   <= (ring_write_select == 2'd2) ? 2'd0 : ring_write_select + 2'd1;
            ring_new   <= (ring_write_select == 2'd0) ? 2'd2 : ring_write_select - 2'd1;
          end
        end

        LOAD:
          if (load_end) begin
            phase       <= STAGE;
            stage       <= 3'd0;
            step        <= 9'd0;
            shift       <= shift_next;
            exponent    <= {2'd0, shift_next};
            above_8191  <= 1'b0;
            above_16383 <= 1'b0;
          end

        STAGE:
          if (stage_end) begin
            step        <= 9'd0;
            above_8191  <= 1'b0;
            above_16383 <= 1'b0;
            if (stage == 3'd6) begin
              phase     <= SEPARATE;
              exponents <= {exponent, exponents[63:4]};
            end else begin
              stage    <= stage + 3'd1;
              shift    <= shift_next;
              exponent <= exponent + {2'd0, shift_next};
            end
          end

        default:
          if (separate_end) begin
            step <= 9'd0;
            if (pair == 4'd15) begin
              phase      <= IDLE;
              frame_busy <= 1'b0;
            end else begin
              phase <= LOAD;
              pair  <= pair + 4'd1;
            end
          end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Load from the ring
  // ---------------------------------------------------------------------------

  // Point n of the frame is sample n of the older segment for n < 64 and
  // sample n - 64 of the newer one above. Pair m sits in word m/2 of a sample,
  // in the lower half for even m.
  wire       load_issue       = (phase == LOAD) && !step[8] && !step[7];
  wire       point_ahead      = (phase == LOAD) && (step >= 9'd1) && (step <= 9'd128);
  wire       load_write       = (phase == LOAD) && (step >= 9'd6);
  wire [1:0] ring_read_select = step[6] ? ring_new : ring_old;
  wire [8:0] ring_read_addr   = {step[5:0], pair[3:1]};
  wire [6:0] load_index       = step[6:0] - 7'd6;

  reg  [5:0]  window_index;
  reg  [1:0]  ring_data_select;
  reg  [1:0]  ring_data_select_delay;
  wire [15:0] window_weight;

  hann_rom u_hann_rom (
    .index  (window_index),
    .weight (window_weight)
  );

  reg [15:0] weight;

  always @(posedge clk or negedge proc_rst_n) begin
    if (!proc_rst_n) begin
      window_index           <= 6'd0;
      weight                 <= 16'd0;
      ring_data_select       <= 2'd0;
      ring_data_select_delay <= 2'd0;
    end else begin
      window_index           <= step[6] ? ~step[5:0] : step[5:0];
      weight                 <= window_weight;
      ring_data_select_delay <= ring_read_select;
      ring_data_select       <= ring_data_select_delay;
    end
  end

  reg [63:0] ring_data;

  always @* begin
    case (ring_data_select)
      2'd1:    ring_data = ring1_rdata;
      2'd2:    ring_data = ring2_rdata;
      default: ring_data = ring0_rdata;
    endcase
  end

  wire [31:0] ring_point = pair[0] ? ring_data[63:32] : ring_data[31:0];

  // ---------------------------------------------------------------------------
  // Ring ports
  // ---------------------------------------------------------------------------

  // The decimator writes the ring of the current hop and the load reads the
  // other two, so the two sides never meet on one ring
  wire [2:0] write_ring;
  wire [2:0] read_ring;

  assign write_ring[0] = ring_write && (ring_write_select == 2'd0);
  assign write_ring[1] = ring_write && (ring_write_select == 2'd1);
  assign write_ring[2] = ring_write && (ring_write_select == 2'd2);
  assign read_ring[0]  = load_issue && (ring_read_select == 2'd0);
  assign read_ring[1]  = load_issue && (ring_read_select == 2'd1);
  assign read_ring[2]  = load_issue && (ring_read_select == 2'd2);

  assign ring0_en    = write_ring[0] || read_ring[0];
  assign ring0_we    = write_ring[0];
  assign ring0_addr  = write_ring[0] ? ring_write_addr : ring_read_addr;
  assign ring0_wdata = ring_write_data;
  assign ring0_wmask = ring_write_mask;

  assign ring1_en    = write_ring[1] || read_ring[1];
  assign ring1_we    = write_ring[1];
  assign ring1_addr  = write_ring[1] ? ring_write_addr : ring_read_addr;
  assign ring1_wdata = ring_write_data;
  assign ring1_wmask = ring_write_mask;

  assign ring2_en    = write_ring[2] || read_ring[2];
  assign ring2_we    = write_ring[2];
  assign ring2_addr  = write_ring[2] ? ring_write_addr : ring_read_addr;
  assign ring2_wdata = ring_write_data;
  assign ring2_wmask = ring_write_mask;

  // ---------------------------------------------------------------------------
  // Butterfly stages
  // ---------------------------------------------------------------------------

  // Slot s of four cycles reads the bottom point of butterfly s, reads the
  // top point of butterfly s - 1 and writes both results of butterfly s - 2.
  // The bottom point goes first because its twiddle product takes five
  // cycles. Point addresses put the top/bottom bit at position stage of the
  // butterfly index.
  wire [6:0] slot          = step[8:2];
  wire [1:0] slot_cycle    = step[1:0];
  wire [6:0] slot_lag      = (slot_cycle == 2'd0) ? 7'd0 :
                             (slot_cycle == 2'd1) ? 7'd1 : 7'd2;
  wire [6:0] butterfly     = slot - slot_lag;
  wire       bottom_point  = slot_cycle[0] == slot_cycle[1];
  wire [6:0] low_mask      = (7'd1 << stage) - 7'd1;
  wire [6:0] spread        = ({1'b0, butterfly[5:0]} & ~low_mask) << 1;
  wire [6:0] stage_addr    = spread | (butterfly & low_mask) | ({6'd0, bottom_point} << stage);
  wire [5:0] twiddle_index = (slot[5:0] & low_mask[5:0]) << (3'd6 - stage);

  wire bottom_slot    = (phase == STAGE) && (slot < 7'd64);
  wire top_slot       = (phase == STAGE) && (slot != 7'd0) && (slot < 7'd65);
  wire stage_read     = (bottom_slot && (slot_cycle == 2'd0)) || (top_slot && (slot_cycle == 2'd1));
  wire stage_write    = (phase == STAGE) && slot_cycle[1] && (slot >= 7'd2);
  wire bottom_ahead   = bottom_slot && (slot_cycle == 2'd1);
  wire top_ahead      = top_slot && (slot_cycle == 2'd2);

  // The butterfly strobes select about a hundred operand bits, so they are
  // decoded one step ahead and registered. A load and a slot never end
  // between the early decode and its use, so the registered strobes match
  // the schedule exactly.
  reg load_point;
  reg bottom_arrives;
  reg top_arrives;

  always @(posedge clk or negedge proc_rst_n) begin
    if (!proc_rst_n) begin
      load_point     <= 1'b0;
      bottom_arrives <= 1'b0;
      top_arrives    <= 1'b0;
    end else begin
      load_point     <= point_ahead;
      bottom_arrives <= bottom_ahead;
      top_arrives    <= top_ahead;
    end
  end

  wire [15:0] rom_re;
  wire [15:0] rom_im;

  twiddle_rom u_twiddle_rom (
    .index      (twiddle_index),
    .twiddle_re (rom_re),
    .twiddle_im (rom_im)
  );

  // The twiddle index holds for the four cycles of a slot and the butterfly
  // takes the factor in the slot's third and fourth cycles, so the ROM output
  // is registered without changing the schedule
  reg [15:0] twiddle_re;
  reg [15:0] twiddle_im;

  always @(posedge clk or negedge proc_rst_n) begin
    if (!proc_rst_n) begin
      twiddle_re <= 16'd0;
      twiddle_im <= 16'd0;
    end else begin
      twiddle_re <= rom_re;
      twiddle_im <= rom_im;
    end
  end

  wire [31:0] result_top;
  wire [31:0] result_bottom;

  butterfly u_butterfly (
    .clk           (clk),
    .proc_rst_n    (proc_rst_n),
    .sample_in     (ring_point),
    .weight        (weight),
    .data_in       (work_ram_rdata),
    .twiddle_re    (twiddle_re),
    .twiddle_im    (twiddle_im),
    .shift         (shift),
    .point_valid   (load_point),
    .bottom_valid  (bottom_arrives),
    .top_valid     (top_arrives),
    .result_top    (result_top),
    .result_bottom (result_bottom)
  );

  // ---------------------------------------------------------------------------
  // Separation
  // ---------------------------------------------------------------------------

  // Bin b reads Z[b + 4], then Z[124 - b], and both spectra of the pair are
  // formed in the cycle the second point arrives
  wire [5:0] separate_bin   = step[6:1];
  wire       separate_read  = (phase == SEPARATE) && (step <= 9'd95);
  wire [6:0] separate_addr  = step[0] ? 7'd124 - {1'b0, separate_bin} : {1'b0, separate_bin} + 7'd4;
  wire       first_arrives  = (phase == SEPARATE) && !step[0] && (step >= 9'd2) && (step <= 9'd96);
  wire       second_arrives = (phase == SEPARATE) && step[0] && (step >= 9'd3) && (step <= 9'd97);

  reg [31:0] first_point;

  wire [15:0] zr = first_point[15:0];
  wire [15:0] zi = first_point[31:16];
  wire [15:0] cr = work_ram_rdata[15:0];
  wire [15:0] ci = work_ram_rdata[31:16];

  wire [16:0] even_re = {zr[15], zr} + {cr[15], cr};
  wire [16:0] even_im = {zi[15], zi} - {ci[15], ci};
  wire [16:0] odd_re  = {zi[15], zi} + {ci[15], ci};
  wire [16:0] odd_im  = {cr[15], cr} - {zr[15], zr};
  wire [3:0]  unused_low_bits = {even_re[0], even_im[0], odd_re[0], odd_im[0]};


  always @(posedge clk or negedge proc_rst_n) begin
    if (!proc_rst_n) begin
      first_point <= 32'd0;
      bin_we      <= 1'b0;
      bin_addr    <= 10'd0;
      bin_wdata   <= 64'd0;
    end else begin
      if (first_arrives)
        first_point <= work_ram_rdata;
      bin_we <= second_arrives;
      if (second_arrives) begin
        bin_addr  <= {separate_bin - 6'd1, pair};
        bin_wdata <= {odd_im[16:1], odd_re[16:1], even_im[16:1], even_re[16:1]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Work RAM port
  // ---------------------------------------------------------------------------

  // Loaded points go to bit-reversed addresses. Load, transform and
  // separation of one pair run in turn, so the upper half is not used.
  wire [6:0] load_addr = {load_index[0], load_index[1], load_index[2], load_index[3],
                          load_index[4], load_index[5], load_index[6]};

  assign work_ram_wdata = ((phase == STAGE) && slot_cycle[0]) ? result_bottom : result_top;
  assign work_ram_wmask = 32'hFFFF_FFFF;

  always @* begin
    work_ram_en   = 1'b0;
    work_ram_we   = 1'b0;
    work_ram_addr = 8'd0;

    case (phase)
      LOAD: begin
        work_ram_en   = load_write;
        work_ram_we   = 1'b1;
        work_ram_addr = {1'b0, load_addr};
      end
      STAGE: begin
        work_ram_en   = stage_read || stage_write;
        work_ram_we   = stage_write;
        work_ram_addr = {1'b0, stage_addr};
      end
      SEPARATE: begin
        work_ram_en   = separate_read;
        work_ram_addr = {1'b0, separate_addr};
      end
      default: begin
      end
    endcase
  end

endmodule
