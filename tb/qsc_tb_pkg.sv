package qsc_tb_pkg;

  import qsc_ref_pkg::*;

  // RUN STATE
  longint unsigned cycle      = 0;  // clk_core cycles since time zero
  bit              checks_on  = 1'b0;  // outputs are judged once reset has acted
  int              fail_count = 0;
  int              fail_limit = 1;
  bit              verbose    = 1'b0;

  function automatic void fail(string text);
    fail_count++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
    if (fail_count >= fail_limit) begin
      $error("%s", text);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  // UPDATE PORT CONTROLS
  req_t tx_queue [4][$];
  int   req_gap_percent [4]  = '{0, 0, 0, 0};     // chance of an idle cycle before a request
  int   rsp_ready_percent [4] = '{100, 100, 100, 100};
  bit   rsp_hold [4]         = '{0, 0, 0, 0};       // rsp_ready held low
  bit   port_valid [4]       = '{0, 0, 0, 0};       // req_valid as driven
  longint unsigned accepted_total [4] = '{0, 0, 0, 0};

  function automatic bit tx_idle();
    foreach (tx_queue[p])
      if (tx_queue[p].size() != 0 || port_valid[p])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void tx_flush();
    foreach (tx_queue[p])
      tx_queue[p].delete();
  endfunction

  // MEMORY CONTROLLER CONTROLS
  bit [63:0] memory [bit [16:0]];  // queue words held by the controller
  int  fill_latency       = 8;
  int  fill_jitter        = 0;
  bit  fill_reorder       = 1'b0;  // fills of different queues may overtake each other
  int  link_capacity      = 8;     // message credits the controller keeps out
  bit  credit_withhold    = 1'b0;
  int  credit_allowance   = -1;    // message credits still to grant, -1 for no limit
  int  first_credit_delay = 16;

  // controller observations
  int  credits_out        = 0;     // granted to the block and not yet used
  int  fill_credits       = 0;     // held from the block
  int  fills_queued       = 0;     // answers waiting in the controller
  longint unsigned msg_count       = 0;
  longint unsigned last_msg_cycle  = 0;
  longint unsigned fill_rsp_credit_pulses = 0;

  typedef struct {
    bit [1:0]  kind;
    bit [16:0] qid;
    bit [63:0] word;
    longint unsigned at;
  } link_event_t;

  link_event_t link_log [$];       // every message the block sent since the last clear

  longint unsigned fill_waiting [bit [16:0]];  // cycle of each fill request not yet answered

  typedef struct {
    bit [95:0] data;
  } inject_t;

  inject_t inject_queue [$];       // controller messages sent ahead of fills

  function automatic bit [63:0] memory_word(bit [16:0] qid);
    return memory.exists(qid) ? memory[qid] : 64'd0;
  endfunction

  // RANDOM CHOICES
  function automatic int unsigned pick(int unsigned n);
    return (n == 0) ? 0 : ($urandom % n);
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom % 100) < percent;
  endfunction

endpackage
