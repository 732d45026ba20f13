// =============================================================================
// decimator.v: shared CIC comb and half-band filter
// =============================================================================

module decimator (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        proc_rst_n,
  input  wire        capture_enable,

  input  wire        cic_valid,
  input  wire [3:0]  cic_pad,
  input  wire [29:0] cic_data,

  output reg         comb_ram_en,
  output reg         comb_ram_we,
  output reg  [7:0]  comb_ram_addr,
  output reg  [31:0] comb_ram_wdata,
  output wire [31:0] comb_ram_wmask,
  input  wire [31:0] comb_ram_rdata,

  output reg         ring_write,
  output reg  [1:0]  ring_write_select,
  output reg  [8:0]  ring_write_addr,
  output wire [63:0] ring_write_data,
  output wire [63:0] ring_write_mask,

  output reg         hop_boundary,
  output reg  [14:0] hop_index,
  output reg         previous_hop_valid
);

  // The processing reset is asserted whenever the chip reset is, so rst_n
  // is not needed here
  wire unused_reset = rst_n;

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  localparam [1:0] IDLE  = 2'd0;
  localparam [1:0] CLEAR = 2'd1;
  localparam [1:0] WAIT  = 2'd2;
  localparam [1:0] RUN   = 2'd3;

  localparam [4:0] LAST_STEP = 5'd31;

  reg [1:0] state;
  reg [7:0] clear_addr;
  reg [3:0] pad;
  reg [4:0] step;
  reg [6:0] sample_count;

  // Both channels of a pad share every comb_ram word, so each pad runs one
  // program of 32 steps on two lanes. An odd input sample also produces a
  // half-band output.
  wire odd_sample  = sample_count[0];
  wire last_pad    = pad == 4'd15;
  wire hop_done    = odd_sample && (sample_count[6:1] == 6'd63) && last_pad;

  // Capture enable is registered here once more because it arrives from the
  // clock control across the south band. The one cycle of delay only
  // postpones the comb_ram clear, which ends long before the first comb word.
  reg enabled;

  always @(posedge clk or negedge proc_rst_n) begin
    if (!proc_rst_n)
      enabled <= 1'b0;
    else
      enabled <= capture_enable;
  end

  always @(posedge clk or negedge proc_rst_n) begin
    if (!proc_rst_n) begin
      state        <= IDLE;
      clear_addr   <= 8'd0;
      pad          <= 4'd0;
      step         <= 5'd0;
      sample_count <= 7'd0;
    end else if (!enabled) begin
      state        <= IDLE;
      clear_addr   <= 8'd0;
      pad          <= 4'd0;
      step         <= 5'd0;
      sample_count <= 7'd0;
    end else begin
      case (state)
        IDLE:
          state <= CLEAR;
        CLEAR: begin
          clear_addr <= clear_addr + 8'd1;
          if (clear_addr == 8'hFF)
            state <= WAIT;
        end
        WAIT:
          if (cic_valid) begin
            pad <= pad + 4'd1;
            if (last_pad)
              state <= RUN;
          end
        default: begin
          step <= step + 5'd1;
          if (step == LAST_STEP) begin
            pad <= pad + 4'd1;
            if (last_pad) begin
              sample_count <= sample_count + 7'd1;
              state        <= WAIT;
            end
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Program
  // ---------------------------------------------------------------------------

  localparam [1:0] ACC_HOLD    = 2'd0;
  localparam [1:0] ACC_LOAD    = 2'd1;
  localparam [1:0] ACC_ADD     = 2'd2;
  localparam [1:0] ACC_HISTORY = 2'd3;

  localparam [1:0] WRITE_RDATA = 2'd0;
  localparam [1:0] WRITE_ACC   = 2'd1;
  localparam [1:0] WRITE_X     = 2'd2;

  // A pad owns 16 words: the three comb delays, the comb input, then the
  // half-band history as a ring of 4 even samples and a ring of 8 odd
  // samples, both indexed by the sample count
  localparam [3:0] WORD_D1 = 4'd0;
  localparam [3:0] WORD_D2 = 4'd1;
  localparam [3:0] WORD_D3 = 4'd2;
  localparam [3:0] WORD_V  = 4'd3;

  wire [3:0] word_even_write = {2'b01, sample_count[2:1]};
  wire [3:0] word_even_read  = {2'b01, sample_count[2:1] ^ 2'b10};
  wire [3:0] word_odd_write  = {1'b1, sample_count[3:1]};

  reg       program_read;
  reg       program_write;
  reg [3:0] program_word;
  reg [2:0] odd_back;
  reg       odd_history;
  reg [1:0] write_source;
  reg [1:0] acc_op;
  reg       acc_subtract;
  reg       operand_x;
  reg [2:0] operand_shift;
  reg       load_x;
  reg       load_output;

  always @* begin
    program_read  = 1'b0;
    program_write = 1'b0;
    program_word  = WORD_V;
    odd_back      = 3'd0;
    odd_history   = 1'b0;
    write_source  = WRITE_RDATA;
    acc_op        = ACC_HOLD;
    acc_subtract  = 1'b0;
    operand_x     = 1'b0;
    operand_shift = 3'd0;
    load_x        = 1'b0;
    load_output   = 1'b0;

    case (step)

      // Comb
      5'd0: begin
        program_read = 1'b1;
        program_word = WORD_V;
      end
      5'd1: begin
        program_read = 1'b1;
        program_word = WORD_D1;
      end
      5'd2: begin
        program_write = 1'b1;
        program_word  = WORD_D1;
        write_source  = WRITE_RDATA;
        acc_op        = ACC_LOAD;
      end
      5'd3: begin
        program_read = 1'b1;
        program_word = WORD_D2;
        acc_op       = ACC_ADD;
        acc_subtract = 1'b1;
      end
      5'd4: begin
        program_write = 1'b1;
        program_word  = WORD_D2;
        write_source  = WRITE_ACC;
      end
      5'd5: begin
        program_read = 1'b1;
        program_word = WORD_D3;
        acc_op       = ACC_ADD;
        acc_subtract = 1'b1;
      end
      5'd6: begin
        program_write = 1'b1;
        program_word  = WORD_D3;
        write_source  = WRITE_ACC;
      end
      5'd7: begin
        program_read = odd_sample;
        program_word = word_even_read;
        acc_op       = ACC_ADD;
        acc_subtract = 1'b1;
      end

      // Sample store and half-band start
      5'd8: begin
        program_read = odd_sample;
        odd_history  = 1'b1;
        odd_back     = 3'd1;
        load_x       = 1'b1;
      end
      5'd9: begin
        program_write = 1'b1;
        program_word  = odd_sample ? word_odd_write : word_even_write;
        write_source  = WRITE_X;
        acc_op        = odd_sample ? ACC_HISTORY : ACC_HOLD;
      end

      // Taps of -25
      5'd10: begin
        acc_op        = ACC_ADD;
        acc_subtract  = 1'b1;
        operand_shift = 3'd4;
      end
      5'd11: begin
        program_read  = odd_sample;
        odd_history   = 1'b1;
        odd_back      = 3'd4;
        acc_op        = ACC_ADD;
        acc_subtract  = 1'b1;
        operand_shift = 3'd3;
      end
      5'd12: begin
        acc_op        = ACC_ADD;
        acc_subtract  = 1'b1;
      end
      5'd13: begin
        acc_op        = ACC_ADD;
        acc_subtract  = 1'b1;
        operand_shift = 3'd4;
      end
      5'd14: begin
        program_read  = odd_sample;
        odd_history   = 1'b1;
        odd_back      = 3'd2;
        acc_op        = ACC_ADD;
        acc_subtract  = 1'b1;
        operand_shift = 3'd3;
      end
      5'd15: begin
        acc_op        = ACC_ADD;
        acc_subtract  = 1'b1;
      end

      // Taps of 150
      5'd16: begin
        acc_op        = ACC_ADD;
        operand_shift = 3'd7;
      end
      5'd17: begin
        acc_op        = ACC_ADD;
        operand_shift = 3'd4;
      end
      5'd18: begin
        program_read  = odd_sample;
        odd_history   = 1'b1;
        odd_back      = 3'd3;
        acc_op        = ACC_ADD;
        operand_shift = 3'd2;
      end
      5'd19: begin
        acc_op        = ACC_ADD;
        operand_shift = 3'd1;
      end
      5'd20: begin
        acc_op        = ACC_ADD;
        operand_shift = 3'd7;
      end
      5'd21: begin
        acc_op        = ACC_ADD;
        operand_shift = 3'd4;
      end
      5'd22: begin
        program_read  = odd_sample;
        odd_history   = 1'b1;
        odd_back      = 3'd5;
        acc_op        = ACC_ADD;
        operand_shift = 3'd2;
      end
      5'd23: begin
        acc_op        = ACC_ADD;
        operand_shift = 3'd1;
      end

      // Taps of 3
      5'd24: begin
        acc_op        = ACC_ADD;
        operand_shift = 3'd1;
      end
      5'd25: begin
        acc_op        = ACC_ADD;
      end
      5'd26: begin
        acc_op        = ACC_ADD;
        operand_x     = 1'b1;
        operand_shift = 3'd1;
      end
      5'd27: begin
        acc_op        = ACC_ADD;
        operand_x     = 1'b1;
      end

      // Output sample
      5'd28: begin
        load_output = odd_sample;
      end

      default: begin
      end
    endcase

    if (odd_history)
      program_word = {1'b1, sample_count[3:1] - odd_back};

    if (step >= 5'd10 && !odd_sample)
      acc_op = ACC_HOLD;
  end

  // ---------------------------------------------------------------------------
  // Control register
  // ---------------------------------------------------------------------------

  // Operand shifts of 0, 1, 2, 3, 4 and 7 bits, one-hot
  wire [5:0] shift_select = (operand_shift == 3'd1) ? 6'b000010 :
                            (operand_shift == 3'd2) ? 6'b000100 :
                            (operand_shift == 3'd3) ? 6'b001000 :
                            (operand_shift == 3'd4) ? 6'b010000 :
                            (operand_shift == 3'd7) ? 6'b100000 : 6'b000001;

  // The decoded step is registered and acts one cycle later, which keeps the
  // step decode out of the accumulator and memory paths
  wire running = state == RUN;

  reg       control_read;
  reg       control_write;
  reg [7:0] control_addr;
  reg [1:0] control_write_source;
  reg       control_clear;
  reg       control_history;
  reg       control_accumulate;
  reg       control_subtract;
  reg       control_operand_x;
  reg [5:0] control_shift;
  reg       control_load_x;
  reg       control_load_output;
  reg [8:0] control_ring_addr;
  reg       control_upper_half;
  reg       control_hop_done;

  always @(posedge clk or negedge proc_rst_n) begin
    if (!proc_rst_n) begin
      control_read         <= 1'b0;
      control_write        <= 1'b0;
      control_addr         <= 8'd0;
      control_write_source <= WRITE_RDATA;
      control_clear        <= 1'b0;
      control_history      <= 1'b0;
      control_accumulate   <= 1'b0;
      control_subtract     <= 1'b0;
      control_operand_x    <= 1'b0;
      control_shift        <= 6'd1;
      control_load_x       <= 1'b0;
      control_load_output  <= 1'b0;
      control_ring_addr    <= 9'd0;
      control_upper_half   <= 1'b0;
      control_hop_done     <= 1'b0;
    end else begin
      control_read         <= running && program_read;
      control_write        <= running && program_write;
      control_addr         <= {pad, program_word};
      control_write_source <= write_source;
      control_clear        <= running && acc_op == ACC_LOAD;
      control_history      <= running && acc_op == ACC_HISTORY;
      control_accumulate   <= running && (acc_op == ACC_LOAD || acc_op == ACC_ADD);
      control_subtract     <= acc_subtract;
      control_operand_x    <= operand_x;
      control_shift        <= shift_select;
      control_load_x       <= running && load_x;
      control_load_output  <= running && load_output;
      control_ring_addr    <= {sample_count[6:1], pad[3:1]};
      control_upper_half   <= pad[0];
      control_hop_done     <= hop_done;
    end
  end

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  // Lane 0 carries the even channel of the pad in bits 15:0 of every word,
  // lane 1 the odd channel in bits 31:16
  wire [24:0] lane_acc [0:1];
  wire [14:0] lane_x [0:1];
  wire [15:0] lane_sample [0:1];

  genvar lane;

  generate
    for (lane = 0; lane < 2; lane = lane + 1) begin : g_lane
      reg [24:0] acc;
      reg [14:0] x;
      reg [15:0] sample;

      wire [15:0] rdata_half = comb_ram_rdata[16*lane +: 16];
      wire [15:0] operand    = control_operand_x ? {x[14], x} : rdata_half;
      wire [24:0] extended   = {{9{operand[15]}}, operand};

      wire [24:0] shifted = ({25{control_shift[0]}} & extended)        |
                            ({25{control_shift[1]}} & (extended << 1)) |
                            ({25{control_shift[2]}} & (extended << 2)) |
                            ({25{control_shift[3]}} & (extended << 3)) |
                            ({25{control_shift[4]}} & (extended << 4)) |
                            ({25{control_shift[5]}} & (extended << 7));

      wire [24:0] base   = control_clear ? 25'd0 : acc;
      wire [24:0] addend = control_subtract ? ~shifted : shifted;
      wire [24:0] sum    = base + addend + {24'd0, control_subtract};

      // The rounding constant 128 sits below the centre tap's weight of 256
      wire [24:0] history = {rdata_half[15], rdata_half, 8'h80};

      wire        overflow  = acc[24] != acc[23];
      wire [15:0] saturated = acc[24] ? 16'h8000 : 16'h7FFF;

      always @(posedge clk or negedge proc_rst_n) begin
        if (!proc_rst_n) begin
          acc    <= 25'd0;
          x      <= 15'd0;
          sample <= 16'd0;
        end else begin
          if (control_history)
            acc <= history;
          else if (control_accumulate)
            acc <= sum;
          if (control_load_x)
            x <= acc[14:0];
          if (control_load_output)
            sample <= overflow ? saturated : acc[23:8];
        end
      end

      assign lane_acc[lane]    = acc;
      assign lane_x[lane]      = x;
      assign lane_sample[lane] = sample;
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Comb RAM port
  // ---------------------------------------------------------------------------

  assign comb_ram_wmask = 32'hFFFF_FFFF;

  always @* begin
    comb_ram_en   = control_read || control_write;
    comb_ram_we   = control_write;
    comb_ram_addr = control_addr;
    case (control_write_source)
      WRITE_ACC: comb_ram_wdata = {lane_acc[1][15:0], lane_acc[0][15:0]};
      WRITE_X:   comb_ram_wdata = {lane_x[1][14], lane_x[1], lane_x[0][14], lane_x[0]};
      default:   comb_ram_wdata = comb_ram_rdata;
    endcase

    // Clearing and comb input words never meet the program
    if (state == CLEAR) begin
      comb_ram_en    = 1'b1;
      comb_ram_we    = 1'b1;
      comb_ram_addr  = clear_addr;
      comb_ram_wdata = 32'd0;
    end else if (cic_valid) begin
      comb_ram_en    = 1'b1;
      comb_ram_we    = 1'b1;
      comb_ram_addr  = {cic_pad, WORD_V};
      comb_ram_wdata = {1'b0, cic_data[29:15], 1'b0, cic_data[14:0]};
    end
  end

  // ---------------------------------------------------------------------------
  // Ring write and hop boundary
  // ---------------------------------------------------------------------------

  reg upper_half;
  reg last_of_hop;

  assign ring_write_data = {2{lane_sample[1], lane_sample[0]}};
  assign ring_write_mask = {{32{upper_half}}, {32{~upper_half}}};

  wire hop_complete = ring_write && last_of_hop;

  always @(posedge clk or negedge proc_rst_n) begin
    if (!proc_rst_n) begin
      ring_write         <= 1'b0;
      ring_write_select  <= 2'd0;
      ring_write_addr    <= 9'd0;
      upper_half         <= 1'b0;
      last_of_hop        <= 1'b0;
      hop_boundary       <= 1'b0;
      hop_index          <= 15'd0;
      previous_hop_valid <= 1'b0;
    end else if (!enabled) begin
      ring_write         <= 1'b0;
      ring_write_select  <= 2'd0;
      hop_boundary       <= 1'b0;
      hop_index          <= 15'd0;
      previous_hop_valid <= 1'b0;
    end else begin
      ring_write   <= control_load_output;
      hop_boundary <= hop_complete;
      if (control_load_output) begin
        ring_write_addr <= control_ring_addr;
        upper_half      <= control_upper_half;
        last_of_hop     <= control_hop_done;
      end
      if (hop_complete) begin
        ring_write_select <= (ring_write_select == 2'd2) ? 2'd0 : ring_write_select + 2'd1;
        hop_index         <= previous_hop_valid ? hop_index + 15'd1 : 15'd0;
      end
      if (hop_boundary)
        previous_hop_valid <= 1'b1;
    end
  end

endmodule
