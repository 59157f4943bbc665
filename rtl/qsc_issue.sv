// Slot bit, response credits and the issue choice for the read bank.
module qsc_issue
  import qsc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        read_bank,

  input  logic        init_active,
  input  logic        init_issue,
  input  logic [7:0]  init_set,
  input  logic        install_valid,
  input  logic [2:0]  install_entry,
  input  line_t       install_line,
  input  logic        replay_valid,
  input  logic        replay_retry,
  input  logic [2:0]  replay_entry,
  input  request_t    replay_request,
  input  logic [1:0]  replay_port,
  input  logic        scrub_pending,
  input  logic        scrub_forced,
  input  logic [7:0]  scrub_set,
  input  logic        head_valid,
  input  request_t    head_request,
  input  logic [1:0]  head_port,

  input  logic        rsp_credit,
  input  logic        credit_return,   // a new request parked in RC
  output logic        credit_ok,

  output logic        replay_take,
  output logic        scrub_take,
  output logic        pop,

  output logic        i_valid,
  output logic        i_request,
  output logic        i_replay,
  output logic        i_retry,
  output logic        i_install,
  output logic        i_init,
  output request_t    i_req,
  output logic [1:0]  i_port,
  output logic [2:0]  i_entry,
  output logic        tag_read,
  output logic        data_read
);

  logic [3:0] credits_q;
  logic       pick_install;
  logic       pick_replay;
  logic       pick_forced;
  logic       pick_head;
  logic       pick_idle;
  request_t   set_only;

  // SLOT BIT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_bank <= 1'b0;
    end else begin
      read_bank <= ~read_bank;
    end
  end

  // PRIORITY
  // The tag initialisation owns every slot while it runs.
  assign pick_install = ~init_active & install_valid;
  assign pick_replay  = ~init_active & ~install_valid & replay_valid;
  assign pick_forced  = ~init_active & ~install_valid & ~replay_valid & scrub_forced;
  assign pick_head    = ~init_active & ~install_valid & ~replay_valid & ~scrub_forced & head_valid & credit_ok;
  assign pick_idle    = ~init_active & ~install_valid & ~replay_valid & ~(head_valid & credit_ok) & scrub_pending;

  assign i_init      = init_issue;
  assign i_install   = pick_install;
  assign i_replay    = pick_replay & ~replay_retry;
  assign i_retry     = pick_replay & replay_retry;
  assign i_request   = pick_head;
  assign scrub_take  = pick_forced | pick_idle;
  assign i_valid     = init_issue | pick_install | pick_replay | pick_head | scrub_take;
  assign replay_take = pick_replay;
  assign pop         = pick_head;

  assign tag_read  = i_valid & ~init_issue;
  assign data_read = pick_replay | pick_head;

  // OPERATION
  always_comb begin
    set_only           = '0;
    set_only.line.bank = read_bank;
    set_only.line.set  = init_active ? init_set : scrub_set;
  end

  always_comb begin
    if (pick_install) begin
      i_req      = '0;
      i_req.line = install_line;
    end else if (pick_replay) begin
      i_req = replay_request;
    end else if (pick_head) begin
      i_req = head_request;
    end else begin
      i_req = set_only;
    end
  end

  assign i_port  = pick_replay ? replay_port : head_port;
  assign i_entry = pick_install ? install_entry : replay_entry;

  // RESPONSE CREDITS
  // A request or an INSTALLED replay takes a credit at issue; a request that parks in RC gives it back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_q <= 4'(RspCredits);
    end else begin
      credits_q <= credits_q - 4'(i_request | i_replay) + 4'(rsp_credit) + 4'(credit_return);
    end
  end

  assign credit_ok = credits_q != '0;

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
      assert (int'(init_issue) + int'(pick_install) + int'(pick_replay) + int'(pick_head) + int'(scrub_take) <= 1);
      assert (!(init_issue && !init_active));
      assert (credits_q <= 4'(RspCredits));
    end
  end

endmodule
