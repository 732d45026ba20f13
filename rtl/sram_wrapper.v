// =============================================================================
// sram_wrapper.v: SRAM macro with read register and BIST compare
// =============================================================================

module sram_wrapper #(
  parameter  WORDS      = 512,
  parameter  WIDTH      = 64,
  localparam ADDR_WIDTH = (WORDS > 256) ? 9 :
                          (WORDS > 64)  ? 8 : 6
) (
  input  wire                  clk,
  input  wire                  rst_n,
  input  wire                  test_mode,
  input  wire                  quiet,

  input  wire                  en,
  input  wire                  we,
  input  wire [ADDR_WIDTH-1:0] addr,
  input  wire [WIDTH-1:0]      wdata,
  input  wire [WIDTH-1:0]      wmask,
  output reg  [WIDTH-1:0]      rdata,

  input  wire                  bist_en,
  input  wire                  bist_men,
  input  wire                  bist_wen,
  input  wire                  bist_ren,
  input  wire [8:0]            bist_addr,
  input  wire                  bist_data,
  input  wire                  bist_compare,
  input  wire                  bist_expect,
  input  wire                  bist_clear,
  output reg                   bist_fail
);

  // ---------------------------------------------------------------------------
  // Macro controls
  // ---------------------------------------------------------------------------

  wire             functional_access = en & ~quiet & ~test_mode;
  wire             bist_in_range     = (bist_addr >> ADDR_WIDTH) == 9'd0;
  wire             bist_access       = bist_men & bist_in_range & ~test_mode;
  wire             macro_bist_en     = bist_en & ~test_mode;
  wire [WIDTH-1:0] bist_word         = {WIDTH{bist_data}};
  wire [WIDTH-1:0] bist_mask         = {WIDTH{1'b1}};
  wire [WIDTH-1:0] macro_dout;

  generate
    if (WORDS == 512 && WIDTH == 64) begin : g_512x64
      RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (functional_access),
        .A_WEN       (we),
        .A_REN       (en & ~we),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        (wmask),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (macro_bist_en),
        .A_BIST_MEN  (bist_access),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr[ADDR_WIDTH-1:0]),
        .A_BIST_DIN  (bist_word),
        .A_BIST_BM   (bist_mask)
      );
    end else if (WORDS == 256 && WIDTH == 64) begin : g_256x64
      RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (functional_access),
        .A_WEN       (we),
        .A_REN       (en & ~we),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        (wmask),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (macro_bist_en),
        .A_BIST_MEN  (bist_access),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr[ADDR_WIDTH-1:0]),
        .A_BIST_DIN  (bist_word),
        .A_BIST_BM   (bist_mask)
      );
    end else if (WORDS == 64 && WIDTH == 64) begin : g_64x64
      RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (functional_access),
        .A_WEN       (we),
        .A_REN       (en & ~we),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        (wmask),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (macro_bist_en),
        .A_BIST_MEN  (bist_access),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr[ADDR_WIDTH-1:0]),
        .A_BIST_DIN  (bist_word),
        .A_BIST_BM   (bist_mask)
      );
    end else if (WORDS == 256 && WIDTH == 32) begin : g_256x32
      RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (functional_access),
        .A_WEN       (we),
        .A_REN       (en & ~we),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        (wmask),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (macro_bist_en),
        .A_BIST_MEN  (bist_access),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr[ADDR_WIDTH-1:0]),
        .A_BIST_DIN  (bist_word),
        .A_BIST_BM   (bist_mask)
      );
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Read register
  // ---------------------------------------------------------------------------

  reg read_pending;
  reg bist_pending;
  reg bist_loaded;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      bist_pending <= 1'b0;
      bist_loaded  <= 1'b0;
    end else begin
      read_pending <= bist_en ? (bist_access & bist_ren) : (functional_access & ~we);
      bist_pending <= bist_en & bist_access & bist_ren;
      bist_loaded  <= bist_pending;
    end
  end

  // In test mode the register loads the write data, so scan never sees the
  // macro output and the register is no source of unknowns
  always @(posedge clk) begin
    if (test_mode)
      rdata <= wdata;
    else if (read_pending)
      rdata <= macro_dout;
  end

  // ---------------------------------------------------------------------------
  // BIST compare
  // ---------------------------------------------------------------------------

  // The strobe and expected value come from one sequencer across the die, so
  // they are registered here and arrive from mbist one cycle ahead of rdata
  reg compare_strobe;
  reg compare_expect;
  reg outside_pending;
  reg compare_outside;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_strobe  <= 1'b0;
      compare_expect  <= 1'b0;
      outside_pending <= 1'b0;
      compare_outside <= 1'b0;
    end else begin
      compare_strobe  <= bist_compare;
      compare_expect  <= bist_expect;
      outside_pending <= ~bist_in_range;
      compare_outside <= outside_pending;
    end
  end

  wire mismatch = rdata != {WIDTH{compare_expect}};

  // A read in range that test mode kept from the macro fails as a mismatch
  // would. The flag has no reset, so rst_n leaves the result unchanged while
  // the TAP may still be capturing it, and done hides it until the next run.
  always @(posedge clk) begin
    if (bist_clear)
      bist_fail <= 1'b0;
    else if (compare_strobe && !compare_outside && (!bist_loaded || mismatch))
      bist_fail <= 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // Checking starts once the reset has been seen asserted and released,
  // because every register holds an arbitrary value before the reset acts
  reg reset_seen = 1'b0;
  reg checking   = 1'b0;
  reg bist_en_prev;
  reg en_prev;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
    checking     <= reset_seen & rst_n;
    bist_en_prev <= bist_en;
    en_prev      <= en;
  end

  always @(posedge clk) begin
    if (checking && bist_en != bist_en_prev)
      no_access_near_bist_switch: assert (!en && !en_prev);
    if (checking && test_mode)
      no_access_in_test_mode: assert (!en);
  end

endmodule
