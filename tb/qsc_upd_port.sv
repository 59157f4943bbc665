module qsc_upd_port #(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic        req_valid,
  output logic [47:0] req_data,
  input  logic        req_ready,
  input  logic        rsp_valid,
  input  logic [39:0] rsp_data,
  output logic        rsp_ready
);

  import qsc_ref_pkg::*;
  import qsc_tb_pkg::*;
  import qsc_scoreboard_pkg::*;

  bit              rsp_pending = 1'b0;   // valid seen without a transfer
  bit [39:0]       rsp_held    = '0;
  longint unsigned rsp_since   = 0;
  bit              rst_seen    = 1'b1;

  initial begin
    req_valid = 1'b0;
    req_data  = '0;
    rsp_ready = 1'b0;
  end

  always @(posedge clk) begin

    // RESPONSE CHECKS
    if (checks_on && rst_n && rst_seen) begin
      if (rsp_pending && (!rsp_valid || rsp_data != rsp_held))
        fail($sformatf("port %0d: response withdrawn or changed before its transfer (held %s)", PORT,
                       rsp_text(rsp_t'(rsp_held))));
      if (rsp_valid && sb.outstanding[PORT] == 0)
        fail($sformatf("port %0d: rsp_valid with no request outstanding: %s", PORT, rsp_text(rsp_t'(rsp_data))));
    end
    if (rsp_valid && !rsp_pending)
      rsp_since = cycle;

    // RESPONSE TRANSFER
    if (checks_on && rsp_valid && rsp_ready) begin
      if (verbose)
        note($sformatf("port %0d response %s", PORT, rsp_text(rsp_t'(rsp_data))));
      sb.response(PORT, rsp_t'(rsp_data), rsp_since, cycle);
    end
    rsp_pending = rst_n && rsp_valid && !rsp_ready;
    rsp_held    = rsp_data;

    // REQUEST TRANSFER
    if (req_valid && req_ready) begin
      if (verbose)
        note($sformatf("port %0d request %s qid %05h len %0d ptr %04h", PORT, op_name(req_data[18:17]),
                       req_data[16:0], req_data[32:19], req_data[47:33]));
      if (checks_on)
        sb.accept(PORT, req_t'(req_data), cycle);
      accepted_total[PORT]++;
    end

    // An engine drops its request when the core reset falls.
    if (!rst_n && rst_seen) begin
      req_valid <= 1'b0;
      req_data  <= 48'($urandom) ^ {$urandom, 16'h0};
      port_valid[PORT] = 1'b0;
    end else if (!req_valid || req_ready) begin
      if (tx_queue[PORT].size() != 0 && !chance(req_gap_percent[PORT])) begin
        req_valid <= 1'b1;
        req_data  <= tx_queue[PORT].pop_front();
        port_valid[PORT] = 1'b1;
      end else begin
        req_valid <= 1'b0;
        req_data  <= {$urandom, 16'($urandom)};
        port_valid[PORT] = 1'b0;
      end
    end
    rst_seen = rst_n;

    rsp_ready <= rst_n && !rsp_hold[PORT] && chance(rsp_ready_percent[PORT]);
  end

endmodule
