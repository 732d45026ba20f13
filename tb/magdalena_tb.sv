// =============================================================================
// magdalena_tb.sv : chip-level self-checking testbench
// =============================================================================
module magdalena_tb;

import magdalena_tb_pkg::*;

// -----------------------------------------------------------------------------
// Pins
// -----------------------------------------------------------------------------
logic        clk      = 1'b0;
logic        host_clk = 1'b0;
logic        tck      = 1'b0;
logic        rst_n    = 1'b1;
logic        trst_n   = 1'b1;
logic        scan_en  = 1'b0;
logic        tms;
logic        tdi;
wire         tdo;
logic [7:0]  host_din;
logic        host_din_valid;
wire         host_din_ready;
wire  [7:0]  host_dout;
wire         host_dout_valid;
logic        host_dout_ready;
logic [15:0] pdm_dat;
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

// -----------------------------------------------------------------------------
// Board
// -----------------------------------------------------------------------------
logic       checks_enabled = 1'b0;
logic       scan_window    = 1'b0;
logic [1:0] pdm_expect     = 2'd0;

localparam logic [1:0] PDM_ANY     = 2'd0;
localparam logic [1:0] PDM_RUNNING = 2'd1;
localparam logic [1:0] PDM_STOPPED = 2'd2;

host_link_agent host (
    .host_clk        (host_clk),
    .rst_n           (rst_n),
    .host_din        (host_din),
    .host_din_valid  (host_din_valid),
    .host_din_ready  (host_din_ready),
    .host_dout       (host_dout),
    .host_dout_valid (host_dout_valid),
    .host_dout_ready (host_dout_ready)
);

jtag_agent jtag (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo)
);

pdm_microphones microphones (
    .pdm_clk (pdm_clk),
    .pdm_dat (pdm_dat)
);

magdalena_pin_checker pins (
    .clk             (clk),
    .host_clk        (host_clk),
    .rst_n           (rst_n),
    .enabled         (checks_enabled),
    .scan_window     (scan_window),
    .pdm_expect      (pdm_expect),
    .host_din_ready  (host_din_ready),
    .host_dout       (host_dout),
    .host_dout_valid (host_dout_valid),
    .host_dout_ready (host_dout_ready),
    .pdm_clk         (pdm_clk)
);

// -----------------------------------------------------------------------------
// Clocks
// -----------------------------------------------------------------------------
// The three clocks start at unrelated fractions of a nanosecond so that their
// edges never line up.
real    clk_period_ns  = 8.6806;
real    host_period_ns = 40.0;
real    tck_period_ns  = 100.0;
longint clk_cycles     = 0;

initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
        clk_period_ns = 8.6806;
    #(1.37);
    forever begin
        clk = 1'b1;
        #(clk_period_ns / 2.0);
        clk = 1'b0;
        #(clk_period_ns / 2.0);
    end
end

initial begin
    #(3.91);
    forever begin
        host_clk = 1'b1;
        #(host_period_ns / 2.0);
        host_clk = 1'b0;
        #(host_period_ns / 2.0);
    end
end

// tck can be held low after a falling edge and restarted with a rising edge
// at a chosen time
bit      tck_stopped   = 1'b0;
realtime tck_stop_time = 0.0;

initial begin
    #(17.29);
    forever begin
        tck = 1'b1;
        #(tck_period_ns / 2.0);
        tck = 1'b0;
        #(tck_period_ns / 2.0);
        wait (!tck_stopped);
    end
end

realtime clk_rise_time   = 0.0;
real     clk_rise_period = 0.0;

always @(posedge clk) begin
    clk_cycles++;
    if (clk_cycles > 1)
        clk_rise_period = $realtime - clk_rise_time;
    clk_rise_time = $realtime;
end

// First rising edge of clk after a given time, from the edges seen so far
function automatic realtime next_clk_rise(input realtime after);
    return clk_rise_time + $ceil((after - clk_rise_time) / clk_rise_period) * clk_rise_period;
endfunction

// pdm_clk is registered on clk, so it is sampled between the rising edges
realtime pdm_rise_time = -1.0;
logic    pdm_sampled   = 1'b0;

always @(negedge clk) begin
    if (pdm_clk[0] && !pdm_sampled)
        pdm_rise_time = clk_rise_time;
    pdm_sampled = pdm_clk[0];
end

task automatic wait_clk(input longint cycles);
    repeat (cycles) @(posedge clk);
endtask

function automatic longint host_cycles(input longint clk_count);
    return longint'(real'(clk_count) * clk_period_ns / host_period_ns) + 100;
endfunction

// tck falls once more after the call and then stays low
task automatic stop_tck();
    if (!tck || !jtag.in_run_test_idle())
        error("bench: tck can only be stopped from its high phase in Run-Test/Idle");
    tck_stopped = 1'b1;
    @(negedge tck);
    tck_stop_time = $realtime;
endtask

// Returns 1 ns after the rising edge that restarts tck, as a JTAG step does
task automatic restart_tck(input realtime rise);
    if (rise < $realtime || rise < tck_stop_time + tck_period_ns / 2.0)
        error($sformatf("bench: tck restart placed at %0.3f ns, before the end of its low phase", rise));
    else
        #(rise - $realtime);
    tck_stopped = 1'b0;
    @(posedge tck);
    #1;
endtask

// -----------------------------------------------------------------------------
// Scenario files
// -----------------------------------------------------------------------------
localparam int MAP_WRITES = 4;

string       test_name = "";
bit   [24:0] config_file [0:255];
bit   [16:0] map_file    [0:MAP_WORDS-1];
bit   [64:0] csm_file    [0:CSM_FILE_WORDS-1];
int          config_count = 0;
int          info_window_hops = -1;
int          info_pdm_lines   = -1;
int          map_write_count  = 0;
int          map_write_pixel   [1:MAP_WRITES];
logic [7:0]  map_write_address [1:MAP_WRITES];
logic [15:0] map_write_data    [1:MAP_WRITES];
bit          peak_given  [0:MAP_BANDS-1];
int          peak_row    [0:MAP_BANDS-1];
int          peak_column [0:MAP_BANDS-1];

task automatic load_scenario(input string name);
    string path;
    string line;
    int    file;
    int    band;
    int    row;
    int    column;
    int    value;
    int    number;
    int    pixel;
    int    address;

    path = {"tests/cases/", name, "/"};

    foreach (config_file[i])
        config_file[i] = 25'h100_0000;
    foreach (map_file[i])
        map_file[i] = 17'h1_0000;
    foreach (csm_file[i])
        csm_file[i] = 65'h1_0000_0000_0000_0000;
    $readmemh({path, "config.hex"}, config_file);
    $readmemh({path, "map.hex"}, map_file);
    $readmemh({path, "csm.hex"}, csm_file);

    config_count = 0;
    while (config_count < 256 && !config_file[config_count][24])
        config_count++;
    if (config_count == 0)
        error($sformatf("scenario %s: config.hex holds no register writes", name));
    foreach (map_file[i])
        if (map_file[i][16]) begin
            error($sformatf("scenario %s: map.hex ends at line %0d of %0d", name, i, MAP_WORDS));
            break;
        end
    foreach (csm_file[i])
        if (csm_file[i][64]) begin
            error($sformatf("scenario %s: csm.hex ends at line %0d of %0d", name, i, CSM_FILE_WORDS));
            break;
        end

    foreach (peak_given[band_index])
        peak_given[band_index] = 1'b0;
    map_write_count = 0;
    file = $fopen({path, "info.txt"}, "r");
    if (file == 0) begin
        error($sformatf("scenario %s: info.txt cannot be read", name));
    end else begin
        while (!$feof(file)) begin
            line = "";
            void'($fgets(line, file));
            if ($sscanf(line, "peak_band%d row %d column %d", band, row, column) == 3 && band >= 0 && band < MAP_BANDS) begin
                peak_given[band]  = 1'b1;
                peak_row[band]    = row;
                peak_column[band] = column;
            end else if ($sscanf(line, "map_write%d pixel %d register %h data %h", number, pixel, address, value) == 4
                         && number == map_write_count + 1 && number <= MAP_WRITES) begin
                map_write_count           = number;
                map_write_pixel[number]   = pixel;
                map_write_address[number] = 8'(address);
                map_write_data[number]    = 16'(value);
            end else if ($sscanf(line, "window_hops %d", value) == 1) begin
                info_window_hops = value;
            end else if ($sscanf(line, "pdm_lines %d", value) == 1) begin
                info_pdm_lines = value;
            end
        end
        $fclose(file);
    end

    microphones.load({path, "pdm.hex"}, clk_period_ns);
    if (info_pdm_lines != microphones.line_count)
        error($sformatf("scenario %s: pdm.hex has %0d lines, info.txt says %0d", name,
                        microphones.line_count, info_pdm_lines));
    note($sformatf("scenario %s: %0d register writes, window of %0d hops", name, config_count, info_window_hops));
endtask

// -----------------------------------------------------------------------------
// Resets
// -----------------------------------------------------------------------------
task automatic wait_link_ready(input int timeout_cycles = 400);
    int cycles;
    cycles = 0;
    while (!host_din_ready && cycles < timeout_cycles) begin
        @(posedge host_clk);
        cycles++;
    end
    if (!host_din_ready)
        error($sformatf("host_din_ready still low %0d host cycles after reset", cycles));
endtask

// Both resets fall together at power-up and rise apart, off every clock edge
task automatic power_up();
    rst_n  = 1'b1;
    trst_n = 1'b1;
    #(0.53);
    rst_n  = 1'b0;
    trst_n = 1'b0;
    #(97.11);
    checks_enabled = 1'b1;
    #(213.37);
    trst_n = 1'b1;
    #(61.73);
    rst_n = 1'b1;
    wait_link_ready();
    host.ready_mode = host.READY_ALWAYS;
endtask

