// =============================================================================
// command_decoder.v: host command parser and response builder
// =============================================================================

module command_decoder (
  input  wire        clk,
  input  wire        rst_n,

  input  wire [7:0]  command_data,
  input  wire        command_valid,
  output wire        command_ready,

  output reg         register_write,
  output reg  [7:0]  register_address,
  output reg  [15:0] register_wdata,
  input  wire [15:0] register_rdata,

  output reg         soft_reset_command,
  input  wire        soft_reset_active,
  input  wire        control_enable,
  input  wire        map_running,
  input  wire        bist_running,

  output reg         mem_read_req,
  output wire [3:0]  mem_read_id,
  output wire [8:0]  mem_read_addr,
  input  wire        mem_read_done,
  input  wire [1:0]  mem_read_status,
  input  wire [63:0] mem_read_data,
  output wire        memory_read_active,

  output wire        response_valid,
  output reg         response_memory,
  output wire [15:0] response_argument,
  output reg  [1:0]  response_status,
  output reg  [63:0] response_data,
  input  wire        response_done
);

  // ---------------------------------------------------------------------------
  // Commands and states
  // ---------------------------------------------------------------------------

  localparam [7:0] COMMAND_WRITE_REG  = 8'h01;
  localparam [7:0] COMMAND_READ_REG   = 8'h02;
  localparam [7:0] COMMAND_SOFT_RESET = 8'h03;
  localparam [7:0] COMMAND_READ_MEM   = 8'h04;

  localparam [1:0] STATUS_DONE        = 2'd0;
  localparam [1:0] STATUS_BUSY        = 2'd1;
  localparam [1:0] STATUS_BAD_ID      = 2'd2;

  localparam [3:0] STATE_OPCODE       = 4'd0;
  localparam [3:0] STATE_WRITE_ADDR   = 4'd1;
  localparam [3:0] STATE_WRITE_HIGH   = 4'd2;
  localparam [3:0] STATE_WRITE_LOW    = 4'd3;
  localparam [3:0] STATE_READ_ADDR    = 4'd4;
  localparam [3:0] STATE_READ_FETCH   = 4'd5;
  localparam [3:0] STATE_MEM_ID       = 4'd6;
  localparam [3:0] STATE_MEM_HIGH     = 4'd7;
  localparam [3:0] STATE_MEM_LOW      = 4'd8;
  localparam [3:0] STATE_MEM_DECIDE   = 4'd9;
  localparam [3:0] STATE_MEM_WAIT     = 4'd10;
  localparam [3:0] STATE_RESPOND      = 4'd11;
  localparam [3:0] STATE_READ_WAIT    = 4'd12;

  reg [3:0]  state;
  reg [7:0]  memory_id;
  reg [11:0] memory_address;

  wire taking_bytes = state == STATE_OPCODE     ||
                      state == STATE_WRITE_ADDR ||
                      state == STATE_WRITE_HIGH ||
                      state == STATE_WRITE_LOW  ||
                      state == STATE_READ_ADDR  ||
                      state == STATE_MEM_ID     ||
                      state == STATE_MEM_HIGH   ||
                      state == STATE_MEM_LOW;

  wire byte_taken = command_valid & taking_bytes;

  assign command_ready = taking_bytes;

  // READ_MEM is answered here, without a memory access, for a bad id and
  // while imaging, a map or a BIST run owns the memories
  wire memory_id_bad  = memory_id > 8'd4;
  wire memory_blocked = control_enable | map_running | bist_running;

  // ---------------------------------------------------------------------------
  // Parser
  // ---------------------------------------------------------------------------

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state              <= STATE_OPCODE;
      register_write     <= 1'b0;
      register_address   <= 8'h00;
      register_wdata     <= 16'h0000;
      soft_reset_command <= 1'b0;
      memory_id          <= 8'h00;
      memory_address     <= 12'h000;
      mem_read_req       <= 1'b0;
      response_memory    <= 1'b0;
      response_status    <= STATUS_DONE;
      response_data      <= 64'd0;
    end else begin
      register_write     <= 1'b0;
      soft_reset_command <= 1'b0;
      mem_read_req       <= 1'b0;

      case (state)
        STATE_OPCODE: begin
          if (byte_taken) begin
            case (command_data)
              COMMAND_WRITE_REG:  state              <= STATE_WRITE_ADDR;
              COMMAND_READ_REG:   state              <= STATE_READ_ADDR;
              COMMAND_SOFT_RESET: soft_reset_command <= 1'b1;
              COMMAND_READ_MEM:   state              <= STATE_MEM_ID;
              default: ;
            endcase
          end
        end

        STATE_WRITE_ADDR: begin
          if (byte_taken) begin
            register_address <= command_data;
            state            <= STATE_WRITE_HIGH;
          end
        end

        STATE_WRITE_HIGH: begin
          if (byte_taken) begin
            register_wdata[15:8] <= command_data;
            state                <= STATE_WRITE_LOW;
          end
        end

        STATE_WRITE_LOW: begin
          if (byte_taken) begin
            register_wdata[7:0] <= command_data;
            register_write      <= 1'b1;
            state               <= STATE_OPCODE;
          end
        end

        STATE_READ_ADDR: begin
          if (byte_taken) begin
            register_address <= command_data;
            state            <= STATE_READ_WAIT;
          end
        end

        // The register file returns read data one cycle after the address
        STATE_READ_WAIT: state <= STATE_READ_FETCH;

        STATE_READ_FETCH: begin
          response_memory <= 1'b0;
          response_data   <= {48'd0, register_rdata};
          state           <= STATE_RESPOND;
        end

        STATE_MEM_ID: begin
          if (byte_taken) begin
            memory_id <= command_data;
            state     <= STATE_MEM_HIGH;
          end
        end

        STATE_MEM_HIGH: begin
          if (byte_taken) begin
            memory_address[11:8] <= command_data[3:0];
            state                <= STATE_MEM_LOW;
          end
        end

        STATE_MEM_LOW: begin
          if (byte_taken) begin
            memory_address[7:0] <= command_data;
            state               <= STATE_MEM_DECIDE;
          end
        end

        // A read after a soft reset waits for the processing units to leave it
        STATE_MEM_DECIDE: begin
          response_memory <= 1'b1;
          if (memory_id_bad) begin
            response_status <= STATUS_BAD_ID;
            response_data   <= 64'd0;
            state           <= STATE_RESPOND;
          end else if (memory_blocked) begin
            response_status <= STATUS_BUSY;
            response_data   <= 64'd0;
            state           <= STATE_RESPOND;
          end else if (!soft_reset_active) begin
            mem_read_req <= 1'b1;
            state        <= STATE_MEM_WAIT;
          end
        end

        STATE_MEM_WAIT: begin
          if (mem_read_done) begin
            response_status <= mem_read_status;
            response_data   <= mem_read_data;
            state           <= STATE_RESPOND;
          end
        end

        STATE_RESPOND: begin
          if (response_done)
            state <= STATE_OPCODE;
        end

        default: state <= STATE_OPCODE;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign mem_read_id        = memory_id[3:0];
  assign mem_read_addr      = memory_address[8:0];
  assign memory_read_active = state == STATE_MEM_DECIDE || state == STATE_MEM_WAIT;

  assign response_valid     = state == STATE_RESPOND;
  assign response_argument  = response_memory ? {memory_id[3:0], memory_address[11:0]}
                                              : {8'h00, register_address};

endmodule
