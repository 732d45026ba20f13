// =============================================================================
// spectral_crossbar.v: bin, CSM and auto memory ports of the spectral units
// =============================================================================

module spectral_crossbar #(
  parameter LANES = 2
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        proc_rst_n,

  // bin_lo, 512x64
  output reg         bin_lo_en,
  output reg         bin_lo_we,
  output reg  [8:0]  bin_lo_addr,
  output reg  [63:0] bin_lo_wdata,
  output wire [63:0] bin_lo_wmask,
  input  wire [63:0] bin_lo_rdata,

  // bin_hi, 256x64
  output reg         bin_hi_en,
  output reg         bin_hi_we,
  output reg  [7:0]  bin_hi_addr,
  output reg  [63:0] bin_hi_wdata,
  output wire [63:0] bin_hi_wmask,
  input  wire [63:0] bin_hi_rdata,

  // csm0 to csm3, 512x64
  output wire        csm0_en,
  output wire        csm0_we,
  output wire [8:0]  csm0_addr,
  output wire [63:0] csm0_wdata,
  output wire [63:0] csm0_wmask,
  input  wire [63:0] csm0_rdata,
  output wire        csm1_en,
  output wire        csm1_we,
  output wire [8:0]  csm1_addr,
  output wire [63:0] csm1_wdata,
  output wire [63:0] csm1_wmask,
  input  wire [63:0] csm1_rdata,
  output wire        csm2_en,
  output wire        csm2_we,
  output wire [8:0]  csm2_addr,
  output wire [63:0] csm2_wdata,
  output wire [63:0] csm2_wmask,
  input  wire [63:0] csm2_rdata,
  output wire        csm3_en,
  output wire        csm3_we,
  output wire [8:0]  csm3_addr,
  output wire [63:0] csm3_wdata,
  output wire [63:0] csm3_wmask,
  input  wire [63:0] csm3_rdata,

  // auto_ram, 64x64
  output reg         auto_ram_en,
  output reg         auto_ram_we,
  output reg  [5:0]  auto_ram_addr,
  output reg  [63:0] auto_ram_wdata,
  output reg  [63:0] auto_ram_wmask,
  input  wire [63:0] auto_ram_rdata,

  // Frame unit
  input  wire        bin_we,
  input  wire [9:0]  bin_addr,
  input  wire [63:0] bin_wdata,
  input  wire        frame_start,
  input  wire        frame_done,
  input  wire [63:0] exponents,
  output wire        frame_enable,

  // Decimator and clock control
  input  wire        hop_boundary,
  input  wire [14:0] hop_index,
  input  wire        capture_enable,

  // Configuration
  input  wire [10:0] window_hops,
  input  wire [15:0] band_k0,
  input  wire [15:0] band_k1,
  input  wire [15:0] band_k2,
  input  wire [15:0] band_k3,
  input  wire [15:0] ux0,
  input  wire [15:0] dux,
  input  wire [15:0] uy0,
  input  wire [15:0] duy,
  output wire [4:0]  coord_index,
  input  wire [15:0] coord_x,
  input  wire [15:0] coord_y,

  // Status
  output wire        map_running,
  output wire [15:0] hop_cycles,
  output wire        overrun_pulse,
  output wire [14:0] map_count,

  // Map words to the output framer
  output wire [15:0] map_word,
  output wire        map_word_valid,
  input  wire        map_word_ready,
  output wire        map_packet_start,
  output wire        map_word_last,
  output wire        map_abort,

  // Host memory reads
  input  wire        mem_read_req,
  input  wire [3:0]  mem_read_id,
  input  wire [8:0]  mem_read_addr,
  output reg         mem_read_done,
  output reg  [1:0]  mem_read_status,
  output wire [63:0] mem_read_data
);

  localparam MAP_LANES = (LANES >= 2) ? 2 : 1;

  // ===========================================================================
  // Corridor registers
  // ===========================================================================

  // Bank of the last bin read, delayed to the read register stage
  reg       bin_bank_port;
  reg [1:0] bin_bank_delay;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_bank_delay <= 2'd0;
    end else begin
      bin_bank_delay <= {bin_bank_delay[0], bin_bank_port};
    end
  end

  // Only the bank select lies between a read register at the macro pins and
  // its corridor register, which loads every cycle. The map unit takes the
  // selected word and the CSM words ahead of the corridor register and forms
  // its own corridor stage from them.
  wire [63:0]  bin_read_data = bin_bank_delay[1] ? bin_hi_rdata : bin_lo_rdata;
  wire [255:0] csm_read_data = {csm3_rdata, csm2_rdata, csm1_rdata, csm0_rdata};

  reg  [63:0]  bin_corridor;
  reg  [255:0] csm_corridor;
  reg  [63:0]  auto_corridor;

  always @(posedge clk) begin
    bin_corridor  <= bin_read_data;
    csm_corridor  <= csm_read_data;
    auto_corridor <= auto_ram_rdata;
  end

  // ===========================================================================
  // Units
  // ===========================================================================

  wire                    map_start;
  wire                    map_done;
  wire [14:0]             first_hop;

  wire                    pair_bin_read;
  wire                    pair_bin_bank;
  wire [8:0]              pair_bin_address;
  wire                    pair_lane_issue;
  wire [LANES-1:0]        pair_lane_valid;
  wire [LANES-1:0]        pair_row_half;
  wire [LANES-1:0]        pair_column_half;
  wire                    pair_first;
  wire                    pair_last;
  wire [63:0]             row_word;
  wire                    pair_csm_request;
  wire                    pair_csm_write;
  wire [1:0]              pair_csm_bank;
  wire [8:0]              pair_csm_address;
  wire [63:0]             pair_csm_data;
  wire                    pair_auto_request;
  wire                    pair_auto_write;
  wire                    pair_auto_upper;
  wire [5:0]              pair_auto_address;
  wire [63:0]             pair_auto_data;

  wire                    map_bin_read;
  wire                    map_bin_read_bank;
  wire [4:0]              map_bin_read_address;
  wire                    map_bin_write;
  wire                    map_bin_write_bank;
  wire [4:0]              map_bin_write_address;
  wire [63:0]             map_bin_write_data;
  wire                    map_csm_read;
  wire [8:0]              map_csm_address;
  wire                    map_auto_read;
  wire [5:0]              map_auto_address;
  wire                    map_lane_issue;
  wire                    map_operand_valid;
  wire                    map_operand_first;
  wire                    map_operand_last;
  wire [64*MAP_LANES-1:0] map_coefficients;
  wire [64*MAP_LANES-1:0] map_rotations;

  wire [LANES-1:0]        lane_accumulate;
  wire [LANES-1:0]        lane_result_valid;
  wire [32*LANES-1:0]     lane_result_a;
  wire [32*LANES-1:0]     lane_result_b;

  pair_engine #(
    .LANES (LANES)
  ) u_pair_engine (
    .clk               (clk),
    .rst_n             (rst_n),
    .proc_rst_n        (proc_rst_n),
    .capture_enable    (capture_enable),
    .hop_boundary      (hop_boundary),
    .hop_index         (hop_index),
    .window_hops       (window_hops),
    .frame_start       (frame_start),
    .frame_done        (frame_done),
    .exponents         (exponents),
    .frame_enable      (frame_enable),
    .first_hop         (first_hop),
    .map_start         (map_start),
    .map_done          (map_done),
    .hop_cycles        (hop_cycles),
    .overrun_pulse     (overrun_pulse),
    .bin_read          (pair_bin_read),
    .bin_read_bank     (pair_bin_bank),
    .bin_read_address  (pair_bin_address),
    .bin_word          (bin_corridor),
    .lane_issue        (pair_lane_issue),
    .lane_valid        (pair_lane_valid),
    .lane_row_half     (pair_row_half),
    .lane_column_half  (pair_column_half),
    .lane_first        (pair_first),
    .lane_last         (pair_last),
    .row_word          (row_word),
    .lane_result_valid (lane_result_valid),
    .lane_result_a     (lane_result_a),
    .lane_result_b     (lane_result_b),
    .csm_request       (pair_csm_request),
    .csm_write         (pair_csm_write),
    .csm_bank          (pair_csm_bank),
    .csm_address       (pair_csm_address),
    .csm_write_data    (pair_csm_data),
    .auto_request      (pair_auto_request),
    .auto_write        (pair_auto_write),
    .auto_upper        (pair_auto_upper),
    .auto_address      (pair_auto_address),
    .auto_write_data   (pair_auto_data),
    .csm_words         (csm_corridor),
    .auto_word         (auto_corridor)
  );

  map_unit #(
    .LANES (LANES)
  ) u_map_unit (
    .clk               (clk),
    .rst_n             (rst_n),
    .proc_rst_n        (proc_rst_n),
    .map_start         (map_start),
    .map_done          (map_done),
    .map_running       (map_running),
    .first_hop         (first_hop),
    .map_count         (map_count),
    .band_k            ({band_k3, band_k2, band_k1, band_k0}),
    .ux0               (ux0),
    .dux               (dux),
    .uy0               (uy0),
    .duy               (duy),
    .coord_index       (coord_index),
    .coord_x           (coord_x),
    .coord_y           (coord_y),
    .bin_read          (map_bin_read),
    .bin_read_bank     (map_bin_read_bank),
    .bin_read_address  (map_bin_read_address),
    .bin_read_data     (bin_read_data),
    .bin_write         (map_bin_write),
    .bin_write_bank    (map_bin_write_bank),
    .bin_write_address (map_bin_write_address),
    .bin_write_data    (map_bin_write_data),
    .csm_read          (map_csm_read),
    .csm_read_address  (map_csm_address),
    .csm_read_data     (csm_read_data),
    .csm_words         (csm_corridor),
    .auto_read         (map_auto_read),
    .auto_read_address (map_auto_address),
    .auto_word         (auto_corridor),
    .lane_issue        (map_lane_issue),
    .operand_valid     (map_operand_valid),
    .operand_first     (map_operand_first),
    .operand_last      (map_operand_last),
    .map_coefficients  (map_coefficients),
    .map_rotations     (map_rotations),
    .lane_result_valid (lane_result_valid[0]),
    .lane_result_a     (lane_result_a[32*MAP_LANES-1:0]),
    .lane_result_b     (lane_result_b[32*MAP_LANES-1:0]),
    .map_word          (map_word),
    .map_word_valid    (map_word_valid),
    .map_word_ready    (map_word_ready),
    .map_packet_start  (map_packet_start),
    .map_word_last     (map_word_last)
  );

  // Every cut-short map follows a soft reset, which the framer also sees
  assign map_abort = ~proc_rst_n;

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  genvar l;

  generate
    for (l = 0; l < LANES; l = l + 1) begin : lane
      wire        map_lane        = (l < MAP_LANES);
      wire [63:0] lane_coefficient;
      wire [63:0] lane_rotation;

      if (l < MAP_LANES) begin : map_operands
        assign lane_coefficient = map_coefficients[64*l+:64];
        assign lane_rotation    = map_rotations[64*l+:64];
      end else begin : no_map_operands
        assign lane_coefficient = 64'd0;
        assign lane_rotation    = 64'd0;
      end

      mac_lane u_mac_lane (
        .clk              (clk),
        .proc_rst_n       (proc_rst_n),
        .map_mode         (map_running),
        .operand_valid    (pair_lane_valid[l] | (map_operand_valid & map_lane)),
        .operand_first    (map_running ? map_operand_first : pair_first),
        .operand_last     (map_running ? map_operand_last : pair_last),
        .row_word         (row_word),
        .column_word      (bin_corridor),
        .row_half         (pair_row_half[l]),
        .column_half      (pair_column_half[l]),
        .map_coefficients (lane_coefficient),
        .map_rotations    (lane_rotation),
        .accumulate_valid (lane_accumulate[l]),
        .result_valid     (lane_result_valid[l]),
        .result_a         (lane_result_a[32*l+:32]),
        .result_b         (lane_result_b[32*l+:32])
      );
    end
  endgenerate

  // ===========================================================================
  // Host reads
  // ===========================================================================

  // ids 0 to 3 are csm0 to csm3, id 4 is auto_ram
  wire       host_bad   = (mem_read_id > 4'd4);
  wire       host_busy  = capture_enable | map_running;
  wire       host_read  = mem_read_req & ~host_bad & ~host_busy;
  wire       host_auto  = (mem_read_id == 4'd4);

  reg  [3:0] host_delay;
  reg  [2:0] host_id;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_delay <= 4'd0;
      host_id    <= 3'd0;
    end else begin
      host_delay <= {host_delay[2:0], host_read};
      if (host_read)
        host_id <= mem_read_id[2:0];
    end
  end

  // The word is taken from the corridor register in the cycle of the done
  // pulse; no other read of that macro can come in between.
  reg         host_word_valid;
  wire [63:0] host_word = host_id[2] ? auto_corridor : csm_corridor[64*host_id[1:0]+:64];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_read_done   <= 1'b0;
      mem_read_status <= 2'd0;
      host_word_valid <= 1'b0;
    end else begin
      mem_read_done   <= 1'b0;
      host_word_valid <= 1'b0;
      if (mem_read_req && (host_bad || host_busy)) begin
        mem_read_done   <= 1'b1;
        mem_read_status <= host_bad ? 2'd2 : 2'd1;
      end else if (host_delay[3]) begin
        mem_read_done   <= 1'b1;
        mem_read_status <= 2'd0;
        host_word_valid <= 1'b1;
      end
    end
  end

  assign mem_read_data = host_word_valid ? host_word : 64'd0;

  // ===========================================================================
  // Port registers
  // ===========================================================================

  // Frame writes, pair reads, map accesses and host reads never overlap in
  // time, so each port is an OR of gated requests.

  // ---------------------------------------------------------------------------
  // Bin banks
  // ---------------------------------------------------------------------------

  wire frame_lo = bin_we & ~bin_addr[9];
  wire frame_hi = bin_we &  bin_addr[9];
  wire pair_lo  = pair_bin_read & ~pair_bin_bank;
  wire pair_hi  = pair_bin_read &  pair_bin_bank;
  wire read_lo  = map_bin_read & ~map_bin_read_bank;
  wire read_hi  = map_bin_read &  map_bin_read_bank;
  wire write_lo = map_bin_write & ~map_bin_write_bank;
  wire write_hi = map_bin_write &  map_bin_write_bank;

  wire [8:0] bin_lo_next = ({9{frame_lo}} & bin_addr[8:0])
                         | ({9{pair_lo}}  & pair_bin_address)
                         | ({9{read_lo}}  & {4'd0, map_bin_read_address})
                         | ({9{write_lo}} & {4'd0, map_bin_write_address});
  wire [7:0] bin_hi_next = ({8{frame_hi}} & bin_addr[7:0])
                         | ({8{pair_hi}}  & pair_bin_address[7:0])
                         | ({8{read_hi}}  & {3'd0, map_bin_read_address})
                         | ({8{write_hi}} & {3'd0, map_bin_write_address});

  always @(posedge clk or negedge proc_rst_n) begin
    if (!proc_rst_n) begin
      bin_lo_en     <= 1'b0;
      bin_lo_we     <= 1'b0;
      bin_lo_addr   <= 9'd0;
      bin_hi_en     <= 1'b0;
      bin_hi_we     <= 1'b0;
      bin_hi_addr   <= 8'd0;
      bin_bank_port <= 1'b0;
    end else begin
      bin_lo_en   <= frame_lo | pair_lo | read_lo | write_lo;
      bin_lo_we   <= frame_lo | write_lo;
      bin_lo_addr <= bin_lo_next;
      bin_hi_en   <= frame_hi | pair_hi | read_hi | write_hi;
      bin_hi_we   <= frame_hi | write_hi;
      bin_hi_addr <= bin_hi_next;
      if (pair_bin_read || map_bin_read)
        bin_bank_port <= pair_hi | read_hi;
    end
  end

  // Write data registers load every cycle; the macros ignore them unless
  // written, and this saves a hold multiplexer per bit.
  always @(posedge clk) begin
    bin_lo_wdata <= frame_lo ? bin_wdata : map_bin_write_data;
    bin_hi_wdata <= frame_hi ? bin_wdata : map_bin_write_data;
  end

  assign bin_lo_wmask = {64{1'b1}};
  assign bin_hi_wmask = {64{1'b1}};

  // ---------------------------------------------------------------------------
  // CSM banks
  // ---------------------------------------------------------------------------

  wire [3:0]   csm_en;
  wire [3:0]   csm_we;
  wire [35:0]  csm_addr;
  wire [255:0] csm_wdata;

  genvar c;

  generate
    for (c = 0; c < 4; c = c + 1) begin : csm_port
      wire pair_access = pair_csm_request & (pair_csm_bank == c);
      wire pair_write  = pair_csm_write & (pair_csm_bank == c);
      wire host_access = host_read & ~host_auto & (mem_read_id[1:0] == c);

      reg        enable;
      reg        write;
      reg [8:0]  address;
      reg [63:0] data;

      always @(posedge clk or negedge proc_rst_n) begin
        if (!proc_rst_n) begin
          enable  <= 1'b0;
          write   <= 1'b0;
          address <= 9'd0;
        end else begin
          enable  <= pair_access | map_csm_read | host_access;
          write   <= pair_write;
          address <= ({9{pair_access}}  & pair_csm_address)
                   | ({9{map_csm_read}} & map_csm_address)
                   | ({9{host_access}}  & mem_read_addr);
        end
      end

      always @(posedge clk) begin
        data <= pair_csm_data;
      end

      assign csm_en[c]           = enable;
      assign csm_we[c]           = write;
      assign csm_addr[9*c+:9]    = address;
      assign csm_wdata[64*c+:64] = data;
    end
  endgenerate

  assign csm0_en    = csm_en[0];
  assign csm0_we    = csm_we[0];
  assign csm0_addr  = csm_addr[8:0];
  assign csm0_wdata = csm_wdata[63:0];
  assign csm0_wmask = {64{1'b1}};
  assign csm1_en    = csm_en[1];
  assign csm1_we    = csm_we[1];
  assign csm1_addr  = csm_addr[17:9];
  assign csm1_wdata = csm_wdata[127:64];
  assign csm1_wmask = {64{1'b1}};
  assign csm2_en    = csm_en[2];
  assign csm2_we    = csm_we[2];
  assign csm2_addr  = csm_addr[26:18];
  assign csm2_wdata = csm_wdata[191:128];
  assign csm2_wmask = {64{1'b1}};
  assign csm3_en    = csm_en[3];
  assign csm3_we    = csm_we[3];
  assign csm3_addr  = csm_addr[35:27];
  assign csm3_wdata = csm_wdata[255:192];
  assign csm3_wmask = {64{1'b1}};

  // ---------------------------------------------------------------------------
  // Auto bank
  // ---------------------------------------------------------------------------

  wire host_auto_read = host_read & host_auto;

  always @(posedge clk or negedge proc_rst_n) begin
    if (!proc_rst_n) begin
      auto_ram_en   <= 1'b0;
      auto_ram_we   <= 1'b0;
      auto_ram_addr <= 6'd0;
    end else begin
      auto_ram_en   <= pair_auto_request | map_auto_read | host_auto_read;
      auto_ram_we   <= pair_auto_write;
      auto_ram_addr <= ({6{pair_auto_request}} & pair_auto_address)
                     | ({6{map_auto_read}}     & map_auto_address)
                     | ({6{host_auto_read}}    & mem_read_addr[5:0]);
    end
  end

  // Each write carries its auto entry in both halves; the mask picks one
  always @(posedge clk) begin
    auto_ram_wdata <= pair_auto_data;
    auto_ram_wmask <= {{32{pair_auto_upper}}, {32{~pair_auto_upper}}};
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  // Bank address register to accumulator in seven edges, in both modes. A
  // shadow of each lane read is loaded with the port register. Lane 0 must
  // see its operands in the corridor stage three cycles later, which covers
  // the read register, the bank select and the map unit's corridor stage, and
  // its accumulate enable six cycles later, so the accumulator loads on the
  // seventh edge.
  reg       lane_read_port;
  reg [5:0] lane_read_shadow;

  always @(posedge clk or negedge proc_rst_n) begin
    if (!proc_rst_n) begin
      lane_read_port   <= 1'b0;
      lane_read_shadow <= 6'd0;
    end else begin
      lane_read_port   <= pair_lane_issue | map_lane_issue;
      lane_read_shadow <= {lane_read_shadow[4:0], lane_read_port};
    end
  end

  // Checking starts once the reset has been seen asserted and released,
  // because every register holds an arbitrary value before the reset acts
  reg reset_seen = 1'b0;
  reg checking   = 1'b0;

  always @(posedge clk) begin
    if (!proc_rst_n)
      reset_seen <= 1'b1;
    checking <= reset_seen & proc_rst_n;
  end

  always @(posedge clk) begin
    if (checking) begin
      corridor_operands: assert ((pair_lane_valid[0] | (map_operand_valid & map_running)) == lane_read_shadow[2]);
      bank_to_accumulator: assert (lane_accumulate[0] == lane_read_shadow[5]);
      one_bin_requester: assert (!((bin_we & pair_bin_read) | (bin_we & (map_bin_read | map_bin_write)) |
                                   (pair_bin_read & (map_bin_read | map_bin_write))));
    end
  end

endmodule
