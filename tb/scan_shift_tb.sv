// =============================================================================
// scan_shift_tb.sv: scan shift through every chain of the netlist
// =============================================================================

`timescale 1ns/10ps

module scan_shift_tb;

  localparam int  CHAINS         = 8;
  localparam int  MAX_LENGTH     = 2048;
  localparam int  EXTRA_BITS     = 256;
  localparam int  MATCH_BITS     = 64;
  localparam real TESTER_PERIOD  = 50.0;
  localparam real TCK_PERIOD     = 100.0;
  localparam real STROBE         = 10.0;

  localparam logic [3:0] SCAN_MODE = 4'h8;

  // ---------------------------------------------------------------------------
  // Chip
  // ---------------------------------------------------------------------------

  logic        core_clock;
  logic        tck;
  logic        tms;
  logic        tdi;
  logic        trst_n;
  logic        rst_n;
  logic        scan_en;
  logic [15:0] pdm_dat;
  wire  [7:0]  host_dout;
  wire         host_dout_valid;
  wire         host_din_ready;
  wire  [3:0]  pdm_clk;
  wire         tdo;

  magdalena dut (
    .clk             (core_clock),
    .host_clk        (core_clock),
    .tck             (tck),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .trst_n          (trst_n),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .host_din        (8'h00),
    .host_din_valid  (1'b0),
    .host_din_ready  (host_din_ready),
    .host_dout       (host_dout),
    .host_dout_valid (host_dout_valid),
    .host_dout_ready (1'b0),
    .pdm_dat         (pdm_dat),
    .pdm_clk         (pdm_clk)
  );

  // Test mode register and macro enable pins, found in the netlist
  `include "scan_shift_netlist.svh"

  // ---------------------------------------------------------------------------
  // Macros stay disabled in test mode
  // ---------------------------------------------------------------------------

  int   macro_errors    = 0;
  int   test_mode_drops = 0;
  logic in_test         = 1'b0;

  wire [3*MACRO_COUNT-1:0] macro_enables = {macro_men, macro_bist_men, macro_bist_en};

  always @(test_mode or macro_enables) begin
    if (test_mode === 1'b1 && macro_enables !== '0) begin
      macro_errors++;
      if (macro_errors <= 10) begin
        for (int m = 0; m < MACRO_COUNT; m++) begin
          if ({macro_men[m], macro_bist_men[m], macro_bist_en[m]} !== 3'b000)
            $display("FAIL  %0t ns: %s has A_MEN %b, A_BIST_MEN %b, A_BIST_EN %b in test mode",
                     $time, macro_name(m), macro_men[m], macro_bist_men[m], macro_bist_en[m]);
        end
      end
    end
  end

  always @(test_mode) begin
    if (in_test && test_mode !== 1'b1) begin
      test_mode_drops++;
      $display("FAIL  %0t ns: test mode left during the shift (%b)", $time, test_mode);
    end
  end

  // ---------------------------------------------------------------------------
  // JTAG
  // ---------------------------------------------------------------------------

  task automatic tck_cycle(input logic tms_value, input logic tdi_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_PERIOD / 2) tck = 1'b1;
    #(TCK_PERIOD / 2) tck = 1'b0;
  endtask

  // Test-Logic-Reset to Run-Test/Idle with a new instruction, LSB first
  task automatic load_instruction(input logic [3:0] instruction);
    tck_cycle(1'b0, 1'b0);
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b0, 1'b0);
    tck_cycle(1'b0, 1'b0);
    for (int i = 0; i < 4; i++)
      tck_cycle(i == 3, instruction[i]);
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b0, 1'b0);
  endtask

  // ---------------------------------------------------------------------------
  // Patterns
  // ---------------------------------------------------------------------------

  int   expected [CHAINS];
  int   measured [CHAINS];
  logic pattern  [CHAINS][MAX_LENGTH + EXTRA_BITS];
  logic observed [CHAINS][MAX_LENGTH + EXTRA_BITS];
  int   shift_cycles;
  int   seed = 1;

  // Smallest delay at which the chain output repeats the input from then on,
  // over at least 64 bits
  function int chain_delay(input int k);
    int  delay;
    int  n;
    bit  match;
    chain_delay = -1;
    for (delay = 1; delay <= shift_cycles - MATCH_BITS && chain_delay < 0; delay = delay + 1) begin
      match = 1'b1;
      for (n = delay; n < shift_cycles && match; n = n + 1)
        if (observed[k][n] !== pattern[k][n - delay])
          match = 1'b0;
      if (match)
        chain_delay = delay;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    int longest;
    int failures;
    int random_word;
    int length;

    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length)) begin
        $display("FAIL  no expected length for chain %0d", k);
        $display("RESULT scan_shift FAIL");
        $finish;
      end
      expected[k] = length;
      longest     = length > longest ? length : longest;
    end
    void'($value$plusargs("seed=%d", seed));
    shift_cycles = longest + EXTRA_BITS;
    if (longest > MAX_LENGTH) begin
      $display("FAIL  chain length %0d above the bench limit of %0d", longest, MAX_LENGTH);
      $display("RESULT scan_shift FAIL");
      $finish;
    end
    for (int k = 0; k < CHAINS; k++)
      for (int n = 0; n < shift_cycles; n++) begin
        random_word   = $random(seed);
        pattern[k][n] = random_word[0];
      end

    // Power-up with both resets low
    core_clock = 1'b0;
    tck        = 1'b0;
    tms        = 1'b1;
    tdi        = 1'b0;
    trst_n     = 1'b0;
    rst_n      = 1'b0;
    scan_en    = 1'b0;
    pdm_dat    = '0;
    #(4 * TCK_PERIOD);
    trst_n = 1'b1;
    rst_n  = 1'b1;
    #(TCK_PERIOD);

    // SCAN_MODE, then tms stays low so the TAP holds Run-Test/Idle
    tck_cycle(1'b1, 1'b0);
    load_instruction(SCAN_MODE);
    tms = 1'b0;
    if (test_mode !== 1'b1) begin
      $display("FAIL  test mode is %b after SCAN_MODE", test_mode);
      $display("RESULT scan_shift FAIL");
      $finish;
    end
    in_test = 1'b1;
    $display("%0t ns: test mode set", $time);
    $fflush;

    // Shift with all three clocks from one tester clock
    scan_en = 1'b1;
    #(TESTER_PERIOD);
    for (int n = 0; n < shift_cycles; n++) begin
      #(STROBE);
      for (int k = 0; k < CHAINS; k++) begin
        observed[k][n] = host_dout[k];
        pdm_dat[k]     = pattern[k][n];
      end
      #(TESTER_PERIOD / 2 - STROBE);
      core_clock = 1'b1;
      tck        = 1'b1;
      #(TESTER_PERIOD / 2);
      core_clock = 1'b0;
      tck        = 1'b0;
    end
    $display("%0t ns: %0d shift cycles done", $time, shift_cycles);
    $fflush;

    // Results
    failures = macro_errors + test_mode_drops;
    $display("");
    $display("chain  expected  measured");
    for (int k = 0; k < CHAINS; k++) begin
      measured[k] = chain_delay(k);
      $display("%-5d  %8d  %8d", k, expected[k], measured[k]);
      if (measured[k] != expected[k]) begin
        failures++;
        if (measured[k] < 0)
          $display("FAIL  chain %0d: host_dout[%0d] never repeats the pattern of pdm_dat[%0d]", k, k, k);
        else
          $display("FAIL  chain %0d: pattern arrives after %0d cycles, %0d expected", k, measured[k], expected[k]);
      end
    end
    $display("");
    $display("macro enable violations in test mode: %0d", macro_errors);
    $display("RESULT scan_shift %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #(2.0e6 * TESTER_PERIOD);
    $display("FAIL  watchdog");
    $display("RESULT scan_shift FAIL");
    $finish;
  end

endmodule
