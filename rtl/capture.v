// =============================================================================
// capture.v: PDM clock, pad sampling and CIC integrators
// =============================================================================

module capture (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        proc_rst_n,
  input  wire        capture_enable,
  input  wire [15:0] pdm_data_sync,
  input  wire [4:0]  pdm_offset_even,
  input  wire [4:0]  pdm_offset_odd,
  output reg  [3:0]  pdm_clk_out,
  output reg         cic_valid,
  output reg  [3:0]  cic_pad,
  output reg  [29:0] cic_data
);

  localparam [4:0] LAST_PHASE  = 5'd23;
  localparam [4:0] HELD_PHASE  = 5'd31;
  localparam [4:0] HIGH_PHASES = 5'd12;
  localparam [4:0] UPDATES     = 5'd16;
  localparam [4:0] LAST_BIT    = 5'd24;

  // The processing reset is asserted whenever the chip reset is, so rst_n
  // is not needed here
  wire unused_reset = rst_n;

  // ---------------------------------------------------------------------------
  // PDM clock divider
  // ---------------------------------------------------------------------------

  // The count rests at 31 while capture is off, so the first enabled edge
  // starts period 0 at count 0 and no sampling count matches in between
  reg  [4:0] phase;
  wire [4:0] phase_next = (phase >= LAST_PHASE) ? 5'd0 : phase + 5'd1;

  always @(posedge clk or negedge proc_rst_n) begin
    if (!proc_rst_n) begin
      phase       <= HELD_PHASE;
      pdm_clk_out <= 4'b0000;
    end else if (!capture_enable) begin
      phase       <= HELD_PHASE;
      pdm_clk_out <= 4'b0000;
    end else begin
      phase       <= phase_next;
      pdm_clk_out <= {4{phase_next < HIGH_PHASES}};
    end
  end

  // ---------------------------------------------------------------------------
  // Pad sampling
  // ---------------------------------------------------------------------------

  wire [4:0] offset_even = (pdm_offset_even > LAST_PHASE) ? LAST_PHASE : pdm_offset_even;
  wire [4:0] offset_odd  = (pdm_offset_odd > LAST_PHASE) ? LAST_PHASE : pdm_offset_odd;
  wire       sample_even = phase == offset_even;
  wire       sample_odd  = phase == offset_odd;

  reg [15:0] bits_even;
  reg [15:0] bits_odd;
  reg [15:0] period_even;
  reg [15:0] period_odd;

  // The period registers take a bit sampled in the last count straight from
  // the pad, so every offset from 0 to 23 reaches the same period
  always @(posedge clk or negedge proc_rst_n) begin
    if (!proc_rst_n) begin
      bits_even   <= 16'd0;
      bits_odd    <= 16'd0;
      period_even <= 16'd0;
      period_odd  <= 16'd0;
    end else begin
      if (sample_even)
        bits_even <= pdm_data_sync;
      if (sample_odd)
        bits_odd <= pdm_data_sync;
      if (phase == LAST_PHASE) begin
        period_even <= sample_even ? pdm_data_sync : bits_even;
        period_odd  <= sample_odd ? pdm_data_sync : bits_odd;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Integration control
  // ---------------------------------------------------------------------------

  // bit_count is the index, modulo 25, of the period whose bits are being
  // integrated; period n is integrated during period n + 1
  reg       integrating;
  reg [4:0] bit_count;

  always @(posedge clk or negedge proc_rst_n) begin
    if (!proc_rst_n) begin
      integrating <= 1'b0;
      bit_count   <= 5'd0;
    end else if (!capture_enable) begin
      integrating <= 1'b0;
      bit_count   <= 5'd0;
    end else if (phase == LAST_PHASE) begin
      integrating <= 1'b1;
      if (!integrating || bit_count == LAST_BIT)
        bit_count <= 5'd0;
      else
        bit_count <= bit_count + 5'd1;
    end
  end

  // The ring selects are registered from the next phase and integration
  // state, so no select is decoded in the cycle that it drives the ring. The
  // clear follows capture_enable one cycle late, which is harmless because
  // the processing reset has already cleared the ring whenever capture is off.
  wire update_next = capture_enable && (integrating || phase == LAST_PHASE) && (phase_next < UPDATES);

  reg update;
  reg pass;

  always @(posedge clk or negedge proc_rst_n) begin
    if (!proc_rst_n) begin
      update <= 1'b0;
      pass   <= 1'b0;
    end else begin
      update <= update_next;
      pass   <= capture_enable && !update_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Integrator ring
  // ---------------------------------------------------------------------------

  // The state of the 16 pads (both channels) circulates through one set of
  // adders, one pad per cycle. Any 16 consecutive cycles visit every pad
  // once, so each pad is updated in counts 0 to 15 and passes unchanged in
  // counts 16 to 23.
  reg  [3:0]  head_pad;
  wire [89:0] head_state;

  wire [14:0] even_i1 = head_state[14:0];
  wire [14:0] even_i2 = head_state[29:15];
  wire [14:0] even_i3 = head_state[44:30];
  wire [14:0] odd_i1  = head_state[59:45];
  wire [14:0] odd_i2  = head_state[74:60];
  wire [14:0] odd_i3  = head_state[89:75];

  wire [14:0] even_step = period_even[head_pad] ? 15'd1 : 15'h7FFF;
  wire [14:0] odd_step  = period_odd[head_pad] ? 15'd1 : 15'h7FFF;

  wire [89:0] updated_state = {odd_i3 + odd_i2,
                               odd_i2 + odd_i1,
                               odd_i1 + odd_step,
                               even_i3 + even_i2,
                               even_i2 + even_i1,
                               even_i1 + even_step};

  wire [89:0] tail_state = ({90{update}} & updated_state) | ({90{pass}} & head_state);

  reg [16*90-1:0] ring;

  assign head_state = ring[16*90-1 -: 90];

  always @(posedge clk or negedge proc_rst_n) begin
    if (!proc_rst_n) begin
      head_pad <= 4'd0;
      ring     <= {16*90{1'b0}};
    end else begin
      head_pad <= head_pad + 4'd1;
      ring     <= {ring[15*90-1:0], tail_state};
    end
  end

  // ---------------------------------------------------------------------------
  // Comb input words
  // ---------------------------------------------------------------------------

  always @(posedge clk or negedge proc_rst_n) begin
    if (!proc_rst_n) begin
      cic_valid <= 1'b0;
      cic_pad   <= 4'd0;
      cic_data  <= 30'd0;
    end else begin
      cic_valid <= capture_enable && update && (bit_count == LAST_BIT);
      cic_pad   <= head_pad;
      cic_data  <= {updated_state[89:75], updated_state[44:30]};
    end
  end

endmodule
