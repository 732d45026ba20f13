// =============================================================================
// async_fifo.v: dual-clock FIFO with Gray-coded pointers
// =============================================================================

module async_fifo #(
  parameter WIDTH      = 8,
  parameter DEPTH_LOG2 = 4
) (
  input  wire             write_clk,
  input  wire             write_rst_n,
  input  wire             write_valid,
  input  wire [WIDTH-1:0] write_data,
  output reg              write_ready,

  input  wire             read_clk,
  input  wire             read_rst_n,
  output reg              read_valid,
  output wire [WIDTH-1:0] read_data,
  input  wire             read_ready
);

  localparam DEPTH         = 1 << DEPTH_LOG2;
  localparam POINTER_WIDTH = DEPTH_LOG2 + 1;

  reg [WIDTH-1:0] storage [0:DEPTH-1];

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------

  reg  [POINTER_WIDTH-1:0] write_binary;
  reg  [POINTER_WIDTH-1:0] write_gray;
  wire [POINTER_WIDTH-1:0] read_gray_synced;

  wire                     push               = write_valid & write_ready;
  wire [POINTER_WIDTH-1:0] write_binary_next  = write_binary + {{DEPTH_LOG2{1'b0}}, push};
  wire [POINTER_WIDTH-1:0] write_gray_next    = (write_binary_next >> 1) ^ write_binary_next;
  wire [POINTER_WIDTH-1:0] read_gray_wrapped  = {~read_gray_synced[POINTER_WIDTH-1:POINTER_WIDTH-2],
                                                 read_gray_synced[POINTER_WIDTH-3:0]};

  always @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= {POINTER_WIDTH{1'b0}};
      write_gray   <= {POINTER_WIDTH{1'b0}};
      write_ready  <= 1'b0;
    end else begin
      write_binary <= write_binary_next;
      write_gray   <= write_gray_next;
      write_ready  <= write_gray_next != read_gray_wrapped;
    end
  end

  always @(posedge write_clk) begin
    if (push)
      storage[write_binary[DEPTH_LOG2-1:0]] <= write_data;
  end

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------

  reg  [POINTER_WIDTH-1:0] read_binary;
  reg  [POINTER_WIDTH-1:0] read_gray;
  wire [POINTER_WIDTH-1:0] write_gray_synced;

  wire                     pop              = read_valid & read_ready;
  wire [POINTER_WIDTH-1:0] read_binary_next = read_binary + {{DEPTH_LOG2{1'b0}}, pop};
  wire [POINTER_WIDTH-1:0] read_gray_next   = (read_binary_next >> 1) ^ read_binary_next;

  always @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= {POINTER_WIDTH{1'b0}};
      read_gray   <= {POINTER_WIDTH{1'b0}};
      read_valid  <= 1'b0;
    end else begin
      read_binary <= read_binary_next;
      read_gray   <= read_gray_next;
      read_valid  <= read_gray_next != write_gray_synced;
    end
  end

  assign read_data = storage[read_binary[DEPTH_LOG2-1:0]];

  // ---------------------------------------------------------------------------
  // Pointer synchronizers
  // ---------------------------------------------------------------------------

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < POINTER_WIDTH; bit_index = bit_index + 1) begin : g_sync
      synchronizer #(.RESET_VALUE(1'b0)) u_write_pointer (
        .clk      (read_clk),
        .rst_n    (read_rst_n),
        .data_in  (write_gray[bit_index]),
        .data_out (write_gray_synced[bit_index])
      );

      synchronizer #(.RESET_VALUE(1'b0)) u_read_pointer (
        .clk      (write_clk),
        .rst_n    (write_rst_n),
        .data_in  (read_gray[bit_index]),
        .data_out (read_gray_synced[bit_index])
      );
    end
  endgenerate

endmodule
