package qsc_ref_pkg;

  // OPCODES AND LIMITS
  localparam bit [1:0] OP_READ    = 2'd0;
  localparam bit [1:0] OP_ENQUEUE = 2'd1;
  localparam bit [1:0] OP_DEQUEUE = 2'd2;
  localparam bit [1:0] OP_RESERVED = 2'd3;

  localparam int unsigned PACKETS_MAX = 16383;
  localparam int unsigned BYTES_MAX   = 262143;

  // LINK MESSAGE TYPES
  localparam bit [1:0] MSG_FILL_REQUEST = 2'd1;
  localparam bit [1:0] MSG_WRITEBACK    = 2'd2;
  localparam bit [1:0] MSG_FILL         = 2'd3;

  // REGISTER MAP
  localparam bit [11:0] REG_ID             = 12'h000;
  localparam bit [11:0] REG_EPOCH_INTERVAL = 12'h004;
  localparam bit [11:0] REG_BIST_CTRL      = 12'h008;
  localparam bit [11:0] REG_BIST_STATUS    = 12'h00C;
  localparam bit [11:0] REG_STATUS         = 12'h010;
  localparam bit [11:0] REG_CLEAR          = 12'h014;
  localparam bit [11:0] REG_HITS           = 12'h100;
  localparam bit [11:0] REG_MISSES         = 12'h104;
  localparam bit [11:0] REG_FILL_REQUESTS  = 12'h108;
  localparam bit [11:0] REG_WRITEBACKS     = 12'h10C;
  localparam bit [11:0] REG_LOCAL_FILLS    = 12'h110;
  localparam bit [11:0] REG_PARITY_ERRORS  = 12'h114;
  localparam bit [11:0] REG_COUNT_ERRORS   = 12'h118;
  localparam bit [11:0] REG_OPCODE_ERRORS  = 12'h11C;
  localparam bit [11:0] REG_LINK_ERRORS    = 12'h120;

  localparam bit [31:0] ID_VALUE            = 32'h51C0_0100;
  localparam bit [31:0] EPOCH_RESET         = 32'd4096;
  localparam bit [31:0] EPOCH_MINIMUM       = 32'd1024;

  // FORMATS
  typedef struct packed {
    bit [14:0] ptr;
    bit [13:0] len;
    bit [1:0]  op;
    bit [16:0] qid;
  } req_t;

  typedef struct packed {
    bit [1:0]  spare;
    bit        miss;
    bit        opcode_error;
    bit        parity_error;
    bit        count_error;
    bit        now_empty;
    bit        was_empty;
    bit [14:0] ptr;
    bit [16:0] qid;
  } rsp_t;

  typedef struct packed {
    bit [1:0]  kind;
    bit [12:0] spare;
    bit [16:0] qid;
    bit [63:0] word;
  } msg_t;

  // QUEUE WORD FIELDS
  function automatic bit [14:0] word_head(bit [63:0] w);
    return w[14:0];
  endfunction

  function automatic bit [14:0] word_tail(bit [63:0] w);
    return w[29:15];
  endfunction

  function automatic bit [13:0] word_packets(bit [63:0] w);
    return w[43:30];
  endfunction

  function automatic bit [17:0] word_bytes(bit [63:0] w);
    return w[61:44];
  endfunction

  function automatic bit [63:0] word_seal(bit [63:0] w);
    bit [63:0] sealed = w;
    sealed[62] = ^w[30:0];
    sealed[63] = ^w[61:31];
    return sealed;
  endfunction

  function automatic bit word_parity_ok(bit [63:0] w);
    return (^{w[62], w[30:0]} == 1'b0) && (^{w[63], w[61:31]} == 1'b0);
  endfunction

  function automatic bit [63:0] word_make(bit [14:0] head, bit [14:0] tail, bit [13:0] packets, bit [17:0] bytes);
    return word_seal({2'b00, bytes, packets, tail, head});
  endfunction

  // ADDRESS SPLIT
  function automatic int unsigned qid_slice(bit [16:0] qid);
    return qid[2:0];
  endfunction

  function automatic int unsigned qid_bank(bit [16:0] qid);
    return qid[3];
  endfunction

  function automatic int unsigned qid_set(bit [16:0] qid);
    return qid[11:4];
  endfunction

  function automatic int unsigned qid_tag(bit [16:0] qid);
    return qid[16:12];
  endfunction

  // slice, bank and set together name one tag word
  function automatic int unsigned qid_line(bit [16:0] qid);
    return qid[11:0];
  endfunction

  function automatic bit [16:0] qid_make(int unsigned slice, int unsigned bank, int unsigned set, int unsigned tag);
    bit [16:0] qid;
    qid[2:0]   = slice[2:0];
    qid[3]     = bank[0];
    qid[11:4]  = set[7:0];
    qid[16:12] = tag[4:0];
    return qid;
  endfunction

  function automatic req_t req_make(bit [16:0] qid, bit [1:0] op, bit [13:0] len, bit [14:0] ptr);
    req_t r;
    r.qid = qid;
    r.op  = op;
    r.len = len;
    r.ptr = ptr;
    return r;
  endfunction

  // OPERATIONS
  // Applies one request to a queue word. The miss bit is left clear: it
  // depends on the cache, which the scoreboard judges on its own.
  function automatic void apply(input bit [63:0] word, input req_t req, output bit [63:0] next, output rsp_t rsp);
    bit [14:0] head    = word_head(word);
    bit [14:0] tail    = word_tail(word);
    bit [13:0] packets = word_packets(word);
    bit [17:0] bytes   = word_bytes(word);
    int unsigned new_packets;
    int unsigned new_bytes;

    rsp = '0;
    rsp.qid = req.qid;
    next = word;

    if (req.op == OP_RESERVED) begin
      rsp.opcode_error = 1'b1;
      rsp.ptr = '0;
    end else if (!word_parity_ok(word)) begin
      rsp.parity_error = 1'b1;
      rsp.ptr = (req.op == OP_ENQUEUE) ? tail : head;
    end else begin
      case (req.op)
        OP_READ: rsp.ptr = head;

        OP_ENQUEUE: begin
          rsp.ptr = tail;
          new_packets = int'(packets) + 1;
          new_bytes   = int'(bytes) + int'(req.len);
          if (new_packets > PACKETS_MAX || new_bytes > BYTES_MAX)
            rsp.count_error = 1'b1;
          else
            next = word_make((packets == 0) ? req.ptr : head, req.ptr, new_packets[13:0], new_bytes[17:0]);
        end

        default: begin
          rsp.ptr = head;
          if (packets == 0 || int'(bytes) < int'(req.len))
            rsp.count_error = 1'b1;
          else
            next = word_make(req.ptr, tail, packets - 14'd1, bytes - 18'(req.len));
        end
      endcase
    end

    rsp.was_empty = (word_packets(word) == 0);
    rsp.now_empty = (word_packets(next) == 0);
  endfunction

  // REGISTERS
  function automatic bit [31:0] strobe_merge(bit [31:0] old_value, bit [31:0] data, bit [3:0] strb);
    bit [31:0] merged = old_value;
    for (int b = 0; b < 4; b++)
      if (strb[b])
        merged[8*b +: 8] = data[8*b +: 8];
    return merged;
  endfunction

  function automatic bit [31:0] epoch_write(bit [31:0] old_value, bit [31:0] data, bit [3:0] strb);
    bit [31:0] merged = strobe_merge(old_value, data, strb) & 32'h000F_FFFF;
    return (merged < EPOCH_MINIMUM) ? EPOCH_MINIMUM : merged;
  endfunction

  function automatic bit register_mapped(bit [11:0] addr);
    return addr inside {REG_ID, REG_EPOCH_INTERVAL, REG_BIST_CTRL, REG_BIST_STATUS, REG_STATUS, REG_CLEAR,
                        REG_HITS, REG_MISSES, REG_FILL_REQUESTS, REG_WRITEBACKS, REG_LOCAL_FILLS,
                        REG_PARITY_ERRORS, REG_COUNT_ERRORS, REG_OPCODE_ERRORS, REG_LINK_ERRORS};
  endfunction

  function automatic string op_name(bit [1:0] op);
    case (op)
      OP_READ:    return "read";
      OP_ENQUEUE: return "enqueue";
      OP_DEQUEUE: return "dequeue";
      default:    return "reserved";
    endcase
  endfunction

  function automatic string rsp_text(rsp_t r);
    return $sformatf("qid=%05h ptr=%04h we=%0d ne=%0d ce=%0d pe=%0d oe=%0d miss=%0d spare=%0d",
                     r.qid, r.ptr, r.was_empty, r.now_empty, r.count_error, r.parity_error,
                     r.opcode_error, r.miss, r.spare);
  endfunction

  function automatic string word_text(bit [63:0] w);
    return $sformatf("head=%04h tail=%04h pkts=%0d bytes=%0d par=%0d%0d",
                     word_head(w), word_tail(w), word_packets(w), word_bytes(w), w[63], w[62]);
  endfunction

endpackage
