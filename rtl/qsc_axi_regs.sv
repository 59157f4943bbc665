// AXI4-Lite register slave on clk_cfg.
module qsc_axi_regs (
  input  logic             clk,
  input  logic             cfg_rst_n,         // configuration registers
  input  logic             axi_rst_n,         // handshakes, low while either reset acts
  input  logic             core_rst_n,        // synchronized core reset, from clk_core
  input  logic             cfg_awvalid,
  output logic             cfg_awready,
  input  logic [11:0]      cfg_awaddr,
  input  logic             cfg_wvalid,
  output logic             cfg_wready,
  input  logic [31:0]      cfg_wdata,
  input  logic [3:0]       cfg_wstrb,
  output logic             cfg_bvalid,
  input  logic             cfg_bready,
  output logic [1:0]       cfg_bresp,
  input  logic             cfg_arvalid,
  output logic             cfg_arready,
  input  logic [11:0]      cfg_araddr,
  output logic             cfg_rvalid,
  input  logic             cfg_rready,
  output logic [31:0]      cfg_rdata,
  output logic [1:0]       cfg_rresp,
  output logic [19:0]      epoch_interval,
  output logic             epoch_write,       // strobes, one clk_cfg cycle long
  output logic             bist_start,
  output logic             clear_counters,
  output logic             clear_link_error,
  input  logic             bist_busy,         // clk_core state from here on
  input  logic             bist_done,
  input  logic             bist_fail,
  input  logic             bist_refused,
  input  logic [7:0]       bist_fail_map,
  input  logic             init_done,
  input  logic             link_error,
  input  logic             traffic_seen,
  input  logic [8:0][31:0] count
);

  localparam logic [9:0] RegId = 10'h000;
  localparam logic [9:0] RegEpochInterval = 10'h001;
  localparam logic [9:0] RegBistCtrl = 10'h002;
  localparam logic [9:0] RegBistStatus = 10'h003;
  localparam logic [9:0] RegStatus = 10'h004;
  localparam logic [9:0] RegClear = 10'h005;
  localparam logic [9:0] RegCounters = 10'h040;  // HITS, then one word a counter

  logic        address_held;
  logic        data_held;
  logic        write_fire;
  logic        to_epoch;
  logic        to_bist;
  logic        to_clear;
  logic [19:0] write_data;
  logic [2:0]  write_strobe;
  logic        address_held_next;
  logic        data_held_next;
  logic        bvalid_next;
  logic        rvalid_next;
  logic [19:0] epoch_merged;
  logic [31:0] read_data;
  logic        resets_off;

  assign cfg_bresp = 2'b00;
  assign cfg_rresp = 2'b00;

  // PORT CLOSING
  // The readies are cleared by the synchronized resets themselves, one clk_cfg edge before axi_rst_n
  // acts: at the clk_cfg edge after cfg_rst_n falls, the edge at which the configuration registers
  // take their reset, and at the first clk_cfg edge after core_rst_n falls, no later than the
  // clk_core edge at which the logic behind the port takes its reset (ctl_rst_n). Reopening waits
  // for axi_rst_n as before. core_rst_n crosses from clk_core over one clk_core period.
  assign resets_off = cfg_rst_n && core_rst_n;

  // WRITE HANDSHAKE
  // Address and data may arrive in either order; the write happens the cycle after both are held.
  assign write_fire = address_held && data_held;
  assign address_held_next = !write_fire && (address_held || (cfg_awvalid && cfg_awready));
  assign data_held_next = !write_fire && (data_held || (cfg_wvalid && cfg_wready));
  assign bvalid_next = write_fire || (cfg_bvalid && !cfg_bready);

  always_ff @(posedge clk) begin
    if (!axi_rst_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      cfg_bvalid <= 1'b0;
      cfg_awready <= 1'b0;
      cfg_wready <= 1'b0;
    end else begin
      address_held <= address_held_next;
      data_held <= data_held_next;
      cfg_bvalid <= bvalid_next;
      cfg_awready <= !address_held_next && !bvalid_next && resets_off;
      cfg_wready <= !data_held_next && !bvalid_next && resets_off;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_awvalid && cfg_awready) begin
      to_epoch <= cfg_awaddr[11:2] == RegEpochInterval;
      to_bist <= cfg_awaddr[11:2] == RegBistCtrl;
      to_clear <= cfg_awaddr[11:2] == RegClear;
    end
    if (cfg_wvalid && cfg_wready) begin
      write_data <= cfg_wdata[19:0];
      write_strobe <= cfg_wstrb[2:0];
    end
  end

  // WRITABLE REGISTERS
  always_comb begin
    epoch_merged[7:0] = write_strobe[0] ? write_data[7:0] : epoch_interval[7:0];
    epoch_merged[15:8] = write_strobe[1] ? write_data[15:8] : epoch_interval[15:8];
    epoch_merged[19:16] = write_strobe[2] ? write_data[19:16] : epoch_interval[19:16];
  end

  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      epoch_interval <= 20'd4096;
    end else if (write_fire && to_epoch) begin
      epoch_interval <= (epoch_merged < 20'd1024) ? 20'd1024 : epoch_merged;
    end
  end

  always_ff @(posedge clk) begin
    if (!axi_rst_n) begin
      epoch_write <= 1'b0;
      bist_start <= 1'b0;
      clear_counters <= 1'b0;
      clear_link_error <= 1'b0;
    end else begin
      epoch_write <= write_fire && to_epoch;
      bist_start <= write_fire && to_bist && write_strobe[0] && write_data[0];
      clear_counters <= write_fire && to_clear && write_strobe[0] && write_data[0];
      clear_link_error <= write_fire && to_clear && write_strobe[0] && write_data[1];
    end
  end

  // READ
  // The read data is taken on the edge that accepts the address, counters included.
  always_comb begin
    read_data = '0;
    case (cfg_araddr[11:2])
      RegId: read_data = 32'h51C0_0100;
      RegEpochInterval: read_data = {12'd0, epoch_interval};
      RegBistStatus: read_data = {16'd0, bist_fail_map, 4'd0, bist_refused, bist_fail, bist_done, bist_busy};
      RegStatus: read_data = {29'd0, traffic_seen, link_error, init_done};
      default: begin
        if (cfg_araddr[11:6] == RegCounters[9:4] && cfg_araddr[5:2] <= 4'd8) begin
          read_data = count[cfg_araddr[5:2]];
        end
      end
    endcase
  end

  assign rvalid_next = (cfg_arvalid && cfg_arready) || (cfg_rvalid && !cfg_rready);

  always_ff @(posedge clk) begin
    if (!axi_rst_n) begin
      cfg_rvalid <= 1'b0;
      cfg_arready <= 1'b0;
    end else begin
      cfg_rvalid <= rvalid_next;
      cfg_arready <= !rvalid_next && resets_off;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_arvalid && cfg_arready) begin
      cfg_rdata <= read_data;
    end
  end

endmodule