// -----------------------------------------------------------------------------
// Registers and imaging
// -----------------------------------------------------------------------------
task automatic load_config();
    logic [7:0]  address;
    logic [15:0] data;
    logic [15:0] readback;
    for (int i = 0; i < config_count; i++)
        host.write_reg(config_file[i][23:16], config_file[i][15:0]);
    for (int i = 0; i < config_count; i++)
        host.request_reg(config_file[i][23:16]);
    for (int i = 0; i < config_count; i++) begin
        address = config_file[i][23:16];
        data    = config_file[i][15:0];
        host.take_reg(address, readback);
        if (readback != (data & register_write_mask(address)))
            error($sformatf("configuration register 0x%02h read 0x%04h after writing 0x%04h", address, readback, data));
    end
    host.check_reg(REG_WINDOW_HOPS, 16'(info_window_hops));
endtask

longint capture_start_cycle = 0;

task automatic start_imaging();
    int starts;
    int cycles;
    starts = microphones.starts[0];
    host.write_reg(REG_CONTROL, 16'h0001);
    cycles = 0;
    while (microphones.starts[0] == starts && cycles < 4000) begin
        @(posedge clk);
        cycles++;
    end
    if (microphones.starts[0] == starts)
        error("pdm_clk did not start after CONTROL.enable was set");
    capture_start_cycle = clk_cycles;
    pdm_expect          = PDM_RUNNING;
endtask

task automatic stop_imaging();
    pdm_expect = PDM_ANY;
    host.write_reg(REG_CONTROL, 16'h0000);
    host.wait_sent();
endtask

// Capture is enabled only while no BIST run is active, so no STATUS word
// shows both
task automatic read_status(output logic [15:0] status);
    host.read_reg(REG_STATUS, status);
    if (status[STATUS_CAPTURING] && status[STATUS_BIST_RUN])
        error($sformatf("STATUS 0x%04h shows capture and a BIST run at once", status));
endtask

// Polls STATUS for a time and fails on any sign of a BIST run
task automatic expect_no_bist(input longint cycles, input string reason, input bit done = 1'b0);
    logic [15:0] status;
    longint      end_cycle;
    int          polls;
    end_cycle = clk_cycles + cycles;
    polls     = 0;
    while (clk_cycles < end_cycle) begin
        read_status(status);
        polls++;
        if (status[STATUS_BIST_RUN] || status[STATUS_BIST_DONE] != done) begin
            error($sformatf("BIST run started %s (STATUS 0x%04h)", reason, status));
            return;
        end
    end
    note($sformatf("no BIST run %s over %0d clk cycles (%0d STATUS reads)", reason, cycles, polls));
endtask

// -----------------------------------------------------------------------------
// Map checks
// -----------------------------------------------------------------------------
function automatic string map_word_name(input int index);
    int pixel;
    if (index < MAP_HEADER)
        return $sformatf("header word %0d", index);
    pixel = index - MAP_HEADER;
    return $sformatf("word %0d (row %0d column %0d band %0d)", index, pixel / (MAP_COLUMNS * MAP_BANDS),
                     (pixel / MAP_BANDS) % MAP_COLUMNS, pixel % MAP_BANDS);
endfunction

function automatic logic [15:0] expected_map_word(input int index, input int map_number);
    if (index == 1)
        return 16'(map_number);
    return map_file[index][15:0];
endfunction

localparam int PREFIX_PIXELS = 40;

// A map cut short must match the model up to the abort marker
function automatic void check_map(input int map_number, input bit cut_short, input string label);
    int mismatches;
    int length;
    logic [15:0] got;
    logic [15:0] expected;
    length     = host.map_length;
    mismatches = 0;
    if (cut_short && !host.map_aborted)
        error($sformatf("%s: map was not closed by the abort marker", label));
    if (!cut_short && host.map_aborted)
        error($sformatf("%s: map ended by an abort marker after %0d words", label, length));
    else if (!cut_short && length != MAP_WORDS)
        error($sformatf("%s: map has %0d words, expected %0d", label, length, MAP_WORDS));
    for (int i = 0; i < length; i++) begin
        got      = host.map_words[i];
        expected = expected_map_word(i, map_number);
        if (got != expected) begin
            mismatches++;
            if (mismatches <= 12)
                error($sformatf("%s: %s is 0x%04h, expected 0x%04h", label, map_word_name(i), got, expected));
        end
    end
    if (mismatches > 0)
        error($sformatf("%s: %0d of %0d words differ from the model", label, mismatches, length));
    else if (cut_short)
        note($sformatf("%s: %0d words match the model up to the abort marker", label, length));
    else
        note($sformatf("%s: %0d words match the model", label, length));
endfunction

// Every pixel sums all CSM entries, so a prefix already proves the whole matrix
task automatic check_map_prefix(input int map_number, input int pixels, input string label);
    int mismatches;
    host.wait_map_words(MAP_HEADER + MAP_BANDS * pixels, host_cycles(longint'(pixels) * 4000));
    mismatches = 0;
    for (int i = 0; i < MAP_HEADER + MAP_BANDS * pixels; i++)
        if (host.map_words[i] != expected_map_word(i, map_number)) begin
            mismatches++;
            if (mismatches <= 12)
                error($sformatf("%s: %s is 0x%04h, expected 0x%04h", label, map_word_name(i), host.map_words[i],
                                expected_map_word(i, map_number)));
        end
    if (mismatches == 0)
        note($sformatf("%s: header and %0d pixels match the model with map number %0d", label, pixels, map_number));
endtask

function automatic void check_peaks(input string label);
    int best_row;
    int best_column;
    logic [15:0] best;
    logic [15:0] value;
    for (int band = 0; band < MAP_BANDS; band++) begin
        if (!peak_given[band])
            continue;
        best        = 16'h0000;
        best_row    = 0;
        best_column = 0;
        for (int row = 0; row < MAP_ROWS; row++)
            for (int column = 0; column < MAP_COLUMNS; column++) begin
                value = host.map_words[MAP_HEADER + (row * MAP_COLUMNS + column) * MAP_BANDS + band];
                if (value > best) begin
                    best        = value;
                    best_row    = row;
                    best_column = column;
                end
            end
        if (best_row != peak_row[band] || best_column != peak_column[band])
            error($sformatf("%s: band %0d peaks at row %0d column %0d, expected row %0d column %0d", label, band,
                            best_row, best_column, peak_row[band], peak_column[band]));
        else
            note($sformatf("%s: band %0d peak %0d at row %0d column %0d as expected", label, band, best,
                           best_row, best_column));
    end
endfunction

// -----------------------------------------------------------------------------
// Memory readback
// -----------------------------------------------------------------------------
function automatic string memory_word_name(input int index);
    if (index < 4 * CSM_WORDS)
        return $sformatf("csm%0d[%0d]", index / CSM_WORDS, index % CSM_WORDS);
    return $sformatf("auto_ram[%0d]", index - 4 * CSM_WORDS);
endfunction

function automatic string memory_word_fields(input int index, input logic [63:0] word);
    if (index < 4 * CSM_WORDS)
        return $sformatf("Mr 0x%07h Mi 0x%07h F %0d", word[27:0], word[55:28], word[63:56]);
    return $sformatf("odd M 0x%07h F %0d, even M 0x%07h F %0d", word[57:32], word[63:58], word[25:0], word[31:26]);
endfunction

task automatic check_memories(input string label, input int first_index = 0);
    logic [3:0]  id;
    logic [15:0] address;
    logic [15:0] status;
    logic [63:0] data;
    logic [63:0] expected;
    int          mismatches;
    mismatches = 0;
    for (int index = first_index; index < CSM_FILE_WORDS; index++) begin
        id      = (index < 4 * CSM_WORDS) ? 4'(index / CSM_WORDS) : 4'(MEM_ID_AUTO);
        address = (index < 4 * CSM_WORDS) ? 16'(index % CSM_WORDS) : 16'(index - 4 * CSM_WORDS);
        host.request_mem(id, address);
    end
    for (int index = first_index; index < CSM_FILE_WORDS; index++) begin
        id       = (index < 4 * CSM_WORDS) ? 4'(index / CSM_WORDS) : 4'(MEM_ID_AUTO);
        address  = (index < 4 * CSM_WORDS) ? 16'(index % CSM_WORDS) : 16'(index - 4 * CSM_WORDS);
        expected = csm_file[index][63:0];
        host.take_mem(id, address, status, data);
        if (status != MEM_DONE) begin
            mismatches++;
            if (mismatches <= 12)
                error($sformatf("%s: READ_MEM %s gave status 0x%04h", label, memory_word_name(index), status));
        end else if (data != expected) begin
            mismatches++;
            if (mismatches <= 12)
                error($sformatf("%s: %s is 0x%016h (%s), expected 0x%016h (%s)", label, memory_word_name(index),
                                data, memory_word_fields(index, data), expected,
                                memory_word_fields(index, expected)));
        end
    end
    if (mismatches > 0)
        error($sformatf("%s: %0d of %0d memory words differ from the model", label, mismatches,
                        CSM_FILE_WORDS - first_index));
    else
        note($sformatf("%s: %0d memory words match the model", label, CSM_FILE_WORDS - first_index));
endtask

// -----------------------------------------------------------------------------
// Short windows
// -----------------------------------------------------------------------------
function automatic int pair_index(input int first, input int second);
    return first * (63 - first) / 2 + (second - first - 1);
endfunction

// Images a window from the loaded microphone bits and stops imaging while its
// map runs, so that the CSM and autos of the window stay
task automatic image_window(input int hops, input string label);
    logic [15:0] status;
    longint      end_cycle;
    int          headers;

    host.write_reg(REG_WINDOW_HOPS, 16'(hops));
    headers = host.map_headers;
    start_imaging();

    // The last frame ends its last CSM write in the cycle that starts the map
    wait_clk((hops + 1) * HOP_CYCLES);
    status    = 16'h0000;
    end_cycle = clk_cycles + HOP_CYCLES_LIMIT;
    while (!status[STATUS_MAP_RUNNING] && clk_cycles < end_cycle)
        read_status(status);
    if (!status[STATUS_MAP_RUNNING] || status[STATUS_OVERRUN])
        error($sformatf("%s: STATUS 0x%04h after the last frame, expected a map running without overrun",
                        label, status));
    host.abort_allowed = 1'b1;
    stop_imaging();
    wait_clk(2000);
    if (host.map_headers != headers)
        host.wait_map_end(headers + 1, host_cycles(20000));
    if (host.map_headers != headers && !host.map_aborted)
        error($sformatf("%s: the map stopped by clearing CONTROL.enable did not end with the abort marker", label));
    host.abort_allowed = 1'b0;
    pdm_expect = PDM_STOPPED;
endtask

// Channels that carry the same bits give one auto word per band, and their
// pairs one CSM word per band. Entry m of a band in auto_ram holds channels
// 2m and 2m + 1.
task automatic check_group_words(input string label, input int first_channel, input int last_channel,
                                 input logic [63:0] auto_words [0:MAP_BANDS-1],
                                 input logic [63:0] csm_words [0:MAP_BANDS-1], output int mismatches);
    logic [15:0] status;
    logic [63:0] data;
    int          first;
    int          second;

    mismatches = 0;
    for (int band = 0; band < MAP_BANDS; band++) begin
        for (int word = first_channel / 2; word <= last_channel / 2; word++) begin
            host.read_mem(4'(MEM_ID_AUTO), 16'(band * 16 + word), status, data);
            if (status != MEM_DONE || data != auto_words[band]) begin
                mismatches++;
                error($sformatf("%s: auto word %0d of band %0d is 0x%016h (status 0x%04h), expected 0x%016h",
                                label, word, band, data, status, auto_words[band]));
            end
        end
        for (int sample = 0; sample < 6; sample++) begin
            first  = $urandom_range(last_channel - 1, first_channel);
            second = $urandom_range(last_channel, first + 1);
            host.read_mem(4'(band), 16'(pair_index(first, second)), status, data);
            if (status != MEM_DONE || data != csm_words[band]) begin
                mismatches++;
                error($sformatf("%s: csm%0d pair (%0d, %0d) is 0x%016h (status 0x%04h), expected 0x%016h",
                                label, band, first, second, data, status, csm_words[band]));
            end
        end
    end
endtask

// -----------------------------------------------------------------------------
// BIST through the TAP
// -----------------------------------------------------------------------------
realtime bist_request_time = 0.0;

task automatic bist_request(input logic level);
    logic [63:0] captured;
    jtag.load_instruction(IR_BIST_CTRL);
    jtag.shift_dr(1, {63'h0, level}, captured);
    bist_request_time = jtag.update_time;
endtask

// The request rises at the tck edge that leaves Update-DR and passes two
// synchronizer flops on clk. A run therefore starts in the cycle after the
// second clk edge and holds capture off from the third. Placed requests keep
// REQUEST_MARGIN_NS from every clk edge, so that the edge count is exact.
// The search waits up to 25 tck periods, after which tck, clk and pdm_clk
// return to nearly the same phases (2,500 ns is 288.0 clk cycles).
localparam real REQUEST_MARGIN_NS = 1.5;
localparam int  PLACEMENT_TRIES   = 25;

function automatic realtime request_time_from_pause();
    return jtag.rise_time + 3.0 * tck_period_ns;
endfunction

function automatic bit request_clear_of_clk(input realtime request);
    realtime after;
    after = next_clk_rise(request);
    return after - request >= REQUEST_MARGIN_NS && request - (after - clk_rise_period) >= REQUEST_MARGIN_NS;
endfunction

function automatic void check_request_time(input realtime request, input string label);
    if (jtag.update_exit_time < request - 0.01 || jtag.update_exit_time > request + 0.01)
        error($sformatf("bench: %s: request rose at %0.3f ns, placed at %0.3f ns", label, jtag.update_exit_time,
                        request));
endfunction

// The update is placed where pdm_clk would still be high after the third clk
// edge if capture went on, so a capture that stops one cycle late shows at
// the pins
task automatic bist_request_in_capture(input string label);
    logic [63:0] captured;
    realtime     request;
    realtime     third_edge;
    int          phase;
    bit          placed;

    if (pdm_rise_time < 0.0 || $realtime - pdm_rise_time > 30.0 * clk_rise_period)
        error($sformatf("%s: pdm_clk not running before the BIST request", label));
    jtag.load_instruction(IR_BIST_CTRL);
    jtag.shift_dr_to_pause(1, 64'h1, captured);
    placed = 1'b0;
    for (int tries = 0; tries < PLACEMENT_TRIES && !placed; tries++) begin
        request    = request_time_from_pause();
        third_edge = next_clk_rise(request) + 2.0 * clk_rise_period;
        phase      = $rtoi((third_edge - pdm_rise_time) / clk_rise_period + 0.5) % 24;
        placed     = request_clear_of_clk(request) && phase >= 1 && phase <= 10;
        if (!placed)
            jtag.stay_in_pause();
    end
    if (!placed)
        error($sformatf("bench: %s: no tck edge within %0d tries puts the run start in a high phase of pdm_clk",
                        label, PLACEMENT_TRIES));
    jtag.update_from_pause();
    bist_request_time = jtag.update_time;
    check_request_time(request, label);

    repeat (2) @(posedge clk);
    #(clk_rise_period / 2.0);
    if (pdm_clk != 4'hF)
        error($sformatf("bench: %s: pdm_clk is %b in the cycle before the run, the request missed its high phase",
                        label, pdm_clk));
    @(posedge clk);
    for (int cycle = 0; cycle < 100; cycle++) begin
        #(clk_rise_period / 2.0);
        if (pdm_clk != 4'h0) begin
            error($sformatf("%s: pdm_clk is %b in cycle %0d of the BIST run, expected low from its first cycle",
                            label, pdm_clk, cycle));
            return;
        end
        @(posedge clk);
    end
    note($sformatf("%s: BIST requested in a high phase of pdm_clk, low from the third clk edge", label));
endtask

// rst_n is released so that exactly the given number of clk edges pass
// before the request rises. The clk domain leaves reset at the second of
// them and samples the request from the third on.
task automatic release_reset_before_request(input int edges);
    logic [63:0] captured;
    realtime     request;
    realtime     release_time;
    longint      release_cycle;
    bit          placed;

    jtag.load_instruction(IR_BIST_CTRL);
    jtag.shift_dr_to_pause(1, 64'h1, captured);
    #(7.3);
    rst_n  = 1'b0;
    placed = 1'b0;
    for (int tries = 0; tries < PLACEMENT_TRIES && !placed; tries++) begin
        jtag.stay_in_pause();
        request = request_time_from_pause();
        placed  = request_clear_of_clk(request);
    end
    if (!placed)
        error($sformatf("bench: no tck edge within %0d tries keeps the request clear of clk", PLACEMENT_TRIES));
    release_time = next_clk_rise(request) - (real'(edges) + 0.5) * clk_rise_period;
    fork
        jtag.update_from_pause();
        begin
            #(release_time - $realtime);
            rst_n         = 1'b1;
            release_cycle = clk_cycles;
        end
    join
    bist_request_time = jtag.update_time;
    check_request_time(request, "request after rst_n");
    if (clk_cycles - release_cycle != longint'(edges))
        error($sformatf("bench: %0d clk edges between the release of rst_n and the request, placed %0d",
                        clk_cycles - release_cycle, edges));
    wait_link_ready();
endtask

task automatic bist_wait_done(output logic [31:0] result, output longint bound_cycles,
                              input longint timeout_cycles = 20000);
    longint end_cycle;
    jtag.load_instruction(IR_BIST_STATUS);
    end_cycle = clk_cycles + timeout_cycles;
    result    = 32'h0;
    while (!result[BIST_DONE_BIT] && clk_cycles < end_cycle)
        jtag.read_dr32(result);
    bound_cycles = longint'((jtag.capture_time - bist_request_time) / clk_period_ns) + 1;
    if (!result[BIST_DONE_BIT])
        error($sformatf("BIST not done %0d clk cycles after the request (BIST_STATUS 0x%08h)", timeout_cycles, result));
endtask

function automatic void check_bist_result(input logic [31:0] result, input longint bound_cycles, input string label);
    int cycles;
    cycles = result[31:16];
    if (!result[BIST_PASS_BIT] || result[11:0] != 12'h000)
        error($sformatf("%s: BIST failed, BIST_STATUS 0x%08h (fail bits %03h)", label, result, result[11:0]));
    if (cycles < MARCH_CYCLES || cycles > BIST_CYCLES_LIMIT)
        error($sformatf("%s: BIST run took %0d cycles, expected %0d to %0d", label, cycles, MARCH_CYCLES,
                        BIST_CYCLES_LIMIT));
    if (cycles != BIST_RUN_CYCLES)
        error($sformatf("%s: BIST run took %0d cycles, the sequence takes exactly %0d", label, cycles,
                        BIST_RUN_CYCLES));
    if (cycles > bound_cycles)
        error($sformatf("%s: BIST reports %0d cycles, more than the %0d clk cycles from request to done", label,
                        cycles, bound_cycles));
    note($sformatf("%s: BIST_STATUS 0x%08h, %0d run cycles, %0d clk cycles from request to done seen", label,
                   result, cycles, bound_cycles));
endfunction

// -----------------------------------------------------------------------------
// Run: workload
// -----------------------------------------------------------------------------
// Idle power is taken between idle_start_ns and idle_end_ns, imaging power
// between idle_end_ns and imaging_end_ns.
localparam real IDLE_WINDOW_NS = 60000.0;

task automatic run_workload();
    logic [15:0] hop_cycles;
    logic [15:0] status;
    logic [15:0] map_count;
    longint      enable_cycle;

    load_scenario("workload");
    power_up();
    host.check_reg(REG_ID, CHIP_ID);
    load_config();
    host.wait_sent();

    pdm_expect = PDM_STOPPED;
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    #(IDLE_WINDOW_NS);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));

    enable_cycle = clk_cycles;
    pdm_expect   = PDM_ANY;
    start_imaging();
    host.wait_map_header(1, host_cycles(longint'(info_window_hops + 3) * HOP_CYCLES));
    note($sformatf("first map header %0d clk cycles after imaging was enabled", clk_cycles - enable_cycle));
    host.wait_map_end(1, host_cycles(600000));
    note($sformatf("first map ended %0d clk cycles after imaging was enabled", clk_cycles - enable_cycle));
    check_map(0, 1'b0, "workload map 0");
    check_peaks("workload map 0");

    // Stop before the next window writes the CSM
    host.request_reg(REG_HOP_CYCLES);
    host.request_reg(REG_STATUS);
    host.request_reg(REG_MAP_COUNT);
    $display("FIGURE imaging_end_ns %0d", longint'($realtime));
    stop_imaging();
    host.take_reg(REG_HOP_CYCLES, hop_cycles);
    host.take_reg(REG_STATUS, status);
    host.take_reg(REG_MAP_COUNT, map_count);

    $display("FIGURE hop_cycles %0d", hop_cycles);
    if (hop_cycles == 0 || hop_cycles > HOP_CYCLES_LIMIT)
        error($sformatf("HOP_CYCLES is %0d, expected 1 to %0d", hop_cycles, HOP_CYCLES_LIMIT));
    if (!status[STATUS_CAPTURING] || status[STATUS_OVERRUN] || status[STATUS_BIST_RUN])
        error($sformatf("STATUS 0x%04h while imaging, expected capturing without overrun or BIST", status));
    if (map_count != 16'd1)
        error($sformatf("MAP_COUNT is %0d after the first map, expected 1", map_count));

    wait_clk(200);
    pdm_expect = PDM_STOPPED;
    read_status(status);
    if (status[STATUS_CAPTURING] || status[STATUS_MAP_RUNNING])
        error($sformatf("STATUS 0x%04h after imaging was disabled", status));

    check_memories("workload window 0");
endtask

// -----------------------------------------------------------------------------
// Run: levels
// -----------------------------------------------------------------------------
// The map runs under random stalls of host_dout_ready and is then cut short
// by clearing CONTROL.enable, which leaves the CSM of the first window.
task automatic run_levels();
    load_scenario("levels");
    power_up();
    load_config();
    host.wait_sent();

    host.ready_mode = host.READY_RANDOM;
    start_imaging();
    host.wait_map_header(1, host_cycles(longint'(info_window_hops + 3) * HOP_CYCLES));
    check_map_prefix(0, PREFIX_PIXELS + $urandom_range(20), "levels map 0 under backpressure");

    host.abort_allowed = 1'b1;
    stop_imaging();
    host.wait_map_end(1, host_cycles(40000));
    check_map(0, 1'b1, "levels map 0 cut by clearing CONTROL.enable");
    host.abort_allowed = 1'b0;
    host.ready_mode    = host.READY_ALWAYS;
    wait_clk(100);
    pdm_expect = PDM_STOPPED;
    host.check_reg(REG_STATUS, 16'h0000, 16'h000F);

    check_memories("levels window 0");
    check_cleared_by_bist();
endtask

// A March C- run ends on a read of the all-zeros background, so every word
// of every memory reads 0 after BIST, whatever imaging left there
task automatic check_cleared_by_bist();
    logic [31:0] result;
    longint      bound;
    logic [15:0] status;
    logic [63:0] data;
    logic [15:0] address;
    int          nonzero;
    bist_request(1'b1);
    bist_wait_done(result, bound);
    check_bist_result(result, bound, "BIST after the levels window");
    nonzero = 0;
    for (int id = 0; id <= MEM_ID_AUTO; id++) begin
        for (int sample = 0; sample < 6; sample++) begin
            address = (id == MEM_ID_AUTO) ? 16'($urandom_range(63)) : 16'($urandom_range(CSM_WORDS - 1));
            host.read_mem(4'(id), address, status, data);
            if (status != MEM_DONE || data != 64'h0) begin
                nonzero++;
                error($sformatf("after BIST: memory %0d word %0d reads 0x%016h with status 0x%04h, expected 0",
                                id, address, data, status));
            end
        end
    end
    if (nonzero == 0)
        note("after BIST: sampled CSM and auto words read 0");
endtask

// -----------------------------------------------------------------------------
// Run: host
// -----------------------------------------------------------------------------
// Two stimuli share one frame, each on half of the microphones. Channels 0 to
// 15 carry a full-scale square wave of 300 PDM periods (16 kHz), which
// overshoots the half-band filter, so the decimator clips. Channels 16 to 31
// carry ten tones in band 1 at 0.56 of the modulator's full scale, which
// spread the energy over the band without lifting the FFT block shifts, so
// every auto band sum of band 1 there is 74,872,009 (2^26.2). With 4 bits of
// headroom against the 6 that an auto entry keeps, the floor stage of the
// reduce shifts it by 2. The tone phases are those of a search for the
// largest band sum. Both PDM offsets are 23, the last count, which still
// gives every channel its own period because both halves carry the same bit.
// The expected words come from first_window() of model/magdalena_model.py
// for these bits (the tones made with the integer arithmetic of
// load_triangles()) with a window of one hop.
localparam int          OVERLOAD_HALF_PERIOD = 150;
localparam logic [63:0] OVERLOAD_AUTO [0:MAP_BANDS-1] = '{64'h005C0000_005C0000, 64'h41FFC49C_41FFC49C,
                                                         64'h00200000_00200000, 64'h00000000_00000000};
localparam logic [63:0] OVERLOAD_CSM  [0:MAP_BANDS-1] = '{64'h00000000_005C0000, 64'h0E000000_07FF1270,
                                                         64'h00000000_00200000, 64'h00000000_00000000};

localparam int          HEADROOM_TONES   = 10;
localparam int          HEADROOM_BINS    [0:HEADROOM_TONES-1] = '{16, 17, 18, 19, 21, 22, 23, 24, 25, 26};
localparam int          HEADROOM_PHASES  [0:HEADROOM_TONES-1] = '{2750, 1517, 2092, 673, 48, 1117, 6191, 700, 2640,
                                                                  4438};
localparam int          HEADROOM_GAIN    = 71;
localparam int          HEADROOM_PERIODS = 13200;
localparam logic [63:0] HEADROOM_AUTO [0:MAP_BANDS-1] = '{64'h19B96370_19B96370, 64'h311D9D32_311D9D32,
                                                         64'h0000AC00_0000AC00, 64'h0D118680_0D118680};
localparam logic [63:0] HEADROOM_CSM  [0:MAP_BANDS-1] = '{64'h04000000_06E58DC0, 64'h0A000000_047674C9,
                                                         64'h00000000_0000AC00, 64'h01000000_04461A00};

task automatic check_full_scale();
    int mismatches;
    microphones.load_square(OVERLOAD_HALF_PERIOD, clk_period_ns);
    microphones.load_triangles(HEADROOM_BINS, HEADROOM_PHASES, HEADROOM_GAIN, HEADROOM_PERIODS, 32'hFFFF_0000,
                               clk_period_ns);
    host.write_reg(REG_PDM_OFFSET, 16'h1717);
    image_window(1, "full scale");
    host.write_reg(REG_PDM_OFFSET, 16'h1206);

    check_group_words("overload", 0, 15, OVERLOAD_AUTO, OVERLOAD_CSM, mismatches);
    if (mismatches == 0)
        note("overload: clipped square wave on channels 0 to 15 gives the model's CSM and auto words");
    check_group_words("headroom", 16, 31, HEADROOM_AUTO, HEADROOM_CSM, mismatches);
    if (mismatches == 0)
        note("headroom: auto band sums above 2^26 on channels 16 to 31 give the model's CSM and auto words");
endtask

task automatic run_host();
    logic [15:0] data;
    logic [15:0] pattern;
    logic [15:0] status;
    logic [63:0] first;
    logic [63:0] second;
    longint      accepted;
    longint      last_accepted;
    int          quiet;
    int          commands;
    int          packets;
    logic [7:0]  read_only [0:9];

    power_up();
    host.valid_gaps = 1'b1;

    // Reset values
    for (int a = 0; a < 256; a++)
        host.request_reg(8'(a));
    for (int a = 0; a < 256; a++) begin
        host.take_reg(8'(a), data);
        if (data != register_reset_value(8'(a)))
            error($sformatf("register 0x%02h resets to 0x%04h, expected 0x%04h", a, data, register_reset_value(8'(a))));
    end
    note("reset values of all 256 register addresses checked");

    // Read and write registers
    for (int a = 8'h08; a < 8'h60; a++) begin
        if (register_write_mask(8'(a)) != 16'hFFFF)
            continue;
        pattern = 16'(a * 40503) ^ 16'h5A3C;
        host.write_reg(8'(a), pattern);
        host.check_reg(8'(a), pattern);
        host.write_reg(8'(a), ~pattern);
        host.check_reg(8'(a), ~pattern);
    end
    for (int value = 0; value < 5; value++) begin
        data = (value == 0) ? 16'd1 : (value == 1) ? 16'd2 : (value == 2) ? 16'h0155 : (value == 3) ? 16'h02AA : 16'd1024;
        host.write_reg(REG_WINDOW_HOPS, data);
        host.check_reg(REG_WINDOW_HOPS, data);
    end
    host.write_reg(REG_WINDOW_HOPS, 16'hFFFF);
    host.read_reg(REG_WINDOW_HOPS, data);
    if (data != 16'h07FF && data != 16'd1024)
        error($sformatf("WINDOW_HOPS reads 0x%04h after writing 0xFFFF", data));
    host.write_reg(REG_WINDOW_HOPS, 16'h0000);
    host.read_reg(REG_WINDOW_HOPS, data);
    if (data != 16'h0000 && data != 16'h0001)
        error($sformatf("WINDOW_HOPS reads 0x%04h after writing 0", data));
    for (int value = 0; value < 4; value++) begin
        data = (value == 0) ? 16'h1105 : (value == 1) ? 16'h0A17 : (value == 2) ? 16'h1700 : 16'h0012;
        host.write_reg(REG_PDM_OFFSET, data);
        host.check_reg(REG_PDM_OFFSET, data);
    end
    host.write_reg(REG_PDM_OFFSET, 16'hFFFF);
    host.read_reg(REG_PDM_OFFSET, data);
    if ((data & 16'hE0E0) != 16'h0000 || (data[4:0] != 5'd31 && data[4:0] != 5'd23)
        || (data[12:8] != 5'd31 && data[12:8] != 5'd23))
        error($sformatf("PDM_OFFSET reads 0x%04h after writing 0xFFFF", data));
    host.write_reg(REG_PDM_OFFSET, 16'h1206);
    host.write_reg(REG_CONTROL, 16'hFFFE);
    host.check_reg(REG_CONTROL, 16'h0000);
    note("read and write registers checked");

    // Writes to read-only addresses
    read_only = '{REG_ID, REG_STATUS, REG_HOP_CYCLES, REG_MAP_COUNT, 8'h07, 8'h10, 8'h1F, 8'h60, 8'h9C, 8'hFF};
    foreach (read_only[i])
        host.write_reg(read_only[i], 16'hFFFF);
    foreach (read_only[i])
        host.check_reg(read_only[i], register_reset_value(read_only[i]));
    note("writes to read-only addresses ignored");

    // Unknown command bytes
    packets = host.packets_received;
    for (int value = 0; value < 256; value++)
        if (value == 0 || value > 4)
            host.send_byte(8'(value));
    host.check_reg(REG_ID, CHIP_ID);
    wait_clk(400);
    if (host.packets_received != packets + 1 || host.reg_queue.size() != 0 || host.mem_queue.size() != 0)
        error($sformatf("%0d packets after 252 unknown command bytes and one READ_REG, expected 1",
                        host.packets_received - packets));
    note("unknown command bytes skipped");

    // Memory reads while idle
    for (int id = 5; id < 16; id += 5) begin
        host.read_mem(4'(id), 16'h0010, status, first);
        if (status != MEM_BAD_ID || first != 64'h0)
            error($sformatf("READ_MEM id %0d gave status 0x%04h data 0x%016h, expected bad id and 0", id, status, first));
    end
    host.read_mem(4'(MEM_ID_AUTO), 16'h0005, status, first);
    host.read_mem(4'(MEM_ID_AUTO), 16'h0045, status, second);
    if (status != MEM_DONE || first != second)
        error($sformatf("READ_MEM auto_ram 0x45 gave status 0x%04h data 0x%016h, expected the word at 5 (0x%016h)",
                        status, second, first));
    host.read_mem(4'd2, 16'h0011, status, first);
    host.read_mem(4'd2, 16'hFE11, status, second);
    if (status != MEM_DONE || first != second)
        error($sformatf("READ_MEM csm2 0xFE11 gave status 0x%04h data 0x%016h, expected the word at 0x011 (0x%016h)",
                        status, second, first));

    // The read reaches the decoder inside the 32-cycle soft reset
    host.valid_gaps = 1'b0;
    host.soft_reset();
    host.read_mem(4'd2, 16'h0011, status, second);
    host.valid_gaps = 1'b1;
    if (status != MEM_DONE || first != second)
        error($sformatf("READ_MEM behind SOFT_RESET gave status 0x%04h data 0x%016h, expected done and 0x%016h",
                        status, second, first));

    // Memory reads while imaging
    start_imaging();
    read_status(status);
    if (!status[STATUS_CAPTURING])
        error($sformatf("STATUS 0x%04h while imaging, capturing bit clear", status));
    host.read_mem(4'd0, 16'h0000, status, first);
    if (status != MEM_BUSY || first != 64'h0)
        error($sformatf("READ_MEM while imaging gave status 0x%04h data 0x%016h, expected busy and 0", status, first));
    host.read_mem(4'(MEM_ID_AUTO), 16'h0003, status, first);
    if (status != MEM_BUSY || first != 64'h0)
        error($sformatf("READ_MEM auto_ram while imaging gave status 0x%04h, expected busy", status));
    stop_imaging();
    wait_clk(100);
    pdm_expect = PDM_STOPPED;
    host.check_reg(REG_CONTROL, 16'h0000);
    host.read_mem(4'd0, 16'h0000, status, first);
    if (status != MEM_DONE)
        error($sformatf("READ_MEM after imaging stopped gave status 0x%04h, expected done", status));
    note("READ_MEM status checked for bad id, address wrap, soft reset, idle and imaging");

    check_full_scale();

    // Command FIFO until host_din_ready drops
    host.ready_mode = host.READY_LOW;
    host.valid_gaps = 1'b0;
    accepted        = host.bytes_accepted;
    commands        = 40;
    for (int i = 0; i < commands; i++)
        host.request_reg(REG_ID);
    quiet         = 0;
    last_accepted = host.bytes_accepted;
    while (quiet < 200) begin
        @(posedge host_clk);
        if (host.bytes_accepted != last_accepted)
            quiet = 0;
        else
            quiet++;
        last_accepted = host.bytes_accepted;
    end
    accepted = host.bytes_accepted - accepted;
    if (host_din_ready)
        error($sformatf("host_din_ready still high after %0d command bytes with the output held", accepted));
    if (accepted < 16 || accepted > 40)
        error($sformatf("%0d command bytes taken before host_din_ready fell, expected 16 plus the decoder's share",
                        accepted));
    note($sformatf("host_din_ready fell after %0d command bytes with host_dout_ready low", accepted));
    host.ready_mode = host.READY_ALWAYS;
    for (int i = 0; i < commands; i++) begin
        host.take_reg(REG_ID, data);
        if (data != CHIP_ID)
            error($sformatf("READ_REG %0d of %0d after the FIFO filled gave 0x%04h", i, commands, data));
    end
    wait_clk(400);
    if (host.reg_queue.size() != 0)
        error($sformatf("%0d extra REG responses after the FIFO test", host.reg_queue.size()));
    note("command FIFO filled and drained without loss");
endtask

// -----------------------------------------------------------------------------
// Run: tap
// -----------------------------------------------------------------------------
// In shift mode the scan chains are flushed with zeros so that host_dout reads
// 0 both in RTL, where scan-out is tied low, and in a netlist with chains.
localparam longint SCAN_FLUSH_CYCLES = 12000;

task automatic run_tap();
    logic [31:0] value;
    logic [63:0] captured;
    logic [63:0] pattern;
    logic [3:0]  bypass_codes [0:4];
    logic [15:0] data;

    power_up();
    pdm_expect = PDM_STOPPED;

    // IDCODE after reset
    jtag.read_dr32(value);
    if (value != IDCODE)
        error($sformatf("IDCODE after reset is 0x%08h, expected 0x%08h", value, IDCODE));

    // BYPASS and unused codes
    bypass_codes = '{IR_BYPASS, 4'h0, 4'h5, 4'hC, 4'hE};
    pattern      = 64'h0000_0000_000B_5A93;
    foreach (bypass_codes[i]) begin
        jtag.load_instruction(bypass_codes[i]);
        jtag.shift_dr(20, pattern, captured);
        if (captured[19:0] != {pattern[18:0], 1'b0})
            error($sformatf("IR 0x%01h: DR gave 0x%05h for 0x%05h, expected a one-cycle bypass", bypass_codes[i],
                            captured[19:0], pattern[19:0]));
    end

    jtag.load_instruction(IR_IDCODE);
    jtag.read_dr32(value);
    if (value != IDCODE)
        error($sformatf("IDCODE instruction gave 0x%08h", value));

    // BIST registers idle
    jtag.load_instruction(IR_BIST_CTRL);
    jtag.shift_dr(1, 64'h0, captured);
    if (captured[0] != 1'b0)
        error("BIST_CTRL captured a request after reset");
    jtag.load_instruction(IR_BIST_STATUS);
    jtag.read_dr32(value);
    if (value[BIST_DONE_BIT])
        error($sformatf("BIST_STATUS 0x%08h reports done after reset", value));

    // Test-Logic-Reset by TMS
    jtag.load_instruction(IR_BYPASS);
    jtag.reset_by_tms();
    jtag.read_dr32(value);
    if (value != IDCODE)
        error($sformatf("IDCODE after Test-Logic-Reset by TMS is 0x%08h", value));
    note("IDCODE, BYPASS, Capture-IR, BIST registers and TMS reset checked");

    // Scans through Pause-IR and Pause-DR
    jtag.shift_paused(1'b1, 4, 1, 64'(IR_BYPASS), captured);
    jtag.shift_paused(1'b0, 20, 9, pattern, captured);
    if (captured[19:0] != {pattern[18:0], 1'b0})
        error($sformatf("BYPASS through Pause-DR gave 0x%05h for 0x%05h", captured[19:0], pattern[19:0]));
    jtag.shift_paused(1'b1, 4, 2, 64'(IR_IDCODE), captured);
    jtag.shift_paused(1'b0, 32, 12, 64'h0, captured);
    if (captured[31:0] != IDCODE)
        error($sformatf("IDCODE through Pause-DR is 0x%08h", captured[31:0]));

    // Update-IR without a shift loads the captured 0101, an unused code
    jtag.scan_without_shift(1'b0);
    jtag.scan_without_shift(1'b1);
    jtag.shift_dr(20, pattern, captured);
    if (captured[19:0] != {pattern[18:0], 1'b0})
        error($sformatf("IR scan without shift: DR gave 0x%05h for 0x%05h, expected BYPASS", captured[19:0],
                        pattern[19:0]));
    note("Pause-IR, Pause-DR and scans without a shift checked");

    // A byte held on the host output shows the functional path
    host.ready_mode = host.READY_LOW;
    host.request_reg(REG_ID);
    wait_clk(300);
    if (!host_dout_valid || host_dout != 8'hFF)
        error($sformatf("host_dout %02h valid %b with a REG response held, expected FF", host_dout, host_dout_valid));

    // trst_n leaves SCAN_MODE
    scan_window    = 1'b1;
    jtag.tdo_check = 1'b0;
    jtag.load_instruction(IR_SCAN_MODE);
    jtag.shift_dr(8, 64'h96, captured);
    if (captured[7:0] != 8'h2C)
        error($sformatf("SCAN_MODE DR gave 0x%02h, expected a one-bit bypass (0x2C)", captured[7:0]));
    #(311.7);
    trst_n = 1'b0;
    #(230.9);
    trst_n = 1'b1;
    wait_clk(20);
    if (!host_dout_valid || host_dout != 8'hFF)
        error($sformatf("host_dout %02h valid %b after trst_n in SCAN_MODE, expected FF", host_dout, host_dout_valid));
    jtag.read_dr32(value);
    if (value != IDCODE)
        error($sformatf("IDCODE in the first tck cycles after trst_n is 0x%08h", value));
    jtag.reset_by_tms();

    // SCAN_MODE entry with shift and exit
    jtag.load_instruction(IR_SCAN_MODE);
    scan_en = 1'b1;
    wait_clk(SCAN_FLUSH_CYCLES);
    if (host_dout != 8'h00)
        error($sformatf("host_dout is %02h in SCAN_MODE after flushing the chains with 0, expected 00", host_dout));
    scan_en = 1'b0;
    jtag.load_instruction(IR_IDCODE);
    #(127.3);
    rst_n = 1'b0;
    #(181.9);
    rst_n = 1'b1;
    wait_link_ready();

    // The chains leave the tdo register undefined until the TAP is reset
    trst_n = 1'b0;
    #(230.9);
    trst_n = 1'b1;
    scan_window    = 1'b0;
    jtag.tdo_check = 1'b1;
    host.ready_mode = host.READY_LOW;
    host.request_reg(REG_ID);
    wait_clk(300);
    if (!host_dout_valid || host_dout != 8'hFF)
        error($sformatf("host_dout %02h valid %b after SCAN_MODE exit, expected FF", host_dout, host_dout_valid));
    host.ready_mode = host.READY_ALWAYS;
    host.take_reg(REG_ID, data);
    if (data != CHIP_ID)
        error($sformatf("ID reads 0x%04h after SCAN_MODE exit", data));
    jtag.read_dr32(value);
    if (value != IDCODE)
        error($sformatf("IDCODE after SCAN_MODE exit is 0x%08h", value));
    note("SCAN_MODE entry, exit by instruction and by trst_n checked on host_dout");
endtask

// -----------------------------------------------------------------------------
// Run: bist_idle
// -----------------------------------------------------------------------------
bit status_polling      = 1'b0;
bit status_poller_busy  = 1'b0;
bit status_seen_running = 1'b0;

task automatic poll_status();
    logic [15:0] status;
    status_poller_busy  = 1'b1;
    status_seen_running = 1'b0;
    while (status_polling) begin
        read_status(status);
        if (status[STATUS_BIST_RUN])
            status_seen_running = 1'b1;
    end
    status_poller_busy = 1'b0;
endtask

task automatic run_bist_idle();
    logic [31:0] result;
    logic [31:0] again;
    logic [63:0] captured;
    logic [15:0] status;
    longint      bound;

    power_up();
    pdm_expect = PDM_STOPPED;
    read_status(status);
    if (status[STATUS_BIST_RUN] || status[STATUS_BIST_DONE] || status[STATUS_BIST_PASS])
        error($sformatf("STATUS 0x%04h shows BIST before any request", status));

    status_polling = 1'b1;
    fork
        poll_status();
    join_none
    bist_request(1'b1);
    bist_wait_done(result, bound);
    status_polling = 1'b0;
    while (status_poller_busy)
        @(posedge host_clk);
    check_bist_result(result, bound, "bist_idle run 1");
    $display("FIGURE bist_cycles %0d", result[31:16]);
    if (!status_seen_running)
        error("STATUS never showed BIST running during the run");

    read_status(status);
    if (!status[STATUS_BIST_DONE] || !status[STATUS_BIST_PASS] || status[STATUS_BIST_RUN])
        error($sformatf("STATUS 0x%04h after BIST, expected done and pass", status));
    jtag.read_dr32(again);
    if (again != result)
        error($sformatf("BIST_STATUS changed to 0x%08h without a new run", again));
    jtag.load_instruction(IR_BIST_CTRL);
    jtag.shift_dr(1, 64'h1, captured);
    if (captured[0] != 1'b1)
        error("BIST_CTRL does not capture the held request");

    // A second run needs the request low first
    bist_request(1'b0);
    wait_clk(200);
    bist_request(1'b1);
    jtag.load_instruction(IR_BIST_STATUS);
    jtag.read_dr32(again);
    if (again[BIST_DONE_BIT])
        error($sformatf("BIST_STATUS 0x%08h still done after a new request", again));
    bist_wait_done(again, bound);
    check_bist_result(again, bound, "bist_idle run 2");
    if (again[31:16] != result[31:16])
        error($sformatf("second BIST run took %0d cycles, the first %0d", again[31:16], result[31:16]));

    // A request that rises in the first clk cycle after the reset of the clk
    // domain ends is high at its first sample, so it counts as held high
    bist_request(1'b0);
    release_reset_before_request(2);
    expect_no_bist(6000, "with the request raised in the first clk cycle after rst_n");
    jtag.load_instruction(IR_BIST_STATUS);
    jtag.read_dr32(again);
    if (again != 32'h0)
        error($sformatf("BIST_STATUS 0x%08h after rst_n, expected 0", again));

    // One cycle later the request is seen low first and starts a run
    bist_request(1'b0);
    release_reset_before_request(3);
    bist_wait_done(again, bound);
    check_bist_result(again, bound, "bist_idle run 3, requested in the second clk cycle after rst_n");
endtask

// -----------------------------------------------------------------------------
// Run: bist_busy
// -----------------------------------------------------------------------------
task automatic run_bist_busy();
    logic [31:0] result;
    logic [15:0] status;
    longint      bound;
    int          starts;
    int          cycles;

    load_scenario("levels");
    power_up();
    load_config();
    start_imaging();
    host.wait_map_header(1, host_cycles(longint'(info_window_hops + 3) * HOP_CYCLES));
    host.wait_map_words(MAP_HEADER + MAP_BANDS * PREFIX_PIXELS + $urandom_range(7), host_cycles(400000));

    host.abort_allowed = 1'b1;
    pdm_expect         = PDM_ANY;
    starts             = microphones.starts[0];
    note($sformatf("BIST requested at map word %0d, %0d clk cycles after the map header", host.map_length,
                   longint'(($realtime - host.map_header_time) / clk_period_ns)));
    bist_request_in_capture("bist_busy");
    host.wait_map_end(1, host_cycles(20000));
    check_map(0, 1'b1, "map cut by BIST");
    host.abort_allowed = 1'b0;

    bist_wait_done(result, bound);
    check_bist_result(result, bound, "bist_busy");
    read_status(status);
    if (!status[STATUS_BIST_DONE] || !status[STATUS_BIST_PASS])
        error($sformatf("STATUS 0x%04h after BIST, expected done and pass", status));

    cycles = 0;
    while (microphones.starts[0] == starts && cycles < 20000) begin
        @(posedge clk);
        cycles++;
    end
    if (microphones.starts[0] == starts)
        error("pdm_clk did not restart after the BIST run");
    pdm_expect = PDM_RUNNING;

    host.ready_mode = host.READY_RANDOM;
    host.wait_map_header(2, host_cycles(longint'(info_window_hops + 3) * HOP_CYCLES));
    check_map_prefix(1, PREFIX_PIXELS, "first map after BIST under backpressure");
endtask

// -----------------------------------------------------------------------------
// Run: resets
// -----------------------------------------------------------------------------
// rst_n is released 10 ns from both host_clk edges. The first edge after it
// counts as edge 1, and the host port takes its first byte at edge 5.
localparam real RELEASE_AFTER_HOST_EDGE_NS = 30.0;
localparam int  FIRST_BYTE_EDGE            = 5;

task automatic run_resets();
    logic [31:0] result;
    logic [31:0] after;
    logic [15:0] data;
    logic [63:0] captured;
    longint      bound;
    int          headers;
    int          ready_edges;
    logic        ready_seen;
    longint      accepted;
    int          starts;
    longint      pending;
    longint      received;
    longint      target;
    logic [7:0]  address;

    load_scenario("levels");
    power_up();
    load_config();

    // Completed BIST run, request left high
    bist_request(1'b1);
    bist_wait_done(result, bound);
    check_bist_result(result, bound, "resets BIST run 1");
    host.check_reg(REG_STATUS, 16'h0030, 16'h0034);

    // trst_n alone in mid-imaging
    start_imaging();
    jtag.load_instruction(IR_BYPASS);
    wait_clk(5000 + $urandom_range(5000));
    #(41.3);
    trst_n = 1'b0;
    #(230.7);
    trst_n = 1'b1;
    jtag.read_dr32(after);
    if (after != IDCODE)
        error($sformatf("first DR scan after trst_n gave 0x%08h, expected IDCODE", after));
    jtag.reset_by_tms();
    jtag.load_instruction(IR_BIST_CTRL);
    jtag.shift_dr(1, 64'h0, captured);
    if (captured[0] != 1'b0)
        error("BIST request still set after trst_n");
    host.check_reg(REG_STATUS, 16'h0031, 16'h0035);
    expect_no_bist(15000, "after trst_n", 1'b1);
    jtag.load_instruction(IR_BIST_STATUS);
    jtag.read_dr32(after);
    if (after != result)
        error($sformatf("BIST_STATUS changed from 0x%08h to 0x%08h across trst_n", result, after));

    // The request seen low re-arms, so a new request runs. It is placed in the
    // butterflies of frame 1, where work_ram is accessed every cycle.
    target = capture_start_cycle + 2 * HOP_CYCLES + 8000 + $urandom_range(16000);
    if (clk_cycles < target)
        wait_clk(target - clk_cycles);
    note($sformatf("BIST run 2 requested %0d clk cycles after capture start", clk_cycles - capture_start_cycle));
    pdm_expect = PDM_ANY;
    starts     = microphones.starts[0];
    bist_request(1'b1);
    jtag.load_instruction(IR_BIST_STATUS);
    jtag.read_dr32(after);
    if (after[BIST_DONE_BIT])
        error($sformatf("BIST_STATUS 0x%08h still done after a new request", after));
    bist_wait_done(result, bound);
    check_bist_result(result, bound, "resets BIST run 2");
    wait_clk(1000);
    if (microphones.starts[0] == starts)
        error("imaging did not restart after the second BIST run");
    pdm_expect = PDM_RUNNING;

    // rst_n alone in mid-traffic, request still high
    wait_clk(20000 + $urandom_range(20000));
    host.ready_mode = host.READY_RANDOM;
    for (int i = 0; i < 24; i++)
        host.request_reg(8'(i % 16));
    #(1100.0 + real'($urandom_range(900)));
    pending  = host.pending_bytes();
    received = host.bytes_received;
    pdm_expect = PDM_ANY;
    rst_n      = 1'b0;
    host.flush();
    host.request_reg(REG_ID);
    host.ready_mode = host.READY_ALWAYS;
    note($sformatf("rst_n asserted with %0d command bytes queued and %0d response bytes received", pending,
                   received));
    #(263.3);
    @(posedge host_clk);
    #(RELEASE_AFTER_HOST_EDGE_NS);
    pdm_expect = PDM_STOPPED;
    rst_n      = 1'b1;
    if (!host_din_valid || host_din != CMD_READ_REG)
        error("bench: the access was not waiting when rst_n rose");

    // First cycle after reset: the command byte is already waiting. Ready is
    // sampled between edges, where only the edge before it can have moved it.
    accepted    = host.bytes_accepted;
    ready_edges = 0;
    for (int edge_count = 1; edge_count <= 8 && ready_edges == 0; edge_count++) begin
        ready_seen = host_din_ready;
        @(posedge host_clk);
        if (ready_seen)
            ready_edges = edge_count;
        else
            #(host_period_ns / 2.0);
    end
    #(1.0);
    if (ready_edges == 0)
        error("host_din_ready still low 8 host_clk edges after rst_n rose");
    else if (ready_edges != FIRST_BYTE_EDGE)
        error($sformatf("host_din_ready first seen at host_clk edge %0d after rst_n rose, expected edge %0d",
                        ready_edges, FIRST_BYTE_EDGE));
    if (host.bytes_accepted != accepted + 1)
        error($sformatf("%0d command bytes taken at the first ready edge, expected 1",
                        host.bytes_accepted - accepted));
    host.take_reg(REG_ID, data);
    if (data != CHIP_ID)
        error($sformatf("ID reads 0x%04h in the first access after rst_n", data));
    note($sformatf("first access after rst_n taken at host_clk edge %0d", ready_edges));
    wait_clk(200);
    if (host.reg_queue.size() != 0)
        error("responses from before rst_n arrived after it");
    for (int a = 0; a < 16; a++) begin
        address = 8'(a);
        host.check_reg(address, register_reset_value(address));
    end
    host.check_reg(REG_MIC_X0 + 8'd5, 16'h0000);

    // No run with the request held high across rst_n
    load_config();
    start_imaging();
    expect_no_bist(15000, "after rst_n with the request held high");

    // Soft reset during a map in output
    headers = host.map_headers;
    host.wait_map_header(headers + 1, host_cycles(longint'(info_window_hops + 3) * HOP_CYCLES));
    host.wait_map_words(MAP_HEADER + MAP_BANDS * PREFIX_PIXELS + $urandom_range(7), host_cycles(400000));
    host.abort_allowed = 1'b1;
    pdm_expect         = PDM_ANY;
    host.soft_reset();
    host.request_reg(REG_MAP_COUNT);
    host.take_reg(REG_MAP_COUNT, data);
    if (data != 16'd1)
        error($sformatf("MAP_COUNT is %0d after a soft reset during map 0, expected 1", data));
    host.wait_map_end(headers + 1, host_cycles(20000));
    check_map(0, 1'b1, "map cut by soft reset");
    host.abort_allowed = 1'b0;
    host.check_reg(REG_CONTROL, 16'h0001);
    host.check_reg(REG_WINDOW_HOPS, 16'(info_window_hops));

    host.wait_map_header(headers + 2, host_cycles(longint'(info_window_hops + 3) * HOP_CYCLES));
    check_map_prefix(1, PREFIX_PIXELS, "map after soft reset");

    // CONTROL.enable cleared during a map in output
    host.abort_allowed = 1'b1;
    stop_imaging();
    host.wait_map_end(headers + 2, host_cycles(20000));
    check_map(1, 1'b1, "map cut by clearing CONTROL.enable");
    host.abort_allowed = 1'b0;
    wait_clk(100);
    pdm_expect = PDM_STOPPED;
    host.check_reg(REG_STATUS, 16'h0000, 16'h0007);
    host.check_reg(REG_MAP_COUNT, 16'd2);
endtask

// -----------------------------------------------------------------------------
// Run: carry
// -----------------------------------------------------------------------------
// In frame 2 the band 0 auto sum of channel 6 is 2^26 - 1. Rounded at the
// floor shift of 1 it carries out of the 26-bit mantissa, so it takes a shift
// of 2, and the entry stored from frame 1 is aligned to it with rounding.
//
// The map of the window is then cut between its first two header words. The
// output path holds 17 bytes behind the framer (the 16-byte FIFO and
// host_dout), so with three REG responses held there the framer still owes
// one response byte. Taking a single byte lets it start 0xFF01, and
// map_number waits, whenever the map header becomes ready.
localparam int HELD_RESPONSES = 3;

task automatic run_carry();
    logic [15:0] data;
    longint      header_cycle;

    load_scenario("carry");
    power_up();
    load_config();
    host.wait_sent();

    host.ready_mode = host.READY_LOW;
    start_imaging();
    for (int i = 0; i < HELD_RESPONSES; i++)
        host.request_reg(REG_ID);
    host.wait_sent();

    // The last frame of the window is complete one hop after the window ends
    // and is processed within the next hop, so the map header is ready by then
    header_cycle = capture_start_cycle + longint'(info_window_hops + 2) * HOP_CYCLES + 2000;
    wait_clk(header_cycle - clk_cycles);
    host.take_bytes(1);
    wait_clk(100);

    host.abort_allowed = 1'b1;
    stop_imaging();
    wait_clk(100);
    host.ready_mode = host.READY_ALWAYS;
    for (int i = 0; i < HELD_RESPONSES; i++) begin
        host.take_reg(REG_ID, data);
        if (data != CHIP_ID)
            error($sformatf("held REG response %0d reads 0x%04h", i, data));
    end
    host.wait_map_end(1, host_cycles(4000));
    if (host.map_headers != 1 || !host.map_aborted || host.map_length != 1)
        error($sformatf("cut map: %0d headers, %0d words, aborted %b, expected 0xFF01 and the abort marker",
                        host.map_headers, host.map_length, host.map_aborted));
    else
        note("map cut between its first two header words sent 0xFF01 and the abort marker");
    host.abort_allowed = 1'b0;
    pdm_expect         = PDM_STOPPED;

    // The number word of the cut map was never sent, so no map number is used
    host.check_reg(REG_MAP_COUNT, 16'd0);
    check_memories("carry window", 4 * CSM_WORDS);
endtask

// -----------------------------------------------------------------------------
// Run: view_write
// -----------------------------------------------------------------------------
// map_variants[n] is the map formed with the first n live writes of the
// scenario. A write is sent once the host holds the last word of its pixel,
// so the pixel after it is in progress at the write and the one after that
// has its steering table written then. Both may show either field of view.
logic [15:0] map_variants [0:MAP_WRITES][0:MAP_WORDS-1];
localparam int OPEN_PIXELS = 2;

task automatic load_map_variants(input string name);
    bit [16:0] words [0:MAP_WORDS-1];
    for (int n = 0; n <= map_write_count; n++) begin
        foreach (words[i])
            words[i] = 17'h1_0000;
        if (n == 0)
            words = map_file;
        else
            $readmemh($sformatf("tests/cases/%s/map_%0d.hex", name, n), words);
        foreach (words[i]) begin
            if (words[i][16]) begin
                error($sformatf("scenario %s: map_%0d.hex ends at line %0d of %0d", name, n, i, MAP_WORDS));
                break;
            end
            map_variants[n][i] = words[i][15:0];
        end
    end
endtask

function automatic string register_name(input logic [7:0] address);
    case (address)
        REG_UX0: return "UX0";
        REG_DUX: return "DUX";
        REG_UY0: return "UY0";
        REG_DUY: return "DUY";
        default: return $sformatf("register 0x%02h", address);
    endcase
endfunction

task automatic run_view_write();
    int          pixel;
    int          settled;
    int          open_write;
    int          mismatches;
    int          region_mismatches [0:MAP_WRITES];
    int          region_words      [0:MAP_WRITES];
    logic [15:0] got;

    load_scenario("view_write");
    if (map_write_count == 0)
        error("scenario view_write: info.txt lists no map writes");
    load_map_variants("view_write");
    power_up();
    load_config();
    start_imaging();
    host.wait_map_header(1, host_cycles(longint'(info_window_hops + 3) * HOP_CYCLES));

    for (int n = 1; n <= map_write_count; n++) begin
        host.wait_map_words(MAP_HEADER + MAP_BANDS * (map_write_pixel[n] + 1), host_cycles(400000));
        host.write_reg(map_write_address[n], map_write_data[n]);
        note($sformatf("%s written with 0x%04h once pixel %0d (row %0d column %0d) was received",
                       register_name(map_write_address[n]), map_write_data[n], map_write_pixel[n],
                       map_write_pixel[n] / MAP_COLUMNS, map_write_pixel[n] % MAP_COLUMNS));
    end
    host.wait_map_end(1, host_cycles(600000));
    if (host.map_aborted || host.map_length != MAP_WORDS)
        error($sformatf("view_write: map has %0d words, aborted %b, expected %0d", host.map_length, host.map_aborted,
                        MAP_WORDS));

    mismatches = 0;
    foreach (region_words[n]) begin
        region_mismatches[n] = 0;
        region_words[n]      = 0;
    end
    for (int i = 0; i < host.map_length; i++) begin
        got = host.map_words[i];
        if (i < MAP_HEADER) begin
            if (got != expected_map_word(i, 0)) begin
                mismatches++;
                error($sformatf("view_write: %s is 0x%04h, expected 0x%04h", map_word_name(i), got,
                                expected_map_word(i, 0)));
            end
            continue;
        end

        // Writes settled before this pixel, and a write still open at it
        pixel      = (i - MAP_HEADER) / MAP_BANDS;
        settled    = 0;
        open_write = 0;
        for (int n = 1; n <= map_write_count; n++) begin
            if (pixel > map_write_pixel[n] + OPEN_PIXELS)
                settled = n;
            else if (pixel > map_write_pixel[n])
                open_write = n;
        end
        if (open_write == 0)
            region_words[settled]++;
        if (got == map_variants[settled][i] || (open_write != 0 && got == map_variants[open_write][i]))
            continue;
        mismatches++;
        if (open_write == 0)
            region_mismatches[settled]++;
        if (mismatches <= 12) begin
            if (settled == 0)
                error($sformatf("view_write: %s is 0x%04h, expected 0x%04h before any write", map_word_name(i), got,
                                map_variants[0][i]));
            else
                error($sformatf("view_write: %s is 0x%04h, expected 0x%04h from the field of view with %s = 0x%04h",
                                map_word_name(i), got, map_variants[settled][i],
                                register_name(map_write_address[settled]), map_write_data[settled]));
        end
    end
    for (int n = 1; n <= map_write_count; n++)
        if (region_mismatches[n] > 0)
            error($sformatf("view_write: %0d of the %0d pixel words settled after the %s write differ from the model",
                            region_mismatches[n], region_words[n], register_name(map_write_address[n])));
    if (mismatches > 0)
        error($sformatf("view_write: %0d of %0d words differ from the model with the registers written live",
                        mismatches, host.map_length));
    else
        note($sformatf("view_write: %0d words match the model, with %0d field-of-view writes during the map",
                       host.map_length, map_write_count));
endtask

// -----------------------------------------------------------------------------
// Run: bist_test_mode
// -----------------------------------------------------------------------------
// SCAN_MODE is loaded about 1 us into the run, within the first March element,
// which writes for 512 cycles. Every read of every macro is then made in test
// mode, where the wrappers hold the BIST ports disabled.
localparam real         TEST_MODE_DELAY_NS = 1000.0;
localparam int          FIRST_READ_CYCLE   = 512;
localparam logic [11:0] ALL_MACROS         = 12'hFFF;

task automatic run_bist_test_mode();
    logic [31:0] result;
    logic [15:0] status;
    longint      test_mode_cycles;

    power_up();
    pdm_expect = PDM_STOPPED;
    bist_request(1'b0);
    bist_request(1'b1);

    #(TEST_MODE_DELAY_NS);
    scan_window = 1'b1;
    jtag.load_instruction(IR_SCAN_MODE);
    test_mode_cycles = longint'((jtag.rise_time - bist_request_time) / clk_period_ns);
    note($sformatf("test mode set %0d clk cycles after the BIST request", test_mode_cycles));
    if (test_mode_cycles >= FIRST_READ_CYCLE)
        error($sformatf("bench: test mode set %0d clk cycles after the request, after the first March read",
                        test_mode_cycles));

    wait_clk(BIST_RUN_CYCLES + 1000 - test_mode_cycles);
    jtag.load_instruction(IR_BIST_STATUS);
    scan_window = 1'b0;
    jtag.read_dr32(result);
    note($sformatf("bist_test_mode: BIST_STATUS 0x%08h after a run in test mode", result));
    if (!result[BIST_DONE_BIT])
        error($sformatf("bist_test_mode: BIST_STATUS 0x%08h, done clear %0d clk cycles after the request", result,
                        BIST_RUN_CYCLES + 1000));
    if (result[BIST_PASS_BIT])
        error($sformatf("bist_test_mode: BIST_STATUS 0x%08h reports a pass for a run made in test mode", result));
    if (result[11:0] != ALL_MACROS)
        error($sformatf("bist_test_mode: fail bits 0x%03h, expected 0x%03h since no macro was read outside test mode",
                        result[11:0], ALL_MACROS));
    if (result[31:16] != BIST_RUN_CYCLES)
        error($sformatf("bist_test_mode: BIST run took %0d cycles, the sequence takes exactly %0d", result[31:16],
                        BIST_RUN_CYCLES));
    read_status(status);
    if ((status & 16'h0034) != 16'h0010)
        error($sformatf("bist_test_mode: STATUS 0x%04h after the run, expected done without pass", status));
endtask

// -----------------------------------------------------------------------------
// Run: bist_tck_stopped
// -----------------------------------------------------------------------------
localparam int TCK_STOPPED_READS = 5;

task automatic run_bist_tck_stopped();
    logic [31:0] result;
    logic [15:0] status;
    logic [31:0] value;
    longint      bound;

    power_up();
    pdm_expect = PDM_STOPPED;
    bist_request(1'b1);
    bist_wait_done(result, bound);
    check_bist_result(result, bound, "bist_tck_stopped run 1");

    // tck stops at the falling edge after the Update-DR that raises the request
    bist_request(1'b0);
    bist_request(1'b1);
    stop_tck();
    wait_clk(BIST_RUN_CYCLES + 1000);
    read_status(status);
    if ((status & 16'h0034) != 16'h0030)
        error($sformatf("bist_tck_stopped: STATUS 0x%04h with tck stopped after the run, expected done and pass",
                        status));
    restart_tck($realtime + 37.3);
    note($sformatf("tck stopped in Run-Test/Idle for %0d clk cycles over the BIST run",
                   longint'(($realtime - tck_stop_time) / clk_period_ns)));

    jtag.load_instruction(IR_BIST_STATUS);
    for (int i = 1; i <= TCK_STOPPED_READS; i++) begin
        jtag.read_dr32(value);
        if (value != BIST_PASS_WORD)
            error($sformatf("bist_tck_stopped: BIST_STATUS read %0d, %0d cycles after the request, is 0x%08h, expected 0x%08h",
                            i, longint'((jtag.capture_time - bist_request_time) / clk_period_ns), value,
                            BIST_PASS_WORD));
    end
endtask

// -----------------------------------------------------------------------------
// Run: bist_result_hold
// -----------------------------------------------------------------------------
// A request that goes low and high during a run starts the next run in the
// cycle after the first one ends, so done is 1 for one clk cycle between them.
// It is the cycle that starts at clk edge DONE_EDGE, counted from the first
// edge after the request that starts the first run. The sweep puts the rising
// tck edge into Select-DR-Scan at the middle of that cycle and of the cycles
// around it.
localparam int  DONE_EDGE            = 2 + BIST_RUN_CYCLES + 1;
localparam int  HOLD_SWEEP_CYCLES    = 2;
localparam real RESET_LOW_NS         = 300.0;
localparam real RESET_LEADS_NS [0:5] = '{1.0, 40.0, 80.0, 120.0, 160.0, 199.0};

task automatic request_clear_of_clk_edges(output realtime request);
    logic [63:0] captured;
    bit          placed;
    jtag.load_instruction(IR_BIST_CTRL);
    jtag.shift_dr_to_pause(1, 64'h1, captured);
    placed = 1'b0;
    for (int tries = 0; tries < PLACEMENT_TRIES && !placed; tries++) begin
        request = request_time_from_pause();
        placed  = request_clear_of_clk(request);
        if (!placed)
            jtag.stay_in_pause();
    end
    if (!placed)
        error($sformatf("bench: no tck edge within %0d tries keeps the request clear of clk", PLACEMENT_TRIES));
    jtag.update_from_pause();
    bist_request_time = jtag.update_time;
    check_request_time(request, "request before a second run");
endtask

task automatic run_bist_result_hold();
    logic [31:0] result;
    logic [31:0] value;
    logic [63:0] captured;
    longint      bound;
    realtime     request;
    realtime     done_cycle;
    realtime     reset_fall;
    realtime     select_rise;

    power_up();
    pdm_expect = PDM_STOPPED;

    // Capture placed in the cycle between two runs
    for (int offset = -HOLD_SWEEP_CYCLES; offset <= HOLD_SWEEP_CYCLES; offset++) begin
        bist_request(1'b0);
        request_clear_of_clk_edges(request);
        done_cycle = next_clk_rise(request) + real'(DONE_EDGE - 1) * clk_rise_period;
        bist_request(1'b0);
        bist_request(1'b1);
        jtag.load_instruction(IR_BIST_STATUS);
        stop_tck();
        jtag.drive_while_stopped(1'b1);
        restart_tck(done_cycle + (real'(offset) + 0.5) * clk_rise_period);
        jtag.shift_dr_from_select(32, 64'h0, captured);
        if (captured[31:0] != 32'h0)
            error($sformatf("bist_result_hold: BIST_STATUS 0x%08h captured between two runs (offset %0d), expected 0",
                            captured[31:0], offset));
        bist_wait_done(result, bound);
        check_bist_result(result, bound, $sformatf("bist_result_hold second run, offset %0d", offset));
    end
    note($sformatf("BIST_STATUS captured between two runs at %0d offsets", 2 * HOLD_SWEEP_CYCLES + 1));

    // rst_n falling shortly before the capture edge
    foreach (RESET_LEADS_NS[i]) begin
        bist_request(1'b0);
        bist_request(1'b1);
        bist_wait_done(result, bound);
        check_bist_result(result, bound, $sformatf("bist_result_hold run before rst_n %0d", i));

        // The DR scan starts from Run-Test/Idle, so its first rising edge enters
        // Select-DR-Scan and the third leaves Capture-DR
        fork
            jtag.read_dr32(value);
            begin
                @(posedge tck);
                select_rise = $realtime;
                reset_fall  = select_rise + 2.0 * tck_period_ns - RESET_LEADS_NS[i];
                #(reset_fall - $realtime);
                rst_n = 1'b0;
                #(RESET_LOW_NS);
                rst_n = 1'b1;
            end
        join
        if (jtag.capture_time < select_rise + 2.0 * tck_period_ns - 0.01
            || jtag.capture_time > select_rise + 2.0 * tck_period_ns + 0.01)
            error("bench: the rising edge that leaves Capture-DR is not two periods after Select-DR-Scan");
        if (value != 32'h0 && value != result)
            error($sformatf("bist_result_hold: BIST_STATUS 0x%08h, rst_n low %0.1f ns before capture, expected 0 or 0x%08h",
                            value, RESET_LEADS_NS[i], result));
        wait_link_ready();
        jtag.read_dr32(value);
        if (value != 32'h0)
            error($sformatf("bist_result_hold: BIST_STATUS 0x%08h after rst_n, expected 0", value));
    end
    note($sformatf("BIST_STATUS captured with rst_n falling at %0d times before the capture edge",
                   $size(RESET_LEADS_NS)));
endtask

// -----------------------------------------------------------------------------
// Sequence
// -----------------------------------------------------------------------------
longint watchdog_ns = 0;

initial begin
    if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
    case (test_name)
        "workload":         watchdog_ns = 14_000_000;
        "levels":           watchdog_ns = 12_000_000;
        "host":             watchdog_ns = 5_000_000;
        "tap":              watchdog_ns = 2_000_000;
        "bist_idle":        watchdog_ns = 2_000_000;
        "bist_busy":        watchdog_ns = 12_000_000;
        "resets":           watchdog_ns = 12_000_000;
        "carry":            watchdog_ns = 5_000_000;
        "view_write":       watchdog_ns = 9_000_000;
        "bist_test_mode":   watchdog_ns = 1_000_000;
        "bist_tck_stopped": watchdog_ns = 1_000_000;
        "bist_result_hold": watchdog_ns = 3_000_000;
        default:            watchdog_ns = 1_000;
    endcase
    fork
        begin
            #(real'(watchdog_ns));
            error($sformatf("watchdog: test %s still running after %0d ns", test_name, watchdog_ns));
            finish_run();
        end
    join_none

    note($sformatf("test %s, clk period %0.4f ns", test_name, clk_period_ns));
    case (test_name)
        "workload":         run_workload();
        "levels":           run_levels();
        "host":             run_host();
        "tap":              run_tap();
        "bist_idle":        run_bist_idle();
        "bist_busy":        run_bist_busy();
        "resets":           run_resets();
        "carry":            run_carry();
        "view_write":       run_view_write();
        "bist_test_mode":   run_bist_test_mode();
        "bist_tck_stopped": run_bist_tck_stopped();
        "bist_result_hold": run_bist_result_hold();
        default:            error($sformatf("unknown test %s", test_name));
    endcase
    wait_clk(50);
    finish_run();
end

function automatic void finish_run();
    note($sformatf("test %s ends after %0d clk cycles", test_name, clk_cycles));
    if (error_count == 0)
        $display("BENCH PASS");
    else
        $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    $finish;
endfunction

endmodule
