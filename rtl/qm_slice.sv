module qm_slice
  import qm_pkg::*;
(
  input  logic                        clk,
  input  logic                        pclk,
  input  logic                        rst_n,
  input  logic                        presetn,
  input  logic                        scan_en,
  input  logic                        test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [8:0]                  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [8:0]                  scan_out,

  output logic [LANES-1:0]            alloc_valid,
  input  logic [LANES-1:0]            alloc_ready,
  output logic [LANES*CELL_W-1:0]     alloc_cell,

  input  logic [LANES-1:0]            enq_valid,
  output logic [LANES-1:0]            enq_ready,
  input  logic [LANES*CELL_W-1:0]     enq_cell,
  input  logic [LANES*QUEUE_W-1:0]    enq_queue,
  input  logic [LANES-1:0]            enq_last,
  input  logic [LANES*COPIES_W-1:0]   enq_copies,

  input  logic [LANES-1:0]            deq_valid,
  output logic [LANES-1:0]            deq_ready,
  input  logic [LANES*QUEUE_W-1:0]    deq_queue,
  output logic [LANES-1:0]            deq_rsp_valid,
  output logic [LANES-1:0]            deq_rsp_empty,
  output logic [LANES*CELL_W-1:0]     deq_rsp_cell,
  output logic [LANES-1:0]            deq_rsp_last,
  output logic [QUEUES-1:0]           deq_avail,

  input  logic [LANES-1:0]            free_valid,
  output logic [LANES-1:0]            free_ready,
  input  logic [LANES*CELL_W-1:0]     free_cell,

  input  logic                        apb_psel,
  input  logic                        apb_penable,
  input  logic                        apb_pwrite,
  input  logic [11:0]                 apb_paddr,
  input  logic [31:0]                 apb_pwdata,
  output logic [31:0]                 apb_prdata,
  output logic                        apb_pready,
  output logic                        apb_pslverr
);

  // resets
  logic                 core_rst_n;
  logic                 apb_rst_n;
  logic [BANKS-1:0]     bank_rst_n;
  logic [BANKS-1:0]     bank_ready;
  logic [BANKS-1:0]     bank_ready_q;
  logic                 lanes_open;

  qm_reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (core_rst_n)
  );

  qm_reset_sync u_apb_reset (
    .clk         (pclk),
    .rst_n_async (presetn),
    .test_mode   (test_mode),
    .rst_n_sync  (apb_rst_n)
  );

  // one reset register a bank, placed at its pins
  always_ff @(posedge clk) begin
    bank_rst_n <= {BANKS{core_rst_n}};
  end

  // lanes open once every bank has cleared its cell states
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bank_ready_q <= '0;
      lanes_open   <= 1'b0;
    end else begin
      bank_ready_q <= bank_ready;
      lanes_open   <= &bank_ready_q;
    end
  end

  // bank buses, bank b at index b
  logic [BANKS-1:0][LANES-1:0]                 lrd_valid;
  logic [BANKS-1:0][LANES-1:0][LOCAL_W-1:0]    lrd_cell;
  logic [BANKS-1:0][LANES-1:0][TAG_W-1:0]      lrd_tag;
  logic [BANKS-1:0][SUBBANKS-1:0]              lrs_valid;
  logic [BANKS-1:0][SUBBANKS-1:0][LINK_W-1:0]  lrs_link;
  logic [BANKS-1:0][SUBBANKS-1:0][TAG_W-1:0]   lrs_tag;
  logic [BANKS-1:0][LANES-1:0]                 lwr_valid;
  logic [BANKS-1:0][LANES-1:0][LOCAL_W-1:0]    lwr_cell;
  logic [BANKS-1:0][LANES-1:0][LINK_W-1:0]     lwr_link;
  logic [BANKS-1:0][LANES-1:0]                 upd_valid;
  logic [BANKS-1:0][LANES-1:0][LOCAL_W-1:0]    upd_cell;
  logic [BANKS-1:0][LANES-1:0][OP_W-1:0]       upd_op;
  logic [BANKS-1:0]                            pool_valid;
  logic [BANKS-1:0][LOCAL_W-1:0]               pool_cell;
  logic [BANKS-1:0][SLOT_W-1:0]                pool_slot;
  logic [BANKS-1:0][POOL_SLOTS-1:0]            pool_taken;
  logic [BANKS-1:0][SUBBANKS-1:0]              credit_lrd;
  logic [BANKS-1:0][SUBBANKS-1:0]              credit_lwr;
  logic [BANKS-1:0]                            credit_upd;
  logic [BANKS-1:0][2:0]                       evt_code;
  logic [BANKS:0][7:0]                         scan_chain;

  // allocate lanes, west
  qm_alloc u_alloc (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .lanes_open  (lanes_open),
    .pool_valid  (pool_valid),
    .pool_cell   (pool_cell),
    .pool_slot   (pool_slot),
    .pool_taken  (pool_taken),
    .alloc_valid (alloc_valid),
    .alloc_ready (alloc_ready),
    .alloc_cell  (alloc_cell)
  );

  // enqueue lanes, west
  logic                           enq_room;
  logic [LANES-1:0]               batch_valid;
  logic [LANES-1:0][CELL_W-1:0]   batch_cell;
  logic [LANES-1:0][QUEUE_W-1:0]  batch_queue;
  logic [LANES-1:0]               batch_last;
  logic [LANES-1:0][COPIES_W-1:0] batch_copies;
  logic [LANES-1:0]               batch_parity;
  logic [LANES-1:0]               batch_pending;
  logic [LANES-1:0]               stage_valid;

  qm_enqueue u_enqueue (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .lanes_open   (lanes_open),
    .enq_room     (enq_room),
    .enq_valid    (enq_valid),
    .enq_ready    (enq_ready),
    .enq_cell     (enq_cell),
    .enq_queue    (enq_queue),
    .enq_last     (enq_last),
    .enq_copies   (enq_copies),
    .batch_valid  (batch_valid),
    .batch_cell   (batch_cell),
    .batch_queue  (batch_queue),
    .batch_last   (batch_last),
    .batch_copies (batch_copies),
    .batch_parity  (batch_parity),
    .batch_pending (batch_pending),
    .stage_valid   (stage_valid)
  );

  // dequeue lanes, east
  logic [LANES-1:0]                   request_valid;
  logic [LANES-1:0][QUEUE_W-1:0]      request_queue;
  logic [LANES-1:0]                   claim_valid;
  logic [LANES-1:0]                   claim_hit;
  logic [LANES-1:0][CELL_W-1:0]       claim_cell;
  logic [LANES-1:0]                   claim_last;
  logic [QUEUES-1:0]                  queue_avail;

  qm_dequeue u_dequeue (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .lanes_open    (lanes_open),
    .deq_valid     (deq_valid),
    .deq_ready     (deq_ready),
    .deq_queue     (deq_queue),
    .deq_rsp_valid (deq_rsp_valid),
    .deq_rsp_empty (deq_rsp_empty),
    .deq_rsp_cell  (deq_rsp_cell),
    .deq_rsp_last  (deq_rsp_last),
    .deq_avail     (deq_avail),
    .request_valid (request_valid),
    .request_queue (request_queue),
    .claim_valid   (claim_valid),
    .claim_hit     (claim_hit),
    .claim_cell    (claim_cell),
    .claim_last    (claim_last),
    .queue_avail   (queue_avail)
  );

  // free lanes, east
  logic                           free_room;
  logic [LANES-1:0]               release_valid;
  logic [LANES-1:0][CELL_W-1:0]   release_cell;

  qm_free u_free (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .lanes_open    (lanes_open),
    .free_room     (free_room),
    .free_valid    (free_valid),
    .free_ready    (free_ready),
    .free_cell     (free_cell),
    .release_valid (release_valid),
    .release_cell  (release_cell)
  );

  // queue table, centre
  logic [LANES-1:0]                     push_link_valid;
  logic [LANES-1:0]                     push_copy_valid;
  logic [LANES-1:0][CELL_W-1:0]         push_cell;
  logic [LANES-1:0][LINK_W-1:0]         push_link;
  logic [LANES-1:0][OP_W-1:0]           push_op;
  logic [FETCH_GROUPS-1:0]              fetch_valid;
  logic [FETCH_GROUPS-1:0][CELL_W-1:0]  fetch_cell;
  logic [FETCH_GROUPS-1:0][TAG_W-1:0]   fetch_tag;
  logic [FETCH_GROUPS-1:0]              fetch_grant;
  logic [FETCH_GROUPS-1:0]              resp_valid;
  logic [FETCH_GROUPS-1:0][2:0]         resp_member;
  logic [FETCH_GROUPS-1:0][LINK_W-1:0]  resp_link;
  logic [QUEUE_W-1:0]                   length_queue;
  logic [LENGTH_W-1:0]                  length_value;

  qm_queue_table u_queue_table (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .enq_valid      (batch_valid),
    .enq_cell       (batch_cell),
    .enq_queue      (batch_queue),
    .enq_last       (batch_last),
    .enq_copies     (batch_copies),
    .enq_parity     (batch_parity),
    .push_link_valid (push_link_valid),
    .push_copy_valid (push_copy_valid),
    .push_cell       (push_cell),
    .push_link       (push_link),
    .push_op         (push_op),
    .deq_valid      (request_valid),
    .deq_queue      (request_queue),
    .claim_valid    (claim_valid),
    .claim_hit      (claim_hit),
    .claim_cell     (claim_cell),
    .claim_last     (claim_last),
    .queue_avail    (queue_avail),
    .fetch_valid    (fetch_valid),
    .fetch_cell     (fetch_cell),
    .fetch_tag      (fetch_tag),
    .fetch_grant    (fetch_grant),
    .resp_valid     (resp_valid),
    .resp_member    (resp_member),
    .resp_link      (resp_link),
    .length_queue   (length_queue),
    .length_value   (length_value)
  );

  // bank routing, strip
  logic parity_error;

  qm_bank_router u_router (
    .clk            (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .push_link_valid (push_link_valid),
    .push_copy_valid (push_copy_valid),
    .push_cell       (push_cell),
    .push_link       (push_link),
    .push_op         (push_op),
    .enq_stage_valid (stage_valid),
    .enq_batch_valid (batch_pending),
    .enq_room        (enq_room),
    .free_valid     (release_valid),
    .free_cell      (release_cell),
    .free_room      (free_room),
    .fetch_valid    (fetch_valid),
    .fetch_cell     (fetch_cell),
    .fetch_tag      (fetch_tag),
    .fetch_grant    (fetch_grant),
    .resp_valid     (resp_valid),
    .resp_member    (resp_member),
    .resp_link      (resp_link),
    .parity_error   (parity_error),
    .lrd_valid      (lrd_valid),
    .lrd_cell       (lrd_cell),
    .lrd_tag        (lrd_tag),
    .lrs_valid      (lrs_valid),
    .lrs_link       (lrs_link),
    .lrs_tag        (lrs_tag),
    .lwr_valid      (lwr_valid),
    .lwr_cell       (lwr_cell),
    .lwr_link       (lwr_link),
    .upd_valid      (upd_valid),
    .upd_cell       (upd_cell),
    .upd_op         (upd_op),
    .credit_lrd     (credit_lrd),
    .credit_lwr     (credit_lwr),
    .credit_upd     (credit_upd)
  );

  // event counters and core registers
  logic               counter_clear;
  logic [BANK_W-1:0]  counter_bank;
  logic [2:0]         counter_code;
  logic [31:0]        counter_value;
  logic               request;
  logic               request_write;
  logic [9:2]         request_address;
  logic               request_data;
  logic               acknowledge;
  logic               acknowledge_error;
  logic [31:0]        acknowledge_data;

  qm_event_counters u_counters (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .clear      (counter_clear),
    .evt_code   (evt_code),
    .read_bank  (counter_bank),
    .read_code  (counter_code),
    .read_value (counter_value)
  );

  qm_core_regs u_core_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .acknowledge       (acknowledge),
    .acknowledge_error (acknowledge_error),
    .acknowledge_data  (acknowledge_data),
    .lanes_open        (lanes_open),
    .parity_error      (parity_error),
    .counter_clear     (counter_clear),
    .counter_bank      (counter_bank),
    .counter_code      (counter_code),
    .counter_value     (counter_value),
    .length_queue      (length_queue),
    .length_value      (length_value)
  );

  // APB slave, pclk
  qm_apb u_apb (
    .pclk              (pclk),
    .rst_n             (apb_rst_n),
    .core_rst_n        (core_rst_n),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .acknowledge       (acknowledge),
    .acknowledge_error (acknowledge_error),
    .acknowledge_data  (acknowledge_data)
  );

  // scan: chain i runs through chain i of every bank in order, and the
  // top's own segments and chain 8 are stitched by the flow. The chains enter
  // bank 0 through a gate on scan_en, ahead of which the flow puts the top's
  // segments, so that the banks' scan inputs stay low outside shift and the
  // functional netlist keeps the RTL's values at the bank pins.
  assign scan_chain[0] = scan_in[7:0] & {8{scan_en}};
  assign scan_out = {1'b0, scan_chain[BANKS]};

  // banks
  qm_bank u_bank0 (
    .clk        (clk),
    .rst_n      (bank_rst_n[0]),
    .lrd_valid  (lrd_valid[0]),
    .lrd_cell   (lrd_cell[0]),
    .lrd_tag    (lrd_tag[0]),
    .lrs_valid  (lrs_valid[0]),
    .lrs_link   (lrs_link[0]),
    .lrs_tag    (lrs_tag[0]),
    .lwr_valid  (lwr_valid[0]),
    .lwr_cell   (lwr_cell[0]),
    .lwr_link   (lwr_link[0]),
    .upd_valid  (upd_valid[0]),
    .upd_cell   (upd_cell[0]),
    .upd_op     (upd_op[0]),
    .pool_valid (pool_valid[0]),
    .pool_cell  (pool_cell[0]),
    .pool_slot  (pool_slot[0]),
    .pool_taken (pool_taken[0]),
    .credit_lrd (credit_lrd[0]),
    .credit_lwr (credit_lwr[0]),
    .credit_upd (credit_upd[0]),
    .evt_code   (evt_code[0]),
    .bank_ready (bank_ready[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_chain[0]),
    .scan_out   (scan_chain[1])
  );

  qm_bank u_bank1 (
    .clk        (clk),
    .rst_n      (bank_rst_n[1]),
    .lrd_valid  (lrd_valid[1]),
    .lrd_cell   (lrd_cell[1]),
    .lrd_tag    (lrd_tag[1]),
    .lrs_valid  (lrs_valid[1]),
    .lrs_link   (lrs_link[1]),
    .lrs_tag    (lrs_tag[1]),
    .lwr_valid  (lwr_valid[1]),
    .lwr_cell   (lwr_cell[1]),
    .lwr_link   (lwr_link[1]),
    .upd_valid  (upd_valid[1]),
    .upd_cell   (upd_cell[1]),
    .upd_op     (upd_op[1]),
    .pool_valid (pool_valid[1]),
    .pool_cell  (pool_cell[1]),
    .pool_slot  (pool_slot[1]),
    .pool_taken (pool_taken[1]),
    .credit_lrd (credit_lrd[1]),
    .credit_lwr (credit_lwr[1]),
    .credit_upd (credit_upd[1]),
    .evt_code   (evt_code[1]),
    .bank_ready (bank_ready[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_chain[1]),
    .scan_out   (scan_chain[2])
  );

  qm_bank u_bank2 (
    .clk        (clk),
    .rst_n      (bank_rst_n[2]),
    .lrd_valid  (lrd_valid[2]),
    .lrd_cell   (lrd_cell[2]),
    .lrd_tag    (lrd_tag[2]),
    .lrs_valid  (lrs_valid[2]),
    .lrs_link   (lrs_link[2]),
    .lrs_tag    (lrs_tag[2]),
    .lwr_valid  (lwr_valid[2]),
    .lwr_cell   (lwr_cell[2]),
    .lwr_link   (lwr_link[2]),
    .upd_valid  (upd_valid[2]),
    .upd_cell   (upd_cell[2]),
    .upd_op     (upd_op[2]),
    .pool_valid (pool_valid[2]),
    .pool_cell  (pool_cell[2]),
    .pool_slot  (pool_slot[2]),
    .pool_taken (pool_taken[2]),
    .credit_lrd (credit_lrd[2]),
    .credit_lwr (credit_lwr[2]),
    .credit_upd (credit_upd[2]),
    .evt_code   (evt_code[2]),
    .bank_ready (bank_ready[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_chain[2]),
    .scan_out   (scan_chain[3])
  );

  qm_bank u_bank3 (
    .clk        (clk),
    .rst_n      (bank_rst_n[3]),
    .lrd_valid  (lrd_valid[3]),
    .lrd_cell   (lrd_cell[3]),
    .lrd_tag    (lrd_tag[3]),
    .lrs_valid  (lrs_valid[3]),
    .lrs_link   (lrs_link[3]),
    .lrs_tag    (lrs_tag[3]),
    .lwr_valid  (lwr_valid[3]),
    .lwr_cell   (lwr_cell[3]),
    .lwr_link   (lwr_link[3]),
    .upd_valid  (upd_valid[3]),
    .upd_cell   (upd_cell[3]),
    .upd_op     (upd_op[3]),
    .pool_valid (pool_valid[3]),
    .pool_cell  (pool_cell[3]),
    .pool_slot  (pool_slot[3]),
    .pool_taken (pool_taken[3]),
    .credit_lrd (credit_lrd[3]),
    .credit_lwr (credit_lwr[3]),
    .credit_upd (credit_upd[3]),
    .evt_code   (evt_code[3]),
    .bank_ready (bank_ready[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_chain[3]),
    .scan_out   (scan_chain[4])
  );

  qm_bank u_bank4 (
    .clk        (clk),
    .rst_n      (bank_rst_n[4]),
    .lrd_valid  (lrd_valid[4]),
    .lrd_cell   (lrd_cell[4]),
    .lrd_tag    (lrd_tag[4]),
    .lrs_valid  (lrs_valid[4]),
    .lrs_link   (lrs_link[4]),
    .lrs_tag    (lrs_tag[4]),
    .lwr_valid  (lwr_valid[4]),
    .lwr_cell   (lwr_cell[4]),
    .lwr_link   (lwr_link[4]),
    .upd_valid  (upd_valid[4]),
    .upd_cell   (upd_cell[4]),
    .upd_op     (upd_op[4]),
    .pool_valid (pool_valid[4]),
    .pool_cell  (pool_cell[4]),
    .pool_slot  (pool_slot[4]),
    .pool_taken (pool_taken[4]),
    .credit_lrd (credit_lrd[4]),
    .credit_lwr (credit_lwr[4]),
    .credit_upd (credit_upd[4]),
    .evt_code   (evt_code[4]),
    .bank_ready (bank_ready[4]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_chain[4]),
    .scan_out   (scan_chain[5])
  );

  qm_bank u_bank5 (
    .clk        (clk),
    .rst_n      (bank_rst_n[5]),
    .lrd_valid  (lrd_valid[5]),
    .lrd_cell   (lrd_cell[5]),
    .lrd_tag    (lrd_tag[5]),
    .lrs_valid  (lrs_valid[5]),
    .lrs_link   (lrs_link[5]),
    .lrs_tag    (lrs_tag[5]),
    .lwr_valid  (lwr_valid[5]),
    .lwr_cell   (lwr_cell[5]),
    .lwr_link   (lwr_link[5]),
    .upd_valid  (upd_valid[5]),
    .upd_cell   (upd_cell[5]),
    .upd_op     (upd_op[5]),
    .pool_valid (pool_valid[5]),
    .pool_cell  (pool_cell[5]),
    .pool_slot  (pool_slot[5]),
    .pool_taken (pool_taken[5]),
    .credit_lrd (credit_lrd[5]),
    .credit_lwr (credit_lwr[5]),
    .credit_upd (credit_upd[5]),
    .evt_code   (evt_code[5]),
    .bank_ready (bank_ready[5]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_chain[5]),
    .scan_out   (scan_chain[6])
  );

  qm_bank u_bank6 (
    .clk        (clk),
    .rst_n      (bank_rst_n[6]),
    .lrd_valid  (lrd_valid[6]),
    .lrd_cell   (lrd_cell[6]),
    .lrd_tag    (lrd_tag[6]),
    .lrs_valid  (lrs_valid[6]),
    .lrs_link   (lrs_link[6]),
    .lrs_tag    (lrs_tag[6]),
    .lwr_valid  (lwr_valid[6]),
    .lwr_cell   (lwr_cell[6]),
    .lwr_link   (lwr_link[6]),
    .upd_valid  (upd_valid[6]),
    .upd_cell   (upd_cell[6]),
    .upd_op     (upd_op[6]),
    .pool_valid (pool_valid[6]),
    .pool_cell  (pool_cell[6]),
    .pool_slot  (pool_slot[6]),
    .pool_taken (pool_taken[6]),
    .credit_lrd (credit_lrd[6]),
    .credit_lwr (credit_lwr[6]),
    .credit_upd (credit_upd[6]),
    .evt_code   (evt_code[6]),
    .bank_ready (bank_ready[6]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_chain[6]),
    .scan_out   (scan_chain[7])
  );

  qm_bank u_bank7 (
    .clk        (clk),
    .rst_n      (bank_rst_n[7]),
    .lrd_valid  (lrd_valid[7]),
    .lrd_cell   (lrd_cell[7]),
    .lrd_tag    (lrd_tag[7]),
    .lrs_valid  (lrs_valid[7]),
    .lrs_link   (lrs_link[7]),
    .lrs_tag    (lrs_tag[7]),
    .lwr_valid  (lwr_valid[7]),
    .lwr_cell   (lwr_cell[7]),
    .lwr_link   (lwr_link[7]),
    .upd_valid  (upd_valid[7]),
    .upd_cell   (upd_cell[7]),
    .upd_op     (upd_op[7]),
    .pool_valid (pool_valid[7]),
    .pool_cell  (pool_cell[7]),
    .pool_slot  (pool_slot[7]),
    .pool_taken (pool_taken[7]),
    .credit_lrd (credit_lrd[7]),
    .credit_lwr (credit_lwr[7]),
    .credit_upd (credit_upd[7]),
    .evt_code   (evt_code[7]),
    .bank_ready (bank_ready[7]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_chain[7]),
    .scan_out   (scan_chain[8])
  );

endmodule
