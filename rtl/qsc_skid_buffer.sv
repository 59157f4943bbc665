// Two-entry buffer whose ready and head both come straight from registers.
module qsc_skid_buffer #(
  parameter int WIDTH = 48
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             open,       // new entries allowed
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             push;
  logic             pop;
  logic             head_load;
  logic             skid_load;
  logic             skid_valid_next;
  logic             head_clk;
  logic             skid_clk;

  assign push = in_valid && in_ready;
  assign pop = out_valid && out_ready;

  // LOAD ENABLES
  // in_ready is only high while the skid entry is free, so a push never meets a full skid.
  assign head_load = (push && (!out_valid || pop)) || (skid_valid && pop);
  assign skid_load = push && out_valid && !pop;
  assign skid_valid_next = (skid_valid && !pop) || skid_load;

  // VALID AND READY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= (out_valid && !pop) || push || skid_valid;
      skid_valid <= skid_valid_next;
      in_ready <= open && !skid_valid_next;
    end
  end

  // DATA
  qsc_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .scan_en(scan_en),
    .gated_clk(head_clk)
  );

  qsc_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .scan_en(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge head_clk) begin
    out_data <= skid_valid ? skid_data : in_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
