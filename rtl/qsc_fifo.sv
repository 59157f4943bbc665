// First-in first-out queue with clock-gated entries and a registered head pointer.
module qsc_fifo #(
  parameter int POINTER_BITS = 3,  // depth is 2**POINTER_BITS
  parameter int WIDTH = 40
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             not_empty,
  output logic [WIDTH-1:0] head
);

  localparam int Depth = 1 << POINTER_BITS;

  logic [POINTER_BITS:0] write_pointer;
  logic [POINTER_BITS:0] read_pointer;
  logic [WIDTH-1:0]      entry_data [Depth];
  logic                  full;

  assign not_empty = write_pointer != read_pointer;
  assign full = (write_pointer ^ read_pointer) == {1'b1, {POINTER_BITS{1'b0}}};
  assign head = entry_data[read_pointer[POINTER_BITS-1:0]];

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // ENTRIES
  for (genvar i = 0; i < Depth; i++) begin : g_entry
    logic             gated_clk;
    logic [WIDTH-1:0] data;

    qsc_clock_gate u_gate (
      .clk(clk),
      .enable(push && write_pointer[POINTER_BITS-1:0] == POINTER_BITS'(i)),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= push_data;
    end

    assign entry_data[i] = data;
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
      assert (!(push && full && !pop));
      assert (!(pop && !not_empty));
    end
  end

endmodule
