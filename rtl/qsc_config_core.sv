// clk_core copy of the configuration and the commands written on clk_cfg.
module qsc_config_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [19:0] epoch_interval_cfg,
  input  logic        epoch_write_cfg,       // clk_cfg strobes, one clk_cfg cycle long
  input  logic        bist_start_cfg,
  input  logic        clear_counters_cfg,
  input  logic        clear_link_error_cfg,
  output logic [19:0] epoch_interval,
  output logic        bist_start,            // clk_core pulses
  output logic        clear_counters,
  output logic        clear_link_error
);

  logic strobe;
  logic strobe_seen;
  logic strobe_new;

  // COMMAND EDGE
  // A clk_cfg strobe spans two clk_core cycles. Commands act on the first only, so that one
  // write starts one BIST run; writes are at least three clk_cfg cycles apart, so strobes
  // never merge. The epoch copy simply loads twice.
  assign strobe = bist_start_cfg || clear_counters_cfg || clear_link_error_cfg;
  assign strobe_new = strobe && !strobe_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe_seen <= 1'b0;
    end else begin
      strobe_seen <= strobe;
    end
  end

  assign bist_start = bist_start_cfg && strobe_new;
  assign clear_counters = clear_counters_cfg && strobe_new;
  assign clear_link_error = clear_link_error_cfg && strobe_new;

  // EPOCH INTERVAL COPY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_interval <= 20'd4096;
    end else if (epoch_write_cfg) begin
      epoch_interval <= epoch_interval_cfg;
    end
  end

endmodule
