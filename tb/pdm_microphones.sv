// =============================================================================
// pdm_microphones.sv : 32 PDM microphone models from a vector file
// =============================================================================
module pdm_microphones
    import magdalena_tb_pkg::*;
(
    input  logic [3:0]  pdm_clk,
    output logic [15:0] pdm_dat
);

localparam int  MAX_LINES     = 65536;
localparam real DATA_DELAY_NS = 5.0;

// Bit 32 marks a line that the file did not fill
bit [32:0] lines [0:MAX_LINES-1];
int        line_count   = 0;
real       clock_period = 8.6806;
int        starts       [0:3];
longint    period_index [0:3];
realtime   last_edge    [0:3];

initial begin
    pdm_dat = 16'h0000;
    foreach (starts[group]) begin
        starts[group]       = 0;
        period_index[group] = 0;
        last_edge[group]    = -1.0e9;
    end
end

task automatic load(input string path, input real clk_period_ns);
    clock_period = clk_period_ns;
    foreach (lines[i])
        lines[i] = 33'h1_0000_0000;
    $readmemh(path, lines);
    line_count = 0;
    while (line_count < MAX_LINES && !lines[line_count][32])
        line_count++;
    if (line_count == 0)
        error($sformatf("microphones: no PDM lines in %s", path));
    else
        note($sformatf("microphones: %0d PDM periods from %s", line_count, path));
endtask

// Every microphone sends the same square wave, low for the first half period
task automatic load_square(input int half_period, input real clk_period_ns);
    clock_period = clk_period_ns;
    foreach (lines[i])
        lines[i] = 33'h1_0000_0000;
    for (int i = 0; i < 2 * half_period; i++)
        lines[i] = (i < half_period) ? 33'h0_0000_0000 : 33'h0_FFFF_FFFF;
    line_count = 2 * half_period;
    note($sformatf("microphones: square wave of %0d PDM periods on every channel", line_count));
endtask

// The microphones in channel_mask send the same sum of triangle waves
// through a second-order sigma-delta modulator, and the others repeat the
// pattern loaded before over the new length. The arithmetic is integer, so
// that the model can repeat the bits exactly. Tone t has a period of
// 6400 / tone_bins[t] PDM periods (bin tone_bins[t] of the 128-point FFT)
// and starts at phase tone_phases[t] of 6400.
localparam int     TRIANGLE_TONES       = 10;
localparam longint MODULATOR_FULL_SCALE = 64'd1 << 20;

task automatic load_triangles(input int tone_bins [0:TRIANGLE_TONES-1], input int tone_phases [0:TRIANGLE_TONES-1],
                              input int gain, input int periods, input logic [31:0] channel_mask,
                              input real clk_period_ns);
    longint      first;
    longint      second;
    longint      value;
    longint      feedback;
    int          phase;
    int          old_count;
    logic [31:0] kept;
    clock_period = clk_period_ns;
    old_count    = line_count;
    first        = 0;
    second       = 0;
    for (int n = 0; n < periods; n++) begin
        value = 0;
        foreach (tone_bins[tone]) begin
            phase = (tone_bins[tone] * n + tone_phases[tone]) % 6400;
            value += (phase < 3200) ? longint'(phase - 1600) : longint'(4800 - phase);
        end
        value    = value * gain;
        feedback = (second >= 0) ? MODULATOR_FULL_SCALE : -MODULATOR_FULL_SCALE;
        kept     = (old_count == 0) ? 32'h0 : lines[n % old_count][31:0] & ~channel_mask;
        lines[n] = {1'b0, kept | ((second >= 0) ? channel_mask : 32'h0)};
        first    = first + value - feedback;
        second   = second + first - feedback;
    end
    line_count = periods;
    note($sformatf("microphones: %0d triangle waves on channel mask %08h, %0d PDM periods", TRIANGLE_TONES,
                   channel_mask, line_count));
endtask

// -----------------------------------------------------------------------------
// One model per PDM clock, eight microphones each
// -----------------------------------------------------------------------------
// Period 0 starts at the first rising edge after the clock was stopped for
// longer than 12 core cycles, so every capture start replays the file.
for (genvar group = 0; group < 4; group++) begin : g_group
    always @(pdm_clk[group]) begin
        automatic realtime now = $realtime;
        automatic realtime gap = now - last_edge[group];
        automatic bit      high = pdm_clk[group];
        automatic int      line;
        last_edge[group] = now;
        if (high) begin
            if (gap > 12.5 * clock_period) begin
                period_index[group] = 0;
                starts[group]++;
            end else begin
                period_index[group]++;
            end
        end
        line = (line_count == 0) ? 0 : int'(period_index[group] % line_count);

        #(DATA_DELAY_NS);
        for (int pad = 4 * group; pad < 4 * group + 4; pad++)
            pdm_dat[pad] = lines[line][2 * pad + (high ? 0 : 1)];
    end
end

endmodule
