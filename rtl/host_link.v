// =============================================================================
// host_link.v: host byte ports and the two link FIFOs
// =============================================================================

module host_link (
  input  wire       host_clk,
  input  wire       host_rst_n,
  input  wire [7:0] host_din,
  input  wire       host_din_valid,
  output wire       host_din_ready,
  output reg  [7:0] host_dout,
  output reg        host_dout_valid,
  input  wire       host_dout_ready,

  input  wire       clk,
  input  wire       rst_n,
  output wire [7:0] command_data,
  output wire       command_valid,
  input  wire       command_ready,
  input  wire [7:0] stream_data,
  input  wire       stream_valid,
  output wire       stream_ready
);

  // ---------------------------------------------------------------------------
  // Link up
  // ---------------------------------------------------------------------------

  // The host side waits for the core domain to leave reset as well, so
  // neither port takes a byte while the logic behind it is still in reset
  reg  core_out_of_reset;
  wire link_up;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      core_out_of_reset <= 1'b0;
    else
      core_out_of_reset <= 1'b1;
  end

  synchronizer #(.RESET_VALUE(1'b0)) u_link_sync (
    .clk      (host_clk),
    .rst_n    (host_rst_n),
    .data_in  (core_out_of_reset),
    .data_out (link_up)
  );

  // ---------------------------------------------------------------------------
  // Command FIFO
  // ---------------------------------------------------------------------------

  wire command_write_ready;

  assign host_din_ready = link_up & command_write_ready;

  async_fifo #(.WIDTH(8), .DEPTH_LOG2(4)) u_command_fifo (
    .write_clk   (host_clk),
    .write_rst_n (host_rst_n),
    .write_valid (host_din_valid & link_up),
    .write_data  (host_din),
    .write_ready (command_write_ready),
    .read_clk    (clk),
    .read_rst_n  (rst_n),
    .read_valid  (command_valid),
    .read_data   (command_data),
    .read_ready  (command_ready)
  );

  // ---------------------------------------------------------------------------
  // Output FIFO and output register
  // ---------------------------------------------------------------------------

  wire       output_valid;
  wire [7:0] output_data;
  wire       output_take = link_up & (~host_dout_valid | host_dout_ready);

  async_fifo #(.WIDTH(8), .DEPTH_LOG2(4)) u_output_fifo (
    .write_clk   (clk),
    .write_rst_n (rst_n),
    .write_valid (stream_valid),
    .write_data  (stream_data),
    .write_ready (stream_ready),
    .read_clk    (host_clk),
    .read_rst_n  (host_rst_n),
    .read_valid  (output_valid),
    .read_data   (output_data),
    .read_ready  (output_take)
  );

  always @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      host_dout       <= 8'h00;
      host_dout_valid <= 1'b0;
    end else if (~host_dout_valid | host_dout_ready) begin
      host_dout_valid <= output_valid & link_up;
      if (output_valid & link_up)
        host_dout <= output_data;
    end
  end

endmodule
