// Two-flop synchronizer for a level that changes without regard to clk.
module qsc_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first;

  always_ff @(posedge clk) begin
    first <= d;
    q <= first;
  end

endmodule
