// Slice link FIFO with its credits, and the fill input register.
module qsc_link_if
  import qsc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        request_valid,
  input  line_t       request_line,
  output logic        request_taken,
  input  logic        wb_valid,
  input  line_t       wb_line,
  input  logic [63:0] wb_word,
  output logic        wb_taken,

  input  logic        lnk_credit,
  output logic        lnk_valid,
  output logic [79:0] lnk_data,
  output logic        evt_fill_request,
  output logic        evt_writeback,

  input  logic        fill_valid,
  input  logic [77:0] fill_data,
  output logic        fill_valid_q,
  output line_t       fill_line,
  output logic [63:0] fill_word
);

  localparam int PtrWidth = $clog2(LinkDepth);

  typedef struct packed {
    logic        writeback;
    line_t       line;
    logic [63:0] word;
  } link_entry_t;

  link_entry_t          entry_q [LinkDepth];
  link_entry_t          entry_in;
  link_entry_t          head;
  logic [PtrWidth-1:0]  write_ptr_q;
  logic [PtrWidth-1:0]  read_ptr_q;
  logic [PtrWidth:0]    count_q;
  logic [1:0]           credits_q;
  logic                 room;
  logic                 push;
  logic                 send;
  logic [77:0]          fill_data_q;

  // FIFO INPUT
  // Fill requests go ahead of write-backs.
  assign room          = count_q != (PtrWidth+1)'(LinkDepth);
  assign request_taken = request_valid & room;
  assign wb_taken      = wb_valid & room & ~request_valid;
  assign push          = request_taken | wb_taken;

  assign entry_in = request_valid ? '{writeback: 1'b0, line: request_line, word: '0}
                                  : '{writeback: 1'b1, line: wb_line, word: wb_word};

  for (genvar i = 0; i < LinkDepth; i++) begin : g_entry
    logic        gated_clk;
    link_entry_t stored_q;

    qsc_clock_gate u_gate (
      .clk       (clk),
      .enable    (push & (write_ptr_q == PtrWidth'(i))),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored_q <= entry_in;
    end

    assign entry_q[i] = stored_q;
  end

  // FIFO OUTPUT
  assign head = entry_q[read_ptr_q];
  assign send = (count_q != '0) & (credits_q != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      count_q     <= '0;
      credits_q   <= 2'(LinkCredits);
    end else begin
      write_ptr_q <= write_ptr_q + PtrWidth'(push);
      read_ptr_q  <= read_ptr_q + PtrWidth'(send);
      count_q     <= count_q + (PtrWidth+1)'(push) - (PtrWidth+1)'(send);
      credits_q   <= credits_q + 2'(lnk_credit) - 2'(send);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lnk_valid        <= 1'b0;
      evt_fill_request <= 1'b0;
      evt_writeback    <= 1'b0;
    end else begin
      lnk_valid        <= send;
      evt_fill_request <= send & ~head.writeback;
      evt_writeback    <= send & head.writeback;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      lnk_data <= {head.writeback ? LinkWriteback : LinkFillRequest, head.line, head.word};
    end
  end

  // FILL INPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid_q <= 1'b0;
    end else begin
      fill_valid_q <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    fill_data_q <= fill_data;
  end

  assign fill_line = fill_data_q[77:64];
  assign fill_word = fill_data_q[63:0];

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
      assert (!(lnk_credit && !send && credits_q == 2'd3));
    end
  end

endmodule
