// RC, U and W stages shared by the operations of both banks.
module qsc_counter_pipeline
  import qsc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      read_bank,
  input  logic [7:0]                epoch,

  // I STAGE
  input  logic                      i_valid,
  input  logic                      i_request,
  input  logic                      i_replay,
  input  logic                      i_retry,
  input  logic                      i_install,
  input  logic                      i_init,
  input  request_t                  i_req,
  input  logic [1:0]                i_port,
  input  logic [2:0]                i_entry,

  // MACRO READ DATA
  input  logic [1:0][63:0]          tag_out,
  input  logic [1:0][3:0][63:0]     data_out,

  // RC LOOK-UPS AND OUTCOME
  output logic                      rc_request,
  output logic                      rc_retry,
  output logic                      rc_install,
  output request_t                  rc_req,
  output logic [1:0]                rc_port,
  output logic [2:0]                rc_entry,
  input  logic                      match,
  input  logic [3:0]                held,
  input  logic [1:0]                entry_way,
  input  logic [63:0]               entry_word,
  input  logic                      wb_hit,
  output logic                      park,
  output logic                      claim,
  output logic [1:0]                victim_way,

  // VICTIM PUSH
  output logic                      push,
  output line_t                     push_line,
  output logic [63:0]               push_word,

  // MACRO WRITE
  output logic                      tag_write,
  output logic [3:0]                data_write,
  output logic [7:0]                write_set,
  output logic [63:0]               tag_word,
  output logic [63:0]               data_word,

  // RESPONSES AND EVENTS
  output logic                      rsp_valid,
  output response_t                 rsp_data,
  output logic [1:0]                rsp_port,
  output logic                      evt_hit,
  output logic                      evt_miss,
  output logic                      evt_local_fill,
  output logic                      evt_parity_error,
  output logic                      evt_count_error,
  output logic                      evt_opcode_error
);

  // RC REGISTERS
  logic         rc_valid_q;
  logic         rc_request_q;
  logic         rc_replay_q;
  logic         rc_retry_q;
  logic         rc_install_q;
  logic         rc_init_q;
  request_t     rc_req_q;
  logic [1:0]   rc_port_q;
  logic [2:0]   rc_entry_q;

  // U REGISTERS
  logic         u_valid_q;
  logic         u_answer_q;
  logic         u_install_q;
  logic         u_push_q;
  logic         u_forward_q;
  logic [7:0]   u_set_q;
  tag_word_t    u_tag_q;
  request_t     u_req_q;
  logic [1:0]   u_port_q;
  logic         u_miss_q;
  logic [63:0]  u_word_q;
  logic [3:0]   u_way_q;
  line_t        u_push_line_q;

  // W REGISTERS
  logic         w_valid_q;
  logic         w_data_we_q;
  logic         w_keep_parity_q;
  logic [7:0]   w_set_q;
  tag_word_t    w_tag_q;
  logic [3:0]   w_way_q;
  queue_word_t  w_word_q;
  logic [63:0]  last_word_q;   // word written by W in the previous cycle

  // RC SIGNALS
  logic         rc_bank;
  logic [7:0]   rc_set;
  logic         tag_forward;
  logic         same_set_write;
  tag_word_t    tag_read;
  tag_word_t    current;
  tag_word_t    next_tag;
  logic [7:0]   epoch_back [4];
  logic [4:0]   age;           // one-hot: 0, 1, 2, 3, or 4 and more epochs
  logic [3:0]   rank_eff [4];
  logic [3:0]   victim_by_age [5];
  logic [3:0]   hit_vec;
  logic         hit;
  logic [3:0]   eligible;
  logic [3:0]   victim_vec;
  logic         victim_found;
  logic [3:0]   install_vec;
  logic [3:0]   select_vec;
  logic         applies;
  logic         open;
  tag_way_t     victim;
  logic [63:0]  way_word;

  // U SIGNALS
  queue_word_t  word;
  queue_word_t  new_word;
  tag_word_t    u_tag;
  logic         parity_ok;
  logic         enqueue;
  logic         dequeue;
  logic         reserved;
  logic         packets_zero;
  logic         packets_one;
  logic         packets_full;
  logic [18:0]  bytes_sum;
  logic [13:0]  packets_sum;
  logic         count_fault;
  logic         apply;
  response_t    response;

  // Invalid ways first, then the lowest effective rank, ties to the lowest way.
  function automatic logic [3:0] lowest_way(logic [3:0] candidates, tag_way_t [3:0] ways, int shift);
    logic [4:0] key [4];
    for (int w = 0; w < 4; w++) begin
      key[w] = {ways[w].valid, ways[w].rank >> shift};
    end
    for (int w = 0; w < 4; w++) begin
      lowest_way[w] = candidates[w];
      for (int u = 0; u < 4; u++) begin
        if (u < w) begin
          lowest_way[w] = lowest_way[w] & ~(candidates[u] & (key[u] <= key[w]));
        end else if (u > w) begin
          lowest_way[w] = lowest_way[w] & ~(candidates[u] & (key[u] < key[w]));
        end
      end
    end
  endfunction

  // RC STAGE

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rc_valid_q   <= 1'b0;
      rc_request_q <= 1'b0;
      rc_replay_q  <= 1'b0;
      rc_retry_q   <= 1'b0;
      rc_install_q <= 1'b0;
      rc_init_q    <= 1'b0;
    end else begin
      rc_valid_q   <= i_valid;
      rc_request_q <= i_request;
      rc_replay_q  <= i_replay;
      rc_retry_q   <= i_retry;
      rc_install_q <= i_install;
      rc_init_q    <= i_init;
    end
  end

  always_ff @(posedge clk) begin
    rc_req_q   <= i_req;
    rc_port_q  <= i_port;
    rc_entry_q <= i_entry;
  end

  // RC holds the operation issued one cycle earlier, which is of the other bank.
  assign rc_bank    = ~read_bank;
  assign rc_set     = rc_req_q.line.set;
  assign rc_request = rc_request_q;
  assign rc_retry   = rc_retry_q;
  assign rc_install = rc_install_q;
  assign rc_req     = rc_req_q;
  assign rc_port    = rc_port_q;
  assign rc_entry   = rc_entry_q;

  // Early terms from registered state
  // W always holds the previous operation of the RC bank, and set alone decides both forwards.
  assign same_set_write = w_set_q == rc_set;
  assign tag_forward    = w_valid_q & same_set_write;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      epoch_back[a] = epoch - 8'(a);
    end
  end

  assign install_vec = 4'b0001 << entry_way;

  // Tag word and epoch age
  assign tag_read = tag_out[rc_bank][55:0];
  assign current  = tag_forward ? w_tag_q : tag_read;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      age[a] = current.stamp == epoch_back[a];
    end
    age[4] = ~|age[3:0];
  end

  // Tag compare and victim pick
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      rank_eff[w] = ({4{age[0]}} & current.way[w].rank)
                  | ({4{age[1]}} & (current.way[w].rank >> 1))
                  | ({4{age[2]}} & (current.way[w].rank >> 2))
                  | ({4{age[3]}} & (current.way[w].rank >> 3));
      hit_vec[w]  = current.way[w].valid & (current.way[w].tag == rc_req_q.line.tag);
      eligible[w] = ~current.pending[w] & ~held[w];
    end
  end

  // Victim pick for every possible age, selected by the age last. This keeps the stamp compare
  // beside the rank compare instead of ahead of it.
  always_comb begin
    victim_vec = '0;
    for (int a = 0; a < 5; a++) begin
      victim_by_age[a] = lowest_way(eligible, current.way, a);
      victim_vec       = victim_vec | ({4{age[a]}} & victim_by_age[a]);
    end
  end

  assign hit          = |hit_vec;
  assign victim_found = |eligible;
  assign victim_way   = {victim_vec[3] | victim_vec[2], victim_vec[3] | victim_vec[1]};

  always_comb begin
    victim = '0;
    for (int w = 0; w < 4; w++) begin
      victim = victim | ({$bits(tag_way_t){victim_vec[w]}} & current.way[w]);
    end
  end

  // Outcome
  assign applies = rc_replay_q | (rc_request_q & ~match & hit);
  assign park    = rc_request_q & (match | ~hit);
  assign open    = park & ~match;
  assign claim   = (open | rc_retry_q) & victim_found;

  // Way select
  // One 4:1 select serves the hit way of an update and the victim of a miss.
  assign select_vec = hit_vec | ({4{~hit}} & victim_vec);

  always_comb begin
    way_word = {64{rc_install_q}} & entry_word;
    for (int w = 0; w < 4; w++) begin
      way_word = way_word | ({64{select_vec[w] & ~rc_install_q}} & data_out[rc_bank][w]);
    end
  end

  // New tag word
  always_comb begin
    next_tag       = current;
    next_tag.stamp = epoch;
    for (int w = 0; w < 4; w++) begin
      next_tag.way[w].rank = rank_eff[w];
      if (applies && hit_vec[w]) begin
        next_tag.way[w].rank = (rank_eff[w] == 4'hf) ? 4'hf : rank_eff[w] + 4'd1;
      end
      if (claim && victim_vec[w]) begin
        next_tag.way[w]   = '{rank: 4'd0, dirty: 1'b0, valid: 1'b0, tag: rc_req_q.line.tag};
        next_tag.pending[w] = 1'b1;
      end
      if (rc_install_q && install_vec[w]) begin
        next_tag.way[w].rank  = 4'd0;
        next_tag.way[w].dirty = 1'b0;
        next_tag.way[w].valid = 1'b1;
        next_tag.pending[w]   = 1'b0;
      end
    end
    if (rc_init_q) begin
      next_tag = '0;
    end
  end

  // RC EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_hit        <= 1'b0;
      evt_miss       <= 1'b0;
      evt_local_fill <= 1'b0;
    end else begin
      evt_hit        <= rc_request_q & ~park;
      evt_miss       <= park;
      evt_local_fill <= claim & wb_hit;
    end
  end

  // U STAGE

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u_valid_q   <= 1'b0;
      u_answer_q  <= 1'b0;
      u_install_q <= 1'b0;
      u_push_q    <= 1'b0;
    end else begin
      u_valid_q   <= rc_valid_q;
      u_answer_q  <= applies;
      u_install_q <= rc_install_q;
      u_push_q    <= claim & victim.valid & victim.dirty;
    end
  end

  // Forward compare against W, finished here on the selected way. U only switches a registered select.
  always_ff @(posedge clk) begin
    u_forward_q   <= w_data_we_q & same_set_write & (|(w_way_q & select_vec)) & ~rc_install_q;
    u_set_q       <= rc_set;
    u_tag_q       <= next_tag;
    u_req_q       <= rc_req_q;
    u_port_q      <= rc_port_q;
    u_miss_q      <= rc_replay_q;
    u_word_q      <= way_word;
    u_way_q       <= rc_install_q ? install_vec : hit_vec;
    u_push_line_q <= '{tag: victim.tag, set: rc_set, bank: rc_bank};
  end

  // Data forward and queue update
  assign word = u_forward_q ? last_word_q : u_word_q;

  assign parity_ok = ~(^{word.parity_low, word[30:0]}) & ~(^{word.parity_high, word[61:31]});

  assign enqueue  = u_req_q.opcode == OpEnqueue;
  assign dequeue  = u_req_q.opcode == OpDequeue;
  assign reserved = u_req_q.opcode == OpReserved;

  assign packets_zero = word.packets == 14'd0;
  assign packets_one  = word.packets == 14'd1;
  assign packets_full = &word.packets;

  // One adder for both directions; bit 18 is the carry of an enqueue or the borrow of a dequeue.
  assign bytes_sum   = {1'b0, word.bytes} + (19'(u_req_q.length) ^ {19{dequeue}}) + 19'(dequeue);
  assign packets_sum = word.packets + (dequeue ? 14'h3fff : 14'h0001);

  assign count_fault = (enqueue & (packets_full | bytes_sum[18])) | (dequeue & (packets_zero | bytes_sum[18]));
  assign apply       = (enqueue | dequeue) & parity_ok & ~count_fault;

  always_comb begin
    new_word         = word;
    new_word.head    = (dequeue | packets_zero) ? u_req_q.pointer : word.head;
    new_word.tail    = enqueue ? u_req_q.pointer : word.tail;
    new_word.packets = packets_sum;
    new_word.bytes   = bytes_sum[17:0];
  end

  // Response
  always_comb begin
    response.qid          = {u_req_q.line, u_req_q.slice};
    response.pointer      = reserved ? 15'd0 : enqueue ? word.tail : word.head;
    response.was_empty    = packets_zero;
    response.now_empty    = apply ? (dequeue & packets_one) : packets_zero;
    response.count_error  = parity_ok & count_fault;
    response.parity_error = ~parity_ok;
    response.opcode_error = reserved;
    response.miss         = u_miss_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid        <= 1'b0;
      evt_parity_error <= 1'b0;
      evt_count_error  <= 1'b0;
      evt_opcode_error <= 1'b0;
    end else begin
      rsp_valid        <= u_answer_q;
      evt_parity_error <= u_answer_q & response.parity_error;
      evt_count_error  <= u_answer_q & response.count_error;
      evt_opcode_error <= u_answer_q & response.opcode_error;
    end
  end

  always_ff @(posedge clk) begin
    if (u_answer_q) begin
      rsp_data <= response;
      rsp_port <= u_port_q;
    end
  end

  // An applied update marks its way dirty.
  always_comb begin
    u_tag = u_tag_q;
    for (int w = 0; w < 4; w++) begin
      u_tag.way[w].dirty = u_tag_q.way[w].dirty | (u_way_q[w] & u_answer_q & apply);
    end
  end

  // Victim push
  assign push      = u_push_q;
  assign push_line = u_push_line_q;
  assign push_word = word;

  // W STAGE

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid_q   <= 1'b0;
      w_data_we_q <= 1'b0;
    end else begin
      w_valid_q   <= u_valid_q;
      w_data_we_q <= u_install_q | (u_answer_q & apply);
    end
  end

  always_ff @(posedge clk) begin
    w_keep_parity_q <= u_install_q;
    w_set_q         <= u_set_q;
    w_way_q         <= u_way_q;
    w_word_q        <= u_install_q ? word : new_word;
    w_tag_q         <= u_tag;
  end

  // An installed word keeps its own parity bits, and a word corrupted in memory is still caught by the next update.
  always_comb begin
    data_word = w_word_q;
    if (!w_keep_parity_q) begin
      data_word[62] = ^w_word_q[30:0];
      data_word[63] = ^w_word_q[61:31];
    end
  end

  assign tag_write  = w_valid_q;
  assign data_write = w_way_q & {4{w_data_we_q}};
  assign write_set  = w_set_q;
  assign tag_word   = {8'd0, w_tag_q};

  always_ff @(posedge clk) begin
    last_word_q <= data_word;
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
    if (checks_on && rst_n && (rc_request_q || rc_replay_q || rc_retry_q)) begin
      assert (!(rc_replay_q && !hit));
      assert ((hit_vec & (hit_vec - 1'b1)) == '0);
      assert ((victim_vec & (victim_vec - 1'b1)) == '0);
      assert (!(victim_found && !(|victim_vec)));
    end
  end

endmodule
