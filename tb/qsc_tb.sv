`timescale 1ns/1ps

module qsc_tb;

  import qsc_ref_pkg::*;
  import qsc_tb_pkg::*;
  import qsc_scoreboard_pkg::*;

  // CLOCKS AND RESETS
  real  period_ns  = 1.0;
  logic clk_core   = 1'b0;
  logic clk_cfg    = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n  = 1'b0;
  logic mem_rst_n  = 1'b0;   // controller end of the link
  int   cfg_phase  = 0;      // 1: clk_cfg rises on the other clk_core edges

  // DESIGN PORTS
  logic [3:0]  req_valid;
  logic [3:0]  req_ready;
  logic [47:0] req_data [4];
  logic [3:0]  rsp_valid;
  logic [3:0]  rsp_ready;
  logic [39:0] rsp_data [4];
  logic        mem_req_valid;
  logic [95:0] mem_req_data;
  logic        mem_req_credit;
  logic        mem_rsp_valid;
  logic [95:0] mem_rsp_data;
  logic        mem_rsp_credit;
  logic        cfg_awvalid, cfg_awready;
  logic [11:0] cfg_awaddr;
  logic        cfg_wvalid, cfg_wready;
  logic [31:0] cfg_wdata;
  logic [3:0]  cfg_wstrb;
  logic        cfg_bvalid, cfg_bready;
  logic [1:0]  cfg_bresp;
  logic        cfg_arvalid, cfg_arready;
  logic [11:0] cfg_araddr;
  logic        cfg_rvalid, cfg_rready;
  logic [31:0] cfg_rdata;
  logic [1:0]  cfg_rresp;
  logic [8:0]  scan_out;

  qsc_top dut (
    .clk_core       (clk_core),
    .clk_cfg        (clk_cfg),
    .rst_core_n     (rst_core_n),
    .rst_cfg_n      (rst_cfg_n),
    .upd0_req_valid (req_valid[0]),
    .upd0_req_ready (req_ready[0]),
    .upd0_req_data  (req_data[0]),
    .upd0_rsp_valid (rsp_valid[0]),
    .upd0_rsp_ready (rsp_ready[0]),
    .upd0_rsp_data  (rsp_data[0]),
    .upd1_req_valid (req_valid[1]),
    .upd1_req_ready (req_ready[1]),
    .upd1_req_data  (req_data[1]),
    .upd1_rsp_valid (rsp_valid[1]),
    .upd1_rsp_ready (rsp_ready[1]),
    .upd1_rsp_data  (rsp_data[1]),
    .upd2_req_valid (req_valid[2]),
    .upd2_req_ready (req_ready[2]),
    .upd2_req_data  (req_data[2]),
    .upd2_rsp_valid (rsp_valid[2]),
    .upd2_rsp_ready (rsp_ready[2]),
    .upd2_rsp_data  (rsp_data[2]),
    .upd3_req_valid (req_valid[3]),
    .upd3_req_ready (req_ready[3]),
    .upd3_req_data  (req_data[3]),
    .upd3_rsp_valid (rsp_valid[3]),
    .upd3_rsp_ready (rsp_ready[3]),
    .upd3_rsp_data  (rsp_data[3]),
    .mem_req_valid  (mem_req_valid),
    .mem_req_data   (mem_req_data),
    .mem_req_credit (mem_req_credit),
    .mem_rsp_valid  (mem_rsp_valid),
    .mem_rsp_data   (mem_rsp_data),
    .mem_rsp_credit (mem_rsp_credit),
    .cfg_awvalid    (cfg_awvalid),
    .cfg_awready    (cfg_awready),
    .cfg_awaddr     (cfg_awaddr),
    .cfg_wvalid     (cfg_wvalid),
    .cfg_wready     (cfg_wready),
    .cfg_wdata      (cfg_wdata),
    .cfg_wstrb      (cfg_wstrb),
    .cfg_bvalid     (cfg_bvalid),
    .cfg_bready     (cfg_bready),
    .cfg_bresp      (cfg_bresp),
    .cfg_arvalid    (cfg_arvalid),
    .cfg_arready    (cfg_arready),
    .cfg_araddr     (cfg_araddr),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rready     (cfg_rready),
    .cfg_rdata      (cfg_rdata),
    .cfg_rresp      (cfg_rresp),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out)
  );

  // ENGINES
  for (genvar p = 0; p < 4; p++) begin : g_port
    qsc_upd_port #(.PORT(p)) u_port (
      .clk       (clk_core),
      .rst_n     (rst_core_n),
      .req_valid (req_valid[p]),
      .req_data  (req_data[p]),
      .req_ready (req_ready[p]),
      .rsp_valid (rsp_valid[p]),
      .rsp_data  (rsp_data[p]),
      .rsp_ready (rsp_ready[p])
    );
  end

  qsc_mem_ctrl u_mem (
    .clk         (clk_core),
    .rst_n       (mem_rst_n),
    .block_rst_n (rst_core_n),
    .req_valid   (mem_req_valid),
    .req_data    (mem_req_data),
    .req_credit  (mem_req_credit),
    .rsp_valid   (mem_rsp_valid),
    .rsp_data    (mem_rsp_data),
    .rsp_credit  (mem_rsp_credit)
  );

  qsc_axi_master u_axi (
    .clk        (clk_cfg),
    .rst_core_n (rst_core_n),
    .rst_cfg_n  (rst_cfg_n),
    .awvalid    (cfg_awvalid),
    .awready    (cfg_awready),
    .awaddr     (cfg_awaddr),
    .wvalid     (cfg_wvalid),
    .wready     (cfg_wready),
    .wdata      (cfg_wdata),
    .wstrb      (cfg_wstrb),
    .bvalid     (cfg_bvalid),
    .bready     (cfg_bready),
    .bresp      (cfg_bresp),
    .arvalid    (cfg_arvalid),
    .arready    (cfg_arready),
    .araddr     (cfg_araddr),
    .rvalid     (cfg_rvalid),
    .rready     (cfg_rready),
    .rdata      (cfg_rdata),
    .rresp      (cfg_rresp)
  );

  // CLOCK GENERATION
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cfg_phase=%d", cfg_phase));
    if (cfg_phase != 0) begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_cfg  = 1'b1;
      #(period_ns / 2.0);
      clk_core = 1'b0;
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_cfg  = 1'b0;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  always @(negedge clk_core)
    cycle++;

  // OUTPUT MONITORS
  int              core_reset_cycles = 0;
  longint unsigned core_release_at   = 0;
  longint unsigned ready_floor       = 0;     // no req_ready before this cycle
  bit              ready_forbidden   = 1'b0;  // BIST running
  int              link_run          = 0;
  int              link_run_max      = 0;
  longint unsigned run_limit         = 60000;

  always @(posedge clk_core) begin
    if (!rst_core_n)
      core_reset_cycles++;
    else
      core_reset_cycles = 0;

    if (checks_on) begin
      if (core_reset_cycles > 6) begin
        if (req_ready != 0)
          fail($sformatf("req_ready %b during core reset", req_ready));
        if (rsp_valid != 0)
          fail($sformatf("rsp_valid %b during core reset", rsp_valid));
      end
      if (rst_core_n && cycle < ready_floor && req_ready != 0)
        fail($sformatf("req_ready %b %0d cycles after core reset release, during tag initialisation",
                       req_ready, cycle - core_release_at));
      if (ready_forbidden && req_ready != 0)
        fail($sformatf("req_ready %b while BIST runs", req_ready));
    end

    link_run = mem_req_valid ? link_run + 1 : 0;
    if (link_run > link_run_max)
      link_run_max = link_run;
  end

  // recent accept cycles of each port, oldest first
  longint unsigned accept_cycles [4][$];

  always @(posedge clk_core)
    for (int p = 0; p < 4; p++)
      if (req_valid[p] && req_ready[p]) begin
        accept_cycles[p].push_back(cycle);
        if (accept_cycles[p].size() > 64)
          void'(accept_cycles[p].pop_front());
      end

  always @(negedge clk_core) begin
    if (cycle > run_limit)
      fail($sformatf("watchdog: run passed %0d cycles", run_limit));
    if (cycle % 128 == 0)
      sb.check_timeouts(cycle);
  end

  // STEPS
  int unsigned ptr_next = 1;

  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk_core);
  endtask

  function automatic bit [14:0] fresh_ptr();
    ptr_next = (ptr_next + 1) & 32'h7FFF;
    return ptr_next[14:0];
  endfunction

  function automatic bit [13:0] small_len();
    return 14'(1 + pick(1500));
  endfunction

  function automatic void send(int port, bit [16:0] qid, bit [1:0] op, int len = -1, int ptr = -1);
    bit [13:0] l = (len < 0) ? small_len() : 14'(len);
    bit [14:0] p = (ptr < 0) ? fresh_ptr() : 15'(ptr);
    tx_queue[port].push_back(req_make(qid, op, l, p));
  endfunction

  function automatic longint unsigned accepted_sum();
    return accepted_total[0] + accepted_total[1] + accepted_total[2] + accepted_total[3];
  endfunction

  function automatic bit [1:0] mixed_op();
    int unsigned r = pick(100);
    if (r < 20) return OP_READ;
    if (r < 65) return OP_ENQUEUE;
    return OP_DEQUEUE;
  endfunction

  // four ports on distinct slices in every step, banks alternating in each slice
  function automatic bit [16:0] spread_qid(int port, int step, int set_base, int sets, int tag);
    int slice = (2 * port + step) % 8;
    int bank  = (step >> 1) & 1;
    int set   = set_base + ((step >> 3) % sets);
    return qid_make(slice, bank, set, tag);
  endfunction

  // queues never used before in this run, spread over lines, at most four a line
  // for the first 512 of a slice
  int fresh_index [8] = '{0, 0, 0, 0, 0, 0, 0, 0};

  function automatic bit [16:0] fresh_qid(int slice);
    int n = fresh_index[slice]++;
    return qid_make(slice, n % 2, 192 + (n / 2) % 64, 16 + (n / 128) % 16);
  endfunction

  task automatic drain(int limit = 30000);
    int waited = 0;
    int quiet  = 0;
    while (quiet < 32) begin
      wait_cycles(1);
      if (tx_idle() && sb.open_count() == 0 && fills_queued == 0 && last_msg_cycle + 1 < cycle)
        quiet++;
      else
        quiet = 0;
      if (++waited > limit) begin
        fail($sformatf("traffic did not drain: %0d requests open, %0d fills queued, withhold %0d",
                       sb.open_count(), fills_queued, credit_withhold));
        return;
      end
    end
  endtask

  task automatic wait_queue_idle(bit [16:0] qid, int limit, output bit idle);
    idle = 1'b0;
    for (int i = 0; i < limit; i++) begin
      if (sb.get(qid).open.size() == 0 && tx_idle()) begin
        idle = 1'b1;
        return;
      end
      wait_cycles(1);
    end
  endtask

  // LINK LOG QUERIES
  function automatic int writeback_count(bit [16:0] qid, int from);
    int n = 0;
    for (int i = from; i < link_log.size(); i++)
      if (link_log[i].kind == MSG_WRITEBACK && link_log[i].qid == qid)
        n++;
    return n;
  endfunction

  function automatic bit [63:0] writeback_last(bit [16:0] qid, int from);
    bit [63:0] w = '0;
    for (int i = from; i < link_log.size(); i++)
      if (link_log[i].kind == MSG_WRITEBACK && link_log[i].qid == qid)
        w = link_log[i].word;
    return w;
  endfunction

  function automatic int writebacks_of_slice(int slice, int from);
    int n = 0;
    for (int i = from; i < link_log.size(); i++)
      if (link_log[i].kind == MSG_WRITEBACK && qid_slice(link_log[i].qid) == slice)
        n++;
    return n;
  endfunction

  function automatic int fill_request_count(bit [16:0] qid, int from);
    int n = 0;
    for (int i = from; i < link_log.size(); i++)
      if (link_log[i].kind == MSG_FILL_REQUEST && link_log[i].qid == qid)
        n++;
    return n;
  endfunction

  function automatic int message_index(bit [1:0] kind, bit [16:0] qid, int from);
    for (int i = from; i < link_log.size(); i++)
      if (link_log[i].kind == kind && link_log[i].qid == qid)
        return i;
    return -1;
  endfunction

  task automatic expect_writeback(bit [16:0] qid, int from, string what);
    bit [63:0] w = sb.word_of(qid);
    if (writeback_count(qid, from) != 1)
      fail($sformatf("%s: %0d write-backs of queue %05h, expected one", what, writeback_count(qid, from), qid));
    else if (writeback_last(qid, from) != w)
      fail($sformatf("%s: write-back of %05h holds %s, expected %s", what, qid,
                     word_text(writeback_last(qid, from)), word_text(w)));
    else if (memory_word(qid) != w)
      fail($sformatf("%s: controller holds %s for %05h, expected %s", what, word_text(memory_word(qid)), qid,
                     word_text(w)));
  endtask

  task automatic expect_no_writeback(bit [16:0] qid, int from, string what);
    if (writeback_count(qid, from) != 0)
      fail($sformatf("%s: unexpected write-back of queue %05h", what, qid));
  endtask

  // REGISTER ACCESS
  task automatic reg_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb = 4'hF);
    bit [1:0] resp;
    bit       ok;
    u_axi.write(addr, data, strb, resp, ok);
    if (!ok)
      fail($sformatf("axi: write of %03h cut by a reset", addr));
    else if (resp != 2'b00)
      fail($sformatf("axi: write of %03h answered %0d", addr, resp));
  endtask

  task automatic reg_read(bit [11:0] addr, output bit [31:0] data);
    bit [1:0] resp;
    bit       ok;
    u_axi.read(addr, data, resp, ok);
    if (!ok)
      fail($sformatf("axi: read of %03h cut by a reset", addr));
    else if (resp != 2'b00)
      fail($sformatf("axi: read of %03h answered %0d", addr, resp));
  endtask

  task automatic reg_expect(bit [11:0] addr, bit [31:0] value, string what);
    bit [31:0] data;
    reg_read(addr, data);
    if (data !== value)
      fail($sformatf("register %03h (%s) reads %08h, expected %08h", addr, what, data, value));
  endtask

  task automatic check_counters(string when);
    bit [31:0] local_fills;
    reg_expect(REG_HITS,          32'(sb.hits),          {when, ": HITS"});
    reg_expect(REG_MISSES,        32'(sb.misses),        {when, ": MISSES"});
    reg_expect(REG_FILL_REQUESTS, 32'(sb.fill_requests), {when, ": FILL_REQUESTS"});
    reg_expect(REG_WRITEBACKS,    32'(sb.writebacks),    {when, ": WRITEBACKS"});
    reg_expect(REG_PARITY_ERRORS, 32'(sb.parity_errors), {when, ": PARITY_ERRORS"});
    reg_expect(REG_COUNT_ERRORS,  32'(sb.count_errors),  {when, ": COUNT_ERRORS"});
    reg_expect(REG_OPCODE_ERRORS, 32'(sb.opcode_errors), {when, ": OPCODE_ERRORS"});
    reg_expect(REG_LINK_ERRORS,   32'(sb.link_errors),   {when, ": LINK_ERRORS"});

    // Every local fill takes its word from a write-back entry, and every such
    // entry is sent once the link is idle.
    reg_read(REG_LOCAL_FILLS, local_fills);
    if (local_fills > sb.misses || (sb.writebacks == 0 && local_fills != 0))
      fail($sformatf("%s: LOCAL_FILLS %0d with %0d misses and %0d write-backs", when, local_fills, sb.misses,
                     sb.writebacks));
  endtask

  // A counter read during traffic returns the count as of the edge that took
  // the address: at least every event answered before it and at most every
  // event of a request accepted before it.
  function automatic void counter_bounds(bit [11:0] addr, bit [31:0] value, longint unsigned taken_at);
    longint unsigned low = 0;
    longint unsigned high = 0;
    foreach (sb.answer_log[i]) begin
      rsp_t r = sb.answer_log[i].rsp;
      bit   counted;
      case (addr)
        REG_HITS:          counted = !r.miss;
        REG_MISSES:        counted = r.miss;
        REG_PARITY_ERRORS: counted = r.parity_error;
        REG_COUNT_ERRORS:  counted = r.count_error;
        default:           counted = r.opcode_error;
      endcase
      if (counted && sb.answer_log[i].answered + 1 < taken_at)
        low++;
      if (counted && sb.answer_log[i].accepted < taken_at)
        high++;
    end
    if (value < low || value > high)
      fail($sformatf("counter %03h read %0d during traffic at cycle %0d, expected %0d to %0d", addr, value,
                     taken_at, low, high));
  endfunction

  task automatic wait_init_done(int limit = 2000);
    bit [31:0] status = '0;
    int        waited = 0;
    while (!status[0]) begin
      reg_read(REG_STATUS, status);
      if (++waited > limit / 8) begin
        fail("STATUS.init_done never rose");
        return;
      end
    end
  endtask

  // RESETS
  task automatic release_core(int skew);
    if (skew > 0) begin
      mem_rst_n = 1'b1;
      wait_cycles(skew);
    end
    rst_core_n = 1'b1;
    core_release_at = cycle;
    ready_floor = cycle + 512;
    if (skew < 0)
      wait_cycles(-skew);
    mem_rst_n = 1'b1;
  endtask

  task automatic power_on(int skew);
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    mem_rst_n  = 1'b0;
    wait_cycles(10);
    checks_on = 1'b1;
    wait_cycles(10);
    rst_cfg_n = 1'b1;
    release_core(skew);
  endtask

  // Core reset in the middle of whatever runs; the controller end is reset
  // with it, released skew cycles earlier (positive) or later (negative).
  task automatic core_reset(int hold, int skew);
    tx_flush();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    mem_rst_n  = 1'b0;
    wait_cycles(8);
    tx_flush();
    sb.cache_reset(1'b1);
    link_log.delete();
    credit_withhold  = 1'b0;
    credit_allowance = -1;
    wait_cycles(hold > 8 ? hold - 8 : 1);
    release_core(skew);
  endtask

  // The request waits at the port through reset and tag initialisation and
  // must be taken in the first cycle the port opens.
  task automatic first_access(int port, string what);
    bit [16:0]       qid = fresh_qid(5);
    longint unsigned taken = accepted_total[port];
    longint unsigned start = cycle;
    send(port, qid, OP_ENQUEUE);
    while (accepted_total[port] == taken) begin
      wait_cycles(1);
      if (cycle - start > 3000) begin
        fail($sformatf("%s: port %0d never took its request", what, port));
        return;
      end
    end
    if (cycle > ready_floor + 48)
      fail($sformatf("%s: port %0d first took a request %0d cycles after reset release", what, port,
                     cycle - core_release_at));
    else
      note($sformatf("%s: port %0d took its first request %0d cycles after reset release", what, port,
                     cycle - core_release_at));
  endtask

  // CHECKS AT THE END
  task automatic readback_all();
    int port = 0;
    foreach (sb.queues[qid]) begin
      if (sb.queues[qid].touched) begin
        bit [63:0] w = sb.queues[qid].word;
        bit [63:0] next;
        rsp_t      rsp;
        req_t      r;

        r = req_make(qid, OP_READ, 14'(pick(16384)), fresh_ptr());
        tx_queue[port].push_back(r);
        r = req_make(qid, OP_ENQUEUE, 0, fresh_ptr());
        apply(w, r, next, rsp);
        w = next;
        tx_queue[port].push_back(r);
        if (word_bytes(w) < 16383) begin
          r = req_make(qid, OP_DEQUEUE, 14'(word_bytes(w) + 1), fresh_ptr());
          tx_queue[port].push_back(r);
        end
        if (word_bytes(w) <= 16383) begin
          r = req_make(qid, OP_DEQUEUE, 14'(word_bytes(w)), fresh_ptr());
          tx_queue[port].push_back(r);
        end
        port = (port + 1) % 4;
        while (tx_queue[port].size() > 32)
          wait_cycles(1);
      end
    end
    drain();
  endtask

  task automatic finish_run();
    drain();
    readback_all();
    check_counters("end of run");
    drain();
    if (fill_credits != 8)
      fail($sformatf("controller holds %0d fill credits at rest, expected 8", fill_credits));
    note({$sformatf("%0d requests, %0d responses (%0d with the miss bit judged), %0d link messages, ",
                    sb.accepts, sb.responses, sb.miss_checked, msg_count),
          $sformatf("%0d write-back words matched, %0d orders across ports settled", sb.words_checked,
                    sb.mixed_groups)});
    if (fail_count == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("%0d failures", fail_count);
    end
    $finish;
  endtask

  // HIT TRAFFIC
  // Each port keeps to its own queues, tag equal to the port, so every line
  // holds at most four queues and every access after the first hits.
  task automatic warm_pool(int set_base, int sets);
    for (int p = 0; p < 4; p++)
      for (int j = 0; j < 8 * sets; j++)
        send(p, spread_qid(p, j, set_base, sets, p), OP_ENQUEUE, 1 + pick(64));
    drain();
  endtask

  task automatic push_spread(int steps, int set_base, int sets);
    for (int j = 0; j < steps; j++)
      for (int p = 0; p < 4; p++)
        send(p, spread_qid(p, j, set_base, sets, p), mixed_op(), 1 + pick(64));
  endtask

  task automatic test_hits();
    longint unsigned start;
    longint unsigned accepted_before;
    real             rate;

    wait_init_done();
    warm_pool(2, 2);

    // THROUGHPUT
    push_spread(700, 2, 2);
    wait_cycles(100);
    accepted_before = accepted_sum();
    start = cycle;
    wait_cycles(400);
    rate = real'(accepted_sum() - accepted_before)
           / real'(cycle - start);
    $display("FIGURE hit_updates_per_cycle %0.3f", rate);
    if (rate < 3.5)
      fail($sformatf("hit throughput %0.3f a cycle, below 3.5", rate));
    drain();

    // UNCONTENDED LATENCY
    sb.measure_latency = 1'b1;
    for (int i = 0; i < 48; i++) begin
      int p = i % 4;
      send(p, spread_qid(p, pick(16), 2, 2, p), mixed_op(), 1 + pick(64));
      drain(400);
    end
    sb.measure_latency = 1'b0;
    $display("FIGURE hit_latency_max_cycles %0d", sb.latency_max);
    if (sb.latency_samples != 48)
      fail($sformatf("latency measured on %0d hits, expected 48", sb.latency_samples));
    if (sb.latency_max > 12)
      fail($sformatf("uncontended hit latency %0d cycles, above 12", sb.latency_max));

    // DR-05 EIGHT SLICES ANSWERING ONE PORT
    // Port 0 takes the heads of the eight response queues in turn, so the
    // first responses after its release come from every slice.
    rsp_hold[0] = 1'b1;
    for (int j = 0; j < 24; j++)
      send(0, spread_qid(0, j, 2, 2, 0), mixed_op(), 1 + pick(64));
    wait_cycles(60);
    begin
      int first = sb.answer_log.size();
      bit [7:0] slices = '0;
      rsp_hold[0] = 1'b0;
      drain();
      for (int i = first; i < first + 10 && i < sb.answer_log.size(); i++)
        slices[qid_slice(sb.answer_log[i].rsp.qid)] = 1'b1;
      if (slices != 8'hFF)
        fail($sformatf("DR-05: the first ten responses after release came from slices %b only", slices));
    end
    rsp_hold[0] = 1'b1;
    for (int j = 0; j < 24; j++)
      send(0, spread_qid(0, j, 2, 2, 0), mixed_op(), 1 + pick(64));
    for (int p = 1; p < 4; p++)
      for (int j = 0; j < 16; j++)
        send(p, spread_qid(p, j, 2, 2, p), mixed_op(), 1 + pick(64));
    wait_cycles(60);
    rsp_hold[0] = 1'b0;
    rsp_ready_percent[0] = 40;
    drain();
    for (int round = 0; round < 4; round++) begin
      for (int p = 0; p < 4; p++) begin
        rsp_ready_percent[p] = 30 + 20 * p;
        for (int j = 0; j < 32; j++)
          send(p, spread_qid(p, j + round, 2, 2, p), mixed_op(), 1 + pick(64));
      end
      drain();
    end
    foreach (rsp_ready_percent[p]) rsp_ready_percent[p] = 100;

    // FOUR PORTS ON ONE SLICE
    // Every port's head waits for the same slice, so its round-robin arbiter
    // must share the grants evenly.
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 4; k++)
        send(p, qid_make(5, k % 2, 24 + k / 2, p), OP_ENQUEUE, 1 + pick(64));
    drain();
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 300; i++)
        send(p, qid_make(5, i % 2, 24 + (i / 2) % 2, p), mixed_op(), 1 + pick(64));
    wait_cycles(50);
    begin
      longint unsigned share [4];
      longint unsigned total = 0;
      foreach (share[p]) share[p] = accepted_total[p];
      wait_cycles(300);
      foreach (share[p]) begin
        share[p] = accepted_total[p] - share[p];
        total += share[p];
      end
      note($sformatf("four ports on one slice: %0d %0d %0d %0d requests taken", share[0], share[1], share[2],
                     share[3]));
      foreach (share[p])
        if (5 * share[p] < total || 10 * share[p] > 3 * total)
          fail($sformatf("four ports on one slice: port %0d took %0d of %0d requests", p, share[p], total));
    end
    drain();

    // ONE BANK FROM ALL PORTS WITH RESPONSES HELD
    // With every response held, acceptance must stop once the slice's
    // response credits, its bank queue and the buffers on the way are full.
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 4; k++)
        send(p, qid_make(3, 1, 20 + k, p), OP_ENQUEUE, 1 + pick(64));
    drain();
    for (int round = 0; round < 2; round++) begin
      longint unsigned held_from = accepted_sum();
      longint unsigned held_count;
      foreach (rsp_hold[p]) rsp_hold[p] = 1'b1;
      for (int i = 0; i < 30; i++)
        for (int p = 0; p < 4; p++)
          send(p, qid_make(3, 1, 20 + pick(4), p), mixed_op(), 1 + pick(64));
      wait_cycles(150);
      held_count = accepted_sum() - held_from;
      note($sformatf("one bank, responses held: %0d requests taken", held_count));
      if (held_count < 16 || held_count > 40)
        fail($sformatf("one bank with responses held: %0d requests taken, expected 16 to 40", held_count));
      foreach (rsp_hold[p]) rsp_hold[p] = 1'b0;
      foreach (rsp_ready_percent[p]) rsp_ready_percent[p] = (round == 0) ? 100 : 50;
      drain();
    end
    foreach (rsp_ready_percent[p]) rsp_ready_percent[p] = 100;
  endtask

  // ONE SLICE A PORT
  // Port N keeps to slice N, two queues a bank, and alternates banks from one request to the next.
  localparam int SliceRampCycles   = 300;
  localparam int SliceWindowCycles = 12000;
  localparam int SliceSetBase      = 40;
  localparam int LongEpochCycles   = 1048575;

  function automatic bit [16:0] slice_qid(int port, int index);
    return qid_make(port, index % 2, SliceSetBase, (index / 2) % 2);
  endfunction

  task automatic test_slice_hits();
    int              sent [4] = '{0, 0, 0, 0};
    longint unsigned taken [4];
    longint unsigned total = 0;
    longint unsigned misses_before;
    int              dry_cycles = 0;
    int              held_cycles = 0;
    longint unsigned boundary;
    real             figure;

    wait_init_done();

    // NO EPOCH IN THE WINDOW
    // The new interval only loads when the 4096-cycle interval that is running ends, so the window
    // starts after that boundary. A write within 100 cycles of a boundary may miss it, so the one
    // after is taken then. Every earlier interval of the run is the reset value.
    reg_write(REG_EPOCH_INTERVAL, 32'(LongEpochCycles));
    boundary = core_release_at + EPOCH_RESET * ((cycle - core_release_at) / EPOCH_RESET + 1);
    if (boundary - cycle < 100)
      boundary += EPOCH_RESET;
    wait_cycles(int'(boundary + 64 - cycle));

    // INSTALLS
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 4; i++)
        send(p, slice_qid(p, i), OP_READ);
    drain();
    misses_before = sb.misses;

    // SUSTAINED LOAD
    for (int c = 0; c < SliceRampCycles + SliceWindowCycles; c++) begin
      if (c == SliceRampCycles)
        foreach (taken[p]) taken[p] = accepted_total[p];
      if (c >= SliceRampCycles) begin
        if (req_valid != 4'hF)
          dry_cycles++;
        if (rsp_ready != 4'hF)
          held_cycles++;
      end
      for (int p = 0; p < 4; p++)
        while (tx_queue[p].size() < 4) begin
          send(p, slice_qid(p, sent[p]), OP_READ);
          sent[p]++;
        end
      wait_cycles(1);
    end
    foreach (taken[p]) begin
      taken[p] = accepted_total[p] - taken[p];
      total += taken[p];
    end

    figure = real'(total) / real'(SliceWindowCycles) / 4.0;
    $display("FIGURE slice_hit_updates_per_cycle %0.5f", figure);
    note($sformatf("one slice a port: %0d %0d %0d %0d requests taken in %0d cycles, %0.5f a cycle in all",
                   taken[0], taken[1], taken[2], taken[3], SliceWindowCycles,
                   real'(total) / real'(SliceWindowCycles)));
    if (dry_cycles != 0)
      fail($sformatf("one slice a port: a port offered no request in %0d cycles of the window", dry_cycles));
    if (held_cycles != 0)
      fail($sformatf("one slice a port: a response ready was low in %0d cycles of the window", held_cycles));
    if (figure < 0.95)
      fail($sformatf("one slice a port: %0.5f updates a cycle a slice, below 0.95", figure));
    drain();
    if (sb.misses != misses_before)
      fail($sformatf("one slice a port: %0d misses on queues already cached", sb.misses - misses_before));
  endtask

  // WORKLOAD
  task automatic test_workload();
    int        next_tag [bit [11:0]];
    real       rate;
    longint unsigned from_cycle, to_cycle, accepted_before, messages_before;

    wait_init_done();
    fill_latency = 12;
    warm_pool(2, 2);

    // Hot queues hit; one request in seven goes to a new queue in four sets
    // that are soon full, so almost every such miss also writes a dirty word
    // back and the link to the controller runs close to one message a cycle.
    for (int j = 0; j < 3000; j++)
      for (int p = 0; p < 4; p++) begin
        if (chance(14)) begin
          bit [16:0] cold = spread_qid(p, j, 16, 4, 0);
          bit [11:0] line = cold[11:0];
          if (!next_tag.exists(line))
            next_tag[line] = 4;
          if (next_tag[line] < 32) begin
            send(p, qid_make(qid_slice(cold), qid_bank(cold), qid_set(cold), next_tag[line]), OP_ENQUEUE,
                 1 + pick(256));
            next_tag[line]++;
            continue;
          end
        end
        send(p, spread_qid(p, j, 2, 2, p), mixed_op(), 1 + pick(64));
      end

    wait_cycles(500);
    from_cycle = cycle;
    accepted_before = accepted_sum();
    messages_before = msg_count;
    $display("FIGURE workload_from_ns %0.0f", $realtime);
    wait_cycles(2100);
    to_cycle = cycle;
    $display("FIGURE workload_to_ns %0.0f", $realtime);
    rate = real'(accepted_sum() - accepted_before)
           / real'(to_cycle - from_cycle);
    $display("FIGURE workload_updates_per_cycle %0.3f", rate);
    $display("FIGURE workload_link_messages_per_cycle %0.3f",
             real'(msg_count - messages_before) / real'(to_cycle - from_cycle));
    if (!tx_queue[0].size() || !tx_queue[1].size() || !tx_queue[2].size() || !tx_queue[3].size())
      fail("workload: a port ran dry inside the window");
    drain();
  endtask

  // MISSES, EVICTIONS, WRITE-BACKS
  task automatic test_misses();
    int        mark;
    bit        idle;
    bit [16:0] a, b, c, d, e, f, x, y, w;
    bit [31:0] local_before, local_after;

    wait_init_done();
    fill_latency = 20;

    // EVICTIONS IN ONE SET
    for (int t = 0; t < 6; t++) begin
      send(0, qid_make(1, 0, 32, t), OP_ENQUEUE);
      send(1, qid_make(6, 1, 33, t), OP_ENQUEUE);
    end
    for (int i = 0; i < 40; i++) begin
      send(0, qid_make(1, 0, 32, pick(6)), mixed_op());
      send(1, qid_make(6, 1, 33, pick(6)), mixed_op());
    end
    drain();

    // clean words are dropped, never written back
    mark = link_log.size();
    for (int round = 0; round < 3; round++)
      for (int t = 0; t < 7; t++)
        send(2, qid_make(2, 0, 34, t), OP_READ);
    drain();
    for (int t = 0; t < 7; t++)
      expect_no_writeback(qid_make(2, 0, 34, t), mark, "clean evictions");

    // DR-11 FIVE COLD QUEUES OF ONE SET
    for (int t = 0; t < 5; t++)
      send(2, 17'h00235 + 17'(4096 * t), OP_ENQUEUE);
    for (int t = 0; t < 5; t++)
      send(2, 17'h00235 + 17'(4096 * t), mixed_op());
    for (int t = 0; t < 5; t++)
      send(t % 4, 17'h007C2 + 17'(4096 * t), OP_ENQUEUE);
    drain();

    // DR-02 UPDATE THEN IMMEDIATE EVICTION OF THE SAME WAY
    a = qid_make(2, 1, 50, 0);
    send(0, a, OP_ENQUEUE);
    for (int t = 1; t < 4; t++)
      for (int k = 0; k < 3; k++)
        send(0, qid_make(2, 1, 50, t), OP_ENQUEUE);
    drain();
    mark = link_log.size();
    send(0, a, OP_ENQUEUE);
    send(0, qid_make(2, 1, 50, 4), OP_READ);
    drain();
    expect_writeback(a, mark, "DR-02");
    for (int t = 1; t < 4; t++)
      expect_no_writeback(qid_make(2, 1, 50, t), mark, "DR-02");

    // CASE A: NEIGHBOURS IN ONE CLEAN SET
    for (int v = 0; v < 3; v++) begin
      int slice = 3 + v;
      int set   = 60 + v;
      a = qid_make(slice, v % 2, set, 0);
      b = qid_make(slice, v % 2, set, 1);
      c = qid_make(slice, v % 2, set, 2);
      d = qid_make(slice, v % 2, set, 3);
      e = qid_make(slice, v % 2, set, 4);
      f = qid_make(slice, v % 2, set, 5);
      send(1, a, OP_READ);
      drain(2000);
      send(1, b, OP_READ);
      drain(2000);
      repeat (6) send(1, c, OP_READ);
      drain(2000);
      repeat (6) send(1, d, OP_READ);
      drain(2000);
      mark = link_log.size();
      if (v == 0) begin
        send(1, a, OP_ENQUEUE);
        send(1, b, OP_ENQUEUE);
      end else if (v == 1) begin
        send(1, b, OP_DEQUEUE, 0);
        send(1, a, OP_ENQUEUE);
        send(1, b, OP_ENQUEUE);
        send(1, a, OP_DEQUEUE, 0);
        send(1, b, OP_ENQUEUE);
        send(1, a, OP_ENQUEUE);
        mark = link_log.size();
      end else begin
        send(1, a, OP_ENQUEUE);
        send(2, b, OP_ENQUEUE);
      end
      drain(2000);
      repeat (7) send(1, e, OP_READ);
      drain(2000);
      expect_writeback(a, mark, $sformatf("case a.%0d, first victim", v));
      expect_no_writeback(b, mark, $sformatf("case a.%0d, first victim", v));
      send(1, f, OP_READ);
      drain(2000);
      expect_writeback(b, mark, $sformatf("case a.%0d, second victim", v));
    end

    // CASE D: ENQUEUE TO A QUEUE EVICTED WHILE ITS WAY WAITS FOR A FILL
    x = qid_make(5, 1, 70, 0);
    y = qid_make(5, 1, 70, 4);
    send(2, x, OP_ENQUEUE);
    for (int t = 1; t < 4; t++)
      repeat (3) send(2, qid_make(5, 1, 70, t), OP_READ);
    drain();
    fill_latency = 80;
    mark = link_log.size();
    send(2, y, OP_READ);
    sb.expect_miss(x, 1'b1);
    send(2, x, OP_ENQUEUE);
    send(2, x, OP_ENQUEUE);
    drain();
    if (writeback_count(x, mark) < 1)
      fail("case d: queue X was not written back when its way was taken");
    fill_latency = 20;

    // DR-03 BURSTS TO A COLD QUEUE AND TO A QUEUE JUST EVICTED DIRTY
    a = qid_make(7, 0, 80, 0);
    for (int i = 0; i < 24; i++)
      send(3, a, (i % 3 == 2) ? OP_DEQUEUE : OP_ENQUEUE, 1 + pick(200));
    drain();
    x = qid_make(7, 1, 81, 0);
    send(3, x, OP_ENQUEUE);
    for (int t = 1; t < 4; t++)
      repeat (3) send(3, qid_make(7, 1, 81, t), OP_READ);
    drain();
    mark = link_log.size();
    send(3, qid_make(7, 1, 81, 4), OP_READ);
    for (int i = 0; i < 12; i++)
      send(3, x, mixed_op(), 1 + pick(100));
    drain();
    if (writeback_count(x, mark) < 1)
      fail("DR-03: queue X was not written back when evicted dirty");

    // COALESCING AND A FILL FROM THE WRITE-BACK BUFFER
    // The link is stalled and slice 4's link path is filled with six fill
    // requests, so the write-back of X stays in the buffer.
    a = qid_make(4, 0, 90, 0);
    b = qid_make(4, 0, 90, 1);
    c = qid_make(4, 0, 90, 2);
    x = qid_make(4, 0, 90, 3);
    y = qid_make(4, 0, 90, 4);
    w = qid_make(4, 0, 90, 5);
    repeat (5) begin
      send(2, a, OP_READ);
      send(2, b, OP_READ);
      send(2, c, OP_READ);
    end
    send(2, x, OP_ENQUEUE);
    drain();
    reg_read(REG_LOCAL_FILLS, local_before);

    credit_withhold = 1'b1;
    wait_cycles(4);
    for (int i = credits_out; i > 0; i--)
      send(3, fresh_qid(1), OP_READ);
    wait_cycles(100);
    if (credits_out != 0 || sb.open_count() != 0)
      fail($sformatf("bench: link credits not used up (%0d left, %0d open)", credits_out, sb.open_count()));
    mark = link_log.size();
    for (int i = 0; i < 6; i++)
      send(1, fresh_qid(4), OP_READ);
    wait_cycles(40);
    send(2, y, OP_READ);
    wait_cycles(40);
    repeat (3) send(2, x, OP_ENQUEUE);
    wait_queue_idle(x, 300, idle);
    if (!idle)
      fail("coalescing: queue X was not served from the write-back buffer while the link was stalled");
    send(2, w, OP_READ);
    wait_cycles(60);
    if (link_log.size() != mark)
      fail("coalescing: a message left while no credit was granted");
    credit_withhold = 1'b0;
    drain();
    expect_writeback(x, mark, "coalescing");
    if (message_index(MSG_WRITEBACK, x, mark) < message_index(MSG_FILL_REQUEST, y, mark) ||
        message_index(MSG_WRITEBACK, x, mark) < message_index(MSG_FILL_REQUEST, w, mark))
      fail("coalescing: the write-back left ahead of fill requests that waited with it");
    if (fill_request_count(x, mark) != 0)
      fail("coalescing: queue X was fetched from the controller instead of the write-back buffer");
    reg_read(REG_LOCAL_FILLS, local_after);
    if (local_after - local_before != 1)
      fail($sformatf("LOCAL_FILLS rose by %0d, expected 1", local_after - local_before));

    rank_victims();
    writeback_churn();
    drain_races();
  endtask

  // VICTIM BY RANK IN EVERY WAY OF EVERY SLICE
  // Four queues fill the ways of a set in order. The queue in way v gets one request and the
  // others four, so the next miss must evict way v. Only the lowest rank decides here, since
  // a tie would go to way 0 and one epoch boundary keeps way v strictly lowest.
  task automatic rank_victims();
    int mark;
    for (int v = 0; v < 4; v++) begin
      for (int t = 0; t < 4; t++) begin
        for (int s = 0; s < 8; s++)
          send(s % 4, qid_make(s, s % 2, 176 + v, t), OP_ENQUEUE, 1 + pick(20));
        drain(2000);
      end
      for (int t = 0; t < 4; t++)
        if (t != v)
          for (int s = 0; s < 8; s++)
            repeat (3) send(s % 4, qid_make(s, s % 2, 176 + v, t), OP_ENQUEUE, 1 + pick(20));
      drain(2000);
      mark = link_log.size();
      for (int s = 0; s < 8; s++)
        send(s % 4, qid_make(s, s % 2, 176 + v, 4), OP_READ);
      drain(2000);
      for (int s = 0; s < 8; s++)
        for (int t = 0; t < 4; t++)
          if (t == v)
            expect_writeback(qid_make(s, s % 2, 176 + v, t), mark,
                             $sformatf("slice %0d, lowest rank in way %0d", s, v));
          else
            expect_no_writeback(qid_make(s, s % 2, 176 + v, t), mark,
                                $sformatf("slice %0d, lowest rank in way %0d", s, v));
    end
  endtask

  // WRITE-BACK CHURN
  // Five dirty queues rotate through the four ways of a set while the controller keeps only one
  // or two message credits out. Misses are then often served from the write-back buffer, and
  // victims are pushed again while their entry still waits behind older ones that drain.
  task automatic writeback_churn();
    int capacity = link_capacity;
    for (int s = 0; s < 8; s++) begin
      link_capacity = 1 + s % 2;
      fill_latency  = 4;
      for (int i = 0; i < 120; i++) begin
        int        t = (i + i / 5) % 5;
        bit [16:0] q = qid_make(s, i % 2, 184 + s % 2, t);
        send(i % 2, q, (i % 7 == 3) ? OP_DEQUEUE : OP_ENQUEUE, 1 + pick(40));
        if (i % 9 == 4)
          send(2 + i % 2, q, OP_READ);
      end
      drain();
    end
    link_capacity = capacity;
    fill_latency  = 20;
  endtask

  // PUSH AGAINST A DRAIN
  // Queues A and B of one set take turns in way 1: each miss is filled from the other's unsent
  // write-back entry and pushes the other back, so A's entry stays at the head of the buffer. Six
  // fill requests hold the slice's link path full and X waits for its fill in way 0, so nothing
  // drains until two credits let X's request and then A's entry leave. A release 9 cycles after
  // the first turn is sent lands that drain on a push of A, and one 19 cycles after on a push of
  // B, whose entry waits behind A's; both follow from the slice's fixed latencies and were found by
  // tracing the turns. With turn_buffer set, X is written too, so the buffer turns by one more entry.
  task automatic drain_race(int slice, int set, int release_after, bit turn_buffer);
    bit [16:0] a = qid_make(slice, set % 2, set, 0);
    bit [16:0] b = qid_make(slice, set % 2, set, 1);
    bit [16:0] q;

    // ways 0 to 3: A at rank 1, B at 2, two queues held at 6
    send(0, a, OP_ENQUEUE);
    repeat (2) send(0, b, OP_ENQUEUE);
    for (int t = 2; t < 4; t++)
      repeat (6) send(0, qid_make(slice, set % 2, set, t), OP_ENQUEUE);
    drain(2000);

    // link path full, X waiting
    credit_withhold = 1'b1;
    wait_cycles(4);
    for (int i = credits_out; i > 0; i--)
      send(3, fresh_qid((slice + 4) % 8), OP_READ);
    wait_cycles(40);
    for (int i = 0; i < 6; i++)
      send(1, fresh_qid(slice), OP_READ);
    wait_cycles(30);
    send(2, qid_make(slice, set % 2, set, 4), OP_READ);
    wait_cycles(20);

    // turns, with two credits on the way
    fork
      begin
        wait_cycles(release_after);
        credit_allowance = 2;
        credit_withhold  = 1'b0;
      end
    join_none
    for (int k = 0; k < 8; k++)
      send(0, (k % 2 == 0) ? a : b, OP_ENQUEUE, 1 + pick(20));
    wait_cycles(120);
    credit_allowance = -1;
    drain(2000);

    // Four new queues take every way at once, so A and B leave the cache and
    // the controller must end up with their last words.
    if (turn_buffer)
      send(3, qid_make(slice, set % 2, set, 4), OP_ENQUEUE);
    for (int t = 8; t < 12; t++)
      send(3, qid_make(slice, set % 2, set, t), OP_READ);
    drain(2000);
    for (int t = 0; t < 2; t++) begin
      q = qid_make(slice, set % 2, set, t);
      if (memory_word(q) != sb.word_of(q))
        fail($sformatf("push against a drain, release after %0d: controller holds %s for %05h, expected %s",
                       release_after, word_text(memory_word(q)), q, word_text(sb.word_of(q))));
    end
  endtask

  // Each pair of rounds, one of each kind, turns the buffer by an odd number of entries, so 32
  // rounds meet pushes against drains at every one of the sixteen entries.
  task automatic drain_races();
    int capacity = link_capacity;
    fill_latency  = 4;
    link_capacity = 2;
    for (int slice = 0; slice < 8; slice += 7)
      for (int r = 0; r < 32; r++)
        drain_race(slice, 144 + r, (r % 2) ? 19 : 9, r % 2);
    link_capacity = capacity;
    fill_latency  = 20;
  endtask

  // ERRORS
  task automatic inject(bit [1:0] kind, bit [12:0] spare, bit [16:0] qid, bit [63:0] word);
    inject_t i;
    msg_t    m;
    m.kind  = kind;
    m.spare = spare;
    m.qid   = qid;
    m.word  = word;
    i.data  = m;
    inject_queue.push_back(i);
    sb.link_errors++;
  endtask

  task automatic test_errors();
    bit [16:0] q [4];
    bit [16:0] o;
    bit [63:0] base;
    bit [31:0] status;
    int        mark;
    bit [63:0] flips [4] = '{64'd1 << 62, 64'd1 << 63, 64'd1 << 7, 64'd1 << 50};

    wait_init_done();

    // PARITY
    for (int i = 0; i < 4; i++) begin
      q[i] = qid_make(i, i % 2, 100 + i, 0);
      base = word_make(fresh_ptr(), fresh_ptr(), 14'(3 + i), 18'(500 * (i + 1)));
      sb.poke(q[i], base ^ flips[i]);
      send(i, q[i], OP_READ);
      send(i, q[i], OP_ENQUEUE);
      send(i, q[i], OP_DEQUEUE, 1);
      send(i, q[i], OP_READ);
    end
    drain();
    for (int t = 1; t < 6; t++)
      repeat (2) send(0, qid_make(0, 0, 100, t), OP_ENQUEUE);
    drain();

    // UNKNOWN OPCODE
    o = qid_make(5, 0, 104, 0);
    send(1, o, OP_RESERVED);
    send(1, o, OP_ENQUEUE);
    send(1, o, OP_RESERVED, 16383, 32767);
    send(1, o, OP_READ);
    send(2, qid_make(6, 1, 104, 0), OP_RESERVED);
    drain();

    // COUNT UNDERFLOW AND OVERFLOW
    o = qid_make(1, 1, 105, 0);
    send(3, o, OP_DEQUEUE, 0);
    send(3, o, OP_ENQUEUE, 100);
    send(3, o, OP_DEQUEUE, 101);
    send(3, o, OP_DEQUEUE, 100);
    send(3, o, OP_DEQUEUE, 0);
    o = qid_make(2, 1, 105, 0);
    sb.poke(o, word_make(fresh_ptr(), fresh_ptr(), 14'd16383, 18'd100));
    send(0, o, OP_ENQUEUE, 1);
    send(0, o, OP_DEQUEUE, 10);
    send(0, o, OP_ENQUEUE, 5);
    send(0, o, OP_ENQUEUE, 0);
    o = qid_make(3, 1, 105, 0);
    sb.poke(o, word_make(fresh_ptr(), fresh_ptr(), 14'd2, 18'(BYTES_MAX - 10)));
    send(1, o, OP_ENQUEUE, 10);
    send(1, o, OP_ENQUEUE, 1);
    send(1, o, OP_DEQUEUE, 16383);
    send(1, o, OP_ENQUEUE, 16383);
    o = qid_make(4, 1, 105, 0);
    sb.poke(o, word_make(fresh_ptr(), fresh_ptr(), 14'd1, 18'(BYTES_MAX - 5)));
    send(2, o, OP_ENQUEUE, 16383);
    send(2, o, OP_DEQUEUE, 16383);
    send(2, o, OP_DEQUEUE, 16383);
    drain();

    // LINK ERRORS
    o = qid_make(7, 0, 106, 0);
    send(0, o, OP_ENQUEUE);
    drain();
    reg_expect(REG_STATUS, 32'h5, "STATUS before link errors");
    inject(2'd0, 13'd0, fresh_qid(0), {$urandom, $urandom});
    inject(MSG_FILL_REQUEST, 13'd0, fresh_qid(1), 64'd0);
    inject(MSG_WRITEBACK, 13'd0, fresh_qid(2), {$urandom, $urandom});
    inject(MSG_FILL, 13'h1000, fresh_qid(3), {$urandom, $urandom});
    inject(MSG_FILL, 13'd0, o, word_make(15'h1234, 15'h4321, 14'd77, 18'd777));
    inject(MSG_FILL, 13'd0, fresh_qid(4), word_make(15'h0101, 15'h0202, 14'd3, 18'd33));
    wait_cycles(40);
    send(0, o, OP_READ);
    send(0, o, OP_ENQUEUE);
    drain();

    // a malformed fill while the real one is awaited must not be taken
    fill_latency = 60;
    o = fresh_qid(6);
    mark = link_log.size();
    send(1, o, OP_ENQUEUE);
    send(1, o, OP_ENQUEUE);
    while (fill_request_count(o, mark) == 0)
      wait_cycles(1);
    inject(MSG_FILL, 13'h0001, o, word_make(15'h7777, 15'h0666, 14'd5, 18'd5));
    drain();
    fill_latency = 8;
    reg_read(REG_STATUS, status);
    if (!status[1])
      fail("STATUS.link_error not set after link errors");
    check_counters("after link errors");

    reg_write(REG_CLEAR, 32'h2, 4'h0);
    reg_expect(REG_STATUS, 32'h7, "STATUS after CLEAR without strobes");
    reg_write(REG_CLEAR, 32'h2);
    reg_expect(REG_STATUS, 32'h5, "STATUS after clearing link_error");
    check_counters("after clearing link_error");
    reg_write(REG_CLEAR, 32'h1);
    sb.clear_tallies();
    check_counters("after clearing counters");

    // a core reset clears the sticky flag and the counters
    o = qid_make(7, 1, 106, 0);
    send(2, o, OP_ENQUEUE);
    send(2, o, OP_RESERVED);
    drain();
    inject(2'd0, 13'd0, fresh_qid(0), 64'd0);
    wait_cycles(40);
    reg_expect(REG_STATUS, 32'h7, "STATUS after one more link error");
    core_reset(16, 0);
    wait_init_done();
    reg_expect(REG_STATUS, 32'h1, "STATUS after a core reset");
    check_counters("after a core reset");
  endtask

  // WAITING OWNER IN A REUSED SLOT
  // A waiting owner parks in the lowest free slot and takes the lowest free miss entry, so in
  // the runs above it always sits right behind the owners of its set. Here the four owners of set T
  // leave first, the second update of T's late queue P takes slot 0 while P's entry stays open,
  // and set S then fills entries 0 to 3 around them. Once P is answered, S's fifth queue E waits
  // for a way in slot 0 and entry 4, and must still be answered after S's fills.
  task automatic waiting_owner_moved();
    bit [16:0] p [8];
    bit [16:0] e [8];
    int        requested;

    for (int s = 0; s < 8; s++) begin
      p[s] = qid_make(s, 0, 144, 4);
      e[s] = qid_make(s, 1, 145, 4);
    end

    // set T full, P waiting for a way
    fill_latency = 40;
    for (int s = 0; s < 8; s++) begin
      for (int t = 0; t < 4; t++)
        send(s % 4, qid_make(s, 0, 144, t), OP_READ);
      send(s % 4, p[s], OP_READ);
    end
    do begin
      wait_cycles(1);
      requested = 0;
      for (int s = 0; s < 8; s++)
        for (int t = 0; t < 4; t++)
          requested += fill_request_count(qid_make(s, 0, 144, t), 0) != 0;
    end while (requested < 32);

    // P's fill is late; its second update parks once T's owners are gone
    fill_latency = 300;
    for (int s = 0; s < 8; s++)
      for (int t = 0; t < 4; t++)
        wait_owner_answered(qid_make(s, 0, 144, t));
    for (int s = 0; s < 8; s++)
      send(s % 4, p[s], OP_ENQUEUE);
    wait_cycles(20);

    // set S fills entries 0 to 3, and its fills come after P's
    fill_latency = 400;
    for (int s = 0; s < 8; s++)
      for (int t = 0; t < 4; t++)
        send(s % 4, qid_make(s, 1, 145, t), OP_READ);
    for (int s = 0; s < 8; s++)
      wait_owner_answered(p[s]);
    for (int s = 0; s < 8; s++)
      send(s % 4, e[s], OP_ENQUEUE);
    drain();
    fill_latency = 8;
  endtask

  task automatic wait_owner_answered(bit [16:0] qid);
    bit idle;
    wait_queue_idle(qid, 1000, idle);
    if (!idle)
      fail($sformatf("waiting owner: queue %05h still open after 1000 cycles", qid));
  endtask

  // ORDERING
  task automatic test_ordering();
    bit [16:0] q, r, z;

    wait_init_done();

    // DR-01 ONE QUEUE AT THE SAME-BANK SPACING, THE OTHER BANK BETWEEN
    q = qid_make(4, 0, 110, 0);
    r = qid_make(4, 1, 110, 0);
    send(0, q, OP_ENQUEUE);
    send(0, r, OP_ENQUEUE);
    drain();
    for (int i = 0; i < 40; i++) begin
      send(0, q, (i % 2) ? OP_DEQUEUE : OP_ENQUEUE, 1 + pick(20));
      send(0, r, mixed_op(), 1 + pick(20));
    end
    for (int i = 0; i < 40; i++) begin
      send(1, q, (i % 3 == 1) ? OP_DEQUEUE : OP_ENQUEUE, 1 + pick(20));
      send(2, r, mixed_op(), 1 + pick(20));
    end
    drain();

    // TWO AND FOUR PORTS TO ONE QUEUE IN ONE CYCLE
    z = qid_make(3, 1, 111, 0);
    for (int round = 0; round < 12; round++) begin
      int ports = (round % 3 == 0) ? 4 : 2;
      for (int p = 0; p < ports; p++)
        send(p, z, (round % 4 == 3) ? OP_DEQUEUE : OP_ENQUEUE, 1 + pick(50));
      drain(500);
    end

    // MIXED PORTS ON A FEW QUEUES, RESPONSES HELD BACK
    for (int burst = 0; burst < 8; burst++) begin
      foreach (rsp_ready_percent[p]) rsp_ready_percent[p] = 30 + pick(70);
      for (int i = 0; i < 40; i++)
        send(pick(4), qid_make(pick(8), pick(2), 112, pick(3)), mixed_op(), 1 + pick(50));
      drain();
    end
    foreach (rsp_ready_percent[p]) rsp_ready_percent[p] = 100;

    // CASE E: ORDER OF UPDATES PARKED ON A FULL SET
    fill_latency = 60;
    for (int t = 0; t < 4; t++)
      send(3, qid_make(6, 1, 130, t), OP_READ);
    send(3, qid_make(6, 1, 130, 4), OP_ENQUEUE);
    send(3, qid_make(6, 1, 130, 5), OP_ENQUEUE);
    send(3, qid_make(6, 1, 130, 5), OP_ENQUEUE);
    send(3, qid_make(6, 1, 130, 5), OP_DEQUEUE, 0);
    send(3, qid_make(6, 1, 130, 4), OP_ENQUEUE);
    drain();

    // A FULL SET IN EVERY SLICE
    // Five new queues of one set leave the fifth owner waiting for a way. Misses to other sets
    // are opened first in later rounds, so the waiting owner takes a different miss entry each time.
    for (int round = 0; round < 4; round++) begin
      for (int s = 0; s < 8; s++) begin
        for (int k = 0; k < round; k++)
          send(s % 4, qid_make(s, (s + 1) % 2, 137 + k, 20 + round), OP_ENQUEUE);
        for (int t = 0; t < 5; t++)
          send(s % 4, qid_make(s, s % 2, 136, 8 * round + t), OP_ENQUEUE);
        send(s % 4, qid_make(s, s % 2, 136, 8 * round + 4), OP_DEQUEUE, 0);
      end
      drain();
    end

    waiting_owner_moved();

    // CASE B: PARKED UPDATES KEEP THEIR RESOURCES
    for (int t = 0; t < 6; t++)
      send(0, qid_make(5, 0, 120, t), OP_ENQUEUE);
    for (int s = 0; s < 6; s++)
      send(1 + s % 2, qid_make(5, 1, 121 + s, 0), OP_ENQUEUE);
    for (int t = 0; t < 6; t++)
      send(0, qid_make(5, 0, 120, t), mixed_op());
    for (int s = 0; s < 6; s++)
      send(1 + s % 2, qid_make(5, 1, 121 + s, 0), mixed_op());
    for (int t = 6; t < 10; t++)
      send(3, qid_make(5, 0, 120, t), OP_ENQUEUE);
    drain();
    fill_latency = 8;

    // FULL SETS WITH FILLS OUT OF ORDER
    // Two sets of one slice get seven new queues each, so owners wait for a
    // way while fills return in any order.
    fill_reorder = 1'b1;
    fill_latency = 20;
    fill_jitter  = 60;
    for (int round = 0; round < 2; round++) begin
      for (int t = 0; t < 7; t++)
        for (int k = 0; k < 2; k++) begin
          send(k, qid_make(2 + round, k, 132 + round, t), OP_ENQUEUE);
          send(2 + k, qid_make(6, k, 134 + round, t), OP_ENQUEUE);
        end
      for (int t = 0; t < 7; t++)
        for (int k = 0; k < 2; k++) begin
          send(k, qid_make(2 + round, k, 132 + round, t), mixed_op());
          send(2 + k, qid_make(6, k, 134 + round, t), mixed_op());
        end
      drain();
    end
    fill_reorder = 1'b0;
    fill_jitter  = 0;
    fill_latency = 8;

    // SAME QUEUE ON ONE PORT ACROSS MISSES, RESPONSES HELD BACK
    rsp_ready_percent[2] = 25;
    for (int i = 0; i < 60; i++)
      send(2, qid_make(2, pick(2), 131, pick(7)), mixed_op(), 1 + pick(80));
    drain();
    rsp_ready_percent[2] = 100;
  endtask

  // LINK CREDITS
  // The block must hold exactly the credits the controller granted: with no
  // new ones it sends that many messages and then stops.
  task automatic credit_audit(string what);
    int held;
    longint unsigned base;
    drain();
    credit_withhold = 1'b1;
    wait_cycles(4);
    held = credits_out;
    base = msg_count;
    for (int i = 0; i < held + 8; i++)
      send(i % 4, fresh_qid(i % 8), OP_READ);
    wait_cycles(150);
    if (msg_count - base != longint'(held))
      fail($sformatf("%s: block sent %0d messages on %0d credits", what, msg_count - base, held));
    link_run_max = 0;
    credit_withhold = 1'b0;
    drain();
    if (link_run_max < 8)
      fail($sformatf("%s: link ran at most %0d messages back to back after credits returned", what, link_run_max));
  endtask

  // Every slice has eight miss entries. With the link stalled, new queues of one slice hold
  // their entries, so each slice takes the same number of requests before its port stops.
  task automatic miss_entry_audit();
    int taken [8];
    for (int s = 0; s < 8; s++) begin
      longint unsigned taken_before;
      drain();
      credit_withhold = 1'b1;
      wait_cycles(4);
      for (int i = credits_out; i > 0; i--)
        send(1 + i % 3, fresh_qid((s + 4) % 8), OP_READ);
      wait_cycles(100);
      if (credits_out != 0 || sb.open_count() != 0)
        fail($sformatf("bench: link credits not used up (%0d left, %0d open)", credits_out, sb.open_count()));
      taken_before = accepted_total[0];
      for (int i = 0; i < 16; i++)
        send(0, fresh_qid(s), OP_READ);
      wait_cycles(150);
      taken[s] = int'(accepted_total[0] - taken_before);
      credit_withhold = 1'b0;
      tx_flush();
      drain();
    end
    note($sformatf("miss entries, link stalled: %0d %0d %0d %0d %0d %0d %0d %0d requests taken by slice",
                   taken[0], taken[1], taken[2], taken[3], taken[4], taken[5], taken[6], taken[7]));
    foreach (taken[s])
      if (taken[s] != taken[0] || taken[s] < 8 || taken[s] >= 16)
        fail($sformatf("miss entries: slice %0d took %0d requests with the link stalled, slice 0 took %0d", s,
                       taken[s], taken[0]));
  endtask

  // Every slice has sixteen write-back entries. With the link stalled, a new queue in each of six
  // sets fills the link path with its fill request and pushes a dirty victim A. A then comes back
  // from its unsent entry and pushes B, and B pushes C, so eighteen victims ask for sixteen entries.
  // Each slice must take the same number of these requests before its port stops, and send sixteen
  // write-backs once the link runs again.
  task automatic writeback_audit();
    int taken [8];
    int mark;
    for (int s = 0; s < 8; s++) begin
      longint unsigned taken_before;

      // ways 0 to 3 of each set: A, B and C at rank 1, D at rank 2
      for (int j = 0; j < 6; j++) begin
        send(0, qid_make(s, j % 2, 160 + j, 0), OP_ENQUEUE);
        send(0, qid_make(s, j % 2, 160 + j, 1), OP_ENQUEUE);
        send(0, qid_make(s, j % 2, 160 + j, 2), OP_ENQUEUE);
        repeat (2) send(0, qid_make(s, j % 2, 160 + j, 3), OP_ENQUEUE);
      end
      drain();

      credit_withhold = 1'b1;
      wait_cycles(4);
      for (int i = credits_out; i > 0; i--)
        send(1 + i % 3, fresh_qid((s + 4) % 8), OP_READ);
      wait_cycles(100);
      if (credits_out != 0 || sb.open_count() != 0)
        fail($sformatf("bench: link credits not used up (%0d left, %0d open)", credits_out, sb.open_count()));

      // six fill requests back to back, so no victim drains between them
      for (int j = 0; j < 6; j++)
        send(1, qid_make(s, j % 2, 160 + j, 4), OP_READ);
      wait_cycles(40);

      taken_before = accepted_total[0];
      for (int j = 0; j < 6; j++) begin
        repeat (4) send(0, qid_make(s, j % 2, 160 + j, 0), OP_ENQUEUE);
        repeat (4) send(0, qid_make(s, j % 2, 160 + j, 1), OP_ENQUEUE);
      end
      wait_cycles(300);
      taken[s] = int'(accepted_total[0] - taken_before);
      tx_flush();
      mark = link_log.size();
      credit_withhold = 1'b0;
      drain();
      if (writebacks_of_slice(s, mark) != 16)
        fail($sformatf("write-back entries: slice %0d held %0d write-backs when its port stopped, expected 16", s,
                       writebacks_of_slice(s, mark)));
    end
    note($sformatf("write-back entries, link stalled: %0d %0d %0d %0d %0d %0d %0d %0d requests taken by slice",
                   taken[0], taken[1], taken[2], taken[3], taken[4], taken[5], taken[6], taken[7]));
    foreach (taken[s])
      if (taken[s] != taken[0] || taken[s] >= 48)
        fail($sformatf("write-back entries: slice %0d took %0d requests with the link stalled, slice 0 took %0d", s,
                       taken[s], taken[0]));
  endtask

  // Fill requests each slice owes the link: queues whose oldest open request has been in its slice
  // for SettleCycles, longer than any hit takes, with no fill request on the link since it was taken.
  // Its fill request is then in the slice's link path. A request is in its slice once its port has
  // taken two more: the port's skid buffer holds two, and a head for a full slice blocks the other.
  // Write-backs are left out, as the bench cannot tell which way a miss evicts; the count is a floor.
  localparam int SettleCycles = 40;

  function automatic void link_backlog(output int owed [8]);
    longint          entered [4];   // last accept cycle known to have left the port
    longint unsigned requested [bit [16:0]];

    foreach (owed[s])
      owed[s] = 0;

    foreach (entered[p]) begin
      int taken = 0;
      entered[p] = -1;
      for (int i = accept_cycles[p].size() - 1; i >= 0 && entered[p] < 0; i--)
        if (accept_cycles[p][i] + SettleCycles <= cycle) begin
          taken++;
          if (taken == 3)
            entered[p] = longint'(accept_cycles[p][i]);
        end
    end

    foreach (link_log[i])
      if (link_log[i].kind == MSG_FILL_REQUEST)
        requested[link_log[i].qid] = link_log[i].at;

    foreach (sb.queues[qid]) begin
      qsc_op oldest;
      if (sb.queues[qid].open.size() == 0 || fill_waiting.exists(qid))
        continue;
      oldest = sb.queues[qid].open[0];
      if (longint'(oldest.accepted) > entered[oldest.port])
        continue;
      if (requested.exists(qid) && requested[qid] >= oldest.accepted)
        continue;
      owed[qid_slice(qid)]++;
    end
  endfunction

  task automatic push_churn(int steps);
    for (int j = 0; j < steps; j++)
      for (int p = 0; p < 4; p++)
        send(p, qid_make((2 * p + j) % 8, (j >> 1) & 1, 140 + pick(4), 8 * p + pick(8)),
             (pick(3) == 0) ? OP_DEQUEUE : OP_ENQUEUE, 1 + pick(300));
  endtask

  task automatic test_credits();
    int released;
    int per_slice [8];
    int owed [8];
    int judged;
    int early [8];        // first 16 messages after release
    int most [8];         // bound on early, 16 where unjudged
    int busy_others;
    int share_judged;

    wait_init_done();
    credit_audit("controller released 4 cycles before the block");

    // DR-04 CREDITS WITHHELD WHILE ALL PORTS SEND MISSES
    for (int round = 0; round < 3; round++) begin
      fill_latency = 6 + 10 * round;
      push_churn(60);
      for (int i = 0; i < 40; i++)
        send(i % 4, fresh_qid((2 * (i % 4) + i) % 8), OP_ENQUEUE);
      wait_cycles(20 + pick(40));
      credit_withhold = 1'b1;
      wait_cycles(150 + pick(200));
      link_run_max = 0;
      link_backlog(owed);
      released = link_log.size();
      credit_withhold = 1'b0;
      wait_cycles(80);
      if (link_run_max < 16)
        fail($sformatf("DR-04: at most %0d messages back to back after credits returned", link_run_max));

      // first 32 messages after release
      foreach (per_slice[k]) per_slice[k] = 0;
      for (int i = released; i < released + 32 && i < link_log.size(); i++)
        per_slice[qid_slice(link_log[i].qid)]++;
      foreach (early[k]) early[k] = 0;
      for (int i = released; i < released + 16 && i < link_log.size(); i++)
        early[qid_slice(link_log[i].qid)]++;

      // Each other slice sends once in every turn of the round robin while it has messages, so a slice's
      // c-th grant needs c + sum over the others of min(owed, c - 1) <= 16; the first c past that is slack.
      // A slice is judged only with four others owing 2 or more, which keeps a turn longer than a refill.
      share_judged = 0;
      foreach (most[k]) begin
        int need;
        most[k] = 16;
        busy_others = 0;
        foreach (owed[j])
          if (j != k && owed[j] >= 2)
            busy_others++;
        if (busy_others < 4)
          continue;

        share_judged++;
        most[k] = 1;
        do begin
          most[k]++;
          need = most[k];
          foreach (owed[j])
            if (j != k)
              need += (owed[j] < most[k] - 1) ? owed[j] : most[k] - 1;
        end while (need <= 16);
      end

      note({$sformatf("DR-04: first 32 messages after release by slice: %0d %0d %0d %0d %0d %0d %0d %0d",
                      per_slice[0], per_slice[1], per_slice[2], per_slice[3], per_slice[4], per_slice[5],
                      per_slice[6], per_slice[7]),
            $sformatf(", owed at release: %0d %0d %0d %0d %0d %0d %0d %0d",
                      owed[0], owed[1], owed[2], owed[3], owed[4], owed[5], owed[6], owed[7]),
            $sformatf(", first 16: %0d %0d %0d %0d %0d %0d %0d %0d",
                      early[0], early[1], early[2], early[3], early[4], early[5], early[6], early[7]),
            $sformatf(" against at most %0d %0d %0d %0d %0d %0d %0d %0d",
                      most[0], most[1], most[2], most[3], most[4], most[5], most[6], most[7])});

      // Round robin over 8 queues: one that keeps requesting waits 7 grants at most, and a refill reaches
      // it 4 cycles after a grant, so min(owed, 3) messages leave within 8 + 8 + 3 + 8 = 27 of the 32.
      judged = 0;
      foreach (per_slice[k])
        if (owed[k] > 0) begin
          judged++;
          if (per_slice[k] < ((owed[k] < 3) ? owed[k] : 3))
            fail($sformatf("DR-04: slice %0d owed %0d messages at release and sent %0d of the first 32", k,
                           owed[k], per_slice[k]));
        end
      if (judged == 0)
        fail("DR-04: no slice owed a link message at release, so the link unit's fairness went unjudged");

      foreach (early[k])
        if (early[k] > most[k])
          fail($sformatf("DR-04: slice %0d sent %0d of the first 16 messages after release, at most %0d expected",
                         k, early[k], most[k]));
      if (share_judged == 0)
        fail("DR-04: no slice had four others owing 2 link messages at release, so no share was judged");
      drain();
    end

    miss_entry_audit();
    writeback_audit();

    // PARKING SLOTS FULL
    // With the link stalled, eight new queues of slice 7 take every miss
    // entry and their followers ask for more parking slots than there are.
    fill_latency = 8;
    credit_withhold = 1'b1;
    for (int k = 0; k < 8; k++)
      for (int i = 0; i < 4; i++)
        send(k % 2, qid_make(7, k % 2, 150 + k, 0), i == 0 ? OP_ENQUEUE : mixed_op());
    for (int i = 0; i < 12; i++)
      send(2 + i % 2, fresh_qid(7), OP_ENQUEUE);
    wait_cycles(200);
    credit_withhold = 1'b0;
    drain();
    check_counters("after full parking");

    // CASE C: THE TWO ENDS LEAVE RESET IN DIFFERENT CYCLES
    push_churn(80);
    wait_cycles(60);
    core_reset(20, -10);
    first_access(1, "block released 10 cycles before the controller");
    drain();
    credit_audit("block released 10 cycles before the controller");
    push_churn(80);
    wait_cycles(90);
    core_reset(20, 10);
    first_access(3, "controller released 10 cycles before the block");
    drain();
    credit_audit("controller released 10 cycles before the block");
    fill_latency = 8;
  endtask

  // BIST
  task automatic run_bist(bit expect_refused_while_busy, bit [31:0] expect_status, string what);
    bit [31:0]       status;
    longint unsigned started, credit_pulses, busy_until;

    reg_write(REG_BIST_CTRL, 32'h1);
    started = cycle;
    credit_pulses = fill_rsp_credit_pulses;
    reg_read(REG_BIST_STATUS, status);
    if (status[3:0] != 4'b0001 || status[15:8] != 0)
      fail($sformatf("%s: BIST_STATUS %08h just after start, expected busy only", what, status));
    finish_bist(started, credit_pulses, expect_refused_while_busy, expect_status, what, busy_until);
  endtask

  // Waits out a run already seen busy. busy_until is the cycle at which the last read that still
  // showed busy took its data.
  task automatic finish_bist(longint unsigned started, longint unsigned credit_pulses, bit expect_refused_while_busy,
                             bit [31:0] expect_status, string what, output longint unsigned busy_until);
    bit [31:0] status;
    int        polls = 0;

    busy_until = u_axi.ready_at;
    ready_forbidden = 1'b1;

    // a request waits at port 1 for the whole run
    send(1, fresh_qid(2), OP_ENQUEUE);
    if (expect_refused_while_busy) begin
      wait_cycles(200);
      reg_write(REG_BIST_CTRL, 32'h1);
      reg_read(REG_BIST_STATUS, status);
      if (status[3:0] != 4'b1001)
        fail($sformatf("%s: BIST_STATUS %08h after a start while busy, expected busy and refused", what, status));
    end
    // Polls run back to back near the end of the march, so the first read after busy falls
    // comes within a few cycles of done and must already show the final fail map.
    do begin
      if (cycle - started < 2300)
        wait_cycles(60);
      reg_read(REG_BIST_STATUS, status);
      if (status[0])
        busy_until = u_axi.ready_at;
      if (status[0] && (status[2:1] != 2'b00 || status[15:8] != 8'h00))
        fail($sformatf("%s: BIST_STATUS %08h while busy, expected no result before the end", what, status));
      if (++polls > 600) begin
        fail($sformatf("%s: BIST still busy after %0d cycles", what, cycle - started));
        return;
      end
    end while (status[0]);
    ready_forbidden = 1'b0;
    ready_floor = cycle + 400;
    sb.cache_reset(1'b0);
    note($sformatf("%s: BIST done after about %0d cycles, status %08h", what, cycle - started, status));
    if (cycle - started < 2400 || cycle - started > 4000)
      fail($sformatf("%s: BIST took %0d cycles", what, cycle - started));
    if (status !== expect_status)
      fail($sformatf("%s: BIST_STATUS %08h, expected %08h", what, status, expect_status));
    if (fill_rsp_credit_pulses != credit_pulses)
      fail($sformatf("%s: fill credits granted while BIST ran", what));
    reg_read(REG_STATUS, status);
    if (status[0])
      fail($sformatf("%s: STATUS.init_done high right after BIST", what));
    wait_init_done();
    drain();
  endtask

  // START AGAINST ONE REQUEST
  // offset counts clk_core cycles from the BIST_CTRL write's address handshake to the first cycle
  // the request is valid at port 0. The lead lines the two up from a clk_cfg edge; the AXI master
  // runs without lags here, so the handshake always falls the same number of cycles later.
  localparam int RaceLead = 3;

  task automatic bist_race(int offset);
    bit [16:0]       qid = fresh_qid(3);
    bit [31:0]       status;
    longint unsigned written_at, read_at, started, credit_pulses, busy_until;
    longint unsigned taken_at = 0;
    bit              taken = 1'b0;
    string           what = $sformatf("BIST start against a request at %0d", offset);

    core_reset(16, 0);
    wait_init_done();

    @(negedge clk_cfg);
    wait_cycles(1);
    fork
      begin
        wait_cycles(RaceLead + offset);
        send(0, qid, OP_ENQUEUE);
      end
    join_none
    reg_write(REG_BIST_CTRL, 32'h1);
    written_at = u_axi.ready_at;
    started = cycle;
    credit_pulses = fill_rsp_credit_pulses;
    reg_read(REG_BIST_STATUS, status);
    read_at = u_axi.ready_at;

    if (status == 32'h0000_0001)
      finish_bist(started, credit_pulses, 1'b0, 32'h0000_0002, what, busy_until);
    else if (status == 32'h0000_0008) begin
      wait_cycles(100);
      reg_expect(REG_BIST_STATUS, 32'h0000_0008, {what, ": BIST_STATUS after a refused start"});
      reg_expect(REG_STATUS, 32'h0000_0005, {what, ": STATUS after a refused start"});
      drain();
    end else begin
      fail($sformatf("%s: BIST_STATUS %08h just after start, expected busy only or refused only", what, status));
      return;
    end

    // acceptance cycle of the request
    foreach (sb.answer_log[i])
      if (sb.answer_log[i].rsp.qid == qid) begin
        taken = 1'b1;
        taken_at = sb.answer_log[i].accepted;
      end
    if (!taken) begin
      fail($sformatf("%s: request to %05h never answered", what, qid));
      return;
    end

    if (status[0]) begin
      note($sformatf("%s: BIST ran, request taken %0d cycles after the write", what, taken_at - written_at));
      if (taken_at <= busy_until)
        fail($sformatf("%s: BIST ran, yet the request was taken at cycle %0d and BIST read busy at %0d", what,
                       taken_at, busy_until));
    end else begin
      note($sformatf("%s: start refused, request taken at %0d", what, longint'(taken_at) - longint'(written_at)));
      if (taken_at >= read_at)
        fail($sformatf("%s: start refused, yet the request was taken only at cycle %0d, after the read at %0d",
                       what, taken_at, read_at));
    end
  endtask

  // DR-08: STUCK AT 0 IN ONE MACRO ALONE, WAY 3 OF BANK 0 IN SLICE 0
  task automatic bist_one_macro();
    core_reset(16, 0);
    wait_init_done();
    qsc_fault_pkg::stuck_macro  = "u_slice_0. bank0.u_way3.";
    qsc_fault_pkg::stuck_addr   = 8'h33;
    qsc_fault_pkg::stuck_bit    = 6'd12;
    qsc_fault_pkg::stuck_value  = 1'b0;
    qsc_fault_pkg::stuck_enable = 1'b1;
    run_bist(1'b0, 32'h0000_0106, "BIST with a fault in one macro");
    qsc_fault_pkg::stuck_enable = 1'b0;
    qsc_fault_pkg::stuck_macro  = "";
  endtask

  task automatic test_bist();
    bit [31:0] status;

    wait_init_done();
    reg_expect(REG_BIST_STATUS, 32'h0, "BIST_STATUS after reset");
    reg_write(REG_BIST_CTRL, 32'h1, 4'h0);
    reg_write(REG_BIST_CTRL, 32'h0);
    reg_expect(REG_BIST_STATUS, 32'h0, "BIST_STATUS after writes that start nothing");
    reg_expect(REG_BIST_CTRL, 32'h0, "BIST_CTRL reads zero");

    // DR-08, DR-14: PASS
    run_bist(1'b0, 32'h0000_0002, "BIST pass");

    // TRAFFIC AFTER BIST, START REFUSED DURING TRAFFIC
    push_churn(120);
    wait_cycles(100);
    reg_write(REG_BIST_CTRL, 32'h1);
    reg_expect(REG_BIST_STATUS, 32'h0000_000A, "BIST_STATUS after a start during traffic");
    drain();
    reg_read(REG_STATUS, status);
    if (status[2:0] != 3'b101)
      fail($sformatf("STATUS %08h after traffic, expected init_done and traffic_seen", status));

    // DR-08: INJECTED FAULT, STUCK AT 0 ON A BIT THAT MARCH C- WRITES TO 1
    core_reset(16, 0);
    wait_init_done();
    reg_expect(REG_BIST_STATUS, 32'h0, "BIST_STATUS after a core reset");
    qsc_fault_pkg::stuck_addr   = 8'h5A;
    qsc_fault_pkg::stuck_bit    = 6'd37;
    qsc_fault_pkg::stuck_value  = 1'b0;
    qsc_fault_pkg::stuck_enable = 1'b1;
    run_bist(1'b1, 32'h0000_FF0E, "BIST with a stuck-at-0 fault");
    qsc_fault_pkg::stuck_enable = 1'b0;

    // STUCK AT 1 ON THE LAST WORD, A BIT THAT MARCH C- WRITES TO 0
    core_reset(16, 0);
    wait_init_done();
    qsc_fault_pkg::stuck_addr   = 8'hFF;
    qsc_fault_pkg::stuck_bit    = 6'd0;
    qsc_fault_pkg::stuck_value  = 1'b1;
    qsc_fault_pkg::stuck_enable = 1'b1;
    run_bist(1'b0, 32'h0000_FF06, "BIST with a stuck-at-1 fault");
    qsc_fault_pkg::stuck_enable = 1'b0;

    bist_one_macro();

    // traffic after the failed run, on clean macros again
    push_churn(60);
    drain();

    // START AGAINST A REQUEST, SWEPT OVER THE CLOCK CROSSING
    for (int offset = -2; offset <= 7; offset++)
      bist_race(offset);
  endtask

  // RESETS
  task automatic random_ops(int count, int set_base);
    for (int i = 0; i < count; i++) begin
      int p = pick(4);
      send(p, qid_make(pick(8), pick(2), set_base + pick(6), 4 * p + pick(4)), mixed_op(), 1 + pick(300));
    end
  endtask

  // A command held through a reset must be valid on the first edge at which the AXI4-Lite port
  // may take it, and must complete.
  function automatic void first_axi_access(bit ok, bit [1:0] resp, string what);
    if (!ok || resp != 2'b00)
      fail($sformatf("%s: %s", what, ok ? $sformatf("answered %0d", resp) : "cut"));
    else if (!u_axi.open_valid)
      fail($sformatf("bench: %s was not valid on the first edge the port may take it", what));
    else
      note($sformatf("%s: taken %0d cycles after the first edge the port may take it", what,
                     u_axi.ready_at - u_axi.opened_at));
  endfunction

  task automatic test_resets();
    bit [31:0]       data;
    bit [1:0]        resp;
    bit              ok;
    longint unsigned accepted_before, release_at, start;

    wait_init_done();
    reg_write(REG_EPOCH_INTERVAL, 32'd2048);

    // DR-07 CORE RESET ALONE IN MID-TRAFFIC
    // STATUS is read on the first edge the AXI4-Lite port may take, while the tags are cleared.
    fill_latency = 15;
    random_ops(800, 150);
    wait_cycles(150);
    fork
      core_reset(24, 0);
      begin
        wait (!rst_core_n);
        u_axi.read(REG_STATUS, data, resp, ok, 1'b1);
      end
    join
    first_axi_access(ok, resp, "STATUS read as a core reset ends");
    if (data != 32'h0)
      fail($sformatf("STATUS %08h in the first AXI cycle after a core reset, expected 0", data));
    send(0, fresh_qid(3), OP_ENQUEUE);
    first_access(2, "core reset in mid-traffic");
    drain();
    reg_expect(REG_EPOCH_INTERVAL, 32'd2048, "EPOCH_INTERVAL after a core reset");
    reg_read(REG_STATUS, data);
    if (data[2:0] != 3'b101)
      fail($sformatf("STATUS %08h after the first access, expected init_done and traffic_seen", data));

    // DR-09 CONFIGURATION RESET ALONE IN MID-TRAFFIC
    // Hits on warm queues keep every port busy, so a stall shows at once. The counters and STATUS
    // live on clk_core and must come through unchanged.
    warm_pool(2, 2);
    push_spread(400, 2, 2);
    random_ops(100, 150);
    wait_cycles(100);
    accepted_before = accepted_sum();
    start = cycle;
    @(negedge clk_core);
    rst_cfg_n = 1'b0;
    fork
      begin
        wait_cycles(20);
        rst_cfg_n = 1'b1;
        release_at = cycle;
      end
      u_axi.read(REG_EPOCH_INTERVAL, data, resp, ok, 1'b1);
    join
    first_axi_access(ok, resp, "EPOCH_INTERVAL read as a configuration reset ends");
    if (data != 32'd4096)
      fail($sformatf("EPOCH_INTERVAL reads %0d after a configuration reset, expected 4096", data));
    if (u_axi.ready_at > release_at + 12)
      fail($sformatf("first AXI read taken %0d cycles after configuration reset release", u_axi.ready_at - release_at));
    if (accepted_sum() - accepted_before
        < 3 * (cycle - start))
      fail($sformatf("update traffic slowed during a configuration reset: %0d requests in %0d cycles",
                     accepted_sum() - accepted_before,
                     cycle - start));
    drain();
    check_counters("after a configuration reset alone");
    reg_expect(REG_STATUS, 32'h5, "STATUS after a configuration reset alone");

    // DR-09 CONFIGURATION RESET ALONE WITH AXI TRAFFIC
    random_ops(300, 150);
    fork
      begin
        ok = 1'b1;
        for (int i = 0; i < 40 && ok; i++) begin
          u_axi.write(REG_EPOCH_INTERVAL, 32'd1500, 4'hF, resp, ok);
          if (ok)
            u_axi.read(REG_ID, data, resp, ok);
          if (ok && data != ID_VALUE)
            fail($sformatf("ID reads %08h", data));
        end
        u_axi.write(REG_EPOCH_INTERVAL, 32'd2500, 4'hF, resp, ok, 1'b1);
      end
      begin
        wait_cycles(61);
        rst_cfg_n = 1'b0;
        wait_cycles(16);
        rst_cfg_n = 1'b1;
      end
    join
    first_axi_access(ok, resp, "EPOCH_INTERVAL written as a configuration reset ends");
    reg_expect(REG_EPOCH_INTERVAL, 32'd2500, "EPOCH_INTERVAL written in the first AXI cycle after a configuration reset");
    drain();
    check_counters("after a configuration reset with AXI traffic");

    // DR-09 CORE RESET ALONE WITH AXI TRAFFIC
    random_ops(600, 150);
    fork
      begin
        ok = 1'b1;
        for (int i = 0; i < 40 && ok; i++) begin
          u_axi.write(REG_EPOCH_INTERVAL, 32'd3000, 4'hF, resp, ok);
          u_axi.read(REG_ID, data, resp, ok);
          if (ok && data != ID_VALUE)
            fail($sformatf("ID reads %08h", data));
        end
        u_axi.write(REG_EPOCH_INTERVAL, 32'd3500, 4'hF, resp, ok, 1'b1);
      end
      begin
        wait_cycles(97);
        core_reset(30, 0);
      end
    join
    first_axi_access(ok, resp, "EPOCH_INTERVAL written as a core reset ends");
    reg_expect(REG_EPOCH_INTERVAL, 32'd3500, "EPOCH_INTERVAL written in the first AXI cycle after a core reset");
    u_axi.read(REG_ID, data, resp, ok);
    if (!ok || data != ID_VALUE)
      fail($sformatf("ID reads %08h after a core reset", data));
    check_counters("during tag initialisation after a core reset");
    first_access(0, "core reset with AXI traffic");
    drain();
    fill_latency = 8;
  endtask

  // AXI4-LITE PORT UNDER EACH RESET ALONE
  // The pin changes at a clk_core falling edge and edges are counted from there, edge 1 being the
  // next rising edge. Each clk_cfg edge is judged on the readies half a clk_core cycle before it,
  // where they have settled. With cfg_first set, clk_core edge 1 carries a clk_cfg edge.
  task automatic port_closing(bit core, int length, bit cfg_first, bit write_probe);
    string     pin    = core ? "rst_core_n" : "rst_cfg_n";
    string     clock  = core ? "clk_core" : "clk_cfg";
    string     place  = cfg_first ? "on" : "after";
    string     access = write_probe ? "write" : "read";
    string     what   = $sformatf("%s low for %0d %s cycles, clk_cfg edge %s clk_core edge 1", pin, length, clock,
                                  place);
    int        hold = core ? length : 2 * length;   // clk_core cycles
    int        core_edge   = 0;   // since the pin last changed
    int        cfg_edge    = 0;
    int        fall_core   = 0;   // since the pin fell
    int        fall_cfg    = 0;
    int        closed_cfg  = 0;   // first clk_cfg edge seen closed after the fall
    int        closed_core = 0;
    int        opened_cfg  = 0;   // clk_cfg edge of the first transfer after the rise
    int        opened_core = 0;
    bit        released = 1'b0;
    bit        finished = 1'b0;
    bit [31:0] data = '0;
    bit [1:0]  resp = '0;
    bit        ok   = 1'b0;
    bit [2:0]  ready;
    bit        offered;
    bit        must_low;

    wait_cycles(2);
    while ((clk_cfg == 1'b0) != cfg_first)
      wait_cycles(1);
    if ({cfg_awready, cfg_wready, cfg_arready} != 3'b111) begin
      fail($sformatf("%s: readies (aw, w, ar) %b before the reset, expected all high", what,
                     {cfg_awready, cfg_wready, cfg_arready}));
      return;
    end

    // ASSERTION
    if (core) begin
      tx_flush();
      rst_core_n = 1'b0;
      mem_rst_n  = 1'b0;
      sb.cache_reset(1'b1);
      link_log.delete();
      credit_withhold  = 1'b0;
      credit_allowance = -1;
    end else
      rst_cfg_n = 1'b0;

    // Posted now, held through the reset, valid from the first clk_cfg edge after the release.
    fork
      begin
        if (write_probe)
          u_axi.write(REG_EPOCH_INTERVAL, EPOCH_RESET, 4'hF, resp, ok, 1'b1);
        else
          u_axi.read(REG_ID, data, resp, ok, 1'b1);
        finished = 1'b1;
      end
    join_none

    // EDGE BY EDGE
    for (int n = 1; n <= hold + 24 && opened_core == 0; n++) begin
      if (n == hold + 1) begin
        if (core)
          release_core(0);
        else
          rst_cfg_n = 1'b1;
        released  = 1'b1;
        core_edge = 0;
        cfg_edge  = 0;
      end

      core_edge++;
      fall_core++;
      if (clk_cfg == 1'b0) begin
        cfg_edge++;
        fall_cfg++;
        ready   = {cfg_awready, cfg_wready, cfg_arready};
        offered = write_probe ? cfg_awvalid && cfg_wvalid : cfg_arvalid;
        if (!released)
          must_low = core ? core_edge >= 5 : cfg_edge >= 4;
        else
          must_low = core ? core_edge <= 6 : cfg_edge <= 4;
        if (ready == 3'b000 && closed_cfg == 0) begin
          closed_cfg  = fall_cfg;
          closed_core = fall_core;
        end

        if (must_low && ready != 3'b000)
          fail($sformatf("%s: readies (aw, w, ar) %b at clk_cfg edge %0d (clk_core edge %0d) after %s %s%s, %s",
                         what, ready, cfg_edge, core_edge, pin, released ? "rose" : "fell",
                         released ? $sformatf(", clk_core edge %0d after it fell", fall_core) : "", "expected low"));
        else if (released && !must_low) begin
          opened_cfg  = cfg_edge;
          opened_core = core_edge;
          if (ready != 3'b111)
            fail($sformatf("%s: readies (aw, w, ar) %b at clk_cfg edge %0d (clk_core edge %0d) after %s rose, %s",
                           what, ready, cfg_edge, core_edge, pin, "expected high"));
          else if (!offered)
            fail($sformatf("bench: %s: the held %s was not valid at clk_cfg edge %0d after %s rose", what, access,
                           cfg_edge, pin));
        end
      end
      wait_cycles(1);
    end

    // ANSWER
    for (int i = 0; i < 100 && !finished; i++)
      wait_cycles(1);
    if (!finished)
      fail($sformatf("%s: the %s taken at clk_cfg edge %0d was never answered", what, access, opened_cfg));
    else if (!ok)
      fail($sformatf("%s: the first %s was cut", what, access));
    else if (resp != 2'b00)
      fail($sformatf("%s: the first %s answered %0d", what, access, resp));
    else if (!write_probe && data != ID_VALUE)
      fail($sformatf("%s: ID reads %08h in the first transfer after the release", what, data));
    else
      note({$sformatf("%s: closed from clk_cfg edge %0d (clk_core edge %0d) after the fall, ", what, closed_cfg,
                      closed_core),
            $sformatf("first %s at clk_cfg edge %0d (clk_core edge %0d) after the rise", access, opened_cfg,
                      opened_core)});
    if (write_probe)
      reg_expect(REG_EPOCH_INTERVAL, EPOCH_RESET, {what, ": EPOCH_INTERVAL after the first write"});
  endtask

  // Four cycles of its clock is the shortest reset the integration notes allow. Nine clk_core
  // cycles release the core reset on the other clk_cfg phase from the one it fell on.
  task automatic test_reset_ports();
    wait_init_done();
    port_closing(1'b1, 4, 1'b1, 1'b0);
    port_closing(1'b1, 4, 1'b0, 1'b0);
    port_closing(1'b1, 9, 1'b1, 1'b1);
    port_closing(1'b1, 9, 1'b0, 1'b1);
    port_closing(1'b0, 4, 1'b1, 1'b0);
    port_closing(1'b0, 4, 1'b0, 1'b0);
    port_closing(1'b0, 8, 1'b1, 1'b1);
    port_closing(1'b0, 8, 1'b0, 1'b1);
    wait_init_done();
  endtask

  // REGISTERS
  task automatic test_registers();
    bit [31:0] value;
    bit [31:0] data;
    bit [11:0]       read_addr [$];
    bit [31:0]       read_value [$];
    longint unsigned read_at [$];
    bit [11:0] unmapped [10] = '{12'h018, 12'h01C, 12'h020, 12'h0FC, 12'h124, 12'h128, 12'h200, 12'h400, 12'h800,
                                 12'hFFC};

    // RESET VALUES
    wait_cycles(4);
    reg_read(REG_STATUS, data);
    if (data != 0)
      fail($sformatf("STATUS %08h during tag initialisation, expected 0", data));
    wait_init_done();
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_EPOCH_INTERVAL, EPOCH_RESET, "EPOCH_INTERVAL reset");
    reg_expect(REG_BIST_CTRL, 32'h0, "BIST_CTRL");
    reg_expect(REG_BIST_STATUS, 32'h0, "BIST_STATUS reset");
    reg_expect(REG_STATUS, 32'h1, "STATUS reset");
    reg_expect(REG_CLEAR, 32'h0, "CLEAR");
    check_counters("reset");

    // EPOCH_INTERVAL STROBES AND FLOOR
    for (int pass = 0; pass < 2; pass++) begin
      value = EPOCH_RESET;
      u_axi.aw_lag_max = 3 * pass;
      u_axi.w_lag_max  = 3 * pass;
      u_axi.b_lag_max  = 3 * pass;
      u_axi.r_lag_max  = 3 * pass;
      for (int i = 0; i < 24; i++) begin
        bit [31:0] wdata = $urandom;
        bit [3:0]  strb  = 4'($urandom);
        if (i % 6 == 0) wdata = 32'(pick(1024));
        if (i % 6 == 0) strb = 4'hF;
        reg_write(REG_EPOCH_INTERVAL, wdata, strb);
        value = epoch_write(value, wdata, strb);
        reg_expect(REG_EPOCH_INTERVAL, value, $sformatf("EPOCH_INTERVAL after %08h strobe %b", wdata, strb));
      end
    end
    reg_write(REG_EPOCH_INTERVAL, 32'd1023);
    reg_expect(REG_EPOCH_INTERVAL, 32'd1024, "EPOCH_INTERVAL floor");
    reg_write(REG_EPOCH_INTERVAL, 32'd1024);
    reg_expect(REG_EPOCH_INTERVAL, 32'd1024, "EPOCH_INTERVAL at the floor");
    reg_write(REG_EPOCH_INTERVAL, 32'hFFFF_FFFF);
    reg_expect(REG_EPOCH_INTERVAL, 32'h000F_FFFF, "EPOCH_INTERVAL all ones");
    reg_write(REG_EPOCH_INTERVAL, EPOCH_RESET);

    // READ-ONLY AND UNMAPPED
    reg_write(REG_ID, 32'h0);
    reg_write(REG_BIST_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_HITS, 32'h1234_5678);
    reg_write(REG_LINK_ERRORS, 32'hFFFF_FFFF);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_expect(REG_BIST_STATUS, 32'h0, "BIST_STATUS after a write");
    reg_expect(REG_STATUS, 32'h1, "STATUS after a write");
    check_counters("after writes to counters");
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 32'h0, "unmapped address");
    end
    reg_expect(REG_EPOCH_INTERVAL, EPOCH_RESET, "EPOCH_INTERVAL after unmapped writes");

    // COUNTERS UNDER TRAFFIC
    send(0, qid_make(1, 0, 160, 0), OP_ENQUEUE);
    drain();
    reg_expect(REG_STATUS, 32'h5, "STATUS after the first request");
    for (int round = 0; round < 3; round++) begin
      bit [31:0] last [9];
      bit [11:0] counters [9] = '{REG_HITS, REG_MISSES, REG_FILL_REQUESTS, REG_WRITEBACKS, REG_LOCAL_FILLS,
                                  REG_PARITY_ERRORS, REG_COUNT_ERRORS, REG_OPCODE_ERRORS, REG_LINK_ERRORS};
      foreach (last[i]) last[i] = 0;
      for (int i = 0; i < 400; i++) begin
        int p = pick(4);
        int r = pick(100);
        bit [1:0] op = (r < 5) ? OP_RESERVED : mixed_op();
        send(p, qid_make(pick(8), pick(2), 160 + pick(3), 4 * p + pick(3)), op, (r > 90) ? 16000 : 1 + pick(200));
      end
      for (int k = 0; k < 3; k++)
        foreach (counters[i]) begin
          reg_read(counters[i], data);
          if (data < last[i])
            fail($sformatf("counter %03h went back from %0d to %0d", counters[i], last[i], data));
          last[i] = data;
          if (counters[i] inside {REG_HITS, REG_MISSES, REG_PARITY_ERRORS, REG_COUNT_ERRORS, REG_OPCODE_ERRORS}) begin
            read_addr.push_back(counters[i]);
            read_value.push_back(data);
            read_at.push_back(u_axi.ready_at);
          end
        end
      drain();
      foreach (read_addr[i])
        counter_bounds(read_addr[i], read_value[i], read_at[i]);
      read_addr.delete();
      read_value.delete();
      read_at.delete();
      check_counters($sformatf("counters round %0d", round));
      if (round == 1) begin
        reg_write(REG_CLEAR, 32'h1, 4'h0);
        check_counters("CLEAR without strobes");
        reg_write(REG_CLEAR, 32'h1);
        sb.clear_tallies();
        check_counters("after CLEAR");
      end
    end

    // WRITES THAT MUST CHANGE NOTHING, WITH COUNTERS AWAY FROM ZERO
    random_ops(200, 160);
    drain();
    foreach (unmapped[i])
      reg_write(unmapped[i], 32'hFFFF_FFFF);
    reg_write(REG_MISSES, 32'h0);
    reg_write(REG_FILL_REQUESTS, 32'h0);
    reg_write(REG_LOCAL_FILLS, 32'hFFFF_FFFF);
    reg_write(REG_BIST_CTRL, 32'hFFFF_FFFE);
    reg_write(REG_CLEAR, 32'hFFFF_FFFC);
    wait_cycles(8);
    reg_expect(REG_BIST_STATUS, 32'h0, "BIST_STATUS after writes elsewhere");
    reg_expect(REG_STATUS, 32'h5, "STATUS after writes elsewhere");
    reg_expect(REG_EPOCH_INTERVAL, EPOCH_RESET, "EPOCH_INTERVAL after writes elsewhere");
    check_counters("after writes elsewhere");

    u_axi.aw_lag_max = 0;
    u_axi.w_lag_max  = 0;
    u_axi.b_lag_max  = 0;
    u_axi.r_lag_max  = 0;
  endtask

  // EPOCHS
  // In each test line the old queue H sits in way 3 and L0 to L2 in ways 0
  // to 2, all at rank 15. After one or more epochs with no access, one more
  // hit on each L leaves H the lowest, so the next miss must evict H; without
  // halving the tie would evict L0.
  task automatic test_epochs();
    bit [16:0] h [3];
    bit [16:0] l [3][3];
    int        mark;
    longint unsigned accepted_before;
    real       rate;

    wait_init_done();
    reg_write(REG_EPOCH_INTERVAL, 32'd100);
    reg_expect(REG_EPOCH_INTERVAL, 32'd1024, "EPOCH_INTERVAL floor");

    // the configuration reset must leave the clk_core copy at 1024
    @(negedge clk_core);
    rst_cfg_n = 1'b0;
    wait_cycles(12);
    rst_cfg_n = 1'b1;
    reg_expect(REG_EPOCH_INTERVAL, EPOCH_RESET, "EPOCH_INTERVAL after a configuration reset");

    // The new interval may take effect only at the next epoch boundary, so
    // saturating hit traffic runs for a whole default epoch first.
    warm_pool(4, 2);
    sb.measure_latency = 1'b1;
    push_spread(4300, 4, 2);
    drain();
    sb.measure_latency = 1'b0;

    for (int k = 0; k < 3; k++) begin
      for (int t = 0; t < 3; t++)
        l[k][t] = qid_make(1 + 3 * k, k % 2, 170 + k, t);
      h[k] = qid_make(1 + 3 * k, k % 2, 170 + k, 3);
    end
    for (int t = 0; t < 3; t++) begin
      for (int k = 0; k < 3; k++)
        send(k, l[k][t], OP_READ);
      drain(2000);
    end
    for (int k = 0; k < 3; k++)
      send(k, h[k], OP_READ);
    drain(2000);
    for (int k = 0; k < 3; k++) begin
      repeat (16) send(k, h[k], OP_ENQUEUE, 1 + pick(20));
      for (int i = 0; i < 20; i++)
        for (int t = 0; t < 3; t++)
          send(k, l[k][t], OP_ENQUEUE, 1 + pick(20));
    end
    drain(2000);

    note("rank setup done");

    // DR-13 SATURATING HITS ACROSS EPOCH BOUNDARIES
    sb.measure_latency = 1'b1;
    push_spread(1400, 4, 2);
    wait_cycles(100);
    accepted_before = accepted_sum();
    wait_cycles(1000);
    rate = real'(accepted_sum() - accepted_before)
           / 1000.0;
    drain();
    sb.measure_latency = 1'b0;
    $display("FIGURE epoch_hit_latency_max_cycles %0d", sb.latency_max);
    $display("FIGURE epoch_hit_updates_per_cycle %0.3f", rate);
    if (sb.latency_max > 24)
      fail($sformatf("hit latency reached %0d cycles under saturating traffic", sb.latency_max));

    note("one more hit on each L");
    mark = link_log.size();
    for (int k = 0; k < 3; k++) begin
      for (int t = 0; t < 3; t++)
        send(k, l[k][t], OP_ENQUEUE, 1);
    end
    drain(2000);
    for (int k = 0; k < 3; k++)
      send(k, qid_make(1 + 3 * k, k % 2, 170 + k, 4), OP_ENQUEUE);
    drain(2000);
    for (int k = 0; k < 3; k++) begin
      expect_writeback(h[k], mark, $sformatf("DR-13 line %0d, rank halving", k));
      for (int t = 0; t < 3; t++)
        expect_no_writeback(l[k][t], mark, $sformatf("DR-13 line %0d, rank halving", k));
    end
  endtask

  // EPOCH BOUNDARIES TO THE CYCLE
  // Each probe line holds Q0 to Q3 in ways 0 to 3 at ranks 3, 2, 5 and 5, all written in one
  // epoch. A miss on a fifth queue evicts Q1, unless an epoch has begun since: the ranks then
  // halve to 1, 1, 2 and 2, and the tie evicts Q0. One probe miss a cycle, each on its own
  // line, places the boundary to the acceptance cycle.
  localparam int ProbeLines       = 16;
  localparam int EpochCycles      = 1024;
  localparam int FirstEpochCycles = 4096;
  localparam int SetupCycles      = 900;
  localparam int TimingSetBase    = 100;

  // line n of a group lies in slice n % 8, so banks alternate from one line to the next
  function automatic bit [16:0] probe_qid(int base, int line, int tag);
    return qid_make(line % 8, line % 2, base + line / 8, tag);
  endfunction

  task automatic probe_setup(int base, int lines = ProbeLines);
    int hits [4] = '{2, 1, 4, 4};

    for (int line = 0; line < lines; line++) begin
      int port = line % 4;
      for (int tag = 0; tag < 4; tag++)
        send(port, probe_qid(base, line, tag), OP_ENQUEUE, 1);
      for (int tag = 0; tag < 4; tag++)
        repeat (hits[tag]) send(port, probe_qid(base, line, tag), OP_ENQUEUE, 1);
    end
    drain(3000);
  endtask

  // Probe n of a group must be taken at cycle first + n * spacing. last_old and first_new are
  // the acceptance cycles of the last probe that saw the set-up's epoch and of the first that saw a
  // later one, zero for none. ordered is clear when a probe saw the set-up's epoch after one that
  // did not. With beyond set, probing stops that many probes after a new epoch is first seen.
  task automatic probe_spread(string what, int base, int lines, longint unsigned first, int spacing, int beyond,
                              output longint unsigned last_old, output longint unsigned first_new,
                              output bit ordered, output string victims);
    int mark = link_log.size();
    int sent = lines;
    int seen = -1;

    last_old  = 0;
    first_new = 0;
    ordered   = 1'b0;
    victims   = "";
    if (cycle + 2 > first) begin
      fail($sformatf("%s: set-up ran until cycle %0d, past the window at %0d", what, cycle, first));
      return;
    end

    // Installs take read slots ahead of new requests, so in a short window fills wait until every
    // probe has issued.
    if (lines * spacing < 200)
      fill_latency = 200;
    for (int line = 0; line < lines && sent == lines; line++) begin
      if (line == 0 || spacing > 1)
        wait_cycles(int'(first + longint'(line * spacing) - 2 - cycle));
      for (int earlier = 0; earlier < line && seen < 0; earlier++)
        if (writeback_count(probe_qid(base, earlier, 0), mark) != 0)
          seen = earlier;
      if (beyond > 0 && seen >= 0 && line > seen + beyond)
        sent = line;
      else
        send(0, probe_qid(base, line, 4), OP_ENQUEUE, 1);
    end
    drain(3000);
    fill_latency = 8;

    ordered = 1'b1;
    for (int line = 0; line < sent; line++) begin
      longint unsigned taken = 0;
      bit              q0 = writeback_count(probe_qid(base, line, 0), mark) != 0;
      bit              q1 = writeback_count(probe_qid(base, line, 1), mark) != 0;

      foreach (sb.answer_log[i])
        if (sb.answer_log[i].rsp.qid == probe_qid(base, line, 4))
          taken = sb.answer_log[i].accepted;
      if (taken != first + longint'(line * spacing)) begin
        fail($sformatf("%s: line %0d taken at cycle %0d, expected %0d", what, line, taken,
                       first + longint'(line * spacing)));
        ordered = 1'b0;
        victims = "";
        return;
      end
      if (q0 == q1) begin
        fail($sformatf("%s: line %0d wrote back %s", what, line, q0 ? "both Q0 and Q1" : "neither Q0 nor Q1"));
        ordered = 1'b0;
        victims = "";
        return;
      end
      if (q1 && first_new != 0)
        ordered = 1'b0;
      if (q1 && first_new == 0)
        last_old = taken;
      if (q0 && first_new == 0)
        first_new = taken;
      victims = {victims, q0 ? "0" : "1"};
    end
    note($sformatf("%s: victims %s from cycle %0d", what, victims, first));
  endtask

  // boundary is the acceptance cycle of the first probe that saw the new epoch, zero when none
  // did or when all did.
  task automatic probe_window(string what, int base, longint unsigned first, output longint unsigned boundary);
    longint unsigned last_old;
    bit              ordered;
    string           victims;

    probe_spread(what, base, ProbeLines, first, 1, 0, last_old, boundary, ordered, victims);
    if (victims.len() == 0) begin
      boundary = 0;
      return;
    end
    if (!ordered) begin
      fail($sformatf("%s: a line evicted Q1 after a line that saw the new epoch (victims %s)", what, victims));
      boundary = 0;
    end else if (boundary == 0 || boundary == first) begin
      fail($sformatf("%s: no epoch boundary inside cycles %0d to %0d (victims %s)", what, first,
                     first + ProbeLines - 1, victims));
      boundary = 0;
    end
  endtask

  // The first window is centred on a boundary as the RTL places it after the core reset
  // release. Only the spacing of the two boundaries is judged.
  task automatic test_epoch_timing();
    longint unsigned expected, first, boundary, later;
    int              epoch = 0;

    wait_init_done();
    reg_write(REG_EPOCH_INTERVAL, 32'(EpochCycles));

    // first boundary whose epoch still has room for the set-up
    expected = core_release_at + FirstEpochCycles;
    while (expected < cycle + SetupCycles) begin
      expected += EpochCycles;
      epoch++;
    end
    if (epoch > 0)
      wait_cycles(int'(expected - EpochCycles + 32 - cycle));
    else
      wait_cycles(int'(expected - SetupCycles - cycle));

    probe_setup(TimingSetBase);
    first = expected - ProbeLines / 2;
    probe_window("epoch probe 0", TimingSetBase, first, boundary);
    if (boundary == 0)
      return;
    note($sformatf("epoch boundary %0d at cycle %0d, %0d after core reset release", epoch, boundary,
                   boundary - core_release_at));

    // Same window four epochs on. Banks alternate from one probe to the next, so the window
    // moves by an even number of cycles to keep each probe's wait for its read slot.
    expected = boundary + 4 * EpochCycles;
    first = first + 4 * EpochCycles + ((boundary - (first + ProbeLines / 2)) & ~64'd1);
    wait_cycles(int'(expected - EpochCycles + 32 - cycle));
    probe_setup(TimingSetBase + 4);
    probe_window("epoch probe 1", TimingSetBase + 4, first, later);
    if (later == 0)
      return;
    if (later != expected)
      fail($sformatf("epoch boundaries at cycles %0d and %0d, %0d apart, expected %0d for four epochs of %0d",
                     boundary, later, later - boundary, 4 * EpochCycles, EpochCycles));
  endtask

  // DEFAULT EPOCH INTERVAL
  // Nothing fixes where the first boundary falls after a core reset, so it is found to 64 cycles
  // by probes spread over a whole interval, and the next one to 8 cycles. The two after that are
  // placed to the cycle and must lie exactly DefaultEpochCycles apart. A boundary during the
  // spread's set-up can leave lines with mixed ranks, so the spread is repeated once when its
  // first probe already saw a new epoch or its victims are out of order.
  localparam int DefaultEpochCycles = 4096;
  localparam int SpreadSpacing      = 64;
  localparam int SpreadLines        = DefaultEpochCycles / SpreadSpacing + 2;
  localparam int NarrowSpacing      = 8;
  localparam int DefaultSetBase     = TimingSetBase + 8;

  task automatic test_epoch_default();
    longint unsigned last_old, first_new, first, boundary, later, expected;
    bit              ordered;
    string           victims;
    int              base = DefaultSetBase;
    int              lines;

    wait_init_done();

    // SPREAD OVER ONE INTERVAL
    for (int attempt = 0; attempt < 2; attempt++) begin
      probe_setup(base, SpreadLines);
      probe_spread("default epoch, spread", base, SpreadLines, cycle + 8, SpreadSpacing, 2, last_old, first_new,
                   ordered, victims);
      base += (SpreadLines + 7) / 8;
      if (victims.len() == 0)
        return;
      if (ordered && last_old != 0)
        break;
    end
    if (!ordered || last_old == 0 || first_new == 0) begin
      fail($sformatf("default epoch: no single boundary in the spread (victims %s)", victims));
      return;
    end
    note($sformatf("default epoch: boundary within cycles %0d to %0d, %0d to %0d after core reset release",
                   last_old + 1, first_new, last_old + 1 - core_release_at, first_new - core_release_at));

    // TO 8 CYCLES, ONE INTERVAL LATER
    lines = int'((first_new - last_old) / NarrowSpacing) + 3;
    first = last_old + DefaultEpochCycles - NarrowSpacing;
    wait_cycles(int'(first - SetupCycles - cycle));
    probe_setup(base, lines);
    probe_spread("default epoch, narrow", base, lines, first, NarrowSpacing, 0, last_old, first_new, ordered,
                 victims);
    base += (lines + 7) / 8;
    if (victims.len() == 0)
      return;
    if (!ordered || last_old == 0 || first_new == 0) begin
      fail($sformatf("default epoch: no single boundary in cycles %0d to %0d, one interval of %0d after the spread's",
                     first, first + longint'((lines - 1) * NarrowSpacing), DefaultEpochCycles));
      return;
    end

    // TO THE CYCLE, TWICE
    // The narrow probes wait 0 or 1 cycle for their read slot, the window's probes all alike, so
    // the window reaches a few cycles past the narrow bounds on either side.
    first = last_old + DefaultEpochCycles - 3;
    wait_cycles(int'(first - SetupCycles - cycle));
    probe_setup(base);
    probe_window("default epoch probe 0", base, first, boundary);
    base += ProbeLines / 8;
    if (boundary == 0)
      return;
    note($sformatf("default epoch boundary at cycle %0d, %0d after core reset release", boundary,
                   boundary - core_release_at));

    expected = boundary + DefaultEpochCycles;
    first = first + DefaultEpochCycles + ((boundary - (first + ProbeLines / 2)) & ~64'd1);
    wait_cycles(int'(first - SetupCycles - cycle));
    probe_setup(base);
    probe_window("default epoch probe 1", base, first, later);
    if (later == 0)
      return;
    if (later != expected)
      fail($sformatf("default epoch boundaries at cycles %0d and %0d, %0d apart, expected %0d", boundary, later,
                     later - boundary, DefaultEpochCycles));
    else
      note($sformatf("default epoch boundaries at cycles %0d and %0d, %0d apart", boundary, later,
                     later - boundary));
  endtask

  // RANDOM
  task automatic test_random();
    bit [31:0]       last_hits = 0;
    bit [31:0]       data;
    bit [31:0]       hits_read [$];
    longint unsigned hits_read_at [$];

    wait_init_done();
    for (int phase = 0; phase < 12; phase++) begin
      bit shared = (phase % 3 == 1);
      fill_latency = 4 + pick(50);
      fill_reorder = chance(50);
      fill_jitter  = fill_reorder ? pick(60) : pick(8);
      foreach (rsp_ready_percent[p]) rsp_ready_percent[p] = chance(50) ? 100 : 30 + pick(70);
      foreach (req_gap_percent[p]) req_gap_percent[p] = chance(50) ? 0 : pick(60);
      for (int i = 0; i < 240; i++) begin
        int p = pick(4);
        int r = pick(100);
        bit [16:0] qid;
        if (shared && r < 30)
          qid = qid_make(pick(8), 0, 90, pick(2));
        else
          qid = qid_make(pick(8), pick(2), 80 + pick(3), 4 * p + pick(3));
        send(p, qid, (r % 20 == 7) ? OP_RESERVED : mixed_op(), (r % 13 == 5) ? 16383 : 1 + pick(2000));
      end
      if (chance(40)) begin
        wait_cycles(pick(100));
        credit_withhold = 1'b1;
        wait_cycles(20 + pick(150));
        credit_withhold = 1'b0;
      end
      if (chance(50)) begin
        reg_read(REG_HITS, data);
        if (data < last_hits)
          fail($sformatf("HITS went back from %0d to %0d", last_hits, data));
        last_hits = data;
        hits_read.push_back(data);
        hits_read_at.push_back(u_axi.ready_at);
      end
      if (shared) begin
        drain();
        foreach (hits_read[i])
          counter_bounds(REG_HITS, hits_read[i], hits_read_at[i]);
        hits_read.delete();
        hits_read_at.delete();
        check_counters($sformatf("random phase %0d", phase));
      end else
        while (!tx_idle())
          wait_cycles(1);
    end
    drain();
    foreach (rsp_ready_percent[p]) rsp_ready_percent[p] = 100;
    foreach (req_gap_percent[p]) req_gap_percent[p] = 0;
    fill_reorder = 1'b0;
    fill_jitter = 0;
    fill_latency = 8;
  endtask

  // MAIN
  initial begin
    string test_name = "hits";
    int    seed      = 1;
    int    skew      = 0;

    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("fail_limit=%d", fail_limit));
    verbose = $test$plusargs("verbose");
    if (test_name == "credits")
      skew = 4;
    note($sformatf("test %s seed %0d", test_name, seed));

    power_on(skew);
    case (test_name)
      "hits": begin
        test_hits();
        test_slice_hits();
      end
      "slice_hits": test_slice_hits();
      "workload":  test_workload();
      "misses":    test_misses();
      "errors":    test_errors();
      "ordering":  test_ordering();
      "credits":   test_credits();
      "bist":      test_bist();
      "resets": begin
        test_resets();
        test_reset_ports();
      end
      "reset_ports": test_reset_ports();
      "registers": test_registers();
      "epochs": begin
        test_epoch_default();
        test_epochs();
        test_epoch_timing();
      end
      "epoch_timing":  test_epoch_timing();
      "epoch_default": test_epoch_default();
      "bist_macro":   bist_one_macro();
      "random":    test_random();
      default:     fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
