package qsc_scoreboard_pkg;

  import qsc_ref_pkg::*;
  import qsc_tb_pkg::*;

  class qsc_op;
    int              id          = 0;
    int              port        = 0;
    req_t            req         = '0;
    longint unsigned accepted    = 0;
    bit              predicted   = 1'b0;
    bit [63:0]       word_ahead  = '0;   // queue word ahead of it, when predicted
    rsp_t            expected    = '0;
    bit              miss_known  = 1'b0;
    bit              first       = 1'b0;  // first request of its queue since the cache was emptied
    bit              hit_by_rule = 1'b0;  // hit expected only while its set holds four queues or fewer
    bit              answered    = 1'b0;
    rsp_t            rsp         = '0;
    longint unsigned answered_at = 0;
    longint unsigned valid_at    = 0;
    bit              timed       = 1'b0;
  endclass

  class qsc_queue;
    bit [16:0] qid        = '0;
    bit [63:0] word       = '0;     // after every accepted request, when the order is known
    qsc_op     open [$];            // accepted and not answered, in acceptance order
    bit        mixed      = 1'b0;   // ports overlap, order settled when all are answered
    bit [63:0] mixed_base = '0;
    qsc_op     mixed_ops [$];
    bit [63:0] history [$];         // every word the queue may have held
    int        wb_index   = 0;
    bit        touched    = 1'b0;
    bit        seen       = 1'b0;   // requested since the cache was emptied
    bit        warm       = 1'b0;   // answered since the cache was emptied
    int        miss_override = -1;  // directed expectation for the next request
  endclass

  typedef struct {
    int              port;
    longint unsigned accepted;
    longint unsigned answered;
    rsp_t            rsp;
  } answer_record_t;

  class qsc_scoreboard;

    qsc_queue queues [bit [16:0]];
    int       line_queues [int unsigned];   // distinct queues per tag word since the cache was emptied
    qsc_op    open_ops [int];
    int       outstanding [4] = '{0, 0, 0, 0};
    int       next_id = 0;

    // tallies since the statistics counters were last cleared
    longint unsigned hits = 0, misses = 0, parity_errors = 0, count_errors = 0, opcode_errors = 0;
    longint unsigned fill_requests = 0, writebacks = 0, link_errors = 0;
    longint unsigned responses = 0;
    longint unsigned accepts = 0;
    longint unsigned miss_checked = 0;
    longint unsigned mixed_groups = 0;
    longint unsigned words_checked = 0;  // write-backs matched against the history

    answer_record_t answer_log [$];   // since the counters were last cleared

    bit measure_latency = 1'b0;
    int latency_max     = 0;
    int latency_samples = 0;
    int response_timeout = 4000;
    int search_budget    = 200000;

    // QUEUES
    function automatic qsc_queue get(bit [16:0] qid);
      qsc_queue q;
      if (queues.exists(qid))
        return queues[qid];
      q = new();
      q.qid  = qid;
      q.word = memory_word(qid);
      q.history.push_back(q.word);
      queues[qid] = q;
      return q;
    endfunction

    function automatic bit [63:0] word_of(bit [16:0] qid);
      return get(qid).word;
    endfunction

    // Sets the word of a queue that is not cached, in step with the controller.
    function automatic void poke(bit [16:0] qid, bit [63:0] word);
      qsc_queue q = get(qid);
      if (q.seen)
        fail($sformatf("bench: poke of queue %05h while it may be cached", qid));
      memory[qid] = word;
      q.word = word;
      q.history.push_back(word);
      q.wb_index = q.history.size() - 1;
    endfunction

    function automatic int lines_used(bit [16:0] qid);
      return line_queues.exists(qid_line(qid)) ? line_queues[qid_line(qid)] : 0;
    endfunction

    function automatic bit cached_for_sure(qsc_queue q);
      return q.warm && lines_used(q.qid) <= 4;
    endfunction

    // ACCEPTED REQUEST
    function automatic void accept(int port, req_t req, longint unsigned at);
      qsc_queue  q = get(req.qid);
      qsc_op     op = new();
      bit        other_port = 1'b0;
      bit [63:0] next;
      rsp_t      model_rsp;

      op.id       = next_id++;
      op.port     = port;
      op.req      = req;
      op.accepted = at;
      op.timed    = measure_latency;
      accepts++;
      outstanding[port]++;
      open_ops[op.id] = op;
      q.touched = 1'b1;

      if (!q.seen) begin
        q.seen = 1'b1;
        if (line_queues.exists(qid_line(req.qid)))
          line_queues[qid_line(req.qid)]++;
        else
          line_queues[qid_line(req.qid)] = 1;
        op.first = 1'b1;
      end

      foreach (q.open[i])
        if (q.open[i].port != port)
          other_port = 1'b1;

      if (q.mixed) begin
        q.mixed_ops.push_back(op);
        q.open.push_back(op);
        return;
      end

      if (other_port) begin
        q.mixed      = 1'b1;
        q.mixed_base = q.open[0].word_ahead;
        foreach (q.open[i]) begin
          q.open[i].predicted = 1'b0;
          q.mixed_ops.push_back(q.open[i]);
        end
        q.mixed_ops.push_back(op);
        q.open.push_back(op);
        q.miss_override = -1;
        return;
      end

      op.word_ahead = q.word;
      apply(q.word, req, next, model_rsp);
      if (q.miss_override >= 0) begin
        model_rsp.miss = q.miss_override[0];
        op.miss_known = 1'b1;
        q.miss_override = -1;
      end else if (op.first) begin
        model_rsp.miss = 1'b1;
        op.miss_known = 1'b1;
      end else if (cached_for_sure(q) && q.open.size() == 0) begin
        model_rsp.miss = 1'b0;
        op.miss_known = 1'b1;
        op.hit_by_rule = 1'b1;
      end
      op.expected  = model_rsp;
      op.predicted = 1'b1;
      q.word = next;
      if (q.history[$] != next)
        q.history.push_back(next);
      q.open.push_back(op);
    endfunction

    // RESPONSE
    function automatic void response(int port, rsp_t rsp, longint unsigned valid_at, longint unsigned at);
      qsc_queue q;
      qsc_op    op;
      int       index = -1;

      responses++;
      if (rsp.spare != 0)
        fail($sformatf("port %0d: response spare bits set: %s", port, rsp_text(rsp)));
      if (!queues.exists(rsp.qid)) begin
        fail($sformatf("port %0d: response for queue %05h that was never requested: %s", port, rsp.qid, rsp_text(rsp)));
        return;
      end
      q = queues[rsp.qid];
      foreach (q.open[i])
        if (index < 0 && q.open[i].port == port)
          index = i;
      if (index < 0) begin
        fail($sformatf("port %0d: response with no request of queue %05h outstanding on the port: %s",
                       port, rsp.qid, rsp_text(rsp)));
        return;
      end

      op = q.open[index];
      q.open.delete(index);
      outstanding[port]--;
      open_ops.delete(op.id);
      op.answered    = 1'b1;
      op.rsp         = rsp;
      op.answered_at = at;
      op.valid_at    = valid_at;

      answer_log.push_back('{port, op.accepted, at, rsp});
      if (rsp.miss) misses++; else hits++;
      if (rsp.parity_error) parity_errors++;
      if (rsp.count_error) count_errors++;
      if (rsp.opcode_error) opcode_errors++;
      if (op.req.op != OP_RESERVED)
        q.warm = 1'b1;

      // a request taken after its queue's fill request must wait for the fill
      if (fill_waiting.exists(rsp.qid) && op.accepted > fill_waiting[rsp.qid])
        fail($sformatf("port %0d: %s of queue %05h answered before the fill requested at %0d arrived",
                       port, op_name(op.req.op), rsp.qid, fill_waiting[rsp.qid]));

      if (op.timed) begin
        latency_samples++;
        if (int'(valid_at - op.accepted) > latency_max)
          latency_max = int'(valid_at - op.accepted);
      end

      // a fifth queue of the set accepted later on another port may still
      // have reached the slice first
      if (op.hit_by_rule && lines_used(q.qid) > 4)
        op.miss_known = 1'b0;

      if (op.predicted)
        check(op);
      else if (q.open.size() == 0)
        resolve(q);
    endfunction

    function automatic bit same_rsp(rsp_t expected, rsp_t got, bit miss_known);
      rsp_t e = expected;
      rsp_t g = got;
      if (!miss_known) begin
        e.miss = 1'b0;
        g.miss = 1'b0;
      end
      return e == g;
    endfunction

    function automatic void check(qsc_op op);
      if (op.miss_known)
        miss_checked++;
      if (!same_rsp(op.expected, op.rsp, op.miss_known))
        fail({$sformatf("port %0d: %s qid=%05h len=%0d ptr=%04h accepted at %0d, word ahead %s\n", op.port,
                        op_name(op.req.op), op.req.qid, op.req.len, op.req.ptr, op.accepted, word_text(op.word_ahead)),
              $sformatf("  expected %s%s\n  got      %s", rsp_text(op.expected), op.miss_known ? "" : " (miss free)",
                        rsp_text(op.rsp))});
    endfunction

    // ORDER ACROSS PORTS
    // Requests of one queue from several ports are settled once all are
    // answered: a depth-first search looks for an order that keeps each
    // port's own order, puts a request after any request answered before it
    // was accepted, and reproduces every response.
    function automatic void resolve(qsc_queue q);
      qsc_op     lanes [4][$];
      int        pos [4];
      int        choice [$];
      bit [63:0] words [$];
      int        depth;
      int        total;
      int        nodes = 0;
      bit        found = 1'b0;
      bit        cold = 1'b0;
      int        start_port = 0;

      foreach (q.mixed_ops[i]) begin
        lanes[q.mixed_ops[i].port].push_back(q.mixed_ops[i]);
        if (q.mixed_ops[i].first)
          cold = 1'b1;
      end
      total = q.mixed_ops.size();
      foreach (pos[p]) pos[p] = 0;
      words.push_back(q.mixed_base);

      while (!found && nodes < search_budget) begin
        bit advanced = 1'b0;
        depth = choice.size();
        if (depth == total) begin
          found = 1'b1;
          break;
        end
        for (int p = start_port; p < 4 && !advanced; p++) begin
          qsc_op     candidate;
          bit [63:0] next;
          rsp_t      model_rsp;
          bit        allowed = 1'b1;
          if (pos[p] >= lanes[p].size())
            continue;
          candidate = lanes[p][pos[p]];
          for (int o = 0; o < 4; o++)
            if (o != p && pos[o] < lanes[o].size() && lanes[o][pos[o]].answered_at < candidate.accepted)
              allowed = 1'b0;
          if (!allowed)
            continue;
          nodes++;
          apply(words[$], candidate.req, next, model_rsp);
          model_rsp.miss = (cold && depth == 0);
          if (same_rsp(model_rsp, candidate.rsp, cold && depth == 0)) begin
            choice.push_back(p);
            words.push_back(next);
            pos[p]++;
            advanced = 1'b1;
            start_port = 0;
          end
        end
        if (!advanced) begin
          if (choice.size() == 0)
            break;
          start_port = choice.pop_back();
          void'(words.pop_back());
          pos[start_port]--;
          start_port++;
        end
      end

      if (!found) begin
        string text = $sformatf("queue %05h: no order of the requests from several ports explains %s (base %s)",
                                q.qid, "the responses", word_text(q.mixed_base));
        foreach (q.mixed_ops[i])
          text = {text, $sformatf("\n  port %0d %s len=%0d ptr=%04h acc@%0d rsp@%0d: %s", q.mixed_ops[i].port,
                                  op_name(q.mixed_ops[i].req.op), q.mixed_ops[i].req.len, q.mixed_ops[i].req.ptr,
                                  q.mixed_ops[i].accepted, q.mixed_ops[i].answered_at, rsp_text(q.mixed_ops[i].rsp))};
        fail(text);
        return;
      end

      for (int i = 1; i < words.size(); i++)
        if (q.history[$] != words[i])
          q.history.push_back(words[i]);
      mixed_groups++;
      q.word  = words[$];
      q.mixed = 1'b0;
      q.mixed_ops.delete();
    endfunction

    // LINK MESSAGES
    function automatic void fill_request(bit [16:0] qid);
      qsc_queue q;
      fill_requests++;
      if (!queues.exists(qid)) begin
        fail($sformatf("fill request for queue %05h that was never requested", qid));
        return;
      end
      q = queues[qid];
      if (q.open.size() == 0)
        fail($sformatf("fill request for queue %05h with no request waiting", qid));
      else if (cached_for_sure(q) && !q.open[0].first)
        fail($sformatf("fill request for queue %05h, which no victim pick could have evicted", qid));
    endfunction

    function automatic void writeback(bit [16:0] qid, bit [63:0] word);
      qsc_queue q;
      int found = -1;
      writebacks++;
      if (!queues.exists(qid)) begin
        fail($sformatf("write-back of queue %05h that was never requested", qid));
        return;
      end
      q = queues[qid];
      if (q.seen && lines_used(qid) <= 4)
        fail($sformatf("write-back of queue %05h from a set that never needed a victim", qid));
      if (q.mixed)
        return;
      for (int i = q.wb_index; i < q.history.size() && found < 0; i++)
        if (q.history[i] == word)
          found = i;
      if (found < 0)
        fail($sformatf("write-back of queue %05h holds %s, not a word the queue went through since %s",
                       qid, word_text(word), word_text(q.history[q.wb_index])));
      else begin
        q.wb_index = found;
        words_checked++;
      end
    endfunction

    // CACHE EMPTIED
    // A core reset drops every open request and every cached word; the
    // controller's memory is then the state of every queue.
    function automatic void cache_reset(bit core);
      foreach (queues[qid]) begin
        qsc_queue q = queues[qid];
        q.open.delete();
        q.mixed = 1'b0;
        q.mixed_ops.delete();
        q.seen = 1'b0;
        q.warm = 1'b0;
        q.miss_override = -1;
        q.word = memory_word(qid);
        q.history.push_back(q.word);
        q.wb_index = q.history.size() - 1;
      end
      line_queues.delete();
      open_ops.delete();
      foreach (outstanding[p]) outstanding[p] = 0;
      if (core)
        clear_tallies();
    endfunction

    function automatic void clear_tallies();
      answer_log.delete();
      hits = 0; misses = 0; parity_errors = 0; count_errors = 0; opcode_errors = 0;
      fill_requests = 0; writebacks = 0; link_errors = 0;
    endfunction

    // STATUS
    function automatic int open_count();
      return open_ops.size();
    endfunction

    function automatic void check_timeouts(longint unsigned now);
      foreach (open_ops[id])
        if (now - open_ops[id].accepted > longint'(response_timeout)) begin
          fail($sformatf("port %0d: no response for %s of queue %05h accepted at %0d",
                         open_ops[id].port, op_name(open_ops[id].req.op), open_ops[id].req.qid, open_ops[id].accepted));
          return;
        end
    endfunction

    function automatic void expect_miss(bit [16:0] qid, bit value);
      get(qid).miss_override = value;
    endfunction

  endclass

  qsc_scoreboard sb = new();

endpackage
