// =============================================================================
// jtag_agent.sv : IEEE 1149.1 driver with TAP state tracking
// =============================================================================
module jtag_agent
    import magdalena_tb_pkg::*;
(
    input  logic tck,
    input  logic trst_n,
    output logic tms,
    output logic tdi,
    input  logic tdo
);

// Inputs change 60 ns after the rising edge, inside the board's share of the period
localparam real DRIVE_DELAY_NS = 10.0;

typedef enum int {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
} tap_state_t;

tap_state_t state            = TEST_LOGIC_RESET;
bit         reset_seen       = 1'b1;
realtime    rise_time        = 0.0;
realtime    update_time      = 0.0;
realtime    update_exit_time = 0.0;
realtime    capture_time     = 0.0;

initial begin
    tms = 1'b1;
    tdi = 1'b0;
end

function automatic tap_state_t next_state(input tap_state_t current, input logic mode);
    case (current)
        TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
        RUN_TEST_IDLE:    return mode ? SELECT_DR : RUN_TEST_IDLE;
        SELECT_DR:        return mode ? SELECT_IR : CAPTURE_DR;
        CAPTURE_DR:       return mode ? EXIT1_DR : SHIFT_DR;
        SHIFT_DR:         return mode ? EXIT1_DR : SHIFT_DR;
        EXIT1_DR:         return mode ? UPDATE_DR : PAUSE_DR;
        PAUSE_DR:         return mode ? EXIT2_DR : PAUSE_DR;
        EXIT2_DR:         return mode ? UPDATE_DR : SHIFT_DR;
        UPDATE_DR:        return mode ? SELECT_DR : RUN_TEST_IDLE;
        SELECT_IR:        return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
        CAPTURE_IR:       return mode ? EXIT1_IR : SHIFT_IR;
        SHIFT_IR:         return mode ? EXIT1_IR : SHIFT_IR;
        EXIT1_IR:         return mode ? UPDATE_IR : PAUSE_IR;
        PAUSE_IR:         return mode ? EXIT2_IR : PAUSE_IR;
        EXIT2_IR:         return mode ? UPDATE_IR : SHIFT_IR;
        default:          return mode ? SELECT_DR : RUN_TEST_IDLE;
    endcase
endfunction

// -----------------------------------------------------------------------------
// State tracking and tdo check
// -----------------------------------------------------------------------------
// tdo is set on the falling edge from the state entered at the rising edge
// before it, so outside Shift-IR and Shift-DR it must read 0 here.
// The tdo register sits on a scan chain, so in test mode it may hold any value
bit tdo_check = 1'b1;

