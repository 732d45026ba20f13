// =============================================================================
// output_framer.v: packet words to bytes, abort marker
// =============================================================================

module output_framer (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        response_valid,
  input  wire        response_memory,
  input  wire [15:0] response_argument,
  input  wire [1:0]  response_status,
  input  wire [63:0] response_data,
  output reg         response_done,

  input  wire [15:0] map_word,
  input  wire        map_word_valid,
  output wire        map_word_ready,
  input  wire        map_word_last,
  input  wire        map_packet_start,
  input  wire        map_abort,
  input  wire        soft_reset_active,

  output wire [7:0]  stream_data,
  output wire        stream_valid,
  input  wire        stream_ready
);

  localparam [15:0] HEADER_REG   = 16'hFF02;
  localparam [15:0] HEADER_MEM   = 16'hFF04;
  localparam [15:0] ABORT_MARKER = 16'hFFFF;

  // ---------------------------------------------------------------------------
  // Packet state
  // ---------------------------------------------------------------------------

  reg [15:0] word;
  reg        word_busy;
  reg        low_byte;
  reg        map_open;
  reg        abort_pending;
  reg        response_open;
  reg [2:0]  response_index;

  wire word_free     = ~word_busy | (low_byte & stream_ready);
  wire start_marker  = word_free & abort_pending;
  wire start_resp    = word_free & ~abort_pending & ~map_open & ~response_open & response_valid & ~response_done;
  wire next_resp     = word_free & response_open;
  wire take_map      = map_word_valid & map_word_ready;

  assign map_word_ready = word_free & ~abort_pending & ~response_open &
                          (map_open | ~response_valid | response_done);

  // ---------------------------------------------------------------------------
  // Response words
  // ---------------------------------------------------------------------------

  reg  [15:0] response_word;
  wire [2:0]  response_last = response_memory ? 3'd6 : 3'd2;

  always @(*) begin
    case (response_index)
      3'd0:    response_word = response_memory ? HEADER_MEM : HEADER_REG;
      3'd1:    response_word = response_argument;
      3'd2:    response_word = response_memory ? {14'd0, response_status} : response_data[15:0];
      3'd3:    response_word = response_data[63:48];
      3'd4:    response_word = response_data[47:32];
      3'd5:    response_word = response_data[31:16];
      default: response_word = response_data[15:0];
    endcase
  end

  // ---------------------------------------------------------------------------
  // Word sequencing
  // ---------------------------------------------------------------------------

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word           <= 16'h0000;
      word_busy      <= 1'b0;
      low_byte       <= 1'b0;
      map_open       <= 1'b0;
      abort_pending  <= 1'b0;
      response_open  <= 1'b0;
      response_index <= 3'd0;
      response_done  <= 1'b0;
    end else begin
      response_done <= 1'b0;

      if (word_busy && stream_ready)
        low_byte <= ~low_byte;
      if (word_busy && stream_ready && low_byte)
        word_busy <= 1'b0;

      // A map cut short ends after the word in progress with the marker
      if (map_open && (soft_reset_active || map_abort) && !(take_map && map_word_last))
        abort_pending <= 1'b1;

      if (start_marker) begin
        word          <= ABORT_MARKER;
        word_busy     <= 1'b1;
        low_byte      <= 1'b0;
        map_open      <= 1'b0;
        abort_pending <= 1'b0;
      end else if (start_resp || next_resp) begin
        word           <= response_word;
        word_busy      <= 1'b1;
        low_byte       <= 1'b0;
        response_open  <= response_index != response_last;
        response_index <= (response_index == response_last) ? 3'd0 : response_index + 3'd1;
        response_done  <= response_index == response_last;
      end else if (take_map) begin
        word      <= map_word;
        word_busy <= 1'b1;
        low_byte  <= 1'b0;
        map_open  <= (map_open | map_packet_start) & ~map_word_last;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Byte output
  // ---------------------------------------------------------------------------

  assign stream_valid = word_busy;
  assign stream_data  = low_byte ? word[7:0] : word[15:8];

endmodule
