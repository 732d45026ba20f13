// =============================================================================
// magdalena.v: Magdalena-BF chip, pad ring and core
// =============================================================================

module magdalena (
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
  output wire [3:0]  pdm_clk
);

  wire        clk_core;
  wire        host_clk_core;
  wire        tck_core;
  wire        tms_core;
  wire        tdi_core;
  wire        tdo_core;
  wire        trst_n_core;
  wire        rst_n_core;
  wire        scan_en_core;
  wire [7:0]  host_din_core;
  wire        host_din_valid_core;
  wire        host_din_ready_core;
  wire [7:0]  host_dout_core;
  wire        host_dout_valid_core;
  wire        host_dout_ready_core;
  wire [15:0] pdm_dat_core;
  wire [3:0]  pdm_clk_core;
  wire        test_mode;
  wire [7:0]  scan_out;

  // ---------------------------------------------------------------------------
  // Core
  // ---------------------------------------------------------------------------

  magdalena_core u_core (
    .clk             (clk_core),
    .host_clk        (host_clk_core),
    .tck             (tck_core),
    .tms             (tms_core),
    .tdi             (tdi_core),
    .tdo             (tdo_core),
    .trst_n          (trst_n_core),
    .rst_n           (rst_n_core),
    .scan_en         (scan_en_core),
    .host_din        (host_din_core),
    .host_din_valid  (host_din_valid_core),
    .host_din_ready  (host_din_ready_core),
    .host_dout       (host_dout_core),
    .host_dout_valid (host_dout_valid_core),
    .host_dout_ready (host_dout_ready_core),
    .pdm_dat         (pdm_dat_core),
    .pdm_clk         (pdm_clk_core),
    .test_mode       (test_mode),
    .scan_in         (pdm_dat_core[7:0]),
    .scan_out        (scan_out)
  );

  // Scan outputs share the host data pads. The selects are library cells so
  // that the chains, stitched after placement, find them by name.
  wire [7:0] host_dout_pad;

  sg13g2_mux2_1 u_scan_out_0 (.A0(host_dout_core[0]), .A1(scan_out[0]), .S(test_mode), .X(host_dout_pad[0]));
  sg13g2_mux2_1 u_scan_out_1 (.A0(host_dout_core[1]), .A1(scan_out[1]), .S(test_mode), .X(host_dout_pad[1]));
  sg13g2_mux2_1 u_scan_out_2 (.A0(host_dout_core[2]), .A1(scan_out[2]), .S(test_mode), .X(host_dout_pad[2]));
  sg13g2_mux2_1 u_scan_out_3 (.A0(host_dout_core[3]), .A1(scan_out[3]), .S(test_mode), .X(host_dout_pad[3]));
  sg13g2_mux2_1 u_scan_out_4 (.A0(host_dout_core[4]), .A1(scan_out[4]), .S(test_mode), .X(host_dout_pad[4]));
  sg13g2_mux2_1 u_scan_out_5 (.A0(host_dout_core[5]), .A1(scan_out[5]), .S(test_mode), .X(host_dout_pad[5]));
  sg13g2_mux2_1 u_scan_out_6 (.A0(host_dout_core[6]), .A1(scan_out[6]), .S(test_mode), .X(host_dout_pad[6]));
  sg13g2_mux2_1 u_scan_out_7 (.A0(host_dout_core[7]), .A1(scan_out[7]), .S(test_mode), .X(host_dout_pad[7]));


  // ---------------------------------------------------------------------------
  // North pads
  // ---------------------------------------------------------------------------

  sg13g2_IOPadIn      u_pad_clk                  (.pad(clk), .p2c(clk_core));
  sg13g2_IOPadIn      u_pad_host_clk             (.pad(host_clk), .p2c(host_clk_core));
  sg13g2_IOPadIn      u_pad_tck                  (.pad(tck), .p2c(tck_core));
  sg13g2_IOPadIn      u_pad_tms                  (.pad(tms), .p2c(tms_core));
  sg13g2_IOPadIn      u_pad_tdi                  (.pad(tdi), .p2c(tdi_core));
  sg13g2_IOPadOut16mA u_pad_tdo                  (.pad(tdo), .c2p(tdo_core));
  sg13g2_IOPadIn      u_pad_trst_n               (.pad(trst_n), .p2c(trst_n_core));
  sg13g2_IOPadIn      u_pad_rst_n                (.pad(rst_n), .p2c(rst_n_core));

  // scan_en has no load until the scan chains are stitched
  (* keep *) sg13g2_IOPadIn        u_pad_scan_en   (.pad(scan_en), .p2c(scan_en_core));

  (* keep *) sg13g2_IOPadVdd       u_pad_vdd_n0    ();
  (* keep *) sg13g2_IOPadVss       u_pad_vss_n0    ();
  (* keep *) sg13g2_IOPadIOVdd     u_pad_iovdd_n   ();
  (* keep *) sg13g2_IOPadIOVss     u_pad_iovss_n   ();

  // ---------------------------------------------------------------------------
  // East pads
  // ---------------------------------------------------------------------------

  sg13g2_IOPadIn      u_pad_host_din_0           (.pad(host_din[0]), .p2c(host_din_core[0]));
  sg13g2_IOPadIn      u_pad_host_din_1           (.pad(host_din[1]), .p2c(host_din_core[1]));
  sg13g2_IOPadIn      u_pad_host_din_2           (.pad(host_din[2]), .p2c(host_din_core[2]));
  sg13g2_IOPadIn      u_pad_host_din_3           (.pad(host_din[3]), .p2c(host_din_core[3]));
  sg13g2_IOPadIn      u_pad_host_din_4           (.pad(host_din[4]), .p2c(host_din_core[4]));
  sg13g2_IOPadIn      u_pad_host_din_5           (.pad(host_din[5]), .p2c(host_din_core[5]));
  sg13g2_IOPadIn      u_pad_host_din_6           (.pad(host_din[6]), .p2c(host_din_core[6]));
  sg13g2_IOPadIn      u_pad_host_din_7           (.pad(host_din[7]), .p2c(host_din_core[7]));
  sg13g2_IOPadIn      u_pad_host_din_valid       (.pad(host_din_valid), .p2c(host_din_valid_core));
  sg13g2_IOPadOut16mA u_pad_host_din_ready       (.pad(host_din_ready), .c2p(host_din_ready_core));
  sg13g2_IOPadOut16mA u_pad_host_dout_0          (.pad(host_dout[0]), .c2p(host_dout_pad[0]));
  sg13g2_IOPadOut16mA u_pad_host_dout_1          (.pad(host_dout[1]), .c2p(host_dout_pad[1]));
  sg13g2_IOPadOut16mA u_pad_host_dout_2          (.pad(host_dout[2]), .c2p(host_dout_pad[2]));
  sg13g2_IOPadOut16mA u_pad_host_dout_3          (.pad(host_dout[3]), .c2p(host_dout_pad[3]));
  sg13g2_IOPadOut16mA u_pad_host_dout_4          (.pad(host_dout[4]), .c2p(host_dout_pad[4]));
  sg13g2_IOPadOut16mA u_pad_host_dout_5          (.pad(host_dout[5]), .c2p(host_dout_pad[5]));
  sg13g2_IOPadOut16mA u_pad_host_dout_6          (.pad(host_dout[6]), .c2p(host_dout_pad[6]));
  sg13g2_IOPadOut16mA u_pad_host_dout_7          (.pad(host_dout[7]), .c2p(host_dout_pad[7]));
  sg13g2_IOPadOut16mA u_pad_host_dout_valid      (.pad(host_dout_valid), .c2p(host_dout_valid_core));
  sg13g2_IOPadIn      u_pad_host_dout_ready      (.pad(host_dout_ready), .p2c(host_dout_ready_core));

  (* keep *) sg13g2_IOPadVdd       u_pad_vdd_e0    ();
  (* keep *) sg13g2_IOPadVss       u_pad_vss_e0    ();
  (* keep *) sg13g2_IOPadIOVdd     u_pad_iovdd_e   ();
  (* keep *) sg13g2_IOPadIOVss     u_pad_iovss_e   ();

  // ---------------------------------------------------------------------------
  // South pads
  // ---------------------------------------------------------------------------

  sg13g2_IOPadIn      u_pad_pdm_dat_8            (.pad(pdm_dat[8]), .p2c(pdm_dat_core[8]));
  sg13g2_IOPadIn      u_pad_pdm_dat_9            (.pad(pdm_dat[9]), .p2c(pdm_dat_core[9]));
  sg13g2_IOPadIn      u_pad_pdm_dat_10           (.pad(pdm_dat[10]), .p2c(pdm_dat_core[10]));
  sg13g2_IOPadIn      u_pad_pdm_dat_11           (.pad(pdm_dat[11]), .p2c(pdm_dat_core[11]));
  sg13g2_IOPadIn      u_pad_pdm_dat_12           (.pad(pdm_dat[12]), .p2c(pdm_dat_core[12]));
  sg13g2_IOPadIn      u_pad_pdm_dat_13           (.pad(pdm_dat[13]), .p2c(pdm_dat_core[13]));
  sg13g2_IOPadIn      u_pad_pdm_dat_14           (.pad(pdm_dat[14]), .p2c(pdm_dat_core[14]));
  sg13g2_IOPadIn      u_pad_pdm_dat_15           (.pad(pdm_dat[15]), .p2c(pdm_dat_core[15]));
  sg13g2_IOPadOut30mA u_pad_pdm_clk_2            (.pad(pdm_clk[2]), .c2p(pdm_clk_core[2]));
  sg13g2_IOPadOut30mA u_pad_pdm_clk_3            (.pad(pdm_clk[3]), .c2p(pdm_clk_core[3]));

  (* keep *) sg13g2_IOPadVdd       u_pad_vdd_s0    ();
  (* keep *) sg13g2_IOPadVdd       u_pad_vdd_s1    ();
  (* keep *) sg13g2_IOPadVss       u_pad_vss_s0    ();
  (* keep *) sg13g2_IOPadVss       u_pad_vss_s1    ();
  (* keep *) sg13g2_IOPadIOVdd     u_pad_iovdd_s   ();
  (* keep *) sg13g2_IOPadIOVss     u_pad_iovss_s   ();

  // ---------------------------------------------------------------------------
  // West pads
  // ---------------------------------------------------------------------------

  sg13g2_IOPadIn      u_pad_pdm_dat_0            (.pad(pdm_dat[0]), .p2c(pdm_dat_core[0]));
  sg13g2_IOPadIn      u_pad_pdm_dat_1            (.pad(pdm_dat[1]), .p2c(pdm_dat_core[1]));
  sg13g2_IOPadIn      u_pad_pdm_dat_2            (.pad(pdm_dat[2]), .p2c(pdm_dat_core[2]));
  sg13g2_IOPadIn      u_pad_pdm_dat_3            (.pad(pdm_dat[3]), .p2c(pdm_dat_core[3]));
  sg13g2_IOPadIn      u_pad_pdm_dat_4            (.pad(pdm_dat[4]), .p2c(pdm_dat_core[4]));
  sg13g2_IOPadIn      u_pad_pdm_dat_5            (.pad(pdm_dat[5]), .p2c(pdm_dat_core[5]));
  sg13g2_IOPadIn      u_pad_pdm_dat_6            (.pad(pdm_dat[6]), .p2c(pdm_dat_core[6]));
  sg13g2_IOPadIn      u_pad_pdm_dat_7            (.pad(pdm_dat[7]), .p2c(pdm_dat_core[7]));
  sg13g2_IOPadOut30mA u_pad_pdm_clk_0            (.pad(pdm_clk[0]), .c2p(pdm_clk_core[0]));
  sg13g2_IOPadOut30mA u_pad_pdm_clk_1            (.pad(pdm_clk[1]), .c2p(pdm_clk_core[1]));

  (* keep *) sg13g2_IOPadVdd       u_pad_vdd_w0    ();
  (* keep *) sg13g2_IOPadVdd       u_pad_vdd_w1    ();
  (* keep *) sg13g2_IOPadVss       u_pad_vss_w0    ();
  (* keep *) sg13g2_IOPadVss       u_pad_vss_w1    ();
  (* keep *) sg13g2_IOPadIOVdd     u_pad_iovdd_w   ();
  (* keep *) sg13g2_IOPadIOVss     u_pad_iovss_w   ();

endmodule
