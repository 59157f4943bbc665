module qsc_axi_master (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  import qsc_tb_pkg::*;

  // handshake spacing, in clk_cfg cycles
  int  aw_lag_max = 0;
  int  w_lag_max  = 0;
  int  b_lag_max  = 0;
  int  r_lag_max  = 0;
  int  timeout    = 200;

  // COMMAND POSTED BY THE TASKS
  // Every pin is driven and sampled on the clock edge by the process below;
  // the tasks only post a command and wait for its result between edges.
  bit        cmd_pending  = 1'b0;
  bit        cmd_write    = 1'b0;
  bit [11:0] cmd_addr     = '0;
  bit [31:0] cmd_data     = '0;
  bit [3:0]  cmd_strb     = '0;
  bit        cmd_hold     = 1'b0;  // kept through a reset and presented as it ends
  bit        cmd_finished = 1'b0;
  bit        result_ok    = 1'b0;
  bit [1:0]  result_resp  = '0;
  bit [31:0] result_data  = '0;
  longint unsigned ready_at = 0;   // cycle of the last address taken

  typedef enum int {IDLE, ADDRESS, WRITE_RESPONSE, READ_DATA} state_t;
  state_t state = IDLE;
  int  aw_lag  = 0;
  int  w_lag   = 0;
  int  rsp_lag = 0;
  bit  aw_done = 1'b0;
  bit  w_done  = 1'b0;
  int  waited  = 0;

  // MONITOR STATE
  int  aw_taken      = 0;
  int  w_taken       = 0;
  int  reads_taken   = 0;
  bit  b_pending     = 1'b0;
  bit  r_pending     = 1'b0;
  bit [1:0]  b_held  = '0;
  bit [33:0] r_held  = '0;
  int  reset_cycles  = 0;      // clk_cfg cycles with a reset asserted
  int  blocked_after = 0;      // clk_cfg cycles still blocked after release
  longint unsigned opened_at  = 0;     // first edge after a reset on which ready may be high
  bit              open_valid = 1'b0;  // an address was valid on that edge

  initial begin
    awvalid = 1'b0;
    awaddr  = '0;
    wvalid  = 1'b0;
    wdata   = '0;
    wstrb   = '0;
    bready  = 1'b0;
    arvalid = 1'b0;
    araddr  = '0;
    rready  = 1'b0;
  end

  function automatic bit in_reset();
    return !rst_core_n || !rst_cfg_n;
  endfunction

  function automatic void finish(bit ok, bit [1:0] resp, bit [31:0] data);
    result_ok    = ok;
    result_resp  = resp;
    result_data  = data;
    cmd_finished = 1'b1;
    state        = IDLE;
  endfunction

  always @(posedge clk) begin

    // MONITOR
    if (in_reset()) begin
      if (checks_on && reset_cycles > 3 && (awready || wready || arready))
        fail("axi: ready while a reset is asserted");
      reset_cycles++;
      blocked_after = 2;
      open_valid = 1'b0;
      b_pending = 1'b0;
      r_pending = 1'b0;
      aw_taken = 0;
      w_taken = 0;
      reads_taken = 0;
    end else begin
      if (checks_on && blocked_after > 0 && reset_cycles > 3 && (awready || wready || arready))
        fail($sformatf("axi: ready %0d clk_cfg cycles after reset release", 3 - blocked_after));
      if (blocked_after > 0)
        blocked_after--;
      else begin
        if (reset_cycles != 0) begin
          opened_at  = cycle;
          open_valid = awvalid || arvalid;
        end
        reset_cycles = 0;
      end

      if (checks_on) begin
        if (bvalid && (aw_taken == 0 || w_taken == 0))
          fail("axi: bvalid with no write outstanding");
        if (rvalid && reads_taken == 0)
          fail("axi: rvalid with no read outstanding");
        if (b_pending && (!bvalid || bresp != b_held))
          fail("axi: write response withdrawn or changed before its transfer");
        if (r_pending && (!rvalid || {rresp, rdata} != r_held))
          fail("axi: read response withdrawn or changed before its transfer");
      end
      if (awvalid && awready) aw_taken++;
      if (wvalid && wready) w_taken++;
      if (bvalid && bready) begin
        aw_taken--;
        w_taken--;
      end
      if (arvalid && arready) reads_taken++;
      if (rvalid && rready) reads_taken--;
      b_pending = bvalid && !bready;
      b_held    = bresp;
      r_pending = rvalid && !rready;
      r_held    = {rresp, rdata};
    end

    // MASTER
    if (in_reset()) begin
      awvalid <= 1'b0;
      wvalid  <= 1'b0;
      bready  <= 1'b0;
      arvalid <= 1'b0;
      rready  <= 1'b0;
      if (state != IDLE || (cmd_pending && !cmd_hold)) begin
        cmd_pending = 1'b0;
        finish(1'b0, 2'b11, '0);
      end
    end else begin
      case (state)
        IDLE:
          if (cmd_pending) begin
            cmd_pending = 1'b0;
            aw_lag  = pick(aw_lag_max + 1);
            w_lag   = pick(w_lag_max + 1);
            rsp_lag = pick((cmd_write ? b_lag_max : r_lag_max) + 1);
            aw_done = 1'b0;
            w_done  = !cmd_write;
            waited  = 0;
            state   = ADDRESS;
          end

        ADDRESS: begin
          if (awvalid && awready) begin
            aw_done = 1'b1;
            ready_at = cycle;
          end
          if (arvalid && arready) begin
            aw_done = 1'b1;
            ready_at = cycle;
          end
          if (wvalid && wready)
            w_done = 1'b1;
          if (aw_done && w_done) begin
            state  = cmd_write ? WRITE_RESPONSE : READ_DATA;
            waited = 0;
          end else if (++waited > timeout) begin
            fail($sformatf("axi: %s of %03h not taken", cmd_write ? "write" : "read", cmd_addr));
            finish(1'b0, 2'b11, '0);
          end
        end

        WRITE_RESPONSE:
          if (bvalid && bready)
            finish(1'b1, bresp, '0);
          else if (++waited > timeout) begin
            fail($sformatf("axi: no write response for %03h", cmd_addr));
            finish(1'b0, 2'b11, '0);
          end

        default:
          if (rvalid && rready)
            finish(1'b1, rresp, rdata);
          else if (++waited > timeout) begin
            fail($sformatf("axi: no read data for %03h", cmd_addr));
            finish(1'b0, 2'b11, '0);
          end
      endcase

      // drive the next cycle
      if (state == ADDRESS) begin
        if (cmd_write) begin
          awvalid <= !aw_done && aw_lag == 0;
          awaddr  <= (!aw_done && aw_lag == 0) ? cmd_addr : 12'($urandom);
          wvalid  <= !w_done && w_lag == 0;
          wdata   <= (!w_done && w_lag == 0) ? cmd_data : $urandom;
          wstrb   <= (!w_done && w_lag == 0) ? cmd_strb : 4'($urandom);
          arvalid <= 1'b0;
        end else begin
          arvalid <= !aw_done && aw_lag == 0;
          araddr  <= (!aw_done && aw_lag == 0) ? cmd_addr : 12'($urandom);
          awvalid <= 1'b0;
          wvalid  <= 1'b0;
        end
        if (aw_lag > 0) aw_lag--;
        if (w_lag > 0) w_lag--;
      end else begin
        awvalid <= 1'b0;
        wvalid  <= 1'b0;
        arvalid <= 1'b0;
      end
      bready <= (state == WRITE_RESPONSE) && rsp_lag == 0;
      rready <= (state == READ_DATA) && rsp_lag == 0;
      if (state == WRITE_RESPONSE || state == READ_DATA)
        if (rsp_lag > 0) rsp_lag--;
    end
  end

  // TRANSACTIONS
  // ok is clear when a reset cut the transaction. With hold set, a command posted during a reset
  // waits for its end and is presented at once, so that it meets the first edge the port may take.
  task automatic write(input bit [11:0] addr, input bit [31:0] data, input bit [3:0] strb,
                       output bit [1:0] resp, output bit ok, input bit hold = 1'b0);
    @(negedge clk);
    cmd_write    = 1'b1;
    cmd_addr     = addr;
    cmd_data     = data;
    cmd_strb     = strb;
    cmd_hold     = hold;
    cmd_finished = 1'b0;
    cmd_pending  = 1'b1;
    while (!cmd_finished)
      @(negedge clk);
    cmd_finished = 1'b0;
    resp = result_resp;
    ok   = result_ok;
  endtask

  task automatic read(input bit [11:0] addr, output bit [31:0] data, output bit [1:0] resp, output bit ok,
                      input bit hold = 1'b0);
    @(negedge clk);
    cmd_write    = 1'b0;
    cmd_addr     = addr;
    cmd_hold     = hold;
    cmd_finished = 1'b0;
    cmd_pending  = 1'b1;
    while (!cmd_finished)
      @(negedge clk);
    cmd_finished = 1'b0;
    data = result_data;
    resp = result_resp;
    ok   = result_ok;
  endtask

endmodule
