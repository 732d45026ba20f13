// =============================================================================
// host_link_agent.sv : host byte link driver and packet monitor
// =============================================================================
module host_link_agent
    import magdalena_tb_pkg::*;
(
    input  logic       host_clk,
    input  logic       rst_n,
    output logic [7:0] host_din,
    output logic       host_din_valid,
    input  logic       host_din_ready,
    input  logic [7:0] host_dout,
    input  logic       host_dout_valid,
    output logic       host_dout_ready
);

// -----------------------------------------------------------------------------
// Settings
// -----------------------------------------------------------------------------
localparam real DRIVE_DELAY_NS = 6.0;

typedef enum int { READY_ALWAYS, READY_RANDOM, READY_LOW } ready_mode_t;

ready_mode_t ready_mode    = READY_LOW;
int          byte_credit   = 0;
bit          valid_gaps    = 1'b0;
bit          abort_allowed = 1'b0;
int          stall_left    = 0;

// -----------------------------------------------------------------------------
// Command driver
// -----------------------------------------------------------------------------
logic [7:0]  transmit_queue [$];
longint      bytes_accepted = 0;
longint      edges          = 0;

initial begin
    host_din        = 8'h00;
    host_din_valid  = 1'b0;
    host_dout_ready = 1'b0;
    forever begin
        @(posedge host_clk);
        edges++;
        if (host_din_valid && host_din_ready) begin
            if (transmit_queue.size() != 0)
                void'(transmit_queue.pop_front());
            bytes_accepted++;
        end
        if (host_dout_valid && host_dout_ready && byte_credit > 0)
            byte_credit--;

        #(DRIVE_DELAY_NS);
        if (transmit_queue.size() != 0 && (!valid_gaps || host_din_valid || $urandom_range(3) != 0)) begin
            host_din       = transmit_queue[0];
            host_din_valid = 1'b1;
        end else begin
            host_din_valid = 1'b0;
        end

        case (ready_mode)
            READY_ALWAYS: host_dout_ready = 1'b1;
            READY_LOW:    host_dout_ready = byte_credit > 0;
            default: begin
                // Long stalls fill the output FIFO, short ones only gap it
                if (stall_left > 0) begin
                    stall_left--;
                    host_dout_ready = 1'b0;
                end else if ($urandom_range(255) == 0) begin
                    stall_left      = $urandom_range(600, 1);
                    host_dout_ready = 1'b0;
                end else begin
                    host_dout_ready = $urandom_range(3) != 0;
                end
            end
        endcase
    end
end

task automatic send_byte(input logic [7:0] value);
    transmit_queue.push_back(value);
endtask

// Takes a number of output bytes while the port is otherwise held
task automatic take_bytes(input int count, input int timeout_cycles = 2000);
    longint target;
    int     cycles;
    target      = bytes_received + count;
    byte_credit = count;
    cycles      = 0;
    while (bytes_received < target && cycles < timeout_cycles) begin
        @(posedge host_clk);
        cycles++;
    end
    if (bytes_received < target)
        error($sformatf("host: %0d of %0d output bytes taken after %0d cycles", count - byte_credit, count, cycles));
endtask

task automatic flush();
    transmit_queue.delete();
endtask

function automatic int pending_bytes();
    return transmit_queue.size();
endfunction

task automatic wait_sent(input int timeout_cycles = 200000);
    int cycles;
    cycles = 0;
    while (transmit_queue.size() != 0 && cycles < timeout_cycles) begin
        @(posedge host_clk);
        cycles++;
    end
    if (transmit_queue.size() != 0)
        error($sformatf("host: %0d command bytes not taken after %0d cycles", transmit_queue.size(), cycles));
endtask

// -----------------------------------------------------------------------------
// Commands
// -----------------------------------------------------------------------------
task automatic write_reg(input logic [7:0] address, input logic [15:0] data);
    send_byte(CMD_WRITE_REG);
    send_byte(address);
    send_byte(data[15:8]);
    send_byte(data[7:0]);
endtask

task automatic request_reg(input logic [7:0] address);
    send_byte(CMD_READ_REG);
    send_byte(address);
