// Memory link: slice messages out against message credits, fills in against fill credits.
module qsc_link_unit (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             credit_enable,   // fill credits may be granted
  input  logic [7:0]       slice_valid,
  input  logic [7:0][79:0] slice_data,      // {type, qid[16:3], word}
  output logic [7:0]       slice_credit,
  output logic             mem_req_valid,
  output logic [95:0]      mem_req_data,
  input  logic             mem_req_credit,
  input  logic             mem_rsp_valid,
  input  logic [95:0]      mem_rsp_data,
  output logic             mem_rsp_credit,
  output logic [7:0]       fill_valid,
  output logic [77:0]      fill_data,       // {qid[16:3], word}
  output logic             link_error       // one pulse for each dropped message
);

  logic [7:0]       queue_valid;
  logic [7:0][79:0] queue_head;
  logic [7:0]       send;
  logic [7:0]       message_credits;    // granted by the controller, not yet used
  logic [7:0]       send_q;             // the grant of the cycle before
  logic [7:0][79:0] pick_head;          // each queue's head of the cycle before
  logic [79:0]      send_data;
  logic [2:0]       send_slice;
  logic [1:0]       out_type;
  logic [16:0]      out_qid;
  logic [63:0]      out_word;
  logic             message_bad;
  logic             fill_pending;
  logic [81:0]      fill_head;          // {bad, qid, word}
  logic [3:0]       fill_credits_owed;
  logic             credit_grant;
  logic             credit_in;
  logic             fill_in_valid;
  logic [95:0]      fill_in_data;

  // LINK INPUT REGISTERS
  // The link inputs are registered before any logic. Taken straight from the ports, with the
  // controller's 550 ps input budget, the fill buffer's clock gate enables and the message credit
  // count missed setup by up to 73 ps after the clock tree.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      fill_in_valid <= 1'b0;
    end else begin
      credit_in <= mem_req_credit;
      fill_in_valid <= mem_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    fill_in_data <= mem_rsp_data;
  end

  // LINK QUEUES
  for (genvar s = 0; s < 8; s++) begin : g_slice
    qsc_fifo #(
      .POINTER_BITS(1),
      .WIDTH(80)
    ) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .push(slice_valid[s]),
      .push_data(slice_data[s]),
      .pop(send[s]),
      .not_empty(queue_valid[s]),
      .head(queue_head[s])
    );
  end

  // QUEUE CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_credit <= '0;
    end else begin
      slice_credit <= send;
    end
  end

  // MESSAGE PICK
  // The pick takes two cycles. In the first, the arbiter grants one queue, which pops, and each queue's
  // head is copied into a pick register beside the queue. In the second, the registered grant selects
  // one of the eight pick registers into the message register. Done in one cycle, the path from a
  // queue's read pointer through the arbiter and the select of eight heads across the spine missed
  // setup by 16.0 ps at the slow corner (run 31, u_link_unit.g_slice[1].u_queue.read_pointer[0] to
  // u_link_unit.out_word[57]). Credits are counted at the grant, so the message leaves one cycle
  // later than before and in the same order.
  qsc_round_robin #(
    .WIDTH(8)
  ) u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(queue_valid & {8{message_credits != '0}}),
    .grant(send)
  );

  // A queue's head is copied in every cycle in which the queue holds a message, so that the pick
  // register holds the granted head in the cycle after the grant, whatever the queue does then.
  for (genvar s = 0; s < 8; s++) begin : g_pick
    logic pick_clk;

    qsc_clock_gate u_gate (
      .clk(clk),
      .enable(queue_valid[s]),
      .scan_en(scan_en),
      .gated_clk(pick_clk)
    );

    always_ff @(posedge pick_clk) begin
      pick_head[s] <= queue_head[s];
    end
  end

  always_comb begin
    send_data = '0;
    send_slice = '0;
    for (int s = 0; s < 8; s++) begin
      send_data = send_data | ({80{send_q[s]}} & pick_head[s]);
      send_slice = send_slice | ({3{send_q[s]}} & 3'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      message_credits <= '0;
      send_q <= '0;
      mem_req_valid <= 1'b0;
    end else begin
      message_credits <= message_credits + 8'(credit_in) - 8'(send != '0);
      send_q <= send;
      mem_req_valid <= send_q != '0;
    end
  end

  // MESSAGE REGISTER
  // The link unit adds the slice number as qid[2:0].
  always_ff @(posedge clk) begin
    out_type <= send_data[79:78];
    out_qid <= {send_data[77:64], send_slice};
    out_word <= send_data[63:0];
  end

  assign mem_req_data = {out_type, 13'd0, out_qid, out_word};

  // FILL BUFFER
  assign message_bad = fill_in_data[95:94] != 2'd3 || fill_in_data[93:81] != '0;

  qsc_fifo #(
    .POINTER_BITS(3),
    .WIDTH(82)
  ) u_fill_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(fill_in_valid),
    .push_data({message_bad, fill_in_data[80:0]}),
    .pop(fill_pending),
    .not_empty(fill_pending),
    .head(fill_head)
  );

  // FILL DISTRIBUTION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= '0;
      link_error <= 1'b0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        fill_valid[s] <= fill_pending && !fill_head[81] && fill_head[66:64] == 3'(s);
      end
      link_error <= fill_pending && fill_head[81];
    end
  end

  always_ff @(posedge clk) begin
    fill_data <= {fill_head[80:67], fill_head[63:0]};
  end

  // FILL CREDITS
  // Every entry taken from the buffer, dropped or not, earns the controller one credit.
  assign credit_grant = fill_credits_owed != '0 && credit_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_credits_owed <= 4'd8;
      mem_rsp_credit <= 1'b0;
    end else begin
      fill_credits_owed <= fill_credits_owed + 4'(fill_pending) - 4'(credit_grant);
      mem_rsp_credit <= credit_grant;
    end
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
      assert (!(credit_in && message_credits == 8'hff));
      assert (fill_credits_owed <= 4'd8);
    end
  end

endmodule
