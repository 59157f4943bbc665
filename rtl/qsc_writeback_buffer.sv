// Coalescing write-back buffer that drains in order of first write.
module qsc_writeback_buffer
  import qsc_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  line_t                      lookup_line,
  output logic                       lookup_hit,
  output logic [63:0]                lookup_word,

  input  logic                       push,
  input  line_t                      push_line,
  input  logic [63:0]                push_word,

  output logic                       drain_valid,
  output line_t                      drain_line,
  output logic [63:0]                drain_word,
  input  logic                       drain,

  output logic [$clog2(DEPTH+1)-1:0] free
);

  localparam int PtrWidth   = $clog2(DEPTH);
  localparam int CountWidth = $clog2(DEPTH+1);

  typedef struct packed {
    line_t       line;
    logic [63:0] word;
  } wb_entry_t;

  wb_entry_t                entry_q [DEPTH];
  logic [DEPTH-1:0]         valid_q;
  logic [PtrWidth-1:0]      head_q;
  logic [PtrWidth-1:0]      tail_q;
  logic [CountWidth-1:0]    count_q;

  logic [DEPTH-1:0]         lookup_vec;
  logic [DEPTH-1:0]         merge_vec;
  logic [DEPTH-1:0]         write_vec;
  logic                     merge;
  logic                     allocate;

  // LOOK-UP FOR LOCAL FILLS
  always_comb begin
    lookup_word = '0;
    for (int i = 0; i < DEPTH; i++) begin
      lookup_vec[i] = valid_q[i] & (entry_q[i].line == lookup_line);
      lookup_word   = lookup_word | ({64{lookup_vec[i]}} & entry_q[i].word);
    end
  end

  assign lookup_hit = |lookup_vec;

  // PUSH
  // An entry that drains in this cycle takes no merge, and the push goes to the tail entry.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      merge_vec[i] = valid_q[i] & (entry_q[i].line == push_line) & ~(drain & (head_q == PtrWidth'(i)));
    end
  end

  assign merge    = |merge_vec;
  assign allocate = push & ~merge;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic      gated_clk;
    wb_entry_t stored_q;

    assign write_vec[i] = push & (merge ? merge_vec[i] : (tail_q == PtrWidth'(i)));

    qsc_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_vec[i]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored_q <= {push_line, push_word};
    end

    assign entry_q[i] = stored_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q[i] <= 1'b0;
      end else if (write_vec[i]) begin
        valid_q[i] <= 1'b1;
      end else if (drain && head_q == PtrWidth'(i)) begin
        valid_q[i] <= 1'b0;
      end
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q  <= '0;
      tail_q  <= '0;
      count_q <= '0;
    end else begin
      if (drain) begin
        head_q <= (head_q == PtrWidth'(DEPTH - 1)) ? '0 : head_q + PtrWidth'(1);
      end
      if (allocate) begin
        tail_q <= (tail_q == PtrWidth'(DEPTH - 1)) ? '0 : tail_q + PtrWidth'(1);
      end
      count_q <= count_q + CountWidth'(allocate) - CountWidth'(drain);
    end
  end

  assign free        = CountWidth'(DEPTH) - count_q;
  assign drain_valid = valid_q[head_q];
  assign drain_line  = entry_q[head_q].line;
  assign drain_word  = entry_q[head_q].word;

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
      assert ((lookup_vec & (lookup_vec - 1'b1)) == '0);
      assert ((merge_vec & (merge_vec - 1'b1)) == '0);
      assert (!(push && !merge && valid_q[tail_q]));
      assert (!(drain && !drain_valid));
    end
  end

endmodule
