// March C- run over every macro of the eight slices, with the start checks and status.
module qsc_bist_controller (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,             // one pulse for each BIST_CTRL.start write
  input  logic [7:0] slice_init_done,
  input  logic [3:0] request_taken,     // update requests accepted this cycle
  input  logic [7:0] slice_bist_fail,
  output logic       bist_en,
  output logic       bist_we,
  output logic       bist_data,
  output logic       bist_cmp,
  output logic       bist_exp,
  output logic       bist_clear,
  output logic [7:0] bist_addr,
  output logic       init_start,
  output logic       port_open,         // updates may be accepted
  output logic       init_done,         // STATUS.init_done
  output logic       traffic_seen,
  output logic       busy,
  output logic       done,
  output logic       fail,
  output logic       refused,
  output logic [7:0] fail_map
);

  // A start closes the ports for two cycles before it is judged, so that a request taken
  // in the same cycle as the start is in traffic_seen and refuses it.
  // The last read reaches the slice's bist_fail about four cycles after it leaves here:
  // DRAIN keeps bist_en high past that and samples the flags later still. REINIT holds
  // STATUS.init_done low until every slice has lowered evt_init_done after ctl_init_start.
  typedef enum logic [2:0] {
    IDLE,
    ARM,
    CHECK,
    RUN,
    DRAIN,
    REINIT
  } state_t;

  localparam logic [7:0] BusOff = 8'd7;     // DRAIN count that ends bist_en
  localparam logic [7:0] DrainEnd = 8'd11;
  localparam logic [7:0] ReinitEnd = 8'd15;

  state_t     state;
  logic [2:0] element;      // March C- element, 0 to 5
  logic       second_half;  // write after the read of elements 1 to 4
  logic [7:0] count;        // address in RUN, cycles in DRAIN and REINIT
  logic       all_init_done;
  logic [7:0] fail_seen;
  logic       two_step;
  logic       step_read;
  logic       step_last;
  logic       start_allowed;

  assign busy = state == RUN || state == DRAIN;
  assign port_open = all_init_done && state == IDLE;
  assign init_done = all_init_done && !(busy || state == REINIT);
  assign fail = fail_map != '0;
  assign start_allowed = all_init_done && !traffic_seen;

  // MARCH C- STEP
  // Element 0 writes 0, elements 1 to 4 read !element[0] and write element[0], element 5 reads 0.
  assign two_step = element != 3'd0 && element != 3'd5;
  assign step_read = two_step ? !second_half : element == 3'd5;
  assign step_last = !two_step || second_half;

  // SLICE STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      all_init_done <= 1'b0;
      traffic_seen <= 1'b0;
    end else begin
      all_init_done <= slice_init_done == 8'hff;
      traffic_seen <= traffic_seen || request_taken != '0;
    end
  end

  always_ff @(posedge clk) begin
    fail_seen <= slice_bist_fail;
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= '0;
      second_half <= 1'b0;
      count <= '0;
      bist_en <= 1'b0;
      bist_we <= 1'b0;
      bist_cmp <= 1'b0;
      bist_clear <= 1'b0;
      init_start <= 1'b0;
      done <= 1'b0;
      refused <= 1'b0;
      fail_map <= '0;
    end else begin
      bist_we <= 1'b0;
      bist_cmp <= 1'b0;
      bist_clear <= 1'b0;
      init_start <= 1'b0;

      if (start && state != IDLE) begin
        refused <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (start && start_allowed) begin
            state <= ARM;
          end else if (start) begin
            refused <= 1'b1;
          end
        end

        ARM: begin
          state <= CHECK;
        end

        CHECK: begin
          if (start_allowed) begin
            state <= RUN;
            element <= '0;
            second_half <= 1'b0;
            count <= '0;
            done <= 1'b0;
            refused <= 1'b0;
            fail_map <= '0;
            bist_en <= 1'b1;
            bist_clear <= 1'b1;
          end else begin
            state <= IDLE;
            refused <= 1'b1;
          end
        end

        RUN: begin
          bist_we <= !step_read;
          bist_cmp <= step_read;
          second_half <= two_step && !second_half;
          if (step_last) begin
            count <= count + 1'b1;
            if (count == 8'hff) begin
              element <= element + 1'b1;
              if (element == 3'd5) begin
                state <= DRAIN;
              end
            end
          end
        end

        DRAIN: begin
          count <= count + 1'b1;
          if (count == BusOff) begin
            bist_en <= 1'b0;
          end
          if (count == DrainEnd) begin
            state <= REINIT;
            count <= '0;
            done <= 1'b1;
            fail_map <= fail_seen;
            init_start <= 1'b1;
          end
        end

        default: begin  // REINIT
          count <= count + 1'b1;
          if (count == ReinitEnd) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // BUS DATA
  // Elements 3 and 4 run downwards: the address is the inverted count.
  always_ff @(posedge clk) begin
    bist_data <= element[0];
    bist_exp <= !element[0];
    bist_addr <= (element == 3'd3 || element == 3'd4) ? ~count : count;
  end

endmodule
