package gbn_pkg;

  // Sizes
  localparam int PSN_BITS = 24;
  localparam int MSN_BITS = 24;
  localparam int CONN_BITS = 11;
  localparam int SLICE_CONN_BITS = 9;
  localparam int TICK_BITS = 16;
  localparam int TAG_BITS = 16;
  localparam int TRACKER_TAG_BITS = 6;
  localparam int COUNT_BITS = 4;
  localparam int REG_ADDR_BITS = 13;
  localparam int REG_DATA_BITS = 64;

  // Header fields on lane data
  localparam int HDR_PSN_LSB = 0;
  localparam int HDR_OPCODE_LSB = 24;
  localparam int HDR_CONN_LSB = 32;
  localparam int HDR_MARK_BIT = 48;

  // Opcode
  localparam logic [1:0] POS_FIRST = 2'd0;
  localparam logic [1:0] POS_MIDDLE = 2'd1;
  localparam logic [1:0] POS_LAST = 2'd2;
  localparam logic [1:0] POS_ONLY = 2'd3;
  localparam int OPCODE_ACK_REQ_BIT = 7;

  // Record kinds
  localparam logic [1:0] KIND_ACK = 2'b01;
  localparam logic [1:0] KIND_NAK = 2'b10;

  // Record fields on resp_data
  localparam int REC_KIND_LSB = 0;
  localparam int REC_CONN_LSB = 2;
  localparam int REC_PSN_LSB = 13;
  localparam int REC_MSN_LSB = 37;
  localparam int REC_PEER_LSB = 61;
  localparam int REC_CLASS_LSB = 85;
  localparam int REC_ECHO_LSB = 88;

  // Configuration entry
  typedef struct packed {
    logic [2:0] reserved;
    logic enable;
    logic [COUNT_BITS-1:0] coalesce_timer;
    logic [COUNT_BITS-1:0] coalesce_count;
    logic [2:0] traffic_class;
    logic [23:0] peer_queue;
  } config_t;

  // State table word
  typedef struct packed {
    logic [7:0] spare;
    logic [COUNT_BITS-1:0] coalesce_timer;
    logic [COUNT_BITS-1:0] coalesce_count;
    logic [COUNT_BITS-1:0] pending;
    logic [TAG_BITS-1:0] timer_tag;
    logic timer_armed;
    logic dup_answered;
    logic nak_outstanding;
    logic open;
    logic [PSN_BITS-1:0] expected;
  } state_t;

  // Timer RAM word
  typedef struct packed {
    logic [TAG_BITS-1:0] tag;
    logic [TICK_BITS-1:0] deadline;
    logic kind;
    logic armed;
  } timer_word_t;

  localparam logic TIMER_COALESCE = 1'b0;
  localparam logic TIMER_NAK = 1'b1;

  // Slice control commands
  localparam logic [1:0] CTL_OPEN = 2'd0;
  localparam logic [1:0] CTL_SETTINGS = 2'd1;
  localparam logic [1:0] CTL_READ_STATE = 2'd2;
  localparam logic [1:0] CTL_READ_COUNTER = 2'd3;

  localparam int CTL_DATA_BITS = 56;
  localparam int CTL_PSN_LSB = 0;
  localparam int CTL_MSN_LSB = 24;
  localparam int CTL_ENABLE_BIT = 47;
  localparam int CTL_COUNT_LSB = 48;
  localparam int CTL_TIMER_LSB = 52;

  // Status counters
  localparam int COUNTER_ACCEPTED = 0;
  localparam int COUNTER_DUPLICATE = 1;
  localparam int COUNTER_EARLY = 2;
  localparam int COUNTER_CLOSED = 3;
  localparam int COUNTER_ACK = 4;
  localparam int COUNTER_NAK = 5;
  localparam int COUNTER_DEFERRED = 6;
  localparam int COUNTER_EVENT = 7;

  // Register map
  localparam logic [12:0] REG_CONFIG_BASE = 13'h0000;
  localparam logic [12:0] REG_CONN_BASE = 13'h0800;
  localparam logic [12:0] REG_TICK_PRESCALE = 13'h1000;
  localparam logic [12:0] REG_TIMERS = 13'h1001;
  localparam logic [12:0] REG_ECHO_THRESHOLD = 13'h1002;
  localparam logic [12:0] REG_TICK = 13'h1003;
  localparam logic [12:0] REG_STATUS_BASE = 13'h1100;

  localparam logic [15:0] TICK_PRESCALE_RESET = 16'h00ff;
  localparam logic [7:0] NAK_RETRY_RESET = 8'd64;
  localparam logic [7:0] NAK_DEFER_RESET = 8'd2;
  localparam logic [7:0] DUP_HOLD_RESET = 8'd16;

  // Slice pipeline
  localparam int INPUT_QUEUE_DEPTH = 16;
  localparam int RECORD_QUEUE_DEPTH = 8;
  localparam int COUNTERS = 8;
  localparam int COUNTER_BITS = 32;

  typedef enum logic [2:0] {
    OP_HEADER = 3'd0,
    OP_EVENT = 3'd1,
    OP_OPEN = 3'd2,
    OP_SETTINGS = 3'd3,
    OP_READ_STATE = 3'd4
  } op_kind_t;

  typedef struct packed {
    logic [SLICE_CONN_BITS-1:0] conn;
    logic [PSN_BITS-1:0] psn;
    logic last;
    logic ack_req;
  } header_t;

  // Operation on the header path: a header or a control command
  typedef struct packed {
    logic valid;
    op_kind_t kind;
    logic [SLICE_CONN_BITS-1:0] conn;
    logic [PSN_BITS-1:0] psn;
    logic last;
    logic ack_req;
  } slice_op_t;

  // Operation on the event path: a lapsed timer
  typedef struct packed {
    logic valid;
    logic [SLICE_CONN_BITS-1:0] conn;
    logic kind;
    logic [TAG_BITS-1:0] tag;
  } event_op_t;

  typedef struct packed {
    logic [1:0] kind;
    logic [SLICE_CONN_BITS-1:0] conn;
    logic [PSN_BITS-1:0] psn;
    logic [MSN_BITS-1:0] msn;
    logic [TRACKER_TAG_BITS-1:0] tag;
  } record_t;

  typedef struct packed {
    logic valid;
    op_kind_t kind;
    logic [SLICE_CONN_BITS-1:0] conn;
    state_t state;
    logic [MSN_BITS-1:0] msn;
    logic state_write;
    logic ack_write;
    logic record_valid;
    logic record_nak;
    logic arm_valid;
    logic arm_kind;
    logic [TICK_BITS-1:0] arm_deadline;
    logic [COUNTERS-1:0] count;
  } loop_result_t;

  // Top record path
  typedef struct packed {
    logic [TRACKER_TAG_BITS-1:0] tag;
    logic [7:0] echo;
    logic [MSN_BITS-1:0] msn;
    logic [PSN_BITS-1:0] psn;
    logic [SLICE_CONN_BITS-1:0] conn;
    logic [1:0] kind;
  } landing_record_t;

  typedef struct packed {
    logic [TRACKER_TAG_BITS-1:0] tag;
    logic [95:0] record;
  } queue_word_t;

endpackage
