// Tag initialisation sweep after reset and after each BIST run.
module qsc_tag_init (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic       bist_en,
  input  logic       read_bank,
  output logic       active,
  output logic       issue,
  output logic [7:0] set,
  output logic       done
);

  logic [8:0] count_q;   // set in 8:1, bank in 0

  assign issue = active & (count_q[0] == read_bank);
  assign set   = count_q[8:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active  <= 1'b1;
      count_q <= '0;
    end else if (start) begin
      active  <= 1'b1;
      count_q <= '0;
    end else if (issue) begin
      active  <= count_q != 9'h1ff;
      count_q <= count_q + 9'd1;
    end
  end

  // Done falls with BIST and stays low until the next sweep ends, which holds off credits in between.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else if (start || bist_en) begin
      done <= 1'b0;
    end else if (issue && count_q == 9'h1ff) begin
      done <= 1'b1;
    end
  end

endmodule
