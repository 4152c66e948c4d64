package zorilla_pkg;

  // block sizes
  localparam int BANKS = 4;
  localparam int N_ENTRIES = 48;
  localparam int ENTRY_COUNT_WIDTH = 7;
  localparam int TIDS = 256;
  localparam int ADDR_WIDTH = 46;
  localparam int BEAT_WIDTH = 256;
  localparam int LINE_WIDTH = 512;
  localparam int FLIT_WIDTH = 512;

  // queues and credits
  localparam int RESPONSE_QUEUE_DEPTH = 4;
  localparam int FLIT_BUFFER_DEPTH = 64;
  localparam int LINK_CREDIT_WIDTH = 7;

  // completion flit layout
  localparam int HEADER_WIDTH = 42;
  localparam int SLOT_WIDTH = 128;
  localparam int HEADERS_PER_SLOT = 3;
  localparam int PACKED_HEADERS = BANKS;

  // register map, by word offset
  localparam logic [31:0] BLOCK_ID = 32'h5A52_0001;
  localparam logic [3:0] REG_ID = 4'd0;
  localparam logic [3:0] REG_STATUS = 4'd1;
  localparam logic [3:0] REG_CONTROL = 4'd2;
  localparam logic [3:0] REG_ERR_HEADER = 4'd3;
  localparam logic [3:0] REG_ERR_UNKNOWN = 4'd4;
  localparam logic [3:0] REG_ERR_DUPLICATE = 4'd5;
  localparam logic [3:0] REG_ERR_OWNER = 4'd6;
  localparam logic [3:0] REG_LIVE = 4'd7;
  localparam logic [3:0] REG_FLITS = 4'd8;
  localparam logic [3:0] REG_COMPLETIONS = 4'd9;

  // a TID is looked up by its row (bits 7:4) and column (bits 3:0), one-hot
  function automatic logic [15:0] one_hot(input logic [3:0] value);
    one_hot = 16'd1 << value;
  endfunction

  typedef struct packed {
    logic [15:0] row;
    logic [15:0] column;
  } tid_select_t;

  function automatic tid_select_t tid_select(input logic [7:0] tid);
    tid_select.row = one_hot(tid[7:4]);
    tid_select.column = one_hot(tid[3:0]);
  endfunction

  // response header bits 18:0, as they lie on the port
  typedef struct packed {
    logic       trace;
    logic [1:0] error;
    logic       shared;
    logic       dirty;
    logic       beat;
    logic       data_kind;
    logic [3:0] agent;
    logic [7:0] tid;
  } beat_header_t;

  // a beat as it waits in a response queue
  typedef struct packed {
    logic                  bad_header;
    logic                  unknown;
    logic [1:0]            bank;
    beat_header_t          header;
    logic [BEAT_WIDTH-1:0] data;
  } queued_beat_t;

  // directory request as it goes to a bank
  typedef struct packed {
    logic [7:0]            tid;
    logic [ADDR_WIDTH-1:0] addr;
    logic [3:0]            requester;
    logic [15:0]           sharers;
    logic                  owner_valid;
    logic [3:0]            owner;
    logic                  late;
  } request_t;

  typedef struct packed {
    logic [7:0]  tid;
    logic [15:0] add;
    logic        last;
  } update_t;

  // completion as a bank hands it to the packer
  typedef struct packed {
    logic                  data_kind;
    logic [7:0]            tid;
    logic [3:0]            requester;
    logic [15:0]           acked;
    logic                  dirty;
    logic                  shared;
    logic [1:0]            error;
    logic                  trace;
    logic [LINE_WIDTH-1:0] data;
  } completion_t;

  // completion header in a header flit
  typedef struct packed {
    logic [3:0]  reserved;
    logic [1:0]  bank;
    logic        trace;
    logic [1:0]  error;
    logic        shared;
    logic        dirty;
    logic [15:0] acked;
    logic [3:0]  requester;
    logic [7:0]  tid;
    logic [1:0]  kind;
    logic        valid;
  } completion_header_t;

endpackage
