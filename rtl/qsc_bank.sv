// Bank of one tag macro and four data-way macros, each behind its collar.
module qsc_bank (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             read_slot,     // this bank reads this cycle, else it may write
  input  logic             tag_read,
  input  logic             data_read,
  input  logic [7:0]       read_set,
  input  logic             tag_write,
  input  logic [3:0]       data_write,
  input  logic [7:0]       write_set,
  input  logic [63:0]      tag_word,
  input  logic [63:0]      data_word,
  output logic [63:0]      tag_out,
  output logic [3:0][63:0] data_out,

  input  logic             bist_en,
  input  logic             bist_we,
  input  logic             bist_data,
  input  logic             bist_cmp,
  input  logic             bist_exp,
  input  logic             bist_clear,
  input  logic [7:0]       bist_addr,
  output logic             fail
);

  logic [7:0] addr;
  logic       tag_ce;
  logic       tag_we;
  logic [3:0] data_ce;
  logic [3:0] data_we;
  logic [4:0] collar_fail;

  assign addr    = read_slot ? read_set : write_set;
  assign tag_ce  = read_slot ? tag_read : tag_write;
  assign tag_we  = ~read_slot & tag_write;
  assign data_ce = read_slot ? {4{data_read}} : data_write;
  assign data_we = read_slot ? 4'b0000 : data_write;

  // TAG MACRO
  qsc_sram_collar u_tag (
    .clk        (clk),
    .rst_n      (rst_n),
    .ce         (tag_ce),
    .we         (tag_we),
    .addr       (addr),
    .wd         (tag_word),
    .rd         (tag_out),
    .bist_en    (bist_en),
    .bist_we    (bist_we),
    .bist_data  (bist_data),
    .bist_cmp   (bist_cmp),
    .bist_exp   (bist_exp),
    .bist_clear (bist_clear),
    .bist_addr  (bist_addr),
    .fail       (collar_fail[4])
  );

  // DATA WAY MACROS
  qsc_sram_collar u_way0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .ce         (data_ce[0]),
    .we         (data_we[0]),
    .addr       (addr),
    .wd         (data_word),
    .rd         (data_out[0]),
    .bist_en    (bist_en),
    .bist_we    (bist_we),
    .bist_data  (bist_data),
    .bist_cmp   (bist_cmp),
    .bist_exp   (bist_exp),
    .bist_clear (bist_clear),
    .bist_addr  (bist_addr),
    .fail       (collar_fail[0])
  );

  qsc_sram_collar u_way1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .ce         (data_ce[1]),
    .we         (data_we[1]),
    .addr       (addr),
    .wd         (data_word),
    .rd         (data_out[1]),
    .bist_en    (bist_en),
    .bist_we    (bist_we),
    .bist_data  (bist_data),
    .bist_cmp   (bist_cmp),
    .bist_exp   (bist_exp),
    .bist_clear (bist_clear),
    .bist_addr  (bist_addr),
    .fail       (collar_fail[1])
  );

  qsc_sram_collar u_way2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .ce         (data_ce[2]),
    .we         (data_we[2]),
    .addr       (addr),
    .wd         (data_word),
    .rd         (data_out[2]),
    .bist_en    (bist_en),
    .bist_we    (bist_we),
    .bist_data  (bist_data),
    .bist_cmp   (bist_cmp),
    .bist_exp   (bist_exp),
    .bist_clear (bist_clear),
    .bist_addr  (bist_addr),
    .fail       (collar_fail[2])
  );

  qsc_sram_collar u_way3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .ce         (data_ce[3]),
    .we         (data_we[3]),
    .addr       (addr),
    .wd         (data_word),
    .rd         (data_out[3]),
    .bist_en    (bist_en),
    .bist_we    (bist_we),
    .bist_data  (bist_data),
    .bist_cmp   (bist_cmp),
    .bist_exp   (bist_exp),
    .bist_clear (bist_clear),
    .bist_addr  (bist_addr),
    .fail       (collar_fail[3])
  );

  assign fail = |collar_fail;

endmodule
