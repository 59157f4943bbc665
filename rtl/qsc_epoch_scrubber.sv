// Rank epoch counter and the tag scrubbers of both banks.
module qsc_epoch_scrubber (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [19:0] epoch_interval,
  input  logic        read_bank,
  input  logic        take,          // scrub of the read bank issues
  output logic [7:0]  epoch,
  output logic        pending,
  output logic        forced,
  output logic [7:0]  set
);

  logic [19:0]      interval_q;
  logic [7:0]       timer_q;
  logic             timer_wrap;
  logic [1:0]       pending_q;
  logic [1:0]       overdue_q;
  logic [1:0][7:0]  set_q;

  // EPOCH
  // Count down and reload from the configuration port. A new interval takes effect when the running one ends.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      interval_q <= '0;
      epoch      <= '0;
    end else begin
      if (interval_q[19:1] == '0) begin
        interval_q <= epoch_interval;
      end else begin
        interval_q <= interval_q - 20'd1;
      end
      if (interval_q == 20'd1) begin
        epoch <= epoch + 8'd1;
      end
    end
  end

  // SCRUB REQUESTS
  assign timer_wrap = timer_q == 8'hff;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer_q <= '0;
    end else begin
      timer_q <= timer_q + 8'd1;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic taken;

    assign taken = take & (read_bank == 1'(b));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending_q[b] <= 1'b0;
        overdue_q[b] <= 1'b0;
        set_q[b]     <= '0;
      end else begin
        pending_q[b] <= timer_wrap | (pending_q[b] & ~taken);
        overdue_q[b] <= ~taken & pending_q[b] & (overdue_q[b] | timer_q[7]);
        set_q[b]     <= set_q[b] + 8'(taken);
      end
    end
  end

  assign pending = pending_q[read_bank];
  assign forced  = overdue_q[read_bank];
  assign set     = set_q[read_bank];

endmodule
