// Slice of the queue-state cache, hardened once and placed eight times.
module qsc_slice
  import qsc_pkg::*;
#(
  parameter int WB_DEPTH = 16   // write-back entries, 8 to 32
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  input  logic        req_valid,
  input  logic [47:0] req_data,
  input  logic [1:0]  req_port,
  output logic        req_credit,

  output logic        rsp_valid,
  output logic [37:0] rsp_data,
  output logic [1:0]  rsp_port,
  input  logic        rsp_credit,

  output logic        lnk_valid,
  output logic [79:0] lnk_data,
  input  logic        lnk_credit,

  input  logic        fill_valid,
  input  logic [77:0] fill_data,

  input  logic        bist_en,
  input  logic        bist_we,
  input  logic        bist_data,
  input  logic        bist_cmp,
  input  logic        bist_exp,
  input  logic        bist_clear,
  input  logic [7:0]  bist_addr,
  output logic        bist_fail,

  input  logic [19:0] ctl_epoch_interval,
  input  logic        ctl_init_start,

  output logic        evt_init_done,
  output logic        evt_hit,
  output logic        evt_miss,
  output logic        evt_fill_request,
  output logic        evt_writeback,
  output logic        evt_local_fill,
  output logic        evt_parity_error,
  output logic        evt_count_error,
  output logic        evt_opcode_error,
  output logic        evt_fill_error
);

  localparam int WbCountWidth = $clog2(WB_DEPTH + 1);

  logic                    clk;
  logic                    rst_n;

  // BIST BUS
  logic                    bist_en_q;
  logic                    bist_we_q;
  logic                    bist_data_q;
  logic                    bist_cmp_q;
  logic                    bist_exp_q;
  logic                    bist_clear_q;
  logic [7:0]              bist_addr_q;
  logic [1:0]              bank_fail;

  // ISSUE
  logic                    read_bank;
  logic                    credit_ok;
  logic                    replay_take;
  logic                    scrub_take;
  logic                    pop;
  logic                    i_valid;
  logic                    i_request;
  logic                    i_replay;
  logic                    i_retry;
  logic                    i_install;
  logic                    i_init;
  request_t                i_req;
  logic [1:0]              i_port;
  logic [2:0]              i_entry;
  logic                    tag_read;
  logic                    data_read;

  // SOURCES
  logic                    head_valid;
  request_t                head_request;
  logic [1:0]              head_port;
  logic                    init_active;
  logic                    init_issue;
  logic [7:0]              init_set;
  logic [7:0]              epoch;
  logic                    scrub_pending;
  logic                    scrub_forced;
  logic [7:0]              scrub_set;

  // MISS HANDLER
  logic                    install_valid;
  logic [2:0]              install_entry;
  line_t                   install_line;
  logic                    replay_valid;
  logic                    replay_retry;
  logic [2:0]              replay_entry;
  request_t                replay_request;
  logic [1:0]              replay_port;
  logic                    match;
  logic [3:0]              held;
  logic [1:0]              entry_way;
  logic [63:0]             entry_word;
  logic                    request_valid;
  line_t                   request_line;
  logic                    request_taken;
  logic [3:0]              free_entries;
  logic [4:0]              free_slots;
  logic [3:0]              wait_entries;

  // PIPELINE
  logic                    rc_request;
  logic                    rc_retry;
  logic                    rc_install;
  request_t                rc_req;
  logic [1:0]              rc_port;
  logic [2:0]              rc_entry;
  logic                    park;
  logic                    claim;
  logic [1:0]              victim_way;
  logic                    push;
  line_t                   push_line;
  logic [63:0]             push_word;
  logic                    tag_write;
  logic [3:0]              data_write;
  logic [7:0]              write_set;
  logic [63:0]             tag_word;
  logic [63:0]             data_word;
  logic [1:0][63:0]        tag_out;
  logic [1:0][3:0][63:0]   data_out;
  response_t               response;

  // WRITE-BACK AND LINK
  logic                    wb_hit;
  logic [63:0]             wb_word;
  logic                    drain_valid;
  line_t                   drain_line;
  logic [63:0]             drain_word;
  logic                    drain;
  logic [WbCountWidth-1:0] wb_free;
  logic                    fill_valid_q;
  line_t                   fill_line;
  logic [63:0]             fill_word;

  assign clk      = clk_core;
  assign rst_n    = rst_core_n;
  assign scan_out = 2'b00;

  // BIST BUS REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_en_q    <= 1'b0;
      bist_we_q    <= 1'b0;
      bist_cmp_q   <= 1'b0;
      bist_clear_q <= 1'b0;
    end else begin
      bist_en_q    <= bist_en;
      bist_we_q    <= bist_we;
      bist_cmp_q   <= bist_cmp;
      bist_clear_q <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    bist_data_q <= bist_data;
    bist_exp_q  <= bist_exp;
    bist_addr_q <= bist_addr;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else begin
      bist_fail <= |bank_fail;
    end
  end

  // INPUT AND CREDITS
  qsc_slice_input #(
    .WB_DEPTH (WB_DEPTH)
  ) u_input (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .req_valid    (req_valid),
    .req_data     (req_data),
    .req_port     (req_port),
    .req_credit   (req_credit),
    .read_bank    (read_bank),
    .pop          (pop),
    .head_valid   (head_valid),
    .head_request (head_request),
    .head_port    (head_port),
    .grant_enable (evt_init_done & ~bist_en_q),
    .rc_request   (rc_request),
    .wb_push      (push),
    .free_entries (free_entries),
    .free_slots   (free_slots),
    .wait_entries (wait_entries),
    .wb_free      (wb_free)
  );

  // TAG INITIALISATION
  qsc_tag_init u_tag_init (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (ctl_init_start),
    .bist_en   (bist_en_q),
    .read_bank (read_bank),
    .active    (init_active),
    .issue     (init_issue),
    .set       (init_set),
    .done      (evt_init_done)
  );

  // EPOCHS AND SCRUBBING
  qsc_epoch_scrubber u_epoch_scrubber (
    .clk            (clk),
    .rst_n          (rst_n),
    .epoch_interval (ctl_epoch_interval),
    .read_bank      (read_bank),
    .take           (scrub_take),
    .epoch          (epoch),
    .pending        (scrub_pending),
    .forced         (scrub_forced),
    .set            (scrub_set)
  );

  // ISSUE
  qsc_issue u_issue (
    .clk            (clk),
    .rst_n          (rst_n),
    .read_bank      (read_bank),
    .init_active    (init_active),
    .init_issue     (init_issue),
    .init_set       (init_set),
    .install_valid  (install_valid),
    .install_entry  (install_entry),
    .install_line   (install_line),
    .replay_valid   (replay_valid),
    .replay_retry   (replay_retry),
    .replay_entry   (replay_entry),
    .replay_request (replay_request),
    .replay_port    (replay_port),
    .scrub_pending  (scrub_pending),
    .scrub_forced   (scrub_forced),
    .scrub_set      (scrub_set),
    .head_valid     (head_valid),
    .head_request   (head_request),
    .head_port      (head_port),
    .rsp_credit     (rsp_credit),
    .credit_return  (park),
    .credit_ok      (credit_ok),
    .replay_take    (replay_take),
    .scrub_take     (scrub_take),
    .pop            (pop),
    .i_valid        (i_valid),
    .i_request      (i_request),
    .i_replay       (i_replay),
    .i_retry        (i_retry),
    .i_install      (i_install),
    .i_init         (i_init),
    .i_req          (i_req),
    .i_port         (i_port),
    .i_entry        (i_entry),
    .tag_read       (tag_read),
    .data_read      (data_read)
  );

  // BANKS
  qsc_bank u_bank0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .read_slot  (~read_bank),
    .tag_read   (tag_read),
    .data_read  (data_read),
    .read_set   (i_req.line.set),
    .tag_write  (tag_write),
    .data_write (data_write),
    .write_set  (write_set),
    .tag_word   (tag_word),
    .data_word  (data_word),
    .tag_out    (tag_out[0]),
    .data_out   (data_out[0]),
    .bist_en    (bist_en_q),
    .bist_we    (bist_we_q),
    .bist_data  (bist_data_q),
    .bist_cmp   (bist_cmp_q),
    .bist_exp   (bist_exp_q),
    .bist_clear (bist_clear_q),
    .bist_addr  (bist_addr_q),
    .fail       (bank_fail[0])
  );

  qsc_bank u_bank1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .read_slot  (read_bank),
    .tag_read   (tag_read),
    .data_read  (data_read),
    .read_set   (i_req.line.set),
    .tag_write  (tag_write),
    .data_write (data_write),
    .write_set  (write_set),
    .tag_word   (tag_word),
    .data_word  (data_word),
    .tag_out    (tag_out[1]),
    .data_out   (data_out[1]),
    .bist_en    (bist_en_q),
    .bist_we    (bist_we_q),
    .bist_data  (bist_data_q),
    .bist_cmp   (bist_cmp_q),
    .bist_exp   (bist_exp_q),
    .bist_clear (bist_clear_q),
    .bist_addr  (bist_addr_q),
    .fail       (bank_fail[1])
  );

  // COUNTER PIPELINE
  qsc_counter_pipeline u_pipeline (
    .clk              (clk),
    .rst_n            (rst_n),
    .read_bank        (read_bank),
    .epoch            (epoch),
    .i_valid          (i_valid),
    .i_request        (i_request),
    .i_replay         (i_replay),
    .i_retry          (i_retry),
    .i_install        (i_install),
    .i_init           (i_init),
    .i_req            (i_req),
    .i_port           (i_port),
    .i_entry          (i_entry),
    .tag_out          (tag_out),
    .data_out         (data_out),
    .rc_request       (rc_request),
    .rc_retry         (rc_retry),
    .rc_install       (rc_install),
    .rc_req           (rc_req),
    .rc_port          (rc_port),
    .rc_entry         (rc_entry),
    .match            (match),
    .held             (held),
    .entry_way        (entry_way),
    .entry_word       (entry_word),
    .wb_hit           (wb_hit),
    .park             (park),
    .claim            (claim),
    .victim_way       (victim_way),
    .push             (push),
    .push_line        (push_line),
    .push_word        (push_word),
    .tag_write        (tag_write),
    .data_write       (data_write),
    .write_set        (write_set),
    .tag_word         (tag_word),
    .data_word        (data_word),
    .rsp_valid        (rsp_valid),
    .rsp_data         (response),
    .rsp_port         (rsp_port),
    .evt_hit          (evt_hit),
    .evt_miss         (evt_miss),
    .evt_local_fill   (evt_local_fill),
    .evt_parity_error (evt_parity_error),
    .evt_count_error  (evt_count_error),
    .evt_opcode_error (evt_opcode_error)
  );

  assign rsp_data = response;

  // MISS HANDLER
  qsc_miss_handler u_miss_handler (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .read_bank      (read_bank),
    .credit_ok      (credit_ok),
    .install_valid  (install_valid),
    .install_entry  (install_entry),
    .install_line   (install_line),
    .replay_valid   (replay_valid),
    .replay_retry   (replay_retry),
    .replay_entry   (replay_entry),
    .replay_request (replay_request),
    .replay_port    (replay_port),
    .replay_take    (replay_take),
    .rc_request     (rc_request),
    .rc_retry       (rc_retry),
    .rc_install     (rc_install),
    .rc_req         (rc_req),
    .rc_port        (rc_port),
    .rc_entry       (rc_entry),
    .match          (match),
    .held           (held),
    .entry_way      (entry_way),
    .entry_word     (entry_word),
    .park           (park),
    .claim          (claim),
    .victim_way     (victim_way),
    .wb_hit         (wb_hit),
    .wb_word        (wb_word),
    .fill_valid     (fill_valid_q),
    .fill_line      (fill_line),
    .fill_word      (fill_word),
    .evt_fill_error (evt_fill_error),
    .request_valid  (request_valid),
    .request_line   (request_line),
    .request_taken  (request_taken),
    .free_entries   (free_entries),
    .free_slots     (free_slots),
    .wait_entries   (wait_entries)
  );

  // WRITE-BACK BUFFER
  qsc_writeback_buffer #(
    .DEPTH (WB_DEPTH)
  ) u_writeback (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .lookup_line (rc_req.line),
    .lookup_hit  (wb_hit),
    .lookup_word (wb_word),
    .push        (push),
    .push_line   (push_line),
    .push_word   (push_word),
    .drain_valid (drain_valid),
    .drain_line  (drain_line),
    .drain_word  (drain_word),
    .drain       (drain),
    .free        (wb_free)
  );

  // LINK
  qsc_link_if u_link (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .request_valid    (request_valid),
    .request_line     (request_line),
    .request_taken    (request_taken),
    .wb_valid         (drain_valid),
    .wb_line          (drain_line),
    .wb_word          (drain_word),
    .wb_taken         (drain),
    .lnk_credit       (lnk_credit),
    .lnk_valid        (lnk_valid),
    .lnk_data         (lnk_data),
    .evt_fill_request (evt_fill_request),
    .evt_writeback    (evt_writeback),
    .fill_valid       (fill_valid),
    .fill_data        (fill_data),
    .fill_valid_q     (fill_valid_q),
    .fill_line        (fill_line),
    .fill_word        (fill_word)
  );

endmodule
