// =============================================================================
// magdalena_tb_pkg.sv : testbench constants and error log
// =============================================================================
package magdalena_tb_pkg;

// -----------------------------------------------------------------------------
// Host commands and packets
// -----------------------------------------------------------------------------
localparam logic [7:0]  CMD_WRITE_REG  = 8'h01;
localparam logic [7:0]  CMD_READ_REG   = 8'h02;
localparam logic [7:0]  CMD_SOFT_RESET = 8'h03;
localparam logic [7:0]  CMD_READ_MEM   = 8'h04;

localparam logic [15:0] HEADER_MAP     = 16'hFF01;
localparam logic [15:0] HEADER_REG     = 16'hFF02;
localparam logic [15:0] HEADER_MEM     = 16'hFF04;
localparam logic [15:0] ABORT_MARKER   = 16'hFFFF;

localparam int          MAP_ROWS       = 18;
localparam int          MAP_COLUMNS    = 24;
localparam int          MAP_BANDS      = 4;
localparam int          MAP_HEADER     = 5;
localparam int          MAP_WORDS      = MAP_HEADER + MAP_ROWS * MAP_COLUMNS * MAP_BANDS;

localparam logic [15:0] MEM_DONE       = 16'h0000;
localparam logic [15:0] MEM_BUSY       = 16'h0001;
localparam logic [15:0] MEM_BAD_ID     = 16'h0002;
localparam int          MEM_ID_AUTO    = 4;
localparam int          CSM_WORDS      = 496;
localparam int          AUTO_WORDS     = 64;
localparam int          CSM_FILE_WORDS = 4 * CSM_WORDS + AUTO_WORDS;

// -----------------------------------------------------------------------------
// Registers
// -----------------------------------------------------------------------------
localparam logic [7:0]  REG_ID          = 8'h00;
localparam logic [7:0]  REG_CONTROL     = 8'h01;
localparam logic [7:0]  REG_STATUS      = 8'h02;
localparam logic [7:0]  REG_WINDOW_HOPS = 8'h03;
localparam logic [7:0]  REG_PDM_OFFSET  = 8'h04;
localparam logic [7:0]  REG_HOP_CYCLES  = 8'h05;
localparam logic [7:0]  REG_MAP_COUNT   = 8'h06;
localparam logic [7:0]  REG_BAND_K0     = 8'h08;
localparam logic [7:0]  REG_UX0         = 8'h0C;
localparam logic [7:0]  REG_DUX         = 8'h0D;
localparam logic [7:0]  REG_UY0         = 8'h0E;
localparam logic [7:0]  REG_DUY         = 8'h0F;
localparam logic [7:0]  REG_MIC_X0      = 8'h20;
localparam logic [7:0]  REG_MIC_Y0      = 8'h40;

localparam logic [15:0] CHIP_ID         = 16'h4D42;

localparam int          STATUS_CAPTURING   = 0;
localparam int          STATUS_MAP_RUNNING = 1;
localparam int          STATUS_BIST_RUN    = 2;
localparam int          STATUS_OVERRUN     = 3;
localparam int          STATUS_BIST_DONE   = 4;
localparam int          STATUS_BIST_PASS   = 5;

function automatic logic [15:0] register_reset_value(input logic [7:0] address);
    case (address)
        REG_ID:          return CHIP_ID;
        REG_WINDOW_HOPS: return 16'd64;
        REG_PDM_OFFSET:  return 16'h1206;
        REG_BAND_K0:     return 16'h0D9D;
        REG_BAND_K0 + 1: return 16'h1ECF;
        REG_BAND_K0 + 2: return 16'h3001;
        REG_BAND_K0 + 3: return 16'h4134;
        REG_UX0:         return 16'hC000;
        REG_DUX:         return 16'h0591;
        REG_UY0:         return 16'hD000;
        REG_DUY:         return 16'h05A6;
        default:         return 16'h0000;
    endcase
endfunction

// Bits that hold what was written
function automatic logic [15:0] register_write_mask(input logic [7:0] address);
    if (address == REG_CONTROL)
        return 16'h0001;
    if (address == REG_WINDOW_HOPS)
        return 16'h07FF;
    if (address == REG_PDM_OFFSET)
        return 16'h1F1F;
    if (address >= REG_BAND_K0 && address <= REG_DUY)
        return 16'hFFFF;
    if (address >= REG_MIC_X0 && address <= REG_MIC_Y0 + 31)
        return 16'hFFFF;
    return 16'h0000;
endfunction

// -----------------------------------------------------------------------------
// TAP
// -----------------------------------------------------------------------------
localparam logic [3:0]  IR_IDCODE      = 4'h1;
localparam logic [3:0]  IR_SCAN_MODE   = 4'h8;
localparam logic [3:0]  IR_BIST_CTRL   = 4'h9;
localparam logic [3:0]  IR_BIST_STATUS = 4'hA;
localparam logic [3:0]  IR_BYPASS      = 4'hF;
localparam logic [3:0]  IR_CAPTURE     = 4'b0101;
localparam logic [31:0] IDCODE         = 32'h1B3F0001;

localparam logic [31:0] BIST_PASS_WORD = 32'h14093000;
localparam int          BIST_DONE_BIT  = 12;
localparam int          BIST_PASS_BIT  = 13;

// -----------------------------------------------------------------------------
// Limits
// -----------------------------------------------------------------------------
localparam int          HOP_CYCLES        = 76800;
localparam int          HOP_CYCLES_LIMIT  = 76800;
localparam int          BIST_CYCLES_LIMIT = 10000;
localparam int          MARCH_CYCLES      = 10 * 512;
localparam int          BIST_RUN_CYCLES   = 5129;

// -----------------------------------------------------------------------------
// Error log
// -----------------------------------------------------------------------------
int error_count = 0;
localparam int PRINTED_ERRORS = 60;

function automatic void error(input string message);
    error_count++;
    if (error_count <= PRINTED_ERRORS)
        $display("ERROR at %0.1f ns: %s", $realtime, message);
    else if (error_count == PRINTED_ERRORS + 1)
        $display("ERROR at %0.1f ns: further errors are counted but not printed", $realtime);
endfunction

function automatic void note(input string message);
    $display("NOTE  at %0.1f ns: %s", $realtime, message);
endfunction

endpackage
