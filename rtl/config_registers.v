// =============================================================================
// config_registers.v: host-visible configuration and status registers
// =============================================================================

module config_registers (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,

  input  wire        write_strobe,
  input  wire [7:0]  address,
  input  wire [15:0] write_data,
  output reg  [15:0] read_data,

  input  wire        capturing,
  input  wire        map_running,
  input  wire        overrun_pulse,
  input  wire [15:0] hop_cycles,
  input  wire [14:0] map_count,
  input  wire        bist_running,
  input  wire        bist_done,
  input  wire        bist_pass,

  output wire        control_enable,
  output reg  [10:0] window_hops,
  output reg  [4:0]  pdm_offset_even,
  output reg  [4:0]  pdm_offset_odd,
  output reg  [15:0] band_k0,
  output reg  [15:0] band_k1,
  output reg  [15:0] band_k2,
  output reg  [15:0] band_k3,
  output reg  [15:0] ux0,
  output reg  [15:0] dux,
  output reg  [15:0] uy0,
  output reg  [15:0] duy,
  input  wire [4:0]  coord_index,
  output wire [15:0] coord_x,
  output wire [15:0] coord_y
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam [7:0] ADDR_ID          = 8'h00;
  localparam [7:0] ADDR_CONTROL     = 8'h01;
  localparam [7:0] ADDR_STATUS      = 8'h02;
  localparam [7:0] ADDR_WINDOW_HOPS = 8'h03;
  localparam [7:0] ADDR_PDM_OFFSET  = 8'h04;
  localparam [7:0] ADDR_HOP_CYCLES  = 8'h05;
  localparam [7:0] ADDR_MAP_COUNT   = 8'h06;
  localparam [7:0] ADDR_BAND_K0     = 8'h08;
  localparam [7:0] ADDR_BAND_K1     = 8'h09;
  localparam [7:0] ADDR_BAND_K2     = 8'h0A;
  localparam [7:0] ADDR_BAND_K3     = 8'h0B;
  localparam [7:0] ADDR_UX0         = 8'h0C;
  localparam [7:0] ADDR_DUX         = 8'h0D;
  localparam [7:0] ADDR_UY0         = 8'h0E;
  localparam [7:0] ADDR_DUY         = 8'h0F;

  localparam [15:0] CHIP_ID         = 16'h4D42;

  // ---------------------------------------------------------------------------
  // Writable registers
  // ---------------------------------------------------------------------------

  // The written registers are clocked only by a write, so an idle chip does
  // not clock its coordinate table. The gate is also open during the reset,
  // so the registers see clock edges while it is asserted.
  reg  out_of_reset;
  wire write_clk;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      out_of_reset <= 1'b0;
    else
      out_of_reset <= 1'b1;
  end

  clock_gate u_gate_registers (
    .clk         (clk),
    .enable      (write_strobe | ~out_of_reset),
    .test_enable (test_mode),
    .gated_clk   (write_clk)
  );

  reg enable;
  reg overrun;

  wire control_write = write_strobe && address == ADDR_CONTROL;

  always @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable          <= 1'b0;
      window_hops     <= 11'd64;
      pdm_offset_even <= 5'd6;
      pdm_offset_odd  <= 5'd18;
      band_k0         <= 16'h0D9D;
      band_k1         <= 16'h1ECF;
      band_k2         <= 16'h3001;
      band_k3         <= 16'h4134;
      ux0             <= 16'hC000;
      dux             <= 16'h0591;
      uy0             <= 16'hD000;
      duy             <= 16'h05A6;
    end else if (write_strobe) begin
      case (address)
        ADDR_CONTROL:     enable          <= write_data[0];
        ADDR_WINDOW_HOPS: window_hops     <= write_data[10:0];
        ADDR_PDM_OFFSET: begin
                          pdm_offset_even <= write_data[4:0];
                          pdm_offset_odd  <= write_data[12:8];
        end
        ADDR_BAND_K0:     band_k0         <= write_data;
        ADDR_BAND_K1:     band_k1         <= write_data;
        ADDR_BAND_K2:     band_k2         <= write_data;
        ADDR_BAND_K3:     band_k3         <= write_data;
        ADDR_UX0:         ux0             <= write_data;
        ADDR_DUX:         dux             <= write_data;
        ADDR_UY0:         uy0             <= write_data;
        ADDR_DUY:         duy             <= write_data;
        default: ;
      endcase
    end
  end

  // A new overrun in the same cycle as a CONTROL write is kept
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      overrun <= 1'b0;
    else if (overrun_pulse)
      overrun <= 1'b1;
    else if (control_write)
      overrun <= 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Microphone coordinates
  // ---------------------------------------------------------------------------

  reg [15:0] mic_x [0:31];
  reg [15:0] mic_y [0:31];

  integer mic;

  always @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (mic = 0; mic < 32; mic = mic + 1) begin
        mic_x[mic] <= 16'h0000;
        mic_y[mic] <= 16'h0000;
      end
    end else if (write_strobe) begin
      if (address[7:5] == 3'b001)
        mic_x[address[4:0]] <= write_data;
      if (address[7:5] == 3'b010)
        mic_y[address[4:0]] <= write_data;
    end
  end

  assign coord_x = mic_x[coord_index];
  assign coord_y = mic_y[coord_index];

  assign control_enable = enable;

  // ---------------------------------------------------------------------------
  // Read port
  // ---------------------------------------------------------------------------

  // The read data are registered, so a read returns the register selected by
  // the address one cycle earlier. The decoder waits that cycle.
  wire [15:0] status_word = {10'd0, bist_pass, bist_done, overrun,
                             bist_running, map_running, capturing};

  reg [15:0] read_value;

  always @(*) begin
    case (address)
      ADDR_ID:          read_value = CHIP_ID;
      ADDR_CONTROL:     read_value = {15'd0, enable};
      ADDR_STATUS:      read_value = status_word;
      ADDR_WINDOW_HOPS: read_value = {5'd0, window_hops};
      ADDR_PDM_OFFSET:  read_value = {3'd0, pdm_offset_odd, 3'd0, pdm_offset_even};
      ADDR_HOP_CYCLES:  read_value = hop_cycles;
      ADDR_MAP_COUNT:   read_value = {1'b0, map_count};
      ADDR_BAND_K0:     read_value = band_k0;
      ADDR_BAND_K1:     read_value = band_k1;
      ADDR_BAND_K2:     read_value = band_k2;
      ADDR_BAND_K3:     read_value = band_k3;
      ADDR_UX0:         read_value = ux0;
      ADDR_DUX:         read_value = dux;
      ADDR_UY0:         read_value = uy0;
      ADDR_DUY:         read_value = duy;
      default: begin
        if (address[7:5] == 3'b001)
          read_value = mic_x[address[4:0]];
        else if (address[7:5] == 3'b010)
          read_value = mic_y[address[4:0]];
        else
          read_value = 16'h0000;
      end
    endcase
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_data <= 16'h0000;
    else
      read_data <= read_value;
  end

endmodule
