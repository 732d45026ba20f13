// =============================================================================
// bist_netlist_tb.sv: memory BIST through the TAP on the netlist
// =============================================================================

`timescale 1ns/10ps

module bist_netlist_tb;

  import magdalena_tb_pkg::*;

  localparam real CLK_PERIOD      = 8.68;
  localparam real HOST_CLK_PERIOD = 40.0;
  localparam real TCK_PERIOD      = 100.0;
  localparam int  MACRO_COUNT     = 12;
  localparam int  AUTO_RAM_BIT    = 11;

  // Stuck-at-0 on one read-data bit of the auto_ram macro in the fault run
  localparam int   FAULT_BIT   = 37;
  localparam logic FAULT_VALUE = 1'b0;

  // ---------------------------------------------------------------------------
  // Error log
  // ---------------------------------------------------------------------------

  int errors = 0;

  function automatic void error(input string message);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  logic   clk      = 1'b0;
  logic   host_clk = 1'b0;
  logic   tck      = 1'b0;
  longint clk_cycles = 0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(HOST_CLK_PERIOD / 2.0) host_clk = ~host_clk;

  // tck is offset from clk, since the two are asynchronous
  initial begin
    #3.1;
    forever #(TCK_PERIOD / 2.0) tck = ~tck;
  end

  always @(posedge clk)
    clk_cycles++;

  // ---------------------------------------------------------------------------
  // Chip
  // ---------------------------------------------------------------------------

  logic        trst_n;
  logic        rst_n;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  wire         tdo;
  wire         host_din_ready;
  wire  [7:0]  host_dout;
  wire         host_dout_valid;
  wire  [3:0]  pdm_clk;

  magdalena dut (
    .clk             (clk),
    .host_clk        (host_clk),
    .tck             (tck),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .trst_n          (trst_n),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .host_din        (8'h00),
    .host_din_valid  (1'b0),
    .host_din_ready  (host_din_ready),
    .host_dout       (host_dout),
    .host_dout_valid (host_dout_valid),
    .host_dout_ready (1'b1),
    .pdm_dat         (16'h0000),
    .pdm_clk         (pdm_clk)
  );

  // ---------------------------------------------------------------------------
  // Macro ports
  // ---------------------------------------------------------------------------

  // One pin of all twelve macros, in the order of the fail bits
  `define MACRO_PIN(pin) { \
    dut.\u_core.u_auto_ram.g_64x64.u_macro .pin, \
    dut.\u_core.u_csm3.g_512x64.u_macro .pin, \
    dut.\u_core.u_csm2.g_512x64.u_macro .pin, \
    dut.\u_core.u_csm1.g_512x64.u_macro .pin, \
    dut.\u_core.u_csm0.g_512x64.u_macro .pin, \
    dut.\u_core.u_bin_hi.g_256x64.u_macro .pin, \
    dut.\u_core.u_bin_lo.g_512x64.u_macro .pin, \
    dut.\u_core.u_work_ram.g_256x32.u_macro .pin, \
    dut.\u_core.u_ring2.g_512x64.u_macro .pin, \
    dut.\u_core.u_ring1.g_512x64.u_macro .pin, \
    dut.\u_core.u_ring0.g_512x64.u_macro .pin, \
    dut.\u_core.u_comb_ram.g_256x32.u_macro .pin }

  wire [MACRO_COUNT-1:0] macro_clock      = `MACRO_PIN(A_CLK);
  wire [MACRO_COUNT-1:0] macro_enable     = `MACRO_PIN(A_MEN);
  wire [MACRO_COUNT-1:0] macro_bist_clock = `MACRO_PIN(A_BIST_CLK);
  wire [MACRO_COUNT-1:0] macro_bist_en    = `MACRO_PIN(A_BIST_EN);
  wire [MACRO_COUNT-1:0] macro_bist_men   = `MACRO_PIN(A_BIST_MEN);
  wire [MACRO_COUNT-1:0] macro_bist_wen   = `MACRO_PIN(A_BIST_WEN);
  wire [MACRO_COUNT-1:0] macro_bist_ren   = `MACRO_PIN(A_BIST_REN);

  function automatic string macro_name(input int index);
    case (index)
      0:       return "comb_ram";
      1:       return "ring0";
      2:       return "ring1";
      3:       return "ring2";
      4:       return "work_ram";
      5:       return "bin_lo";
      6:       return "bin_hi";
      7:       return "csm0";
      8:       return "csm1";
      9:       return "csm2";
      10:      return "csm3";
      11:      return "auto_ram";
      default: return "none";
    endcase
  endfunction

  function automatic string macro_list(input logic [MACRO_COUNT-1:0] mask);
    string names;
    names = "";
    for (int m = 0; m < MACRO_COUNT; m++) begin
      if (mask[m] === 1'b0)
        continue;
      if (names != "")
        names = {names, " "};
      names = {names, macro_name(m)};
      if (mask[m] !== 1'b1)
        names = {names, "(x)"};
    end
    if (names == "")
      names = "none";
    return names;
  endfunction

  function automatic int macro_words(input int index);
    case (index)
      0, 4, 6: return 256;
      11:      return 64;
      default: return 512;
    endcase
  endfunction

  // Accesses seen at the pins once the resets are released
  bit     port_counting = 1'b0;
  int     bist_writes [MACRO_COUNT];
  int     bist_reads [MACRO_COUNT];
  int     functional_accesses [MACRO_COUNT];
  int     unknown_controls [MACRO_COUNT];
  longint first_access [MACRO_COUNT];
  longint last_access [MACRO_COUNT];

  initial
    for (int m = 0; m < MACRO_COUNT; m++) begin
      bist_writes[m]         = 0;
      bist_reads[m]          = 0;
      functional_accesses[m] = 0;
      unknown_controls[m]    = 0;
      first_access[m]        = -1;
      last_access[m]         = -1;
    end

  for (genvar m = 0; m < MACRO_COUNT; m++) begin : g_port
    always @(posedge macro_bist_clock[m])
      if (port_counting) begin
        if ($isunknown(macro_bist_en[m]) || $isunknown(macro_bist_men[m]) ||
            $isunknown(macro_bist_wen[m]) || $isunknown(macro_bist_ren[m]))
          unknown_controls[m]++;
        else if (macro_bist_en[m] && macro_bist_men[m]) begin
          if (macro_bist_wen[m])
            bist_writes[m]++;
          else if (macro_bist_ren[m])
            bist_reads[m]++;
          if (first_access[m] < 0)
            first_access[m] = clk_cycles;
          last_access[m] = clk_cycles;
        end
      end

    always @(posedge macro_clock[m])
      if (port_counting && macro_enable[m] !== 1'b0)
        functional_accesses[m]++;
  end

  // ---------------------------------------------------------------------------
  // TAP driver
  // ---------------------------------------------------------------------------

  // Inputs change 10 ns after the falling edge of tck and tdo is read 1 ns
  // after the rising edge, as the RTL bench drives the TAP
  bit      tap_in_reset = 1'b1;
  bit      tdo_checking = 1'b0;
  realtime capture_time = 0.0;
  realtime update_time  = 0.0;

  task automatic step(input logic mode, input logic data, output logic sampled);
    @(negedge tck);
    #10;
    tms = mode;
    tdi = data;
    @(posedge tck);
    #1;
    sampled = tdo;
  endtask

  task automatic leave_reset();
    logic unused;
    if (tap_in_reset)
      step(1'b0, 1'b0, unused);
    tap_in_reset = 1'b0;
    tdo_checking = 1'b1;
  endtask

  // Run-Test/Idle to Run-Test/Idle, bits LSB first
  task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
    logic unused;
    logic sampled;
    leave_reset();
    step(1'b1, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      step(i == 3, code[i], sampled);
      captured[i] = sampled;
    end
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  task automatic shift_dr(input int length, input logic [31:0] value, output logic [31:0] captured);
    logic unused;
    logic sampled;
    leave_reset();
    captured = 32'h0;
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    capture_time = $realtime - 1.0;
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, value[i], sampled);
      captured[i] = sampled;
    end
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    update_time = $realtime - 1.0;
  endtask

  // tdo is driven from reset on and must never be unknown
  always @(tdo)
    if (tdo_checking && $isunknown(tdo))
      error($sformatf("tdo is %b", tdo));

  // ---------------------------------------------------------------------------
  // TAP registers
  // ---------------------------------------------------------------------------

  function automatic string instruction_name(input logic [3:0] code);
    case (code)
      IR_IDCODE:      return "IDCODE";
      IR_BIST_CTRL:   return "BIST_CTRL";
      IR_BIST_STATUS: return "BIST_STATUS";
      default:        return "other";
    endcase
  endfunction

  task automatic load_instruction(input logic [3:0] code);
    logic [3:0] captured;
    shift_ir(code, captured);
    if (captured !== IR_CAPTURE)
      error($sformatf("Capture-IR gave %b loading 0x%h", captured, code));
    $display("%10.1f ns  IR 0x%h %-11s  captured %b", $realtime, code, instruction_name(code), captured);
  endtask

  task automatic scan_data(input int length, input logic [31:0] value, output logic [31:0] captured);
    shift_dr(length, value, captured);
    if ($isunknown(captured))
      error($sformatf("DR scan of %0d bits read unknown bits (%b)", length, captured));
  endtask

  task automatic write_request(input logic level, input logic expected);
    logic [31:0] captured;
    scan_data(1, {31'h0, level}, captured);
    $display("%10.1f ns  DR  1 bit  in %b  out %b", $realtime, level, captured[0]);
    if (captured[0] !== expected)
      error($sformatf("BIST_CTRL captured %b, expected %b", captured[0], expected));
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  bit                     fault_run;
  logic [MACRO_COUNT-1:0] expected_fail;
  logic [31:0]            value;
  logic [31:0]            result;
  logic [MACRO_COUNT-1:0] fail_bits;
  realtime                request_time;
  longint                 request_cycle;
  longint                 bound_cycles;
  int                     polls;
  int                     run_cycles;

  initial begin
    fault_run = $test$plusargs("fault");
    expected_fail = fault_run ? MACRO_COUNT'(1) << AUTO_RAM_BIT : '0;
    void'($value$plusargs("expect_fail=%h", expected_fail));
    if (fault_run)
      $display("BIST netlist run, auto_ram A_DOUT[%0d] stuck at %b, expected fail bits %03h (%s)", FAULT_BIT,
               FAULT_VALUE, expected_fail, macro_list(expected_fail));
    else
      $display("BIST netlist run, fault-free, expected fail bits %03h (%s)", expected_fail,
               macro_list(expected_fail));

    // The stuck bit sits on the macro output pin, so every load of A_DOUT sees it
    if (fault_run)
      force dut.\u_core.u_auto_ram.g_64x64.u_macro .A_DOUT[FAULT_BIT] = FAULT_VALUE;

    // Power-up with both resets low
    trst_n = 1'b0;
    rst_n  = 1'b0;
    #(5 * TCK_PERIOD);
    trst_n = 1'b1;
    rst_n  = 1'b1;

    // Idle chip, past the reset synchronizers and the soft reset count
    repeat (100) @(posedge clk);
    port_counting = 1'b1;
    $display("%10.1f ns  resets released, clk cycle %0d", $realtime, clk_cycles);

    // IDCODE
    load_instruction(IR_IDCODE);
    scan_data(32, 32'h0, value);
    $display("%10.1f ns  DR 32 bits  out 0x%08h", $realtime, value);
    if (value !== IDCODE)
      error($sformatf("IDCODE reads 0x%08h, expected 0x%08h", value, IDCODE));

    // No result after reset
    load_instruction(IR_BIST_STATUS);
    scan_data(32, 32'h0, value);
    $display("%10.1f ns  DR 32 bits  out 0x%08h", $realtime, value);
    if (value !== 32'h0)
      error($sformatf("BIST_STATUS reads 0x%08h after reset, expected 0", value));

    // Arm, then request
    load_instruction(IR_BIST_CTRL);
    write_request(1'b0, 1'b0);
    write_request(1'b1, 1'b0);
    request_time  = update_time;
    request_cycle = clk_cycles;

    // Poll until done
    load_instruction(IR_BIST_STATUS);
    result = 32'h0;
    polls  = 0;
    bound_cycles = 0;
    while (result[BIST_DONE_BIT] !== 1'b1 && bound_cycles <= BIST_CYCLES_LIMIT) begin
      scan_data(32, 32'h0, result);
      polls++;
      bound_cycles = longint'((capture_time - request_time) / CLK_PERIOD) + 1;
      if (result[BIST_DONE_BIT] !== 1'b1 && result !== 32'h0)
        error($sformatf("BIST_STATUS reads 0x%08h before done, expected 0", result));
    end
    $display("%10.1f ns  DR 32 bits  out 0x%08h  after %0d reads", $realtime, result, polls);

    // Result
    fail_bits  = result[MACRO_COUNT-1:0];
    run_cycles = result[31:16];
    if (result[BIST_DONE_BIT] !== 1'b1)
      error($sformatf("BIST not done %0d clk cycles after the request", bound_cycles));
    else if (bound_cycles > BIST_CYCLES_LIMIT)
      error($sformatf("BIST done seen %0d clk cycles after the request, limit %0d", bound_cycles,
                      BIST_CYCLES_LIMIT));
    if (result[BIST_DONE_BIT] === 1'b1) begin
      if (fail_bits !== expected_fail)
        error($sformatf("fail bits %03h (%s), expected %03h (%s)", fail_bits, macro_list(fail_bits),
                        expected_fail, macro_list(expected_fail)));
      if (result[BIST_PASS_BIT] !== (expected_fail == '0))
        error($sformatf("pass bit %b with fail bits %03h", result[BIST_PASS_BIT], fail_bits));
      if (result[15:14] !== 2'b00)
        error($sformatf("reserved bits 15:14 read %b", result[15:14]));
      if (run_cycles != BIST_RUN_CYCLES)
        error($sformatf("run took %0d cycles, the sequence takes exactly %0d", run_cycles, BIST_RUN_CYCLES));
      if (run_cycles > bound_cycles)
        error($sformatf("run reports %0d cycles, more than the %0d from request to done seen", run_cycles,
                        bound_cycles));
    end

    // Lower the request, and the result must hold
    load_instruction(IR_BIST_CTRL);
    write_request(1'b0, 1'b1);
    load_instruction(IR_BIST_STATUS);
    scan_data(32, 32'h0, value);
    $display("%10.1f ns  DR 32 bits  out 0x%08h", $realtime, value);
    if (value !== result)
      error($sformatf("BIST_STATUS changed to 0x%08h after the request fell", value));

    // Every macro ran the whole March through its BIST port
    $display("");
    $display("macro     words  writes  reads  first  last  functional  unknown");
    for (int m = 0; m < MACRO_COUNT; m++) begin
      $display("%-8s  %5d  %6d  %5d  %5d  %4d  %10d  %7d", macro_name(m), macro_words(m), bist_writes[m],
               bist_reads[m], first_access[m] - request_cycle, last_access[m] - request_cycle,
               functional_accesses[m], unknown_controls[m]);
      if (bist_writes[m] != 5 * macro_words(m) || bist_reads[m] != 5 * macro_words(m))
        error($sformatf("%s saw %0d BIST writes and %0d reads, expected %0d of each", macro_name(m),
                        bist_writes[m], bist_reads[m], 5 * macro_words(m)));
      if (functional_accesses[m] != 0)
        error($sformatf("%s saw %0d functional accesses in an idle chip", macro_name(m),
                        functional_accesses[m]));
      if (unknown_controls[m] != 0)
        error($sformatf("%s had unknown BIST controls at %0d clock edges", macro_name(m), unknown_controls[m]));
    end

    // Summary
    $display("");
    $display("BIST_STATUS     0x%08h", result);
    $display("done            %b", result[BIST_DONE_BIT]);
    $display("pass            %b", result[BIST_PASS_BIT]);
    $display("fail bits       %03h (%s)", fail_bits, macro_list(fail_bits));
    $display("run cycles      %0d", run_cycles);
    $display("request to done seen  %0d clk cycles (limit %0d), %0d status reads", bound_cycles,
             BIST_CYCLES_LIMIT, polls);
    $display("errors          %0d", errors);
    if (fault_run)
      $display("RESULT bist_sim fault %s", errors == 0 ? "PASS" : "FAIL");
    else
      $display("RESULT bist_sim pass %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #(2000 * TCK_PERIOD + 4 * BIST_CYCLES_LIMIT * CLK_PERIOD);
    error("watchdog");
    $display("RESULT bist_sim FAIL");
    $finish;
  end

endmodule
