// Round-robin pick of one requester a cycle, starting after the last winner.
module qsc_round_robin #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] after_last;  // requesters above the last winner
  logic [WIDTH-1:0] upper;
  logic [WIDTH-1:0] candidates;

  // LOWEST CANDIDATE WINS
  assign upper = request & after_last;
  assign candidates = (upper != '0) ? upper : request;
  assign grant = candidates & (~candidates + 1'b1);

  // POINTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '0;
    end else if (grant != '0) begin
      after_last <= ~(grant | (grant - 1'b1));
    end
  end

endmodule
