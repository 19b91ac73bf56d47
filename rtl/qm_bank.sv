module qm_bank
  import qm_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic [LANES-1:0]             lrd_valid,
  input  logic [LANES*LOCAL_W-1:0]     lrd_cell,
  input  logic [LANES*TAG_W-1:0]       lrd_tag,
  output logic [SUBBANKS-1:0]          lrs_valid,
  output logic [SUBBANKS*LINK_W-1:0]   lrs_link,
  output logic [SUBBANKS*TAG_W-1:0]    lrs_tag,
  input  logic [LANES-1:0]             lwr_valid,
  input  logic [LANES*LOCAL_W-1:0]     lwr_cell,
  input  logic [LANES*LINK_W-1:0]      lwr_link,
  input  logic [LANES-1:0]             upd_valid,
  input  logic [LANES*LOCAL_W-1:0]     upd_cell,
  input  logic [LANES*OP_W-1:0]        upd_op,

  output logic                         pool_valid,
  output logic [LOCAL_W-1:0]           pool_cell,
  output logic [SLOT_W-1:0]            pool_slot,
  input  logic [POOL_SLOTS-1:0]        pool_taken,

  output logic [SUBBANKS-1:0]          credit_lrd,
  output logic [SUBBANKS-1:0]          credit_lwr,
  output logic                         credit_upd,
  output logic [2:0]                   evt_code,
  output logic                         bank_ready,

  input  logic                         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                         test_mode,
  input  logic [7:0]                   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]                   scan_out
);

  // the chains are stitched after placement
  assign scan_out = '0;

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // request queues
  logic [SUBBANKS-1:0]                  read_valid;
  logic [SUBBANKS*READ_ENTRY_W-1:0]     read_entry;
  logic [SUBBANKS-1:0]                  read_pop;
  logic [SUBBANKS-1:0]                  write_valid;
  logic [SUBBANKS*WRITE_ENTRY_W-1:0]    write_entry;
  logic [SUBBANKS-1:0]                  write_pop;
  logic [SUBBANKS*REQ_DEPTH-1:0]        write_pending;
  logic [SUBBANKS*REQ_DEPTH*WORD_W-1:0] write_pending_word;
  logic                                 update_valid;
  logic [UPDATE_ENTRY_W-1:0]            update_entry;
  logic                                 update_pop;

  qm_bank_ingress u_ingress (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .lrd_valid          (lrd_valid),
    .lrd_cell           (lrd_cell),
    .lrd_tag            (lrd_tag),
    .lwr_valid          (lwr_valid),
    .lwr_cell           (lwr_cell),
    .lwr_link           (lwr_link),
    .upd_valid          (upd_valid),
    .upd_cell           (upd_cell),
    .upd_op             (upd_op),
    .read_valid         (read_valid),
    .read_entry         (read_entry),
    .read_pop           (read_pop),
    .write_valid        (write_valid),
    .write_entry        (write_entry),
    .write_pop          (write_pop),
    .write_pending      (write_pending),
    .write_pending_word (write_pending_word),
    .update_valid       (update_valid),
    .update_entry       (update_entry),
    .update_pop         (update_pop)
  );

  // link sub-banks
  for (genvar s = 0; s < SUBBANKS; s++) begin : g_subbank
    qm_link_subbank u_subbank (
      .clk                (clk),
      .rst_n              (reset_n),
      .read_valid         (read_valid[s]),
      .read_entry         (read_entry[s*READ_ENTRY_W +: READ_ENTRY_W]),
      .read_pop           (read_pop[s]),
      .write_valid        (write_valid[s]),
      .write_entry        (write_entry[s*WRITE_ENTRY_W +: WRITE_ENTRY_W]),
      .write_pop          (write_pop[s]),
      .write_pending      (write_pending[s*REQ_DEPTH +: REQ_DEPTH]),
      .write_pending_word (write_pending_word[s*REQ_DEPTH*WORD_W +: REQ_DEPTH*WORD_W]),
      .lrs_valid          (lrs_valid[s]),
      .lrs_link           (lrs_link[s*LINK_W +: LINK_W]),
      .lrs_tag            (lrs_tag[s*TAG_W +: TAG_W]),
      .credit_lrd         (credit_lrd[s]),
      .credit_lwr         (credit_lwr[s])
    );
  end

  // cell states, summary and pool
  logic               found_valid;
  logic [WORD_W-1:0]  found_word;
  logic               summary_claim;
  logic [WORD_W-1:0]  summary_claim_word;
  logic               summary_set;
  logic [WORD_W-1:0]  summary_set_word;
  logic               summary_set_value;
  logic [LOCAL_W-1:0] check_cell;
  logic               claimed;
  logic               refill_allowed;
  logic               recycle_allowed;
  logic               pool_low;
  logic               push_valid;
  logic [WORD_W-1:0]  push_word;
  logic [15:0]        push_mask;
  logic [3:0]         push_count;

  qm_state u_state (
    .clk                (clk),
    .rst_n              (reset_n),
    .update_valid       (update_valid),
    .update_entry       (update_entry),
    .update_pop         (update_pop),
    .found_valid        (found_valid),
    .found_word         (found_word),
    .summary_claim      (summary_claim),
    .summary_claim_word (summary_claim_word),
    .summary_set        (summary_set),
    .summary_set_word   (summary_set_word),
    .summary_set_value  (summary_set_value),
    .check_cell         (check_cell),
    .claimed            (claimed),
    .refill_allowed     (refill_allowed),
    .recycle_allowed    (recycle_allowed),
    .pool_low           (pool_low),
    .push_valid         (push_valid),
    .push_word          (push_word),
    .push_mask          (push_mask),
    .push_count         (push_count),
    .credit_upd         (credit_upd),
    .evt_code           (evt_code),
    .bank_ready         (bank_ready)
  );

  qm_summary u_summary (
    .clk         (clk),
    .rst_n       (reset_n),
    .set_valid   (summary_set),
    .set_word    (summary_set_word),
    .set_value   (summary_set_value),
    .claim_valid (summary_claim),
    .claim_word  (summary_claim_word),
    .found_valid (found_valid),
    .found_word  (found_word)
  );

  qm_pool u_pool (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .push_valid      (push_valid),
    .push_word       (push_word),
    .push_mask       (push_mask),
    .push_count      (push_count),
    .check_cell      (check_cell),
    .claimed         (claimed),
    .refill_allowed  (refill_allowed),
    .recycle_allowed (recycle_allowed),
    .pool_low        (pool_low),
    .pool_taken      (pool_taken),
    .pool_valid      (pool_valid),
    .pool_cell       (pool_cell),
    .pool_slot       (pool_slot)
  );

endmodule
