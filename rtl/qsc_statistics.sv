// Event counters of the block and the sticky link error flag.
module qsc_statistics (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [8:0][7:0]  slice_event,       // by counter, then slice
  input  logic             link_error,        // dropped by the link unit
  input  logic             clear_counters,
  input  logic             clear_link_error,
  output logic [8:0][31:0] count,             // HITS up to LINK_ERRORS
  output logic             link_error_seen
);

  localparam int LinkErrors = 8;

  logic [8:0][7:0] event_seen;
  logic            link_error_taken;

  function automatic logic [3:0] ones(input logic [8:0] bits);
    ones = '0;
    for (int i = 0; i < 9; i++) begin
      ones = ones + 4'(bits[i]);
    end
  endfunction

  // EVENT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_seen <= '0;
      link_error_taken <= 1'b0;
    end else begin
      event_seen <= slice_event;
      link_error_taken <= link_error;
    end
  end

  // COUNTERS
  for (genvar c = 0; c < 9; c++) begin : g_counter
    logic [8:0] events;

    if (c == LinkErrors) begin : g_link
      assign events = {link_error_taken, event_seen[c]};
    end else begin : g_slice
      assign events = {1'b0, event_seen[c]};
    end

    always_ff @(posedge clk) begin
      if (!rst_n || clear_counters) begin
        count[c] <= '0;
      end else begin
        count[c] <= count[c] + 32'(ones(events));
      end
    end
  end

  // LINK ERROR FLAG
  // A clear wins over an error in the same cycle, as it does for the counters.
  always_ff @(posedge clk) begin
    if (!rst_n || clear_link_error) begin
      link_error_seen <= 1'b0;
    end else if (event_seen[LinkErrors] != '0 || link_error_taken) begin
      link_error_seen <= 1'b1;
    end
  end

endmodule
