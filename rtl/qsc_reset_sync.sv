// Reset synchronizers of both clocks and the reset copies that leave the top.
module qsc_reset_sync (
  input  logic       clk_core,
  input  logic       clk_cfg,
  input  logic       rst_core_n,
  input  logic       rst_cfg_n,
  output logic       core_rst_n,   // top logic on clk_core, update and link ports
  output logic [7:0] slice_rst_n,  // one register for each slice
  output logic       ctl_rst_n,    // statistics, BIST controller and configuration copy on clk_core
  output logic       cfg_rst_n,    // configuration registers on clk_cfg
  output logic       axi_rst_n     // AXI4-Lite handshakes on clk_cfg
);

  // SYNCHRONIZERS
  qsc_sync u_core_sync (
    .clk(clk_core),
    .d(rst_core_n),
    .q(core_rst_n)
  );

  qsc_sync u_cfg_sync (
    .clk(clk_cfg),
    .d(rst_cfg_n),
    .q(cfg_rst_n)
  );

  // SLICE RESET COPIES
  // One register for each slice, placed beside that slice's reset pin, so that no reset net crosses
  // the die in the cycle in which it is used. The eight registers share their input, so synthesis
  // would merge them into one; the keep attribute on each block stops that here, in the RTL, so that
  // any synthesis of this unit keeps them apart.
  for (genvar slice = 0; slice < 8; slice++) begin : g_slice_rst
    (* keep *)
    always_ff @(posedge clk_core) begin
      slice_rst_n[slice] <= core_rst_n;
    end
  end

  // CONTROL RESET COPY
  // The clk_core logic behind the AXI4-Lite port takes its reset one clk_core edge after core_rst_n
  // falls, as the slices do. The port's readies see core_rst_n itself (qsc_axi_regs), so they are low
  // at every clk_cfg edge after that logic has taken its reset, with either phase of clk_cfg. The
  // register shares its input with the slice copies, so the keep attribute stops synthesis merging it.
  (* keep *)
  always_ff @(posedge clk_core) begin
    ctl_rst_n <= core_rst_n;
  end

  // AXI4-LITE HOLD
  // The clk_cfg side samples the core reset directly: both clocks come from one source.
  // With the handshake logic leaving reset one edge later, the port stays closed for
  // two clk_cfg cycles after both resets are released.
  always_ff @(posedge clk_cfg) begin
    axi_rst_n <= cfg_rst_n && core_rst_n;
  end

endmodule
