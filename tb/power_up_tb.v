// =============================================================================
// power_up_tb.v : four-state power-up check of the chip outputs
// =============================================================================
`timescale 1ns/1ps

module power_up_tb;

  // ---------------------------------------------------------------------------
  // Pins
  // ---------------------------------------------------------------------------

  // A board without a tester: tck is held low and the IEEE 1149.1 pull-ups
  // keep tms and tdi high. The resets start unknown, as during the supply ramp.
  reg         clk             = 1'b0;
  reg         host_clk        = 1'b0;
  reg         tck             = 1'b0;
  reg         tms             = 1'b1;
  reg         tdi             = 1'b1;
  reg         rst_n           = 1'bx;
  reg         trst_n          = 1'bx;
  reg         scan_en         = 1'b0;
  reg  [7:0]  host_din        = 8'h00;
  reg         host_din_valid  = 1'b0;
  reg         host_dout_ready = 1'b0;
  reg  [15:0] pdm_dat         = 16'h0000;

  wire        tdo;
  wire        host_din_ready;
  wire [7:0]  host_dout;
  wire        host_dout_valid;
  wire [3:0]  pdm_clk;

  magdalena dut (
    .clk             (clk),
    .host_clk        (host_clk),
    .tck             (tck),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .trst_n          (trst_n),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .host_din        (host_din),
    .host_din_valid  (host_din_valid),
    .host_din_ready  (host_din_ready),
    .host_dout       (host_dout),
    .host_dout_valid (host_dout_valid),
    .host_dout_ready (host_dout_ready),
    .pdm_dat         (pdm_dat),
    .pdm_clk         (pdm_clk)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  always #4.3403 clk = ~clk;

  initial begin
    #3.91;
    forever #20.0 host_clk = ~host_clk;
  end

  // ---------------------------------------------------------------------------
  // Unknown-value monitor
  // ---------------------------------------------------------------------------

  // Outputs are sampled on the falling edge of clk, away from the edges that
  // move them. A reduction XOR is unknown when any bit is X or Z.
  reg     checking = 1'b0;
  integer unknowns = 0;
  integer errors   = 0;
  integer samples  = 0;

  wire [15:0] control_outputs = {host_din_ready, host_dout_valid, host_dout, tdo, pdm_clk, dut.test_mode};

  always @(negedge clk) begin
    if (checking) begin
      samples = samples + 1;
      if (^control_outputs === 1'bx) begin
        unknowns = unknowns + 1;
        if (unknowns <= 10)
          $display("ERROR at %0.1f ns: host_din_ready %b host_dout_valid %b host_dout %b tdo %b pdm_clk %b test_mode %b",
                   $realtime, host_din_ready, host_dout_valid, host_dout, tdo, pdm_clk, dut.test_mode);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Host link
  // ---------------------------------------------------------------------------

  task send_byte;
    input [7:0] value;
    begin
      @(posedge host_clk);
      #6.0;
      host_din       = value;
      host_din_valid = 1'b1;
      @(posedge host_clk);
      while (!host_din_ready)
        @(posedge host_clk);
      #6.0;
      host_din_valid = 1'b0;
    end
  endtask

  reg [47:0] response;
  integer    received;

  task receive_bytes;
    input integer count;
    integer       edges;
    begin
      received = 0;
      edges    = 0;
      response = 48'd0;
      while (received < count && edges < 400) begin
        @(posedge host_clk);
        edges = edges + 1;
        if (host_dout_valid === 1'b1 && host_dout_ready) begin
          response = {response[39:0], host_dout};
          received = received + 1;
        end
      end
    end
  endtask

  task write_register;
    input [7:0]  address;
    input [15:0] data;
    begin
      send_byte(8'h01);
      send_byte(address);
      send_byte(data[15:8]);
      send_byte(data[7:0]);
    end
  endtask

  task read_register;
    input  [7:0]  address;
    output [15:0] data;
    begin
      fork
        receive_bytes(6);
        begin
          send_byte(8'h02);
          send_byte(address);
        end
      join
      data = response[15:0];
      if (received != 6 || response[47:16] !== {16'hFF02, 8'h00, address}) begin
        errors = errors + 1;
        $display("ERROR at %0.1f ns: READ_REG 0x%02h gave %0d bytes, 0x%012h", $realtime, address, received, response);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  reg        trst_high;
  reg [15:0] data;
  integer    pdm_edges;

  always @(posedge pdm_clk[0])
    pdm_edges = pdm_edges + 1;

  initial begin
    pdm_edges = 0;
    trst_high = $test$plusargs("trst_high");
    if (trst_high)
      $display("NOTE  trst_n is held high from power-up");

    // Both resets fall from the unknown supply-ramp level
    #2.0;
    rst_n  = 1'b0;
    trst_n = trst_high ? 1'b1 : 1'b0;

    // Asynchronous resets act without a clock edge
    #50.0;
    checking = 1'b1;

    #350.0;
    trst_n = 1'b1;
    #200.0;
    rst_n = 1'b1;

    // Idle after reset
    repeat (200) @(posedge clk);
    if (host_din_ready !== 1'b1) begin
      errors = errors + 1;
      $display("ERROR at %0.1f ns: host_din_ready is %b 200 clk cycles after reset", $realtime, host_din_ready);
    end
    host_dout_ready = 1'b1;
    read_register(8'h00, data);
    if (data !== 16'h4D42) begin
      errors = errors + 1;
      $display("ERROR at %0.1f ns: ID reads 0x%04h", $realtime, data);
    end

    // Short imaging run from the reset configuration
    write_register(8'h01, 16'h0001);
    repeat (3000) @(posedge clk);
    read_register(8'h02, data);
    if (data !== 16'h0001 || pdm_edges < 100) begin
      errors = errors + 1;
      $display("ERROR at %0.1f ns: STATUS 0x%04h after %0d pdm_clk periods of imaging", $realtime, data, pdm_edges);
    end
    write_register(8'h01, 16'h0000);
    repeat (200) @(posedge clk);

    // A few TAP cycles with tms high keep the TAP in Test-Logic-Reset
    repeat (8) begin
      #50.0 tck = 1'b1;
      #50.0 tck = 1'b0;
    end
    repeat (100) @(posedge clk);

    checking = 1'b0;
    $display("NOTE  %0d samples of the control outputs, %0d with an unknown bit", samples, unknowns);
    if (unknowns == 0 && errors == 0)
      $display("POWER-UP PASS");
    else
      $display("POWER-UP FAIL: %0d samples with an unknown control output, %0d other errors", unknowns, errors);
    $finish;
  end

  initial begin
    #2_000_000.0;
    $display("POWER-UP FAIL: watchdog");
    $finish;
  end

endmodule
