// =============================================================================
// magdalena_pin_checker.sv : pin protocol assertions
// =============================================================================
module magdalena_pin_checker
    import magdalena_tb_pkg::*;
(
    input  logic       clk,
    input  logic       host_clk,
    input  logic       rst_n,
    input  logic       enabled,
    input  logic       scan_window,
    input  logic [1:0] pdm_expect,
    input  logic       host_din_ready,
    input  logic [7:0] host_dout,
    input  logic       host_dout_valid,
    input  logic       host_dout_ready,
    input  logic [3:0] pdm_clk
);

localparam logic [1:0] PDM_RUNNING = 2'd1;
localparam logic [1:0] PDM_STOPPED = 2'd2;

localparam int PDM_HALF = 12;

// -----------------------------------------------------------------------------
// Host link
// -----------------------------------------------------------------------------
// Scan-out values replace host_dout while SCAN_MODE is loaded.
property output_held;
    @(posedge host_clk) disable iff (!rst_n || !enabled || scan_window)
        host_dout_valid && !host_dout_ready |=> host_dout_valid && $stable(host_dout);
endproperty

assert property (output_held)
    else error("pins: host_dout_valid dropped or host_dout changed before the byte was taken");

property quiet_in_reset;
    @(posedge host_clk) disable iff (!enabled)
        !rst_n |-> !host_din_ready && !host_dout_valid;
endproperty

assert property (quiet_in_reset)
    else error("pins: host_din_ready or host_dout_valid high while rst_n is low");

// The reset is asynchronous, so both outputs must also fall without a clock edge
always @(negedge rst_n) begin
    if (enabled) begin
        #1;
        if (host_din_ready || host_dout_valid)
            error("pins: host_din_ready or host_dout_valid still high 1 ns after rst_n fell");
    end
end

// -----------------------------------------------------------------------------
// PDM clocks
// -----------------------------------------------------------------------------
logic       pdm_last = 1'b0;
int         pdm_run  = 0;
bit         pdm_seen = 1'b0;

// In test mode the PDM clock pads follow scan flops, so they are not checked
always @(posedge clk) begin
    if (enabled && !scan_window) begin
        if (pdm_clk != 4'h0 && pdm_clk != 4'hF)
            error($sformatf("pins: pdm_clk pads differ (%b)", pdm_clk));
        if (!rst_n && pdm_clk != 4'h0)
            error("pins: pdm_clk high while rst_n is low");
        if (pdm_expect == PDM_STOPPED && pdm_clk != 4'h0)
            error("pins: pdm_clk running while imaging is off");

        if (pdm_clk[0] != pdm_last) begin
            if (pdm_last && pdm_seen && pdm_run != PDM_HALF && pdm_expect == PDM_RUNNING)
                error($sformatf("pins: pdm_clk high for %0d clk cycles, expected %0d", pdm_run, PDM_HALF));
            if (!pdm_last && pdm_seen && pdm_run < PDM_HALF && pdm_expect == PDM_RUNNING)
                error($sformatf("pins: pdm_clk low for %0d clk cycles, expected %0d", pdm_run, PDM_HALF));
            pdm_seen = 1'b1;
            pdm_run  = 1;
        end else begin
            pdm_run++;
        end
        if (pdm_expect == PDM_RUNNING && pdm_run == PDM_HALF + 1)
            error($sformatf("pins: pdm_clk stopped (%0d clk cycles at %b) while imaging must go on",
                            pdm_run, pdm_clk[0]));
        if (pdm_expect != PDM_RUNNING)
            pdm_seen = 1'b0;
    end
    pdm_last = pdm_clk[0];
end

endmodule
