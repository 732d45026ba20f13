// =============================================================================
// clock_control.v: unit clock gates, soft reset and BIST sequence
// =============================================================================

module clock_control (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,

  input  wire        control_enable,
  input  wire        soft_reset_command,
  input  wire        map_running,
  input  wire        memory_read_active,

  input  wire        bist_request,
  input  wire        march_done,
  input  wire [11:0] bist_fail,

  output wire        gclk_capture,
  output wire        gclk_decimator,
  output wire        gclk_frame,
  output wire        gclk_pair,
  output wire        gclk_ring,
  output wire        gclk_comb,
  output wire        gclk_work,
  output wire        gclk_bins,
  output wire        gclk_csm,
  output wire        gclk_auto,
  output wire        gclk_bist,

  output reg         capture_enable,
  output wire        proc_rst_n,
  output wire        soft_reset_active,

  output wire        quiet,
  output reg         bist_en,
  output wire        bist_clear,
  output wire        march_start,
  output wire        bist_running,
  output reg         bist_done,
  output reg         bist_served,
  output wire        bist_pass,
  output reg  [15:0] bist_cycles
);

  // ---------------------------------------------------------------------------
  // BIST request
  // ---------------------------------------------------------------------------

  // Both stages reset to 1, so a request that is high when the reset ends
  // must be seen low before it can start a run
  wire request_synced;
  reg  armed;

  synchronizer #(.RESET_VALUE(1'b1)) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (bist_request),
    .data_out (request_synced)
  );

  // ---------------------------------------------------------------------------
  // BIST sequence
  // ---------------------------------------------------------------------------

  localparam [2:0] BIST_IDLE         = 3'd0;
  localparam [2:0] BIST_ENTRY_QUIET  = 3'd1;
  localparam [2:0] BIST_ENTRY_ENABLE = 3'd2;
  localparam [2:0] BIST_MARCH        = 3'd3;
  localparam [2:0] BIST_EXIT_IDLE    = 3'd4;
  localparam [2:0] BIST_EXIT_DISABLE = 3'd5;

  reg [2:0] bist_state;

  // A run waits while a READ_MEM reads its memory, which would otherwise meet
  // the quiet cycle or the March
  wire bist_start = bist_state == BIST_IDLE && request_synced && armed && !memory_read_active;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_state <= BIST_IDLE;
      bist_en    <= 1'b0;
    end else begin
      case (bist_state)
        BIST_IDLE: begin
          if (bist_start)
            bist_state <= BIST_ENTRY_QUIET;
        end
        BIST_ENTRY_QUIET: begin
          bist_state <= BIST_ENTRY_ENABLE;
          bist_en    <= 1'b1;
        end
        BIST_ENTRY_ENABLE: bist_state <= BIST_MARCH;
        BIST_MARCH: begin
          if (march_done)
            bist_state <= BIST_EXIT_IDLE;
        end
        BIST_EXIT_IDLE: begin
          bist_state <= BIST_EXIT_DISABLE;
          bist_en    <= 1'b0;
        end
        default: bist_state <= BIST_IDLE;
      endcase
    end
  end

  // The running flag and the clear pulse reach all twelve wrappers, so they
  // are registered from the next state instead of decoded from bist_state
  wire running_next = bist_start ||
                      bist_state == BIST_ENTRY_QUIET  ||
                      bist_state == BIST_ENTRY_ENABLE ||
                      bist_state == BIST_MARCH        ||
                      bist_state == BIST_EXIT_IDLE;

  reg running;
  reg clear_pulse;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running     <= 1'b0;
      clear_pulse <= 1'b0;
    end else begin
      running     <= running_next;
      clear_pulse <= bist_start;
    end
  end

  assign bist_running = running;
  assign quiet        = running;
  assign bist_clear   = clear_pulse;
  assign march_start  = bist_state == BIST_ENTRY_ENABLE;

  // ---------------------------------------------------------------------------
  // BIST result
  // ---------------------------------------------------------------------------

  // done stays low at the end of a run while a second one waits, so between
  // back-to-back runs it never shows the first result. served tells the TAP
  // that the run of the present high request has ended.
  reg  result_held;

  wire bist_finishing   = bist_state == BIST_EXIT_DISABLE;
  wire run_pending      = request_synced & armed;
  wire result_held_next = !bist_start && (bist_finishing || result_held);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed       <= 1'b0;
      result_held <= 1'b0;
      bist_done   <= 1'b0;
      bist_served <= 1'b0;
    end else begin
      if (!request_synced)
        armed <= 1'b1;
      else if (bist_start)
        armed <= 1'b0;

      result_held <= result_held_next;
      bist_done   <= result_held_next & ~run_pending;
      bist_served <= result_held_next & request_synced & ~armed;
    end
  end

  // The count has no reset, so rst_n leaves the result unchanged while the
  // TAP may still be capturing it. done hides it until the next run.
  always @(posedge clk) begin
    if (bist_start)
      bist_cycles <= 16'd0;
    else if (bist_running && bist_cycles != 16'hFFFF)
      bist_cycles <= bist_cycles + 16'd1;
  end

  assign bist_pass = bist_done & ~|bist_fail;

  // ---------------------------------------------------------------------------
  // Soft reset
  // ---------------------------------------------------------------------------

  reg       enable_previous;
  reg [4:0] soft_count;
  reg       proc_reset_n_q;

  wire soft_trigger   = soft_reset_command | (enable_previous & ~control_enable);
  wire proc_reset_due = soft_trigger | (soft_count != 5'd0) | bist_start | bist_running;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_previous <= 1'b0;
      soft_count      <= 5'd31;
      proc_reset_n_q  <= 1'b0;
      capture_enable  <= 1'b0;
    end else begin
      enable_previous <= control_enable;

      if (soft_trigger)
        soft_count <= 5'd31;
      else if (soft_count != 5'd0)
        soft_count <= soft_count - 5'd1;

      proc_reset_n_q <= ~proc_reset_due;
      capture_enable <= control_enable & proc_reset_n_q & ~proc_reset_due;
    end
  end

  // Scan must not reset the units from a shifting flop, so in test mode the
  // processing reset follows the core reset
  assign proc_rst_n        = test_mode ? rst_n : proc_reset_n_q;
  assign soft_reset_active = ~proc_reset_n_q;

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------

  // Gates also open while the chip reset and the soft reset count last, so
  // every gated register sees clock edges during its reset
  wire reset_window = soft_count != 5'd0;
  wire stream_on    = capture_enable | reset_window;
  wire spectral_on  = capture_enable | map_running | memory_read_active | reset_window;

  clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (stream_on),
    .test_enable (test_mode),
    .gated_clk   (gclk_capture)
  );

  clock_gate u_gate_decimator (
    .clk         (clk),
    .enable      (stream_on),
    .test_enable (test_mode),
    .gated_clk   (gclk_decimator)
  );

  clock_gate u_gate_frame (
    .clk         (clk),
    .enable      (stream_on),
    .test_enable (test_mode),
    .gated_clk   (gclk_frame)
  );

  clock_gate u_gate_pair (
    .clk         (clk),
    .enable      (spectral_on),
    .test_enable (test_mode),
    .gated_clk   (gclk_pair)
  );

  clock_gate u_gate_ring (
    .clk         (clk),
    .enable      (stream_on | bist_running),
    .test_enable (test_mode),
    .gated_clk   (gclk_ring)
  );

  clock_gate u_gate_comb (
    .clk         (clk),
    .enable      (stream_on | bist_running),
    .test_enable (test_mode),
    .gated_clk   (gclk_comb)
  );

  clock_gate u_gate_work (
    .clk         (clk),
    .enable      (stream_on | bist_running),
    .test_enable (test_mode),
    .gated_clk   (gclk_work)
  );

  clock_gate u_gate_bins (
    .clk         (clk),
    .enable      (spectral_on | bist_running),
    .test_enable (test_mode),
    .gated_clk   (gclk_bins)
  );

  clock_gate u_gate_csm (
    .clk         (clk),
    .enable      (spectral_on | bist_running),
    .test_enable (test_mode),
    .gated_clk   (gclk_csm)
  );

  clock_gate u_gate_auto (
    .clk         (clk),
    .enable      (spectral_on | bist_running),
    .test_enable (test_mode),
    .gated_clk   (gclk_auto)
  );

  clock_gate u_gate_bist (
    .clk         (clk),
    .enable      (bist_running | reset_window),
    .test_enable (test_mode),
    .gated_clk   (gclk_bist)
  );

endmodule
