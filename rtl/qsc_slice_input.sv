// Bank queues fed from the crossbar, and the request-credit rule.
module qsc_slice_input
  import qsc_pkg::*;
#(
  parameter int WB_DEPTH = 16
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          req_valid,
  input  request_t                      req_data,
  input  logic [1:0]                    req_port,
  output logic                          req_credit,

  input  logic                          read_bank,
  input  logic                          pop,
  output logic                          head_valid,
  output request_t                      head_request,
  output logic [1:0]                    head_port,

  input  logic                          grant_enable,
  input  logic                          rc_request,   // new request in RC
  input  logic                          wb_push,      // victim push at the end of U
  input  logic [3:0]                    free_entries,
  input  logic [4:0]                    free_slots,
  input  logic [3:0]                    wait_entries,
  input  logic [$clog2(WB_DEPTH+1)-1:0] wb_free
);

  localparam int PtrWidth = $clog2(QueueDepth);

  typedef struct packed {
    logic [1:0] port;
    request_t   request;
  } queue_entry_t;

  queue_entry_t                entry_q [2][QueueDepth];
  logic [1:0][PtrWidth-1:0]    write_ptr_q;
  logic [1:0][PtrWidth-1:0]    read_ptr_q;
  logic [1:0][PtrWidth:0]      count_q;
  logic [1:0]                  push;
  logic [1:0]                  pull;
  queue_entry_t                head;

  logic [PtrWidth:0]           outstanding_q;
  logic [PtrWidth:0]           fuller;
  logic [5:0]                  pending;
  logic [5:0]                  wb_demand;
  logic                        room_queue;
  logic                        room_entries;
  logic                        room_slots;
  logic                        room_writeback;
  logic                        grant;

  // BANK QUEUES
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign push[b] = req_valid & (req_data.line.bank == 1'(b));
    assign pull[b] = pop & (read_bank == 1'(b));

    for (genvar i = 0; i < QueueDepth; i++) begin : g_entry
      logic         gated_clk;
      queue_entry_t stored_q;

      qsc_clock_gate u_gate (
        .clk       (clk),
        .enable    (push[b] & (write_ptr_q[b] == PtrWidth'(i))),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        stored_q <= {req_port, req_data};
      end

      assign entry_q[b][i] = stored_q;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_ptr_q[b] <= '0;
        read_ptr_q[b]  <= '0;
        count_q[b]     <= '0;
      end else begin
        write_ptr_q[b] <= write_ptr_q[b] + PtrWidth'(push[b]);
        read_ptr_q[b]  <= read_ptr_q[b] + PtrWidth'(pull[b]);
        count_q[b]     <= count_q[b] + (PtrWidth+1)'(push[b]) - (PtrWidth+1)'(pull[b]);
      end
    end
  end

  assign head         = entry_q[read_bank][read_ptr_q[read_bank]];
  assign head_valid   = count_q[read_bank] != '0;
  assign head_request = head.request;
  assign head_port    = head.port;

  // REQUEST CREDITS
  // Pending counts every request that may still need a miss entry, a parking slot or a write-back entry.
  assign fuller    = (count_q[0] > count_q[1]) ? count_q[0] : count_q[1];
  assign pending   = 6'(outstanding_q) + 6'(count_q[0]) + 6'(count_q[1]) + 6'(rc_request);
  assign wb_demand = pending + 6'(wait_entries) + 6'(wb_push);

  assign room_queue     = ((PtrWidth+2)'(outstanding_q) + (PtrWidth+2)'(fuller)) < (PtrWidth+2)'(QueueDepth);
  assign room_entries   = pending < 6'(free_entries);
  assign room_slots     = pending < 6'(free_slots);
  assign room_writeback = 7'(wb_demand) < 7'(wb_free);
  assign grant          = grant_enable & room_queue & room_entries & room_slots & room_writeback;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding_q <= '0;
      req_credit    <= 1'b0;
    end else begin
      outstanding_q <= outstanding_q + (PtrWidth+1)'(grant) - (PtrWidth+1)'(req_valid);
      req_credit    <= grant;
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
      assert (!(push[0] && count_q[0] == (PtrWidth+1)'(QueueDepth)));
      assert (!(push[1] && count_q[1] == (PtrWidth+1)'(QueueDepth)));
      assert (!(pop && !head_valid));
    end
  end

endmodule
