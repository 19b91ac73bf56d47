package qm_pkg;

  // slice sizes
  localparam int LANES = 8;
  localparam int BANKS = 8;
  localparam int QUEUES = 32;
  localparam int CELL_W = 14;
  localparam int BANK_W = 3;
  localparam int LOCAL_W = 11;
  localparam int QUEUE_W = 5;
  localparam int COPIES_W = 4;

  // bank request queues
`ifdef QM_REQ_DEPTH
  localparam int REQ_DEPTH = `QM_REQ_DEPTH;
`else
  localparam int REQ_DEPTH = 10;
`endif
  localparam int SUBBANKS = 4;
  localparam int TAG_W = 6;
  localparam int LINK_W = 16;
  localparam int OP_W = 4;

  // pool stream and claimed-cell slots
  localparam int POOL_SLOTS = 16;
  localparam int SLOT_W = 4;

  // dequeue response, cycles after the request's transfer
  localparam int DEQ_RSP_LATENCY = 4;

  // state macro clear after reset, one word a cycle
  localparam int STATE_WORDS = 128;

  // event codes on evt_code
  localparam logic [2:0] EVT_IDLE = 3'd0;
  localparam logic [2:0] EVT_FREE_RELEASE = 3'd1;
  localparam logic [2:0] EVT_FREE_RECYCLE = 3'd2;
  localparam logic [2:0] EVT_FREE_SHARED = 3'd3;
  localparam logic [2:0] EVT_COPY_UPDATE = 3'd4;
  localparam logic [2:0] EVT_FREE_CLAIMED = 3'd5;

  // update op: 0 frees one copy, 1 to 14 add copies
  localparam logic [3:0] OP_FREE = 4'd0;

  // bank request queue entries
  localparam int WORD_W = 7;
  localparam int READ_ENTRY_W = 9 + TAG_W;
  localparam int WRITE_ENTRY_W = 9 + LINK_W;
  localparam int UPDATE_ENTRY_W = LOCAL_W + OP_W;

  // bank pool of claimed cells, in words with a claim mask
  localparam int POOL_ENTRIES = 8;
  localparam int POOL_CELLS = 32;

  // slice staging at the top, in rows of one cycle of lanes
  localparam int ENQ_ROWS = 8;
  localparam int FREE_ROWS = 8;
  localparam int ENQ_ROWS_AHEAD = 5;
  localparam int FREE_ROWS_AHEAD = 3;

  // link reads of one sub-bank between issue and delivery to the queue table
  localparam int FETCH_GROUPS = 8;
  localparam int FETCH_LIMIT = 4;

  // credit counters of the bank request queues
  localparam int CREDIT_W = $clog2(REQ_DEPTH + 1);

  // queue length and register block
  localparam int LENGTH_W = CELL_W + 1;
  localparam logic [31:0] SLICE_ID = 32'h514D0100;

  // lane queues of the top, one a lane and kind; depths are powers of two
  localparam int ENQ_FIFO_DEPTH = 4;
  localparam int FREE_FIFO_DEPTH = 4;

endpackage
