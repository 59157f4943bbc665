// Sizes, field layouts and types shared by the slice units.
package qsc_pkg;

  // SIZES
  localparam int QueueDepth   = 8;   // requests a bank queue
  localparam int MissEntries  = 8;
  localparam int ParkSlots    = 16;
  localparam int LinkDepth    = 4;   // slice link FIFO
  localparam int RspCredits   = 8;   // response queue at the port end
  localparam int LinkCredits  = 2;   // link-unit queue of the slice

  // OPCODES
  localparam logic [1:0] OpEnqueue  = 2'd1;
  localparam logic [1:0] OpDequeue  = 2'd2;
  localparam logic [1:0] OpReserved = 2'd3;

  // LINK MESSAGE TYPES
  localparam logic [1:0] LinkFillRequest = 2'd1;
  localparam logic [1:0] LinkWriteback   = 2'd2;

  // Queue line within the slice, qid[16:3].
  typedef struct packed {
    logic [4:0] tag;
    logic [7:0] set;
    logic       bank;
  } line_t;

  // Update request, req_data[47:0].
  typedef struct packed {
    logic [14:0] pointer;
    logic [13:0] length;
    logic [1:0]  opcode;
    line_t       line;
    logic [2:0]  slice;
  } request_t;

  // Response bits 37:0.
  typedef struct packed {
    logic        miss;
    logic        opcode_error;
    logic        parity_error;
    logic        count_error;
    logic        now_empty;
    logic        was_empty;
    logic [14:0] pointer;
    logic [16:0] qid;
  } response_t;

  // Queue word.
  typedef struct packed {
    logic        parity_high;  // even over 61:31
    logic        parity_low;   // even over 30:0
    logic [17:0] bytes;
    logic [13:0] packets;
    logic [14:0] tail;
    logic [14:0] head;
  } queue_word_t;

  // Tag word, way w at bits 11w+10:11w; bits 63:56 are zero in the macro.
  typedef struct packed {
    logic [3:0] rank;
    logic       dirty;
    logic       valid;
    logic [4:0] tag;
  } tag_way_t;

  typedef struct packed {
    logic [7:0]          stamp;
    logic [3:0]          pending;
    tag_way_t [3:0]      way;
  } tag_word_t;

  typedef enum logic [2:0] {
    MissFree,
    MissWaitWay,
    MissRequest,
    MissSent,
    MissFilled,
    MissInstalled
  } miss_state_t;

endpackage
