// Response path from the eight slices to the four port outputs.
module qsc_return_path (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [7:0]       slice_valid,
  input  logic [7:0][37:0] slice_data,
  input  logic [7:0][1:0]  slice_port,
  output logic [7:0]       slice_credit,
  output logic [3:0]       port_valid,
  input  logic [3:0]       port_ready,
  output logic [3:0][37:0] port_data
);

  logic [7:0]       queue_valid;
  logic [7:0][39:0] queue_head;  // {port, response}
  logic [7:0]       queue_pop;
  logic [3:0][7:0]  pick;        // by port, then slice
  logic [3:0]       buffer_ready;

  // RESPONSE QUEUES
  for (genvar s = 0; s < 8; s++) begin : g_slice
    logic        middle_valid;
    logic [39:0] middle_data;

    // MID-SPINE REGISTER
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        middle_valid <= 1'b0;
      end else begin
        middle_valid <= slice_valid[s];
      end
    end

    always_ff @(posedge clk) begin
      middle_data <= {slice_port[s], slice_data[s]};
    end

    qsc_fifo #(
      .POINTER_BITS(3),
      .WIDTH(40)
    ) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .push(middle_valid),
      .push_data(middle_data),
      .pop(queue_pop[s]),
      .not_empty(queue_valid[s]),
      .head(queue_head[s])
    );

    // CREDIT RETURN
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slice_credit[s] <= 1'b0;
      end else begin
        slice_credit[s] <= queue_pop[s];
      end
    end
  end

  // PORT PICK AND OUTPUT BUFFERS
  for (genvar p = 0; p < 4; p++) begin : g_port
    logic [7:0]  request;
    logic [37:0] picked_data;

    for (genvar s = 0; s < 8; s++) begin : g_request
      assign request[s] = queue_valid[s] && queue_head[s][39:38] == 2'(p) && buffer_ready[p];
    end

    qsc_round_robin #(
      .WIDTH(8)
    ) u_arbiter (
      .clk(clk),
      .rst_n(rst_n),
      .request(request),
      .grant(pick[p])
    );

    always_comb begin
      picked_data = '0;
      for (int s = 0; s < 8; s++) begin
        picked_data = picked_data | ({38{pick[p][s]}} & queue_head[s][37:0]);
      end
    end

    qsc_skid_buffer #(
      .WIDTH(38)
    ) u_output (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .open(1'b1),
      .in_valid(pick[p] != '0),
      .in_ready(buffer_ready[p]),
      .in_data(picked_data),
      .out_valid(port_valid[p]),
      .out_ready(port_ready[p]),
      .out_data(port_data[p])
    );
  end

  always_comb begin
    queue_pop = '0;
    for (int p = 0; p < 4; p++) begin
      queue_pop = queue_pop | pick[p];
    end
  end

endmodule
