// Request crossbar from the four port heads to the eight slices, one request a slice a cycle.
module qsc_crossbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       head_valid,
  input  logic [3:0][47:0] head_data,
  output logic [3:0]       head_pop,
  input  logic [7:0]       slice_credit,
  output logic [7:0]       slice_valid,
  output logic [7:0][47:0] slice_data,
  output logic [7:0][1:0]  slice_port
);

  logic [7:0][3:0] request;  // by slice, then port
  logic [7:0][3:0] grant;

  for (genvar s = 0; s < 8; s++) begin : g_slice
    logic [3:0]  credits;  // granted by the slice and not yet used
    logic [47:0] data_next;
    logic [1:0]  port_next;

    // SLICE DECODE
    for (genvar p = 0; p < 4; p++) begin : g_port
      assign request[s][p] = head_valid[p] && head_data[p][2:0] == 3'(s) && credits != '0;
    end

    // ARBITER
    qsc_round_robin #(
      .WIDTH(4)
    ) u_arbiter (
      .clk(clk),
      .rst_n(rst_n),
      .request(request[s]),
      .grant(grant[s])
    );

    // CREDITS
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits <= '0;
      end else begin
        credits <= credits + 4'(slice_credit[s]) - 4'(grant[s] != '0);
      end
    end

    // WINNER SELECT
    always_comb begin
      data_next = '0;
      for (int p = 0; p < 4; p++) begin
        data_next = data_next | ({48{grant[s][p]}} & head_data[p]);
      end
    end

    assign port_next = {grant[s][3] || grant[s][2], grant[s][3] || grant[s][1]};

    // MID-SPINE REGISTER
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slice_valid[s] <= 1'b0;
      end else begin
        slice_valid[s] <= grant[s] != '0;
      end
    end

    always_ff @(posedge clk) begin
      slice_data[s] <= data_next;
      slice_port[s] <= port_next;
    end

    // CHECKS
    // The checks wait for a reset of four cycles or more. A simulation may start from any state, and so
    // may the reset synchronizers and the slices' reset registers, whose first three cycles after
    // power-up can give up to two cycles of reset and a release before the reset input's own value
    // arrives (the top's synthesized netlist under one random initialisation, run 31).
    logic [1:0] reset_cycles = '0;
    logic       checks_on = 1'b0;

    always_ff @(posedge clk) begin
      if (rst_n) begin
        reset_cycles <= '0;
      end else if (reset_cycles != 2'd3) begin
        reset_cycles <= reset_cycles + 2'd1;
      end else begin
        checks_on <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (checks_on && rst_n) begin
        assert (credits <= 4'd8);
      end
    end
  end

  // POP THE WINNING HEADS
  always_comb begin
    head_pop = '0;
    for (int s = 0; s < 8; s++) begin
      head_pop = head_pop | grant[s];
    end
  end

endmodule
