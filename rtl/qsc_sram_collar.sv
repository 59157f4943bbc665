// SRAM wrapper with the BIST multiplexer and read comparator.
module qsc_sram_collar (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wd,
  output logic [63:0] rd,

  input  logic        bist_en,
  input  logic        bist_we,
  input  logic        bist_data,
  input  logic        bist_cmp,
  input  logic        bist_exp,
  input  logic        bist_clear,
  input  logic [7:0]  bist_addr,
  output logic        fail
);

  logic        sram_ce;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [63:0] sram_wd;
  logic        compare_q;
  logic        expect_q;
  logic        mismatch;

  // MACRO PORT SELECT
  assign sram_ce   = bist_en ? 1'b1 : ce;
  assign sram_we   = bist_en ? bist_we : we;
  assign sram_addr = bist_en ? bist_addr : addr;
  assign sram_wd   = bist_en ? {64{bist_data}} : wd;

  fakeram_256x64 u_sram (
    .rd_out  (rd),
    .addr_in (sram_addr),
    .we_in   (sram_we),
    .wd_in   (sram_wd),
    .clk     (clk),
    .ce_in   (sram_ce)
  );

  // READ COMPARE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_q <= 1'b0;
    end else begin
      compare_q <= bist_en & bist_cmp & ~bist_we;
    end
  end

  always_ff @(posedge clk) begin
    expect_q <= bist_exp;
  end

  assign mismatch = compare_q & (rd != {64{expect_q}});

  // Sticky fail; a mismatch wins over a clear in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else begin
      fail <= mismatch | (fail & ~bist_clear);
    end
  end

endmodule
