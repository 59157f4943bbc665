// Four-state run: after reset no control output of qsc_top may be unknown.
`timescale 1ns/1ps
module qsc_four_state_tb;

  reg clk_core = 1'b0;
  reg clk_cfg = 1'b0;
  reg rst_core_n = 1'b0;
  reg rst_cfg_n = 1'b0;

  always #0.5 clk_core = ~clk_core;
  always #1.0 clk_cfg = ~clk_cfg;

  // Inputs start unknown and are driven to idle values with the reset, as a system would.
  reg [47:0] req_data = 48'bx;
  reg        req_valid = 1'bx;
  reg        rsp_ready = 1'bx;
  reg        mem_req_credit = 1'bx;
  reg        mem_rsp_valid = 1'bx;
  reg [95:0] mem_rsp_data = 96'bx;
  reg        cfg_valid = 1'bx;
  reg        cfg_ready = 1'bx;

  wire [3:0]  upd_req_ready;
  wire [3:0]  upd_rsp_valid;
  wire [39:0] upd_rsp_data [0:3];
  wire        mem_req_valid;
  wire [95:0] mem_req_data;
  wire        mem_rsp_credit;
  wire        cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid;
  wire [1:0]  cfg_bresp, cfg_rresp;
  wire [31:0] cfg_rdata;
  wire [8:0]  scan_out;

  qsc_top dut (
    .clk_core(clk_core), .clk_cfg(clk_cfg), .rst_core_n(rst_core_n), .rst_cfg_n(rst_cfg_n),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(9'b0), .scan_out(scan_out),
    .upd0_req_valid(req_valid), .upd0_req_ready(upd_req_ready[0]), .upd0_req_data(req_data),
    .upd0_rsp_valid(upd_rsp_valid[0]), .upd0_rsp_ready(rsp_ready), .upd0_rsp_data(upd_rsp_data[0]),
    .upd1_req_valid(req_valid), .upd1_req_ready(upd_req_ready[1]), .upd1_req_data(req_data),
    .upd1_rsp_valid(upd_rsp_valid[1]), .upd1_rsp_ready(rsp_ready), .upd1_rsp_data(upd_rsp_data[1]),
    .upd2_req_valid(req_valid), .upd2_req_ready(upd_req_ready[2]), .upd2_req_data(req_data),
    .upd2_rsp_valid(upd_rsp_valid[2]), .upd2_rsp_ready(rsp_ready), .upd2_rsp_data(upd_rsp_data[2]),
    .upd3_req_valid(req_valid), .upd3_req_ready(upd_req_ready[3]), .upd3_req_data(req_data),
    .upd3_rsp_valid(upd_rsp_valid[3]), .upd3_rsp_ready(rsp_ready), .upd3_rsp_data(upd_rsp_data[3]),
    .mem_req_valid(mem_req_valid), .mem_req_data(mem_req_data), .mem_req_credit(mem_req_credit),
    .mem_rsp_valid(mem_rsp_valid), .mem_rsp_data(mem_rsp_data), .mem_rsp_credit(mem_rsp_credit),
    .cfg_awvalid(cfg_valid), .cfg_awready(cfg_awready), .cfg_awaddr(12'h004),
    .cfg_wvalid(cfg_valid), .cfg_wready(cfg_wready), .cfg_wdata(32'd2048), .cfg_wstrb(4'hf),
    .cfg_bvalid(cfg_bvalid), .cfg_bready(cfg_ready), .cfg_bresp(cfg_bresp),
    .cfg_arvalid(cfg_valid), .cfg_arready(cfg_arready), .cfg_araddr(12'h010),
    .cfg_rvalid(cfg_rvalid), .cfg_rready(cfg_ready), .cfg_rdata(cfg_rdata), .cfg_rresp(cfg_rresp)
  );

  wire [15:0] control = {upd_req_ready, upd_rsp_valid, mem_req_valid, mem_rsp_credit,
                         cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid, 1'b0};

  integer cycle = 0;
  integer unknown = 0;
  integer accepted = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (cycle >= 20 && ^control === 1'bx) begin
      unknown = unknown + 1;
      if (unknown <= 10)
        $display("cycle %0d: control outputs unknown: %b", cycle, control);
    end
    if (req_valid === 1'b1 && upd_req_ready[0] === 1'b1)
      accepted = accepted + 1;
  end

  // Reset, then one read request on every port and one AXI4-Lite write and read after tag init.
  initial begin
    repeat (4) @(posedge clk_core);
    req_valid = 1'b0;
    req_data = 48'd0;
    rsp_ready = 1'b1;
    mem_req_credit = 1'b0;
    mem_rsp_valid = 1'b0;
    mem_rsp_data = 96'd0;
    cfg_valid = 1'b0;
    cfg_ready = 1'b1;
    repeat (8) @(posedge clk_core);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    wait (upd_req_ready[0] === 1'b1);
    @(negedge clk_core);
    req_valid = 1'b1;
    req_data = {15'd0, 14'd0, 2'd0, 17'h00010};
    @(negedge clk_core);
    req_valid = 1'b0;
    cfg_valid = 1'b1;
    repeat (6) @(negedge clk_cfg);
    cfg_valid = 1'b0;
    repeat (200) @(posedge clk_core);
    if (unknown != 0 || accepted == 0 || cycle < 600) begin
      $display("FOUR-STATE FAIL: %0d cycles with an unknown control output, %0d requests accepted", unknown, accepted);
      $finish;
    end
    $display("FOUR-STATE PASS: %0d cycles, no unknown control output after reset", cycle);
    $finish;
  end

  initial begin
    #5000;
    $display("FOUR-STATE FAIL: watchdog");
    $finish;
  end

endmodule
