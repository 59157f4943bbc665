// Top level of Hardwood-QSC: port ingress, crossbar, eight slices, return path, link unit and control.
module qsc_top (
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out,
  input  logic        upd0_req_valid,
  output logic        upd0_req_ready,
  input  logic [47:0] upd0_req_data,
  output logic        upd0_rsp_valid,
  input  logic        upd0_rsp_ready,
  output logic [39:0] upd0_rsp_data,
  input  logic        upd1_req_valid,
  output logic        upd1_req_ready,
  input  logic [47:0] upd1_req_data,
  output logic        upd1_rsp_valid,
  input  logic        upd1_rsp_ready,
  output logic [39:0] upd1_rsp_data,
  input  logic        upd2_req_valid,
  output logic        upd2_req_ready,
  input  logic [47:0] upd2_req_data,
  output logic        upd2_rsp_valid,
  input  logic        upd2_rsp_ready,
  output logic [39:0] upd2_rsp_data,
  input  logic        upd3_req_valid,
  output logic        upd3_req_ready,
  input  logic [47:0] upd3_req_data,
  output logic        upd3_rsp_valid,
  input  logic        upd3_rsp_ready,
  output logic [39:0] upd3_rsp_data,
  output logic        mem_req_valid,
  output logic [95:0] mem_req_data,
  input  logic        mem_req_credit,
  input  logic        mem_rsp_valid,
  input  logic [95:0] mem_rsp_data,
  output logic        mem_rsp_credit,
  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [11:0] cfg_awaddr,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  output logic [1:0]  cfg_bresp,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  input  logic [11:0] cfg_araddr,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp
);

  // RESETS
  logic       core_rst_n;
  logic       ctl_rst_n;
  logic [7:0] slice_rst_n;
  logic       cfg_rst_n;
  logic       axi_rst_n;

  // UPDATE PORTS
  logic [3:0]       port_req_valid;
  logic [3:0]       port_req_ready;
  logic [3:0][47:0] port_req_data;
  logic [3:0]       port_rsp_valid;
  logic [3:0]       port_rsp_ready;
  logic [3:0][37:0] port_rsp_data;
  logic [3:0]       head_valid;
  logic [3:0][47:0] head_data;
  logic [3:0]       head_pop;

  // SLICE CONNECTIONS
  logic [7:0]       slice_req_valid;
  logic [7:0][47:0] slice_req_data;
  logic [7:0][1:0]  slice_req_port;
  logic [7:0]       slice_req_credit;
  logic [7:0]       slice_rsp_valid;
  logic [7:0][37:0] slice_rsp_data;
  logic [7:0][1:0]  slice_rsp_port;
  logic [7:0]       slice_rsp_credit;
  logic [7:0]       slice_lnk_valid;
  logic [7:0][79:0] slice_lnk_data;
  logic [7:0]       slice_lnk_credit;
  logic [7:0]       slice_fill_valid;
  logic [77:0]      fill_data;
  logic [7:0][1:0]  slice_scan_out;
  logic [7:0]       slice_bist_fail;
  logic [7:0]       slice_init_done;
  logic [8:0][7:0]  slice_event;  // by counter, then slice

  // CONTROL
  logic        bist_en;
  logic        bist_we;
  logic        bist_data;
  logic        bist_cmp;
  logic        bist_exp;
  logic        bist_clear;
  logic [7:0]  bist_addr;
  logic        init_start;
  logic        port_open;
  logic        init_done;
  logic        traffic_seen;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_fail;
  logic        bist_refused;
  logic [7:0]  bist_fail_map;
  logic        link_error;
  logic        link_error_seen;
  logic [8:0][31:0] count;
  logic [19:0] epoch_interval_cfg;
  logic        epoch_write_cfg;
  logic        bist_start_cfg;
  logic        clear_counters_cfg;
  logic        clear_link_error_cfg;
  logic [19:0] epoch_interval;
  logic        bist_start;
  logic        clear_counters;
  logic        clear_link_error;

  // RESET SYNCHRONIZERS
  qsc_reset_sync u_reset_sync (
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .core_rst_n(core_rst_n),
    .slice_rst_n(slice_rst_n),
    .ctl_rst_n(ctl_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .axi_rst_n(axi_rst_n)
  );

  // PORT PINS
  assign port_req_valid = {upd3_req_valid, upd2_req_valid, upd1_req_valid, upd0_req_valid};
  assign port_req_data = {upd3_req_data, upd2_req_data, upd1_req_data, upd0_req_data};
  assign port_rsp_ready = {upd3_rsp_ready, upd2_rsp_ready, upd1_rsp_ready, upd0_rsp_ready};
  assign upd0_req_ready = port_req_ready[0];
  assign upd1_req_ready = port_req_ready[1];
  assign upd2_req_ready = port_req_ready[2];
  assign upd3_req_ready = port_req_ready[3];
  assign upd0_rsp_valid = port_rsp_valid[0];
  assign upd1_rsp_valid = port_rsp_valid[1];
  assign upd2_rsp_valid = port_rsp_valid[2];
  assign upd3_rsp_valid = port_rsp_valid[3];
  assign upd0_rsp_data = {2'b00, port_rsp_data[0]};
  assign upd1_rsp_data = {2'b00, port_rsp_data[1]};
  assign upd2_rsp_data = {2'b00, port_rsp_data[2]};
  assign upd3_rsp_data = {2'b00, port_rsp_data[3]};

  // PORT INGRESS
  for (genvar p = 0; p < 4; p++) begin : g_port
    qsc_skid_buffer #(
      .WIDTH(48)
    ) u_ingress (
      .clk(clk_core),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .open(port_open),
      .in_valid(port_req_valid[p]),
      .in_ready(port_req_ready[p]),
      .in_data(port_req_data[p]),
      .out_valid(head_valid[p]),
      .out_ready(head_pop[p]),
      .out_data(head_data[p])
    );
  end

  // CROSSBAR
  qsc_crossbar u_crossbar (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_pop(head_pop),
    .slice_credit(slice_req_credit),
    .slice_valid(slice_req_valid),
    .slice_data(slice_req_data),
    .slice_port(slice_req_port)
  );

  // SCAN CHAIN HEADS
  // Chains 0 to 7 enter their slice through a plain register here, since a scan_in port wired straight
  // to a far slice cannot meet both port budgets in one cycle. The flow leaves these registers out of
  // the scan swap, so each chain is one stage longer in every mode.
  logic [7:0] scan_head_q;

  always_ff @(posedge clk_core) begin
    scan_head_q <= scan_in[7:0];
  end

  // SLICES
  qsc_slice u_slice_0 (
    .clk_core(clk_core),
    .rst_core_n(slice_rst_n[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({slice_scan_out[0][0], scan_head_q[0]}),
    .scan_out(slice_scan_out[0]),
    .req_valid(slice_req_valid[0]),
    .req_data(slice_req_data[0]),
    .req_port(slice_req_port[0]),
    .req_credit(slice_req_credit[0]),
    .rsp_valid(slice_rsp_valid[0]),
    .rsp_data(slice_rsp_data[0]),
    .rsp_port(slice_rsp_port[0]),
    .rsp_credit(slice_rsp_credit[0]),
    .lnk_valid(slice_lnk_valid[0]),
    .lnk_data(slice_lnk_data[0]),
    .lnk_credit(slice_lnk_credit[0]),
    .fill_valid(slice_fill_valid[0]),
    .fill_data(fill_data),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_data(bist_data),
    .bist_cmp(bist_cmp),
    .bist_exp(bist_exp),
    .bist_clear(bist_clear),
    .bist_addr(bist_addr),
    .bist_fail(slice_bist_fail[0]),
    .ctl_epoch_interval(epoch_interval),
    .ctl_init_start(init_start),
    .evt_init_done(slice_init_done[0]),
    .evt_hit(slice_event[0][0]),
    .evt_miss(slice_event[1][0]),
    .evt_fill_request(slice_event[2][0]),
    .evt_writeback(slice_event[3][0]),
    .evt_local_fill(slice_event[4][0]),
    .evt_parity_error(slice_event[5][0]),
    .evt_count_error(slice_event[6][0]),
    .evt_opcode_error(slice_event[7][0]),
    .evt_fill_error(slice_event[8][0])
  );

  qsc_slice u_slice_1 (
    .clk_core(clk_core),
    .rst_core_n(slice_rst_n[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({slice_scan_out[1][0], scan_head_q[1]}),
    .scan_out(slice_scan_out[1]),
    .req_valid(slice_req_valid[1]),
    .req_data(slice_req_data[1]),
    .req_port(slice_req_port[1]),
    .req_credit(slice_req_credit[1]),
    .rsp_valid(slice_rsp_valid[1]),
    .rsp_data(slice_rsp_data[1]),
    .rsp_port(slice_rsp_port[1]),
    .rsp_credit(slice_rsp_credit[1]),
    .lnk_valid(slice_lnk_valid[1]),
    .lnk_data(slice_lnk_data[1]),
    .lnk_credit(slice_lnk_credit[1]),
    .fill_valid(slice_fill_valid[1]),
    .fill_data(fill_data),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_data(bist_data),
    .bist_cmp(bist_cmp),
    .bist_exp(bist_exp),
    .bist_clear(bist_clear),
    .bist_addr(bist_addr),
    .bist_fail(slice_bist_fail[1]),
    .ctl_epoch_interval(epoch_interval),
    .ctl_init_start(init_start),
    .evt_init_done(slice_init_done[1]),
    .evt_hit(slice_event[0][1]),
    .evt_miss(slice_event[1][1]),
    .evt_fill_request(slice_event[2][1]),
    .evt_writeback(slice_event[3][1]),
    .evt_local_fill(slice_event[4][1]),
    .evt_parity_error(slice_event[5][1]),
    .evt_count_error(slice_event[6][1]),
    .evt_opcode_error(slice_event[7][1]),
    .evt_fill_error(slice_event[8][1])
  );

  qsc_slice u_slice_2 (
    .clk_core(clk_core),
    .rst_core_n(slice_rst_n[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({slice_scan_out[2][0], scan_head_q[2]}),
    .scan_out(slice_scan_out[2]),
    .req_valid(slice_req_valid[2]),
    .req_data(slice_req_data[2]),
    .req_port(slice_req_port[2]),
    .req_credit(slice_req_credit[2]),
    .rsp_valid(slice_rsp_valid[2]),
    .rsp_data(slice_rsp_data[2]),
    .rsp_port(slice_rsp_port[2]),
    .rsp_credit(slice_rsp_credit[2]),
    .lnk_valid(slice_lnk_valid[2]),
    .lnk_data(slice_lnk_data[2]),
    .lnk_credit(slice_lnk_credit[2]),
    .fill_valid(slice_fill_valid[2]),
    .fill_data(fill_data),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_data(bist_data),
    .bist_cmp(bist_cmp),
    .bist_exp(bist_exp),
    .bist_clear(bist_clear),
    .bist_addr(bist_addr),
    .bist_fail(slice_bist_fail[2]),
    .ctl_epoch_interval(epoch_interval),
    .ctl_init_start(init_start),
    .evt_init_done(slice_init_done[2]),
    .evt_hit(slice_event[0][2]),
    .evt_miss(slice_event[1][2]),
    .evt_fill_request(slice_event[2][2]),
    .evt_writeback(slice_event[3][2]),
    .evt_local_fill(slice_event[4][2]),
    .evt_parity_error(slice_event[5][2]),
    .evt_count_error(slice_event[6][2]),
    .evt_opcode_error(slice_event[7][2]),
    .evt_fill_error(slice_event[8][2])
  );

  qsc_slice u_slice_3 (
    .clk_core(clk_core),
    .rst_core_n(slice_rst_n[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({slice_scan_out[3][0], scan_head_q[3]}),
    .scan_out(slice_scan_out[3]),
    .req_valid(slice_req_valid[3]),
    .req_data(slice_req_data[3]),
    .req_port(slice_req_port[3]),
    .req_credit(slice_req_credit[3]),
    .rsp_valid(slice_rsp_valid[3]),
    .rsp_data(slice_rsp_data[3]),
    .rsp_port(slice_rsp_port[3]),
    .rsp_credit(slice_rsp_credit[3]),
    .lnk_valid(slice_lnk_valid[3]),
    .lnk_data(slice_lnk_data[3]),
    .lnk_credit(slice_lnk_credit[3]),
    .fill_valid(slice_fill_valid[3]),
    .fill_data(fill_data),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_data(bist_data),
    .bist_cmp(bist_cmp),
    .bist_exp(bist_exp),
    .bist_clear(bist_clear),
    .bist_addr(bist_addr),
    .bist_fail(slice_bist_fail[3]),
    .ctl_epoch_interval(epoch_interval),
    .ctl_init_start(init_start),
    .evt_init_done(slice_init_done[3]),
    .evt_hit(slice_event[0][3]),
    .evt_miss(slice_event[1][3]),
    .evt_fill_request(slice_event[2][3]),
    .evt_writeback(slice_event[3][3]),
    .evt_local_fill(slice_event[4][3]),
    .evt_parity_error(slice_event[5][3]),
    .evt_count_error(slice_event[6][3]),
    .evt_opcode_error(slice_event[7][3]),
    .evt_fill_error(slice_event[8][3])
  );

  qsc_slice u_slice_4 (
    .clk_core(clk_core),
    .rst_core_n(slice_rst_n[4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({slice_scan_out[4][0], scan_head_q[4]}),
    .scan_out(slice_scan_out[4]),
    .req_valid(slice_req_valid[4]),
    .req_data(slice_req_data[4]),
    .req_port(slice_req_port[4]),
    .req_credit(slice_req_credit[4]),
    .rsp_valid(slice_rsp_valid[4]),
    .rsp_data(slice_rsp_data[4]),
    .rsp_port(slice_rsp_port[4]),
    .rsp_credit(slice_rsp_credit[4]),
    .lnk_valid(slice_lnk_valid[4]),
    .lnk_data(slice_lnk_data[4]),
    .lnk_credit(slice_lnk_credit[4]),
    .fill_valid(slice_fill_valid[4]),
    .fill_data(fill_data),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_data(bist_data),
    .bist_cmp(bist_cmp),
    .bist_exp(bist_exp),
    .bist_clear(bist_clear),
    .bist_addr(bist_addr),
    .bist_fail(slice_bist_fail[4]),
    .ctl_epoch_interval(epoch_interval),
    .ctl_init_start(init_start),
    .evt_init_done(slice_init_done[4]),
    .evt_hit(slice_event[0][4]),
    .evt_miss(slice_event[1][4]),
    .evt_fill_request(slice_event[2][4]),
    .evt_writeback(slice_event[3][4]),
    .evt_local_fill(slice_event[4][4]),
    .evt_parity_error(slice_event[5][4]),
    .evt_count_error(slice_event[6][4]),
    .evt_opcode_error(slice_event[7][4]),
    .evt_fill_error(slice_event[8][4])
  );

  qsc_slice u_slice_5 (
    .clk_core(clk_core),
    .rst_core_n(slice_rst_n[5]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({slice_scan_out[5][0], scan_head_q[5]}),
    .scan_out(slice_scan_out[5]),
    .req_valid(slice_req_valid[5]),
    .req_data(slice_req_data[5]),
    .req_port(slice_req_port[5]),
    .req_credit(slice_req_credit[5]),
    .rsp_valid(slice_rsp_valid[5]),
    .rsp_data(slice_rsp_data[5]),
    .rsp_port(slice_rsp_port[5]),
    .rsp_credit(slice_rsp_credit[5]),
    .lnk_valid(slice_lnk_valid[5]),
    .lnk_data(slice_lnk_data[5]),
    .lnk_credit(slice_lnk_credit[5]),
    .fill_valid(slice_fill_valid[5]),
    .fill_data(fill_data),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_data(bist_data),
    .bist_cmp(bist_cmp),
    .bist_exp(bist_exp),
    .bist_clear(bist_clear),
    .bist_addr(bist_addr),
    .bist_fail(slice_bist_fail[5]),
    .ctl_epoch_interval(epoch_interval),
    .ctl_init_start(init_start),
    .evt_init_done(slice_init_done[5]),
    .evt_hit(slice_event[0][5]),
    .evt_miss(slice_event[1][5]),
    .evt_fill_request(slice_event[2][5]),
    .evt_writeback(slice_event[3][5]),
    .evt_local_fill(slice_event[4][5]),
    .evt_parity_error(slice_event[5][5]),
    .evt_count_error(slice_event[6][5]),
    .evt_opcode_error(slice_event[7][5]),
    .evt_fill_error(slice_event[8][5])
  );

  qsc_slice u_slice_6 (
    .clk_core(clk_core),
    .rst_core_n(slice_rst_n[6]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({slice_scan_out[6][0], scan_head_q[6]}),
    .scan_out(slice_scan_out[6]),
    .req_valid(slice_req_valid[6]),
    .req_data(slice_req_data[6]),
    .req_port(slice_req_port[6]),
    .req_credit(slice_req_credit[6]),
    .rsp_valid(slice_rsp_valid[6]),
    .rsp_data(slice_rsp_data[6]),
    .rsp_port(slice_rsp_port[6]),
    .rsp_credit(slice_rsp_credit[6]),
    .lnk_valid(slice_lnk_valid[6]),
    .lnk_data(slice_lnk_data[6]),
    .lnk_credit(slice_lnk_credit[6]),
    .fill_valid(slice_fill_valid[6]),
    .fill_data(fill_data),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_data(bist_data),
    .bist_cmp(bist_cmp),
    .bist_exp(bist_exp),
    .bist_clear(bist_clear),
    .bist_addr(bist_addr),
    .bist_fail(slice_bist_fail[6]),
    .ctl_epoch_interval(epoch_interval),
    .ctl_init_start(init_start),
    .evt_init_done(slice_init_done[6]),
    .evt_hit(slice_event[0][6]),
    .evt_miss(slice_event[1][6]),
    .evt_fill_request(slice_event[2][6]),
    .evt_writeback(slice_event[3][6]),
    .evt_local_fill(slice_event[4][6]),
    .evt_parity_error(slice_event[5][6]),
    .evt_count_error(slice_event[6][6]),
    .evt_opcode_error(slice_event[7][6]),
    .evt_fill_error(slice_event[8][6])
  );

  qsc_slice u_slice_7 (
    .clk_core(clk_core),
    .rst_core_n(slice_rst_n[7]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({slice_scan_out[7][0], scan_head_q[7]}),
    .scan_out(slice_scan_out[7]),
    .req_valid(slice_req_valid[7]),
    .req_data(slice_req_data[7]),
    .req_port(slice_req_port[7]),
    .req_credit(slice_req_credit[7]),
    .rsp_valid(slice_rsp_valid[7]),
    .rsp_data(slice_rsp_data[7]),
    .rsp_port(slice_rsp_port[7]),
    .rsp_credit(slice_rsp_credit[7]),
    .lnk_valid(slice_lnk_valid[7]),
    .lnk_data(slice_lnk_data[7]),
    .lnk_credit(slice_lnk_credit[7]),
    .fill_valid(slice_fill_valid[7]),
    .fill_data(fill_data),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_data(bist_data),
    .bist_cmp(bist_cmp),
    .bist_exp(bist_exp),
    .bist_clear(bist_clear),
    .bist_addr(bist_addr),
    .bist_fail(slice_bist_fail[7]),
    .ctl_epoch_interval(epoch_interval),
    .ctl_init_start(init_start),
    .evt_init_done(slice_init_done[7]),
    .evt_hit(slice_event[0][7]),
    .evt_miss(slice_event[1][7]),
    .evt_fill_request(slice_event[2][7]),
    .evt_writeback(slice_event[3][7]),
    .evt_local_fill(slice_event[4][7]),
    .evt_parity_error(slice_event[5][7]),
    .evt_count_error(slice_event[6][7]),
    .evt_opcode_error(slice_event[7][7]),
    .evt_fill_error(slice_event[8][7])
  );

  // SCAN CHAINS
  // Chain 8 runs through the top's own flip-flops and is stitched by the flow.
  for (genvar s = 0; s < 8; s++) begin : g_scan
    assign scan_out[s] = slice_scan_out[s][1];
  end

  assign scan_out[8] = 1'b0;

  // RETURN PATH
  qsc_return_path u_return_path (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .slice_valid(slice_rsp_valid),
    .slice_data(slice_rsp_data),
    .slice_port(slice_rsp_port),
    .slice_credit(slice_rsp_credit),
    .port_valid(port_rsp_valid),
    .port_ready(port_rsp_ready),
    .port_data(port_rsp_data)
  );

  // LINK UNIT
  qsc_link_unit u_link_unit (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .credit_enable(port_open),
    .slice_valid(slice_lnk_valid),
    .slice_data(slice_lnk_data),
    .slice_credit(slice_lnk_credit),
    .mem_req_valid(mem_req_valid),
    .mem_req_data(mem_req_data),
    .mem_req_credit(mem_req_credit),
    .mem_rsp_valid(mem_rsp_valid),
    .mem_rsp_data(mem_rsp_data),
    .mem_rsp_credit(mem_rsp_credit),
    .fill_valid(slice_fill_valid),
    .fill_data(fill_data),
    .link_error(link_error)
  );

  // BIST
  qsc_bist_controller u_bist_controller (
    .clk(clk_core),
    .rst_n(ctl_rst_n),
    .start(bist_start),
    .slice_init_done(slice_init_done),
    .request_taken(port_req_valid & port_req_ready),
    .slice_bist_fail(slice_bist_fail),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_data(bist_data),
    .bist_cmp(bist_cmp),
    .bist_exp(bist_exp),
    .bist_clear(bist_clear),
    .bist_addr(bist_addr),
    .init_start(init_start),
    .port_open(port_open),
    .init_done(init_done),
    .traffic_seen(traffic_seen),
    .busy(bist_busy),
    .done(bist_done),
    .fail(bist_fail),
    .refused(bist_refused),
    .fail_map(bist_fail_map)
  );

  // STATISTICS
  qsc_statistics u_statistics (
    .clk(clk_core),
    .rst_n(ctl_rst_n),
    .slice_event(slice_event),
    .link_error(link_error),
    .clear_counters(clear_counters),
    .clear_link_error(clear_link_error),
    .count(count),
    .link_error_seen(link_error_seen)
  );

  // CONFIGURATION
  qsc_config_core u_config_core (
    .clk(clk_core),
    .rst_n(ctl_rst_n),
    .epoch_interval_cfg(epoch_interval_cfg),
    .epoch_write_cfg(epoch_write_cfg),
    .bist_start_cfg(bist_start_cfg),
    .clear_counters_cfg(clear_counters_cfg),
    .clear_link_error_cfg(clear_link_error_cfg),
    .epoch_interval(epoch_interval),
    .bist_start(bist_start),
    .clear_counters(clear_counters),
    .clear_link_error(clear_link_error)
  );

  qsc_axi_regs u_axi_regs (
    .clk(clk_cfg),
    .cfg_rst_n(cfg_rst_n),
    .axi_rst_n(axi_rst_n),
    .core_rst_n(core_rst_n),
    .cfg_awvalid(cfg_awvalid),
    .cfg_awready(cfg_awready),
    .cfg_awaddr(cfg_awaddr),
    .cfg_wvalid(cfg_wvalid),
    .cfg_wready(cfg_wready),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_bvalid(cfg_bvalid),
    .cfg_bready(cfg_bready),
    .cfg_bresp(cfg_bresp),
    .cfg_arvalid(cfg_arvalid),
    .cfg_arready(cfg_arready),
    .cfg_araddr(cfg_araddr),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rready(cfg_rready),
    .cfg_rdata(cfg_rdata),
    .cfg_rresp(cfg_rresp),
    .epoch_interval(epoch_interval_cfg),
    .epoch_write(epoch_write_cfg),
    .bist_start(bist_start_cfg),
    .clear_counters(clear_counters_cfg),
    .clear_link_error(clear_link_error_cfg),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_refused(bist_refused),
    .bist_fail_map(bist_fail_map),
    .init_done(init_done),
    .link_error(link_error_seen),
    .traffic_seen(traffic_seen),
    .count(count)
  );

endmodule
