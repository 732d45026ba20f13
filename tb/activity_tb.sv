// =============================================================================
// activity_tb.sv: switching activity windows of the chip netlist
// =============================================================================
`timescale 1ns/1ps

module activity_tb;

import magdalena_tb_pkg::*;

magdalena_tb bench ();

bit window_open = 1'b0;

// Generated from the netlist: bist_enable, the A_BIST_EN pin of one macro,
// and the read and write counts of every macro while the window is open
`include "activity_probes.svh"

// -----------------------------------------------------------------------------
// Window
// -----------------------------------------------------------------------------
// Frame 1 is taken at the second hop boundary after capture starts, once the
// ring holds 128 samples, and frame 2 at the third. The map of the two-hop
// workload window starts when the pair work of frame 2 ends, about 59,400
// cycles later, and runs for about 430,000 cycles. A hop-long window that
// starts 20,000 cycles after the second boundary therefore holds exactly one
// frame of work even if the boundary is a few thousand cycles late, and the
// fifth hop lies inside the map.
localparam longint HOP_OFFSET   = 20000;
localparam longint IDLE_SETTLE  = 200;
localparam longint IDLE_LENGTH  = 6400;

string   window    = "";
string   saif_path = "activity.saif";
realtime start_ns  = 0.0;
longint  start_cycle;

task automatic open_window();
    $dumpfile(saif_path);
    $dumpvars(0, bench.dut);
    start_ns    = $realtime;
    start_cycle = bench.clk_cycles;
    window_open = 1'b1;
endtask

task automatic close_window();
    window_open = 1'b0;
    $dumpflush;
    for (int index = 0; index < MACRO_COUNT; index++)
        $display("ACTIVITY macro %s reads %0d writes %0d bist_reads %0d bist_writes %0d", macro_names[index],
                 macro_reads[index], macro_writes[index], macro_bist_reads[index], macro_bist_writes[index]);
    $display("ACTIVITY window %s start_ps %0d end_ps %0d clk_cycles %0d", window,
             longint'(start_ns * 1000.0), longint'($realtime * 1000.0), bench.clk_cycles - start_cycle);
    $finish;
endtask

task automatic wait_cycles(input longint cycles);
    repeat (cycles) @(posedge bench.clk);
endtask

task automatic wait_capture(input longint cycles);
    wait (bench.capture_start_cycle != 0);
    if (bench.clk_cycles < bench.capture_start_cycle + cycles)
        wait_cycles(bench.capture_start_cycle + cycles - bench.clk_cycles);
endtask

initial begin
    if (!$value$plusargs("window=%s", window))
        window = "";
    void'($value$plusargs("saif=%s", saif_path));

    case (window)
        // Configured, pdm_clk stopped, nothing requested over the host link
        "idle": begin
            wait (bench.pdm_expect == bench.PDM_STOPPED);
            wait_cycles(IDLE_SETTLE);
            open_window();
            wait_cycles(IDLE_LENGTH);
            close_window();
        end

        // One hop of capture, frame and pair work
        "hop": begin
            wait_capture(2 * HOP_CYCLES + HOP_OFFSET);
            open_window();
            wait_cycles(HOP_CYCLES);
            close_window();
        end

        // One hop of capture while the map is formed and sent
        "map": begin
            wait_capture(4 * HOP_CYCLES);
            open_window();
            wait_cycles(HOP_CYCLES);
            close_window();
        end

        // The whole March C- run requested while imaging, from A_BIST_EN
        // high to low
        "bist": begin
            wait (bench.capture_start_cycle != 0);
            @(posedge bist_enable);
            open_window();
            @(negedge bist_enable);
            close_window();
        end

        default: begin
            $display("ACTIVITY unknown window '%s'", window);
            $finish;
        end
    endcase
end

endmodule
