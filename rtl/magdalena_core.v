// =============================================================================
// magdalena_core.v: Magdalena-BF core, all units and memories
// =============================================================================

module magdalena_core #(
  parameter LANES = 1
) (
  input  wire        clk,
  input  wire        host_clk,
  input  wire        tck,
  input  wire        tms,
  input  wire        tdi,
  output wire        tdo,
  input  wire        trst_n,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire [7:0]  host_din,
  input  wire        host_din_valid,
  output wire        host_din_ready,
  output wire [7:0]  host_dout,
  output wire        host_dout_valid,
  input  wire        host_dout_ready,

  input  wire [15:0] pdm_dat,
  output wire [3:0]  pdm_clk,

  output wire        test_mode,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  wire core_rst_n;
  wire host_rst_n;

  reset_synchronizer u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_n)
  );

  reset_synchronizer u_host_reset (
    .clk        (host_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (host_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Test access port
  // ---------------------------------------------------------------------------

  wire        bist_request;
  wire        bist_done;
  wire        bist_served;
  wire        bist_pass;
  wire [11:0] bist_fail;
  wire [15:0] bist_cycles;

  // The TAP takes trst_n straight from the pad. It stays in Test-Logic-Reset
  // while TMS is high, so a release near a tck edge is harmless. A reset
  // synchronizer here would loop through its own test_mode bypass.
  jtag_tap u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .test_mode    (test_mode),
    .bist_request (bist_request),
    .bist_done    (bist_done),
    .bist_served  (bist_served),
    .bist_fail    (bist_fail),
    .bist_cycles  (bist_cycles)
  );

  // Scan chains are stitched after synthesis, so scan_en and scan_in have
  // no load in the RTL
  assign scan_out = 8'h00;

  // ---------------------------------------------------------------------------
  // Clock and reset control
  // ---------------------------------------------------------------------------

  wire gclk_capture;
  wire gclk_decimator;
  wire gclk_frame;
  wire gclk_pair;
  wire gclk_ring;
  wire gclk_comb;
  wire gclk_work;
  wire gclk_bins;
  wire gclk_csm;
  wire gclk_auto;
  wire gclk_bist;

  wire control_enable;
  wire soft_reset_command;
  wire map_running;
  wire memory_read_active;
  wire capture_enable;
  wire proc_rst_n;
  wire soft_reset_active;
  wire quiet;
  wire bist_en;
  wire bist_clear;
  wire march_start;
  wire march_done;
  wire bist_running;

  clock_control u_clock_control (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .control_enable     (control_enable),
    .soft_reset_command (soft_reset_command),
    .map_running        (map_running),
    .memory_read_active (memory_read_active),
    .bist_request       (bist_request),
    .march_done         (march_done),
    .bist_fail          (bist_fail),
    .gclk_capture       (gclk_capture),
    .gclk_decimator     (gclk_decimator),
    .gclk_frame         (gclk_frame),
    .gclk_pair          (gclk_pair),
    .gclk_ring          (gclk_ring),
    .gclk_comb          (gclk_comb),
    .gclk_work          (gclk_work),
    .gclk_bins          (gclk_bins),
    .gclk_csm           (gclk_csm),
    .gclk_auto          (gclk_auto),
    .gclk_bist          (gclk_bist),
    .capture_enable     (capture_enable),
    .proc_rst_n         (proc_rst_n),
    .soft_reset_active  (soft_reset_active),
    .quiet              (quiet),
    .bist_en            (bist_en),
    .bist_clear         (bist_clear),
    .march_start        (march_start),
    .bist_running       (bist_running),
    .bist_done          (bist_done),
    .bist_served        (bist_served),
    .bist_pass          (bist_pass),
    .bist_cycles        (bist_cycles)
  );

  // ---------------------------------------------------------------------------
  // Memory BIST
  // ---------------------------------------------------------------------------

  wire       bist_men;
  wire       bist_wen;
  wire       bist_ren;
  wire [8:0] bist_addr;
  wire       bist_data;
  wire       bist_compare;
  wire       bist_expect;

  mbist u_mbist (
    .clk          (gclk_bist),
    .rst_n        (core_rst_n),
    .march_start  (march_start),
    .march_done   (march_done),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect)
  );

  // ---------------------------------------------------------------------------
  // Host link and registers
  // ---------------------------------------------------------------------------

  wire [7:0]  command_data;
  wire        command_valid;
  wire        command_ready;
  wire [7:0]  stream_data;
  wire        stream_valid;
  wire        stream_ready;

  host_link u_host_link (
    .host_clk        (host_clk),
    .host_rst_n      (host_rst_n),
    .host_din        (host_din),
    .host_din_valid  (host_din_valid),
    .host_din_ready  (host_din_ready),
    .host_dout       (host_dout),
    .host_dout_valid (host_dout_valid),
    .host_dout_ready (host_dout_ready),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .command_data    (command_data),
    .command_valid   (command_valid),
    .command_ready   (command_ready),
    .stream_data     (stream_data),
    .stream_valid    (stream_valid),
    .stream_ready    (stream_ready)
  );

  wire        register_write;
  wire [7:0]  register_address;
  wire [15:0] register_wdata;
  wire [15:0] register_rdata;
  wire        mem_read_req;
  wire [3:0]  mem_read_id;
  wire [8:0]  mem_read_addr;
  wire        mem_read_done;
  wire [1:0]  mem_read_status;
  wire [63:0] mem_read_data;
  wire        response_valid;
  wire        response_memory;
  wire [15:0] response_argument;
  wire [1:0]  response_status;
  wire [63:0] response_data;
  wire        response_done;

  command_decoder u_command_decoder (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .command_data       (command_data),
    .command_valid      (command_valid),
    .command_ready      (command_ready),
    .register_write     (register_write),
    .register_address   (register_address),
    .register_wdata     (register_wdata),
    .register_rdata     (register_rdata),
    .soft_reset_command (soft_reset_command),
    .soft_reset_active  (soft_reset_active),
    .control_enable     (control_enable),
    .map_running        (map_running),
    .bist_running       (bist_running),
    .mem_read_req       (mem_read_req),
    .mem_read_id        (mem_read_id),
    .mem_read_addr      (mem_read_addr),
    .mem_read_done      (mem_read_done),
    .mem_read_status    (mem_read_status),
    .mem_read_data      (mem_read_data),
    .memory_read_active (memory_read_active),
    .response_valid     (response_valid),
    .response_memory    (response_memory),
    .response_argument  (response_argument),
    .response_status    (response_status),
    .response_data      (response_data),
    .response_done      (response_done)
  );

  wire        overrun_pulse;
  wire [15:0] hop_cycles;
  wire [14:0] map_count;
  wire [10:0] window_hops;
  wire [4:0]  pdm_offset_even;
  wire [4:0]  pdm_offset_odd;
  wire [15:0] band_k0;
  wire [15:0] band_k1;
  wire [15:0] band_k2;
  wire [15:0] band_k3;
  wire [15:0] ux0;
  wire [15:0] dux;
  wire [15:0] uy0;
  wire [15:0] duy;
  wire [4:0]  coord_index;
  wire [15:0] coord_x;
  wire [15:0] coord_y;

  config_registers u_config_registers (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .write_strobe    (register_write),
    .address         (register_address),
    .write_data      (register_wdata),
    .read_data       (register_rdata),
    .capturing       (capture_enable),
    .map_running     (map_running),
    .overrun_pulse   (overrun_pulse),
    .hop_cycles      (hop_cycles),
    .map_count       (map_count),
    .bist_running    (bist_running),
    .bist_done       (bist_done),
    .bist_pass       (bist_pass),
    .control_enable  (control_enable),
    .window_hops     (window_hops),
    .pdm_offset_even (pdm_offset_even),
    .pdm_offset_odd  (pdm_offset_odd),
    .band_k0         (band_k0),
    .band_k1         (band_k1),
    .band_k2         (band_k2),
    .band_k3         (band_k3),
    .ux0             (ux0),
    .dux             (dux),
    .uy0             (uy0),
    .duy             (duy),
    .coord_index     (coord_index),
    .coord_x         (coord_x),
    .coord_y         (coord_y)
  );

  wire [15:0] map_word;
  wire        map_word_valid;
  wire        map_word_ready;
  wire        map_packet_start;
  wire        map_word_last;
  wire        map_abort;

  output_framer u_output_framer (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .response_valid    (response_valid),
    .response_memory   (response_memory),
    .response_argument (response_argument),
    .response_status   (response_status),
    .response_data     (response_data),
    .response_done     (response_done),
    .map_word          (map_word),
    .map_word_valid    (map_word_valid),
    .map_word_ready    (map_word_ready),
    .map_word_last     (map_word_last),
    .map_packet_start  (map_packet_start),
    .map_abort         (map_abort),
    .soft_reset_active (soft_reset_active),
    .stream_data       (stream_data),
    .stream_valid      (stream_valid),
    .stream_ready      (stream_ready)
  );

  // ---------------------------------------------------------------------------
  // Sample stream
  // ---------------------------------------------------------------------------

  wire [15:0] pdm_data_sync;

  genvar pad;
  generate
    for (pad = 0; pad < 16; pad = pad + 1) begin : g_pdm_sync
      synchronizer #(.RESET_VALUE(1'b0)) u_sync (
        .clk      (gclk_capture),
        .rst_n    (core_rst_n),
        .data_in  (pdm_dat[pad]),
        .data_out (pdm_data_sync[pad])
      );
    end
  endgenerate

  wire        cic_valid;
  wire [3:0]  cic_pad;
  wire [29:0] cic_data;

  capture u_capture (
    .clk             (gclk_capture),
    .rst_n           (core_rst_n),
    .proc_rst_n      (proc_rst_n),
    .capture_enable  (capture_enable),
    .pdm_data_sync   (pdm_data_sync),
    .pdm_offset_even (pdm_offset_even),
    .pdm_offset_odd  (pdm_offset_odd),
    .pdm_clk_out     (pdm_clk),
    .cic_valid       (cic_valid),
    .cic_pad         (cic_pad),
    .cic_data        (cic_data)
  );


  wire        comb_ram_en;
  wire        comb_ram_we;
  wire [7:0]  comb_ram_addr;
  wire [31:0] comb_ram_wdata;
  wire [31:0] comb_ram_wmask;
  wire [31:0] comb_ram_rdata;
  wire        ring_write;
  wire [1:0]  ring_write_select;
  wire [8:0]  ring_write_addr;
  wire [63:0] ring_write_data;
  wire [63:0] ring_write_mask;
  wire        hop_boundary;
  wire [14:0] hop_index;
  wire        previous_hop_valid;

  decimator u_decimator (
    .clk                (gclk_decimator),
    .rst_n              (core_rst_n),
    .proc_rst_n         (proc_rst_n),
    .capture_enable     (capture_enable),
    .cic_valid          (cic_valid),
    .cic_pad            (cic_pad),
    .cic_data           (cic_data),
    .comb_ram_en        (comb_ram_en),
    .comb_ram_we        (comb_ram_we),
    .comb_ram_addr      (comb_ram_addr),
    .comb_ram_wdata     (comb_ram_wdata),
    .comb_ram_wmask     (comb_ram_wmask),
    .comb_ram_rdata     (comb_ram_rdata),
    .ring_write         (ring_write),
    .ring_write_select  (ring_write_select),
    .ring_write_addr    (ring_write_addr),
    .ring_write_data    (ring_write_data),
    .ring_write_mask    (ring_write_mask),
    .hop_boundary       (hop_boundary),
    .hop_index          (hop_index),
    .previous_hop_valid (previous_hop_valid)
  );

  wire        ring0_en;
  wire        ring0_we;
  wire [8:0]  ring0_addr;
  wire [63:0] ring0_wdata;
  wire [63:0] ring0_wmask;
  wire [63:0] ring0_rdata;

  wire        ring1_en;
  wire        ring1_we;
  wire [8:0]  ring1_addr;
  wire [63:0] ring1_wdata;
  wire [63:0] ring1_wmask;
  wire [63:0] ring1_rdata;

  wire        ring2_en;
  wire        ring2_we;
  wire [8:0]  ring2_addr;
  wire [63:0] ring2_wdata;
  wire [63:0] ring2_wmask;
  wire [63:0] ring2_rdata;

  wire        work_ram_en;
  wire        work_ram_we;
  wire [7:0]  work_ram_addr;
  wire [31:0] work_ram_wdata;
  wire [31:0] work_ram_wmask;
  wire [31:0] work_ram_rdata;

  wire        frame_enable;
  wire        frame_start;
  wire        frame_done;
  wire [63:0] exponents;
  wire        bin_we;
  wire [9:0]  bin_addr;
  wire [63:0] bin_wdata;

  frame_unit u_frame_unit (
    .clk                (gclk_frame),
    .rst_n              (core_rst_n),
    .proc_rst_n         (proc_rst_n),
    .hop_boundary       (hop_boundary),
    .previous_hop_valid (previous_hop_valid),
    .frame_enable       (frame_enable),
    .frame_start        (frame_start),
    .frame_done         (frame_done),
    .frame_busy         (),
    .exponents          (exponents),
    .ring_write         (ring_write),
    .ring_write_select  (ring_write_select),
    .ring_write_addr    (ring_write_addr),
    .ring_write_data    (ring_write_data),
    .ring_write_mask    (ring_write_mask),
    .ring0_en           (ring0_en),
    .ring0_we           (ring0_we),
    .ring0_addr         (ring0_addr),
    .ring0_wdata        (ring0_wdata),
    .ring0_wmask        (ring0_wmask),
    .ring0_rdata        (ring0_rdata),
    .ring1_en           (ring1_en),
    .ring1_we           (ring1_we),
    .ring1_addr         (ring1_addr),
    .ring1_wdata        (ring1_wdata),
    .ring1_wmask        (ring1_wmask),
    .ring1_rdata        (ring1_rdata),
    .ring2_en           (ring2_en),
    .ring2_we           (ring2_we),
    .ring2_addr         (ring2_addr),
    .ring2_wdata        (ring2_wdata),
    .ring2_wmask        (ring2_wmask),
    .ring2_rdata        (ring2_rdata),
    .work_ram_en        (work_ram_en),
    .work_ram_we        (work_ram_we),
    .work_ram_addr      (work_ram_addr),
    .work_ram_wdata     (work_ram_wdata),
    .work_ram_wmask     (work_ram_wmask),
    .work_ram_rdata     (work_ram_rdata),
    .bin_we             (bin_we),
    .bin_addr           (bin_addr),
    .bin_wdata          (bin_wdata)
  );

  // ---------------------------------------------------------------------------
  // Spectral back end
  // ---------------------------------------------------------------------------

  wire        bin_lo_en;
  wire        bin_lo_we;
  wire [8:0]  bin_lo_addr;
  wire [63:0] bin_lo_wdata;
  wire [63:0] bin_lo_wmask;
  wire [63:0] bin_lo_rdata;

  wire        bin_hi_en;
  wire        bin_hi_we;
  wire [7:0]  bin_hi_addr;
  wire [63:0] bin_hi_wdata;
  wire [63:0] bin_hi_wmask;
  wire [63:0] bin_hi_rdata;

  wire        csm0_en;
  wire        csm0_we;
  wire [8:0]  csm0_addr;
  wire [63:0] csm0_wdata;
  wire [63:0] csm0_wmask;
  wire [63:0] csm0_rdata;

  wire        csm1_en;
  wire        csm1_we;
  wire [8:0]  csm1_addr;
  wire [63:0] csm1_wdata;
  wire [63:0] csm1_wmask;
  wire [63:0] csm1_rdata;

  wire        csm2_en;
  wire        csm2_we;
  wire [8:0]  csm2_addr;
  wire [63:0] csm2_wdata;
  wire [63:0] csm2_wmask;
  wire [63:0] csm2_rdata;

  wire        csm3_en;
  wire        csm3_we;
  wire [8:0]  csm3_addr;
  wire [63:0] csm3_wdata;
  wire [63:0] csm3_wmask;
  wire [63:0] csm3_rdata;

  wire        auto_ram_en;
  wire        auto_ram_we;
  wire [5:0]  auto_ram_addr;
  wire [63:0] auto_ram_wdata;
  wire [63:0] auto_ram_wmask;
  wire [63:0] auto_ram_rdata;

  spectral_crossbar #(.LANES(LANES)) u_spectral (
    .clk              (gclk_pair),
    .rst_n            (core_rst_n),
    .proc_rst_n       (proc_rst_n),
    .bin_lo_en        (bin_lo_en),
    .bin_lo_we        (bin_lo_we),
    .bin_lo_addr      (bin_lo_addr),
    .bin_lo_wdata     (bin_lo_wdata),
    .bin_lo_wmask     (bin_lo_wmask),
    .bin_lo_rdata     (bin_lo_rdata),
    .bin_hi_en        (bin_hi_en),
    .bin_hi_we        (bin_hi_we),
    .bin_hi_addr      (bin_hi_addr),
    .bin_hi_wdata     (bin_hi_wdata),
    .bin_hi_wmask     (bin_hi_wmask),
    .bin_hi_rdata     (bin_hi_rdata),
    .csm0_en          (csm0_en),
    .csm0_we          (csm0_we),
    .csm0_addr        (csm0_addr),
    .csm0_wdata       (csm0_wdata),
    .csm0_wmask       (csm0_wmask),
    .csm0_rdata       (csm0_rdata),
    .csm1_en          (csm1_en),
    .csm1_we          (csm1_we),
    .csm1_addr        (csm1_addr),
    .csm1_wdata       (csm1_wdata),
    .csm1_wmask       (csm1_wmask),
    .csm1_rdata       (csm1_rdata),
    .csm2_en          (csm2_en),
    .csm2_we          (csm2_we),
    .csm2_addr        (csm2_addr),
    .csm2_wdata       (csm2_wdata),
    .csm2_wmask       (csm2_wmask),
    .csm2_rdata       (csm2_rdata),
    .csm3_en          (csm3_en),
    .csm3_we          (csm3_we),
    .csm3_addr        (csm3_addr),
    .csm3_wdata       (csm3_wdata),
    .csm3_wmask       (csm3_wmask),
    .csm3_rdata       (csm3_rdata),
    .auto_ram_en      (auto_ram_en),
    .auto_ram_we      (auto_ram_we),
    .auto_ram_addr    (auto_ram_addr),
    .auto_ram_wdata   (auto_ram_wdata),
    .auto_ram_wmask   (auto_ram_wmask),
    .auto_ram_rdata   (auto_ram_rdata),
    .bin_we           (bin_we),
    .bin_addr         (bin_addr),
    .bin_wdata        (bin_wdata),
    .frame_start      (frame_start),
    .frame_done       (frame_done),
    .exponents        (exponents),
    .frame_enable     (frame_enable),
    .hop_boundary     (hop_boundary),
    .hop_index        (hop_index),
    .capture_enable   (capture_enable),
    .window_hops      (window_hops),
    .band_k0          (band_k0),
    .band_k1          (band_k1),
    .band_k2          (band_k2),
    .band_k3          (band_k3),
    .ux0              (ux0),
    .dux              (dux),
    .uy0              (uy0),
    .duy              (duy),
    .coord_index      (coord_index),
    .coord_x          (coord_x),
    .coord_y          (coord_y),
    .map_running      (map_running),
    .hop_cycles       (hop_cycles),
    .overrun_pulse    (overrun_pulse),
    .map_count        (map_count),
    .map_word         (map_word),
    .map_word_valid   (map_word_valid),
    .map_word_ready   (map_word_ready),
    .map_packet_start (map_packet_start),
    .map_word_last    (map_word_last),
    .map_abort        (map_abort),
    .mem_read_req     (mem_read_req),
    .mem_read_id      (mem_read_id),
    .mem_read_addr    (mem_read_addr),
    .mem_read_done    (mem_read_done),
    .mem_read_status  (mem_read_status),
    .mem_read_data    (mem_read_data)
  );

  // ---------------------------------------------------------------------------
  // Memories
  // ---------------------------------------------------------------------------

  sram_wrapper #(.WORDS(256), .WIDTH(32)) u_comb_ram (
    .clk          (gclk_comb),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .quiet        (quiet),
    .en           (comb_ram_en),
    .we           (comb_ram_we),
    .addr         (comb_ram_addr),
    .wdata        (comb_ram_wdata),
    .wmask        (comb_ram_wmask),
    .rdata        (comb_ram_rdata),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[0])
  );

  sram_wrapper #(.WORDS(512), .WIDTH(64)) u_ring0 (
    .clk          (gclk_ring),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .quiet        (quiet),
    .en           (ring0_en),
    .we           (ring0_we),
    .addr         (ring0_addr),
    .wdata        (ring0_wdata),
    .wmask        (ring0_wmask),
    .rdata        (ring0_rdata),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[1])
  );

  sram_wrapper #(.WORDS(512), .WIDTH(64)) u_ring1 (
    .clk          (gclk_ring),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .quiet        (quiet),
    .en           (ring1_en),
    .we           (ring1_we),
    .addr         (ring1_addr),
    .wdata        (ring1_wdata),
    .wmask        (ring1_wmask),
    .rdata        (ring1_rdata),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[2])
  );

  sram_wrapper #(.WORDS(512), .WIDTH(64)) u_ring2 (
    .clk          (gclk_ring),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .quiet        (quiet),
    .en           (ring2_en),
    .we           (ring2_we),
    .addr         (ring2_addr),
    .wdata        (ring2_wdata),
    .wmask        (ring2_wmask),
    .rdata        (ring2_rdata),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[3])
  );

  sram_wrapper #(.WORDS(256), .WIDTH(32)) u_work_ram (
    .clk          (gclk_work),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .quiet        (quiet),
    .en           (work_ram_en),
    .we           (work_ram_we),
    .addr         (work_ram_addr),
    .wdata        (work_ram_wdata),
    .wmask        (work_ram_wmask),
    .rdata        (work_ram_rdata),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[4])
  );

  sram_wrapper #(.WORDS(512), .WIDTH(64)) u_bin_lo (
    .clk          (gclk_bins),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .quiet        (quiet),
    .en           (bin_lo_en),
    .we           (bin_lo_we),
    .addr         (bin_lo_addr),
    .wdata        (bin_lo_wdata),
    .wmask        (bin_lo_wmask),
    .rdata        (bin_lo_rdata),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[5])
  );

  sram_wrapper #(.WORDS(256), .WIDTH(64)) u_bin_hi (
    .clk          (gclk_bins),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .quiet        (quiet),
    .en           (bin_hi_en),
    .we           (bin_hi_we),
    .addr         (bin_hi_addr),
    .wdata        (bin_hi_wdata),
    .wmask        (bin_hi_wmask),
    .rdata        (bin_hi_rdata),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[6])
  );

  sram_wrapper #(.WORDS(512), .WIDTH(64)) u_csm0 (
    .clk          (gclk_csm),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .quiet        (quiet),
    .en           (csm0_en),
    .we           (csm0_we),
    .addr         (csm0_addr),
    .wdata        (csm0_wdata),
    .wmask        (csm0_wmask),
    .rdata        (csm0_rdata),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[7])
  );

  sram_wrapper #(.WORDS(512), .WIDTH(64)) u_csm1 (
    .clk          (gclk_csm),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .quiet        (quiet),
    .en           (csm1_en),
    .we           (csm1_we),
    .addr         (csm1_addr),
    .wdata        (csm1_wdata),
    .wmask        (csm1_wmask),
    .rdata        (csm1_rdata),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[8])
  );

  sram_wrapper #(.WORDS(512), .WIDTH(64)) u_csm2 (
    .clk          (gclk_csm),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .quiet        (quiet),
    .en           (csm2_en),
    .we           (csm2_we),
    .addr         (csm2_addr),
    .wdata        (csm2_wdata),
    .wmask        (csm2_wmask),
    .rdata        (csm2_rdata),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[9])
  );

  sram_wrapper #(.WORDS(512), .WIDTH(64)) u_csm3 (
    .clk          (gclk_csm),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .quiet        (quiet),
    .en           (csm3_en),
    .we           (csm3_we),
    .addr         (csm3_addr),
    .wdata        (csm3_wdata),
    .wmask        (csm3_wmask),
    .rdata        (csm3_rdata),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[10])
  );

  sram_wrapper #(.WORDS(64), .WIDTH(64)) u_auto_ram (
    .clk          (gclk_auto),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .quiet        (quiet),
    .en           (auto_ram_en),
    .we           (auto_ram_we),
    .addr         (auto_ram_addr),
    .wdata        (auto_ram_wdata),
    .wmask        (auto_ram_wmask),
    .rdata        (auto_ram_rdata),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[11])
  );

endmodule