always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
        state      = TEST_LOGIC_RESET;
        reset_seen = 1'b1;
    end else begin
        if (tdo_check && !reset_seen && state != SHIFT_IR && state != SHIFT_DR && tdo !== 1'b0)
            error($sformatf("jtag: tdo is %b outside Shift-IR and Shift-DR (state %s)", tdo, state.name()));
        reset_seen = 1'b0;
        rise_time  = $realtime;
        if (next_state(state, tms) == UPDATE_DR)
            update_time = $realtime;
        if (state == UPDATE_DR)
            update_exit_time = $realtime;
        if (state == CAPTURE_DR)
            capture_time = $realtime;
        state = next_state(state, tms);
    end
end

// -----------------------------------------------------------------------------
// Steps
// -----------------------------------------------------------------------------
// tdo moves only on falling edges, so it is read 1 ns after the rising edge,
// once the state tracker above has seen that edge.
task automatic step(input logic mode, input logic data, output logic sampled);
    @(negedge tck);
    #(DRIVE_DELAY_NS);
    tms = mode;
    tdi = data;
    @(posedge tck);
    #1;
    sampled = tdo;
endtask

task automatic idle_cycles(input int count);
    logic unused;
    for (int i = 0; i < count; i++)
        step(1'b0, 1'b0, unused);
endtask

// Five cycles with tms high reach Test-Logic-Reset from any state
task automatic reset_by_tms();
    logic unused;
    for (int i = 0; i < 5; i++)
        step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    if (state != RUN_TEST_IDLE)
        error($sformatf("jtag: not in Run-Test/Idle after reset (%s)", state.name()));
endtask

task automatic shift_ir(input logic [3:0] value, output logic [3:0] captured);
    logic unused;
    if (state != RUN_TEST_IDLE && state != TEST_LOGIC_RESET)
        error($sformatf("jtag: IR scan started in %s", state.name()));
    if (state == TEST_LOGIC_RESET)
        step(1'b0, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++)
        step(i == 3, value[i], captured[i]);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    if (captured != IR_CAPTURE)
        error($sformatf("jtag: Capture-IR gave %b, expected %b", captured, IR_CAPTURE));
endtask

task automatic shift_dr(input int length, input logic [63:0] value, output logic [63:0] captured);
    logic unused;
    if (state != RUN_TEST_IDLE && state != TEST_LOGIC_RESET)
        error($sformatf("jtag: DR scan started in %s", state.name()));
    if (state == TEST_LOGIC_RESET)
        step(1'b0, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    shift_dr_from_select(length, value, captured);
endtask

task automatic shift_dr_from_select(input int length, input logic [63:0] value, output logic [63:0] captured);
    logic unused;
    captured = 64'h0;
    if (state != SELECT_DR)
        error($sformatf("jtag: DR scan continued from %s, expected Select-DR-Scan", state.name()));
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++)
        step(i == length - 1, value[i], captured[i]);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
endtask

function automatic bit in_run_test_idle();
    return state == RUN_TEST_IDLE;
endfunction

// With tck stopped low in Run-Test/Idle, tms is set ahead of the next rising
// edge, so that the edge that restarts tck already leaves the state
task automatic drive_while_stopped(input logic mode);
    if (state != RUN_TEST_IDLE || tck)
        error($sformatf("jtag: tms driven with tck %b in %s, expected tck stopped low in Run-Test/Idle", tck,
                        state.name()));
    tms = mode;
    tdi = 1'b0;
endtask

// The scan rests in Pause after bit pause_after and again after the last bit,
// so that Exit2 is left once towards Shift and once towards Update
task automatic shift_paused(input bit instruction, input int length, input int pause_after,
                            input logic [63:0] value, output logic [63:0] captured);
    logic unused;
    bit   leave;
    captured = 64'h0;
    if (state != RUN_TEST_IDLE && state != TEST_LOGIC_RESET)
        error($sformatf("jtag: paused scan started in %s", state.name()));
    if (state == TEST_LOGIC_RESET)
        step(1'b0, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    if (instruction)
        step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
        leave = (i == pause_after) || (i == length - 1);
        step(leave, value[i], captured[i]);
        if (leave) begin
            step(1'b0, 1'b0, unused);
            step(1'b0, 1'b0, unused);
            step(1'b1, 1'b0, unused);
            step(i == length - 1, 1'b0, unused);
        end
    end
    step(1'b0, 1'b0, unused);
    if (instruction && captured[3:0] != IR_CAPTURE)
        error($sformatf("jtag: Capture-IR gave %b in a paused scan, expected %b", captured[3:0], IR_CAPTURE));
endtask

// A DR scan that stops in Pause-DR, so that the caller chooses the tck edge
// of its update
task automatic shift_dr_to_pause(input int length, input logic [63:0] value, output logic [63:0] captured);
    logic unused;
    captured = 64'h0;
    if (state != RUN_TEST_IDLE)
        error($sformatf("jtag: DR scan started in %s", state.name()));
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++)
        step(i == length - 1, value[i], captured[i]);
    step(1'b0, 1'b0, unused);
endtask

task automatic stay_in_pause();
    logic unused;
    if (state != PAUSE_DR)
        error($sformatf("jtag: expected Pause-DR, found %s", state.name()));
    step(1'b0, 1'b0, unused);
endtask

// The data register takes the scanned value at the rising edge of tck that
// leaves Update-DR, three tck periods after the rising edge before the call
task automatic update_from_pause();
    logic unused;
    if (state != PAUSE_DR)
        error($sformatf("jtag: update from %s, expected Pause-DR", state.name()));
    step(1'b1, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
endtask

// Capture goes straight to Exit1 and Update, so no bit is shifted
task automatic scan_without_shift(input bit instruction);
    logic unused;
    if (state == TEST_LOGIC_RESET)
        step(1'b0, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    if (instruction)
        step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
endtask

task automatic load_instruction(input logic [3:0] value);
    logic [3:0] captured;
    shift_ir(value, captured);
endtask

task automatic read_dr32(output logic [31:0] value);
    logic [63:0] captured;
    shift_dr(32, 64'h0, captured);
    value = captured[31:0];
endtask

endmodule
