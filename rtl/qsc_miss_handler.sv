// Miss entries, parking slots and the replay order of parked updates.
module qsc_miss_handler
  import qsc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // I STAGE
  input  logic        read_bank,
  input  logic        credit_ok,
  output logic        install_valid,
  output logic [2:0]  install_entry,
  output line_t       install_line,
  output logic        replay_valid,
  output logic        replay_retry,    // owner of a WAIT_WAY entry tries for a way
  output logic [2:0]  replay_entry,
  output request_t    replay_request,
  output logic [1:0]  replay_port,
  input  logic        replay_take,

  // RC STAGE
  input  logic        rc_request,
  input  logic        rc_retry,
  input  logic        rc_install,
  input  request_t    rc_req,
  input  logic [1:0]  rc_port,
  input  logic [2:0]  rc_entry,
  output logic        match,
  output logic [3:0]  held,
  output logic [1:0]  entry_way,
  output logic [63:0] entry_word,
  input  logic        park,
  input  logic        claim,
  input  logic [1:0]  victim_way,
  input  logic        wb_hit,
  input  logic [63:0] wb_word,

  // FILLS
  input  logic        fill_valid,
  input  line_t       fill_line,
  input  logic [63:0] fill_word,
  output logic        evt_fill_error,

  // FILL REQUESTS
  output logic        request_valid,
  output line_t       request_line,
  input  logic        request_taken,

  // RESOURCES
  output logic [3:0]  free_entries,
  output logic [4:0]  free_slots,
  output logic [3:0]  wait_entries
);

  localparam int SlotWidth = $clog2(ParkSlots);

  typedef struct packed {
    logic       owner;
    logic [2:0] entry;
    logic [1:0] port;
    request_t   request;
  } slot_t;

  // ENTRY STATE
  miss_state_t                      state_q [MissEntries];
  line_t                            line_q  [MissEntries];
  logic [1:0]                       way_q   [MissEntries];
  logic [63:0]                      word_q  [MissEntries];
  logic [MissEntries-1:0]           wake_q;

  logic [MissEntries-1:0]           is_free;
  logic [MissEntries-1:0]           is_wait;
  logic [MissEntries-1:0]           is_request;
  logic [MissEntries-1:0]           is_sent;
  logic [MissEntries-1:0]           is_filled;
  logic [MissEntries-1:0]           is_installed;
  logic [MissEntries-1:0]           same_set;
  logic [MissEntries-1:0]           match_vec;
  logic [MissEntries-1:0]           fill_hit;
  logic [MissEntries-1:0]           named;
  logic [MissEntries-1:0]           close;
  logic [MissEntries-1:0]           wake_set;

  logic [2:0]                       free_entry;
  logic [2:0]                       match_entry;
  logic [2:0]                       park_entry;
  logic [2:0]                       request_entry;
  logic                             open;
  logic                             close_any;
  logic                             close_bank;
  logic [7:0]                       close_set;
  logic                             event_valid;
  logic                             event_bank;
  logic [7:0]                       event_set;
  miss_state_t                      claimed_state;

  // PARKING STATE
  slot_t                            slot_q [ParkSlots];
  logic [ParkSlots-1:0]             slot_valid_q;
  logic [ParkSlots-1:0]             insert;
  logic [ParkSlots-1:0]             ready;
  logic [ParkSlots-1:0]             pick;
  logic [ParkSlots-1:0]             slot_installed;
  logic [MissEntries-1:0]           installed_next;
  logic [MissEntries-1:0]           awake_next;
  logic [ParkSlots-1:0]             pick_q;
  logic                             pick_retry_q;
  logic [2:0]                       pick_entry;
  logic [2:0]                       pick_entry_q;
  logic [ParkSlots-1:0]             elder [ParkSlots];   // elder[i][j]: slot j was parked before slot i
  logic [SlotWidth-1:0]             free_slot;

  // ENTRY DECODE
  always_comb begin
    for (int e = 0; e < MissEntries; e++) begin
      is_free[e]      = state_q[e] == MissFree;
      is_wait[e]      = state_q[e] == MissWaitWay;
      is_request[e]   = state_q[e] == MissRequest;
      is_sent[e]      = state_q[e] == MissSent;
      is_filled[e]    = state_q[e] == MissFilled;
      is_installed[e] = state_q[e] == MissInstalled;
    end
  end

  // RC LOOK-UP
  // Made on registered state, in parallel with the macro access.
  always_comb begin
    held = '0;
    for (int e = 0; e < MissEntries; e++) begin
      same_set[e]  = (line_q[e].bank == rc_req.line.bank) & (line_q[e].set == rc_req.line.set);
      match_vec[e] = ~is_free[e] & same_set[e] & (line_q[e].tag == rc_req.line.tag);
      held         = held | ({4{is_installed[e] & same_set[e]}} & (4'b0001 << way_q[e]));
    end
  end

  always_comb begin
    match_entry = '0;
    free_entry  = '0;
    for (int e = MissEntries - 1; e >= 0; e--) begin
      if (match_vec[e]) begin
        match_entry = 3'(e);
      end
      if (is_free[e]) begin
        free_entry = 3'(e);
      end
    end
  end

  assign match      = |match_vec;
  assign entry_way  = way_q[rc_entry];
  assign entry_word = word_q[rc_entry];

  assign open          = park & ~match;
  assign park_entry    = match ? match_entry : free_entry;
  assign claimed_state = wb_hit ? MissFilled : MissRequest;

  // CLOSE AND WAKE
  // A new request that matches an entry always parks on it. The early match, not the late park, keeps the entry open.
  always_comb begin
    named = '0;
    for (int i = 0; i < ParkSlots; i++) begin
      named = named | ({MissEntries{slot_valid_q[i]}} & (MissEntries'(1) << slot_q[i].entry));
    end
  end

  always_comb begin
    close_bank = 1'b0;
    close_set  = '0;
    for (int e = 0; e < MissEntries; e++) begin
      close[e]   = is_installed[e] & ~named[e] & ~(rc_request & match_vec[e]);
      close_bank = close_bank | (close[e] & line_q[e].bank);
      close_set  = close_set | ({8{close[e]}} & line_q[e].set);
    end
  end

  assign close_any   = |close;
  assign event_valid = rc_install | close_any;
  assign event_bank  = rc_install ? rc_req.line.bank : close_bank;
  assign event_set   = rc_install ? rc_req.line.set : close_set;

  always_comb begin
    for (int e = 0; e < MissEntries; e++) begin
      wake_set[e] = is_wait[e] & event_valid & (line_q[e].bank == event_bank) & (line_q[e].set == event_set);
    end
  end

  // FILL MATCH
  always_comb begin
    for (int e = 0; e < MissEntries; e++) begin
      fill_hit[e] = fill_valid & is_sent[e] & (line_q[e] == fill_line);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_fill_error <= 1'b0;
    end else begin
      evt_fill_error <= fill_valid & ~|fill_hit;
    end
  end

  // FILL REQUEST PICK
  always_comb begin
    request_entry = '0;
    for (int e = MissEntries - 1; e >= 0; e--) begin
      if (is_request[e]) begin
        request_entry = 3'(e);
      end
    end
  end

  assign request_valid = |is_request;
  assign request_line  = line_q[request_entry];

  // ENTRIES
  for (genvar e = 0; e < MissEntries; e++) begin : g_entry
    logic        opening;
    logic        retrying;
    logic        local_write;
    logic        gated_clk;
    miss_state_t entry_state_q;
    line_t       entry_line_q;
    logic [1:0]  entry_way_q;
    logic [63:0] entry_word_q;

    assign opening  = open & (free_entry == 3'(e));
    assign retrying = rc_retry & (rc_entry == 3'(e));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_state_q <= MissFree;
      end else if (opening) begin
        entry_state_q <= claim ? claimed_state : MissWaitWay;
      end else if (retrying && claim) begin
        entry_state_q <= claimed_state;
      end else if (request_taken && request_entry == 3'(e)) begin
        entry_state_q <= MissSent;
      end else if (fill_hit[e]) begin
        entry_state_q <= MissFilled;
      end else if (rc_install && rc_entry == 3'(e)) begin
        entry_state_q <= MissInstalled;
      end else if (close[e]) begin
        entry_state_q <= MissFree;
      end
    end

    // The line is written into any free entry that a new request in RC could open.
    always_ff @(posedge clk) begin
      if (rc_request && !match && free_entry == 3'(e)) begin
        entry_line_q <= rc_req.line;
      end
    end

    always_ff @(posedge clk) begin
      if ((opening || retrying) && claim) begin
        entry_way_q <= victim_way;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wake_q[e] <= 1'b0;
      end else if (wake_set[e]) begin
        wake_q[e] <= 1'b1;
      end else if (opening || (replay_take && replay_retry && replay_entry == 3'(e))) begin
        wake_q[e] <= 1'b0;
      end
    end

    // Data slot. A write-back word is copied whenever the look-up hits, before the victim pick is known,
    // which keeps the gate enable early.
    assign local_write = wb_hit & ((rc_request & ~match & (free_entry == 3'(e))) | retrying);

    qsc_clock_gate u_gate (
      .clk       (clk),
      .enable    (fill_hit[e] | local_write),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry_word_q <= fill_hit[e] ? fill_word : wb_word;
    end

    assign state_q[e] = entry_state_q;
    assign line_q[e]  = entry_line_q;
    assign way_q[e]   = entry_way_q;
    assign word_q[e]  = entry_word_q;
  end

  // INSTALL PICK
  always_comb begin
    install_valid = 1'b0;
    install_entry = '0;
    for (int e = MissEntries - 1; e >= 0; e--) begin
      if (is_filled[e] && line_q[e].bank == read_bank) begin
        install_valid = 1'b1;
        install_entry = 3'(e);
      end
    end
  end

  assign install_line = line_q[install_entry];

  // PARKING SLOTS
  always_comb begin
    free_slot = '0;
    for (int i = ParkSlots - 1; i >= 0; i--) begin
      if (!slot_valid_q[i]) begin
        free_slot = SlotWidth'(i);
      end
    end
  end

  for (genvar i = 0; i < ParkSlots; i++) begin : g_slot
    logic  gated_clk;
    slot_t slot_entry_q;

    assign insert[i] = park & (free_slot == SlotWidth'(i));

    qsc_clock_gate u_gate (
      .clk       (clk),
      .enable    (insert[i]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      slot_entry_q <= '{owner: ~match, entry: park_entry, port: rc_port, request: rc_req};
    end

    assign slot_q[i] = slot_entry_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid_q[i] <= 1'b0;
      end else if (insert[i]) begin
        slot_valid_q[i] <= 1'b1;
      end else if (replay_take && !replay_retry && pick_q[i]) begin
        slot_valid_q[i] <= 1'b0;
      end
    end
  end

  // AGE ORDER
  // One bit for each pair of slots, set when the higher-numbered slot is parked after the lower one.
  for (genvar i = 0; i < ParkSlots; i++) begin : g_row
    for (genvar j = 0; j < ParkSlots; j++) begin : g_column
      if (i < j) begin : g_pair
        logic lower_first_q;

        always_ff @(posedge clk) begin
          if (insert[j]) begin
            lower_first_q <= 1'b1;
          end else if (insert[i]) begin
            lower_first_q <= 1'b0;
          end
        end

        assign elder[j][i] = lower_first_q;
        assign elder[i][j] = ~lower_first_q;
      end else if (i == j) begin : g_self
        assign elder[i][j] = 1'b0;
      end
    end
  end

  // REPLAY PICK
  // The pick is made one cycle ahead for the bank that reads next, and the macro address comes from the
  // registered select. An install or a wake in this cycle's RC already counts, and a replay loses no slot.
  always_comb begin
    for (int e = 0; e < MissEntries; e++) begin
      installed_next[e] = is_installed[e] | (rc_install & (rc_entry == 3'(e)));
      awake_next[e]     = is_wait[e] & (wake_q[e] | wake_set[e]) & ~(rc_retry & (rc_entry == 3'(e)));
    end
    for (int i = 0; i < ParkSlots; i++) begin
      slot_installed[i] = installed_next[slot_q[i].entry];
      ready[i] = slot_valid_q[i] & (slot_q[i].request.line.bank != read_bank)
               & (slot_installed[i] | (slot_q[i].owner & awake_next[slot_q[i].entry]));
    end
    pick_entry = '0;
    for (int i = 0; i < ParkSlots; i++) begin
      pick[i]    = ready[i] & ~|(ready & elder[i]);
      pick_entry = pick_entry | ({3{pick[i]}} & slot_q[i].entry);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_q <= '0;
    end else begin
      pick_q <= pick;
    end
  end

  always_ff @(posedge clk) begin
    pick_retry_q <= ~|(pick & slot_installed);
    pick_entry_q <= pick_entry;
  end

  // An INSTALLED replay answers and needs a response credit in its own cycle.
  always_comb begin
    replay_request = '0;
    replay_port    = '0;
    for (int i = 0; i < ParkSlots; i++) begin
      replay_request = replay_request | ({$bits(request_t){pick_q[i]}} & slot_q[i].request);
      replay_port    = replay_port | ({2{pick_q[i]}} & slot_q[i].port);
    end
  end

  assign replay_valid = (|pick_q) & (pick_retry_q | credit_ok);
  assign replay_retry = pick_retry_q;
  assign replay_entry = pick_entry_q;

  // RESOURCES
  always_comb begin
    free_entries = '0;
    wait_entries = '0;
    free_slots   = '0;
    for (int e = 0; e < MissEntries; e++) begin
      free_entries = free_entries + 4'(is_free[e]);
      wait_entries = wait_entries + 4'(is_wait[e]);
    end
    for (int i = 0; i < ParkSlots; i++) begin
      free_slots = free_slots + {4'd0, ~slot_valid_q[i]};
    end
  end

  // CHECKS
  // The checks wait for a reset of four cycles or more. A simulation may start from any state, and so
  // may the reset synchronizers and the slices' reset registers, whose first three cycles after
  // power-up can give up to two cycles of reset and a release before the reset input's own value
  // arrives (the top's synthesized netlist under one random initialisation, run 31).
  logic [1:0] reset_cycles = '0;
  logic       checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 2'd3) begin
      reset_cycles <= reset_cycles + 2'd1;
    end else begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert ((match_vec & (match_vec - 1'b1)) == '0);
      assert ((close & (close - 1'b1)) == '0);
      assert ((pick_q & (pick_q - 1'b1)) == '0);
      assert (!(rc_install && close_any));
      assert (!(park && slot_valid_q[free_slot]));
      assert (!(open && !is_free[free_entry]));
      assert (!(rc_install && !is_filled[rc_entry]));
      assert (!(rc_retry && !is_wait[rc_entry]));
      assert ((fill_hit & (fill_hit - 1'b1)) == '0);
    end
  end

endmodule
