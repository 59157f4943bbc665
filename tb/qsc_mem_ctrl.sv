module qsc_mem_ctrl (
  input  logic        clk,
  input  logic        rst_n,         // own reset
  input  logic        block_rst_n,   // the block's core reset, for the credit rule
  input  logic        req_valid,
  input  logic [95:0] req_data,
  output logic        req_credit,
  output logic        rsp_valid,
  output logic [95:0] rsp_data,
  input  logic        rsp_credit
);

  import qsc_ref_pkg::*;
  import qsc_tb_pkg::*;
  import qsc_scoreboard_pkg::*;

  typedef struct {
    msg_t            msg;
    longint unsigned due;
  } answer_t;

  answer_t         answers [$];
  longint unsigned last_due        = 0;
  int              since_release   = 0;
  int              block_since     = 0;
  int              reset_cycles    = 0;
  int              block_reset_cycles = 0;
  int              chosen          = -1;
  int              due_count       = 0;

  initial begin
    req_credit = 1'b0;
    rsp_valid  = 1'b0;
    rsp_data   = '0;
  end

  function automatic bit [95:0] noise();
    return {$urandom, $urandom, $urandom};
  endfunction

  // Picks the answer to send: the oldest that is due, or any due one when
  // reordering is on (each queue has one fill outstanding at most).
  function automatic int due_answer();
    chosen = -1;
    due_count = 0;
    foreach (answers[i])
      if (answers[i].due <= cycle) begin
        due_count++;
        if (chosen < 0 || (fill_reorder && pick(due_count) == 0))
          chosen = i;
        if (!fill_reorder)
          break;
      end
    return chosen;
  endfunction

  // BLOCK TO CONTROLLER
  function automatic void receive(msg_t m);
    link_event_t e;
    if (m.kind != MSG_FILL_REQUEST && m.kind != MSG_WRITEBACK)
      fail($sformatf("link: message type %0d from the block (qid %05h)", m.kind, m.qid));
    if (m.spare != 0)
      fail($sformatf("link: spare bits %04h set in a message for queue %05h", m.spare, m.qid));

    e.kind = m.kind;
    e.qid  = m.qid;
    e.word = m.word;
    e.at   = cycle;
    link_log.push_back(e);
    if (verbose)
      note($sformatf("link in: type %0d qid %05h %s", m.kind, m.qid, word_text(m.word)));
    msg_count++;
    last_msg_cycle = cycle;

    if (m.kind == MSG_FILL_REQUEST) begin
      answer_t a;
      if (m.word != 0)
        fail($sformatf("link: fill request for queue %05h carries a nonzero word %016h", m.qid, m.word));
      if (fill_waiting.exists(m.qid))
        fail($sformatf("link: second fill request for queue %05h before its fill", m.qid));
      fill_waiting[m.qid] = cycle;
      sb.fill_request(m.qid);
      a.msg.kind  = MSG_FILL;
      a.msg.spare = '0;
      a.msg.qid   = m.qid;
      a.msg.word  = memory_word(m.qid);
      a.due = cycle + longint'(fill_latency) + longint'(pick(fill_jitter + 1));
      if (!fill_reorder && a.due < last_due)
        a.due = last_due;
      last_due = a.due;
      answers.push_back(a);
    end else if (m.kind == MSG_WRITEBACK) begin
      sb.writeback(m.qid, m.word);
      memory[m.qid] = m.word;
    end
  endfunction

  always @(posedge clk) begin
    if (!block_rst_n) begin
      block_since = 0;
      block_reset_cycles++;
    end else begin
      block_reset_cycles = 0;
      if (block_since < 1000000)
        block_since++;
    end

    if (!rst_n) begin
      // The block may still talk for the few cycles its reset takes to act.
      if (checks_on && (block_rst_n || block_reset_cycles > 6)) begin
        if (req_valid)
          fail("link: message from the block while the controller is in reset");
        if (rsp_credit)
          fail("link: fill credit from the block while the controller is in reset");
      end
      reset_cycles++;
      since_release = 0;
      credits_out   = 0;
      fill_credits  = 0;
      answers.delete();
      fill_waiting.delete();
      inject_queue.delete();
      fills_queued  = 0;
      last_due      = 0;
      req_credit <= 1'b0;
      rsp_valid  <= 1'b0;
      rsp_data   <= noise();
    end else begin
      reset_cycles = 0;
      since_release++;

      // MESSAGES FROM THE BLOCK
      if (checks_on && block_rst_n && req_valid) begin
        if (credits_out <= 0)
          fail("link: mem_req_valid without a message credit");
        credits_out--;
        receive(msg_t'(req_data));
      end else if (checks_on && !block_rst_n && block_reset_cycles > 6 && req_valid) begin
        fail("link: message from the block during its reset");
      end

      // FILL CREDITS FROM THE BLOCK
      if (checks_on && rsp_credit) begin
        if (!block_rst_n || block_since < first_credit_delay)
          fail($sformatf("link: fill credit %0d cycles after the block's reset release", block_since));
        fill_credits++;
        fill_rsp_credit_pulses++;
        if (fill_credits > 8)
          fail("link: the block granted more than 8 fill credits");
      end

      // FILLS AND INJECTED MESSAGES
      if (inject_queue.size() != 0 && fill_credits > 0) begin
        rsp_valid <= 1'b1;
        rsp_data  <= inject_queue.pop_front().data;
        fill_credits--;
      end else if (answers.size() != 0 && fill_credits > 0 && due_answer() >= 0) begin
        answer_t a;
        a = answers[chosen];
        answers.delete(chosen);
        rsp_valid <= 1'b1;
        rsp_data  <= a.msg;
        fill_credits--;
        if (verbose)
          note($sformatf("link out: fill qid %05h %s", a.msg.qid, word_text(a.msg.word)));
        fill_waiting.delete(a.msg.qid);
      end else begin
        rsp_valid <= 1'b0;
        rsp_data  <= noise();
      end
      fills_queued = answers.size() + inject_queue.size();

      // MESSAGE CREDITS
      if (since_release > first_credit_delay && !credit_withhold && credits_out < link_capacity
          && credit_allowance != 0) begin
        req_credit <= 1'b1;
        credits_out++;
        if (credit_allowance > 0)
          credit_allowance--;
      end else begin
        req_credit <= 1'b0;
      end
    end
  end

endmodule