endtask

task automatic request_mem(input logic [3:0] id, input logic [15:0] address);
    send_byte(CMD_READ_MEM);
    send_byte({4'h0, id});
    send_byte(address[15:8]);
    send_byte(address[7:0]);
endtask

task automatic soft_reset();
    send_byte(CMD_SOFT_RESET);
endtask

// -----------------------------------------------------------------------------
// Byte monitor and packet parser
// -----------------------------------------------------------------------------
typedef enum int { PARSE_IDLE, PARSE_MAP, PARSE_REG, PARSE_MEM } parse_state_t;

parse_state_t parse_state = PARSE_IDLE;
logic [7:0]   high_byte   = 8'h00;
bit           have_high   = 1'b0;
int           packet_index = 0;
logic [15:0]  packet_words [0:6];

logic [31:0]  reg_queue [$];
logic [95:0]  mem_queue [$];
longint       bytes_received = 0;
longint       packets_received = 0;

logic [15:0]  map_words [0:MAP_WORDS-1];
int           map_length      = 0;
bit           map_open        = 1'b0;
bit           map_aborted     = 1'b0;
int           map_headers     = 0;
int           maps_finished   = 0;
int           map_aborts      = 0;
realtime      map_header_time = 0.0;

initial begin
    foreach (packet_words[i])
        packet_words[i] = 16'h0000;
    foreach (map_words[i])
        map_words[i] = 16'h0000;
end

function automatic void finish_map(input bit aborted);
    map_open    = 1'b0;
    map_aborted = aborted;
    maps_finished++;
    if (aborted)
        map_aborts++;
    parse_state = PARSE_IDLE;
endfunction

function automatic void take_word(input logic [15:0] word);
    case (parse_state)
        PARSE_IDLE: begin
            packet_words[0] = word;
            packet_index    = 1;
            case (word)
                HEADER_MAP: begin
                    parse_state     = PARSE_MAP;
                    map_words[0]    = word;
                    map_length      = 1;
                    map_open        = 1'b1;
                    map_aborted     = 1'b0;
                    map_header_time = $realtime;
                    map_headers++;
                end
                HEADER_REG:   parse_state = PARSE_REG;
                HEADER_MEM:   parse_state = PARSE_MEM;
                ABORT_MARKER: error("host: abort marker 0xFFFF outside a map packet");
                default:      error($sformatf("host: word 0x%04h outside a packet", word));
            endcase
        end

        PARSE_MAP: begin
            if (word == ABORT_MARKER) begin
                if (!abort_allowed)
                    error($sformatf("host: unexpected 0xFFFF at map word %0d (a pixel word may never be 0xFFFF)",
                                    map_length));
                finish_map(1'b1);
            end else begin
                if (map_length >= 1 && map_length <= 2 && word[15])
                    error($sformatf("host: map header word %0d is 0x%04h, bit 15 must be clear", map_length, word));
                if (map_length >= 3 && map_length <= 4 && (word[15] || word[7]))
                    error($sformatf("host: map exponent word %0d is 0x%04h, exponents are at most 0x7F",
                                    map_length, word));
                map_words[map_length] = word;
                map_length++;
                if (map_length == MAP_WORDS)
                    finish_map(1'b0);
            end
        end

        PARSE_REG: begin
            packet_words[packet_index] = word;
            packet_index++;
            if (packet_index == 3) begin
                reg_queue.push_back({packet_words[1], packet_words[2]});
                packets_received++;
                parse_state = PARSE_IDLE;
            end
        end

        default: begin
            packet_words[packet_index] = word;
            packet_index++;
            if (packet_index == 7) begin
                mem_queue.push_back({packet_words[1], packet_words[2], packet_words[3], packet_words[4],
                                     packet_words[5], packet_words[6]});
                packets_received++;
                parse_state = PARSE_IDLE;
            end
        end
    endcase
endfunction

// A chip reset drops every packet in flight
always @(posedge host_clk or negedge rst_n) begin
    if (!rst_n) begin
        parse_state = PARSE_IDLE;
        have_high   = 1'b0;
        if (map_open)
            finish_map(1'b1);
        reg_queue.delete();
        mem_queue.delete();
    end else if (host_dout_valid && host_dout_ready) begin
        bytes_received++;
        if (have_high) begin
            have_high = 1'b0;
            take_word({high_byte, host_dout});
        end else begin
            high_byte = host_dout;
            have_high = 1'b1;
        end
    end
end

// -----------------------------------------------------------------------------
// Responses
// -----------------------------------------------------------------------------
task automatic take_reg(input logic [7:0] address, output logic [15:0] data, input int timeout_cycles = 120000);
    int cycles;
    logic [31:0] response;
    cycles = 0;
    data   = 16'h0000;
    while (reg_queue.size() == 0 && cycles < timeout_cycles) begin
        @(posedge host_clk);
        cycles++;
    end
    if (reg_queue.size() == 0) begin
        error($sformatf("host: no REG response for address 0x%02h after %0d cycles", address, cycles));
        return;
    end
    response = reg_queue.pop_front();
    data     = response[15:0];
    if (response[31:16] != {8'h00, address})
        error($sformatf("host: REG response echoes 0x%04h, expected 0x%04h", response[31:16], {8'h00, address}));
endtask

task automatic read_reg(input logic [7:0] address, output logic [15:0] data, input int timeout_cycles = 120000);
    request_reg(address);
    take_reg(address, data, timeout_cycles);
endtask

task automatic check_reg(input logic [7:0] address, input logic [15:0] expected, input logic [15:0] mask = 16'hFFFF);
    logic [15:0] data;
    read_reg(address, data);
    if ((data & mask) != (expected & mask))
        error($sformatf("register 0x%02h read 0x%04h, expected 0x%04h (mask 0x%04h)", address, data, expected, mask));
endtask

task automatic take_mem(input logic [3:0] id, input logic [15:0] address, output logic [15:0] status,
                        output logic [63:0] data, input int timeout_cycles = 120000);
    int cycles;
    logic [95:0] response;
    logic [15:0] echo;
    cycles = 0;
    status = 16'hFFFF;
    data   = 64'h0;
    while (mem_queue.size() == 0 && cycles < timeout_cycles) begin
        @(posedge host_clk);
        cycles++;
    end
    if (mem_queue.size() == 0) begin
        error($sformatf("host: no MEM response for id %0d address 0x%03h after %0d cycles", id, address, cycles));
        return;
    end
    response = mem_queue.pop_front();
    echo     = response[95:80];
    status   = response[79:64];
    data     = response[63:0];
    if (echo != {id, address[11:0]})
        error($sformatf("host: MEM response echoes 0x%04h, expected 0x%04h", echo, {id, address[11:0]}));
endtask

task automatic read_mem(input logic [3:0] id, input logic [15:0] address, output logic [15:0] status,
                        output logic [63:0] data);
    request_mem(id, address);
    take_mem(id, address, status, data);
endtask

// -----------------------------------------------------------------------------
// Maps
// -----------------------------------------------------------------------------
task automatic wait_map_header(input int count, input longint timeout_cycles);
    longint cycles;
    cycles = 0;
    while (map_headers < count && cycles < timeout_cycles) begin
        @(posedge host_clk);
        cycles++;
    end
    if (map_headers < count)
        error($sformatf("host: map header %0d not seen after %0d host cycles", count, cycles));
endtask

task automatic wait_map_end(input int count, input longint timeout_cycles);
    longint cycles;
    cycles = 0;
    while (maps_finished < count && cycles < timeout_cycles) begin
        @(posedge host_clk);
        cycles++;
    end
    if (maps_finished < count)
        error($sformatf("host: map %0d not finished after %0d host cycles (%0d words so far)",
                        count, cycles, map_length));
endtask

task automatic wait_map_words(input int words, input longint timeout_cycles);
    longint cycles;
    cycles = 0;
    while (map_open && map_length < words && cycles < timeout_cycles) begin
        @(posedge host_clk);
        cycles++;
    end
    if (!map_open || map_length < words)
        error($sformatf("host: map stopped or stalled at word %0d, waiting for %0d", map_length, words));
endtask

endmodule
