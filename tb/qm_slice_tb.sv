module qm_slice_tb;

  import qm_ref_model::*;

  localparam int LANES = 8;
  localparam int CELL_W = 14;
  localparam int QUEUE_W = 5;
  localparam int RSP_LATENCY = 4;
  localparam int OPEN_EARLIEST = 137;
  localparam int OPEN_LATEST = 139;
  localparam int REFILL_INTERVAL = 4;
  localparam int MIXED_WARMUP = 300;
  localparam int MIXED_WINDOW = 1200;
  localparam int MIXED_GROWTH = 256;
  localparam int HANDOVER_CELLS = 9000;
  localparam int HANDOVER_RATE = 6;
  localparam int HANDOVER_WAITING = 64;
  localparam int FREE_ORDER_WARMUP = 800;
  localparam int FREE_ORDER_WINDOW = 3200;
  localparam int FREE_ORDER_GROWTH = 128;
  localparam int WHEEL_SLOTS = 1024;

  // clocks and resets

  real  clk_period = 1.25;
  real  pclk_period = 10.0;
  real  core_reset_ns = 40.0;
  real  apb_reset_ns = 40.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  // ports

  logic [LANES-1:0]          alloc_valid;
  logic [LANES-1:0]          alloc_ready = '0;
  logic [LANES*CELL_W-1:0]   alloc_cell;
  logic [LANES-1:0]          enq_ready;
  logic [LANES-1:0]          deq_ready;
  logic [LANES-1:0]          deq_rsp_valid;
  logic [LANES-1:0]          deq_rsp_empty;
  logic [LANES*CELL_W-1:0]   deq_rsp_cell;
  logic [LANES-1:0]          deq_rsp_last;
  logic [31:0]               deq_avail;
  logic [LANES-1:0]          free_ready;
  logic                      apb_psel = 1'b0;
  logic                      apb_penable = 1'b0;
  logic                      apb_pwrite = 1'b0;
  logic [11:0]               apb_paddr = '0;
  logic [31:0]               apb_pwdata = '0;
  logic [31:0]               apb_prdata;
  logic                      apb_pready;
  logic                      apb_pslverr;
  logic [8:0]                scan_out;
  logic                      test_mode = 1'b0;

  typedef struct packed {
    logic [LANES-1:0]              valid;
    logic [LANES-1:0][CELL_W-1:0]  cell_id;
    logic [LANES-1:0][QUEUE_W-1:0] queue;
    logic [LANES-1:0]              last;
    logic [LANES-1:0][3:0]         copies;
  } enq_bundle_t;

  typedef struct packed {
    logic [LANES-1:0]              valid;
    logic [LANES-1:0][QUEUE_W-1:0] queue;
  } deq_bundle_t;

  typedef struct packed {
    logic [LANES-1:0]             valid;
    logic [LANES-1:0][CELL_W-1:0] cell_id;
  } free_bundle_t;

  enq_bundle_t  enq_drive = '0;
  deq_bundle_t  deq_drive = '0;
  free_bundle_t free_drive = '0;

  qm_slice dut (
    .clk           (clk),
    .pclk          (pclk),
    .rst_n         (rst_n),
    .presetn       (presetn),
    .alloc_valid   (alloc_valid),
    .alloc_ready   (alloc_ready),
    .alloc_cell    (alloc_cell),
    .enq_valid     (enq_drive.valid),
    .enq_ready     (enq_ready),
    .enq_cell      (enq_drive.cell_id),
    .enq_queue     (enq_drive.queue),
    .enq_last      (enq_drive.last),
    .enq_copies    (enq_drive.copies),
    .deq_valid     (deq_drive.valid),
    .deq_ready     (deq_ready),
    .deq_queue     (deq_drive.queue),
    .deq_rsp_valid (deq_rsp_valid),
    .deq_rsp_empty (deq_rsp_empty),
    .deq_rsp_cell  (deq_rsp_cell),
    .deq_rsp_last  (deq_rsp_last),
    .deq_avail     (deq_avail),
    .free_valid    (free_drive.valid),
    .free_ready    (free_ready),
    .free_cell     (free_drive.cell_id),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  // bench state

  slice_model model;
  string      test_name = "workload";
  int         seed = 1;
  longint     cycle = 0;
  int         errors = 0;
  bit         finished = 1'b0;

  typedef enum logic [2:0] {
    PH_PRE,
    PH_HOLD,
    PH_RESET,
    PH_CLEAR,
    PH_OPEN
  } phase_e;

  phase_e phase = PH_PRE;
  int     reset_edges = 0;
  int     rise_edges = 0;
  int     opens = 0;
  longint open_cycle = 0;
  int     fastest_open = 0;
  int     slowest_open = 0;

  // writer
  int     held [$];
  bit [LANES-1:0] take_mask = '1;
  int     held_limit = 64;
  bit     enq_auto = 1'b0;
  real    enq_rate = 6.5;
  real    enq_credit = 0.0;
  real    queue_rate = 0.28;
  real    token_cap = 2.0;
  real    token [32];
  int     packet_left [32];
  int     packet_max = 8;
  real    multicast_share = 0.02;
  int     copies_max = 3;
  bit [31:0] enq_allowed = '1;
  int     enq_quota [32];
  int     port_next = 0;
  enq_bundle_t enq_script [$];

  // scheduler
  bit     deq_auto = 1'b0;
  int     deq_lanes = 8;
  real    deq_rate = 8.0;
  real    deq_credit = 0.0;
  int     deq_step_max = 5;
  bit     deq_refund = 1'b0;
  bit [31:0] deq_allowed = '1;
  int     deq_next = 0;
  longint last_request [32];
  deq_bundle_t deq_script [$];
  bit     probe_reset = 1'b0;

  // readers
  typedef struct {
    int     cell_id;
    longint due;
  } pending_free_t;

  bit     reader_auto = 1'b1;
  int     free_delay_min = 1;
  int     free_delay_max = 10;
  int     free_lanes = 8;
  pending_free_t pending_free [$];
  int     out_cells [$];
  free_bundle_t free_script [$];

  // delayed frees by due cycle, and frees that are due and not yet on a lane
  bit     free_wheel = 1'b0;
  int     wheel [WHEEL_SLOTS][$];
  int     wheel_count = 0;
  int     due_frees [$];

  // stale free of a cell that stays on its allocate lane
  bit     stale_probe = 1'b0;
  int     stale_lane = 7;
  int     stale_frees = 0;
  longint fallback_cycle = -1000;
  int     stale_cell = 0;
  int     stale_sent = 0;
  longint stale_cycle = 0;

  // frees of cells that are free and not claimed, and the words of the first and latest offer of each bank
  int     unclaimed_pending [int];
  int     unclaimed_frees = 0;
  int     first_word [8];
  int     front_word [8];

  // dequeue requests in flight, by cycle modulo 8
  typedef struct packed {
    logic [LANES-1:0]              valid;
    logic [LANES-1:0][QUEUE_W-1:0] queue;
    logic [LANES-1:0]              required;
  } request_record_t;

  request_record_t request_ring [8];
  longint          request_cycle [8];
  logic [31:0]     named_ring [8];
  logic [31:0]     avail_ring [8];

  // allocate lane history
  bit [LANES-1:0] lane_offered = '0;
  bit [LANES-1:0] lane_taken = '0;
  int             lane_cell [LANES];
  longint         lane_since [LANES];

  // refill order of each bank: offers held back in sweep order, then runs of one state word
  typedef struct {
    int     cell_id;
    longint number;
  } held_offer_t;

  held_offer_t order_buffer [8][$];
  longint      offer_count [8];
  int          sweep_key [8];
  int          run_word [8];
  int          run_length [8];
  int          run_highest [8];
  bit          run_checked [8];
  bit          order_hold [8];
  longint      hold_cycle [8];
  int          hold_offers [8];

  // offers of each bank in the timed drains
  typedef struct {
    int     cell_id;
    longint cycle;
  } timed_offer_t;

  bit           timing_offers = 1'b0;
  timed_offer_t timed_offers [8][$];
  bit           chosen [16384];

  // counts
  longint enq_total = 0;
  longint deq_total = 0;
  longint empty_total = 0;
  longint required_total = 0;
  longint free_total = 0;
  longint offer_total = 0;
  bit     probe_taken = 1'b0;

  typedef struct {
    int     q;
    int     cell_id;
    longint cycle;
  } claim_t;

  bit     log_claims = 1'b0;
  claim_t claim_log [$];

  // relink case: cells of one queue are freed at once and linked again on another
  bit     relink_active = 1'b0;
  int     relink_from = 0;
  bit     relink_watch [16384];
  longint relink_freed [16384];
  bit     divert_taken = 1'b0;
  int     fresh [$];
  longint relink_last = -1;
  int     relink_gap = 0;

  // APB master
  bit     apb_busy = 1'b0;
  bit     apb_active = 1'b0;
  bit     apb_abort = 1'b0;
  realtime apb_done_time = 0;
  int     apb_wait_limit = 400;
  int     apb_reset_edges = 0;

  // reporting

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
    end
    if (errors == 200) begin
      finish_bench();
    end
  endfunction

  function automatic void finish_bench();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("cycles %0d, enqueued %0d, dequeued %0d, empty responses %0d, guaranteed requests %0d, frees %0d, offers %0d, lane openings %0d, fastest opening at edge %0d, slowest opening at edge %0d",
             cycle, enq_total, deq_total, empty_total, required_total, free_total, offer_total, opens, fastest_open, slowest_open);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endfunction

  // random helpers

  function automatic int pick(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(real p);
    return real'($urandom % 100000) < p * 100000.0;
  endfunction

  function automatic void shuffle_lanes(ref int lanes [$], input int count);
    int order [LANES];
    for (int i = 0; i < LANES; i++) begin
      order[i] = i;
    end
    for (int i = LANES - 1; i > 0; i--) begin
      int j = pick(0, i);
      int t = order[i];
      order[i] = order[j];
      order[j] = t;
    end
    lanes.delete();
    for (int i = 0; i < count; i++) begin
      lanes.push_back(order[i]);
    end
    lanes.sort();
  endfunction

  // lane fields

  function automatic int lane_field(logic [LANES*CELL_W-1:0] bus, int lane);
    return int'(bus[lane*CELL_W +: CELL_W]);
  endfunction

  // core reset bookkeeping

  function automatic void flush_core();
    model.reset_core();
    held.delete();
    pending_free.delete();
    out_cells.delete();
    for (int slot = 0; slot < WHEEL_SLOTS; slot++) begin
      wheel[slot].delete();
    end
    wheel_count = 0;
    due_frees.delete();
    enq_script.delete();
    deq_script.delete();
    free_script.delete();
    claim_log.delete();
    for (int i = 0; i < 8; i++) begin
      request_ring[i] = '0;
      request_cycle[i] = -1;
      named_ring[i] = '0;
      avail_ring[i] = '0;
    end
    for (int q = 0; q < 32; q++) begin
      packet_left[q] = 0;
      last_request[q] = -100;
    end
    for (int i = 0; i < LANES; i++) begin
      lane_cell[i] = 0;
      lane_since[i] = 0;
    end
    lane_offered = '0;
    lane_taken = '0;
    unclaimed_pending.delete();
    for (int b = 0; b < 8; b++) begin
      first_word[b] = -1;
      front_word[b] = -1;
    end
    for (int b = 0; b < 8; b++) begin
      order_buffer[b].delete();
      offer_count[b] = 0;
      sweep_key[b] = -1;
      run_word[b] = -1;
      run_length[b] = 0;
      run_highest[b] = 0;
      run_checked[b] = 1'b1;
      order_hold[b] = 1'b0;
      hold_offers[b] = 0;
    end
    relink_active = 1'b0;
    divert_taken = 1'b0;
    fresh.delete();
    enq_credit = 0.0;
    deq_credit = 0.0;
    probe_taken = 1'b0;
  endfunction

  function automatic void check_closed(string when);
    if (alloc_valid !== '0 || enq_ready !== '0 || deq_ready !== '0 || free_ready !== '0 ||
        deq_rsp_valid !== '0 || deq_avail !== '0) begin
      fail($sformatf("%s: alloc_valid %h enq_ready %h deq_ready %h free_ready %h deq_rsp_valid %h deq_avail %h",
                     when, alloc_valid, enq_ready, deq_ready, free_ready, deq_rsp_valid, deq_avail));
    end
  endfunction

  function automatic void drive_idle();
    enq_drive <= '0;
    free_drive <= '0;
    if (probe_reset) begin
      deq_bundle_t probe = '0;
      for (int i = 0; i < LANES; i++) begin
        probe.valid[i] = 1'b1;
        probe.queue[i] = QUEUE_W'(pick(0, 31));
      end
      deq_drive <= probe;
    end else begin
      deq_drive <= '0;
    end
    alloc_ready <= take_mask;
  endfunction

  // lane checks

  function automatic void check_ready_lanes();
    if (enq_ready !== '0 && enq_ready !== '1) begin
      fail($sformatf("enq_ready differs between lanes: %b", enq_ready));
    end
    if (deq_ready !== '0 && deq_ready !== '1) begin
      fail($sformatf("deq_ready differs between lanes: %b", deq_ready));
    end
    if (free_ready !== '0 && free_ready !== '1) begin
      fail($sformatf("free_ready differs between lanes: %b", free_ready));
    end
    if ($isunknown({alloc_valid, deq_rsp_valid, deq_avail})) begin
      fail("unknown value on alloc_valid, deq_rsp_valid or deq_avail");
    end
  endfunction

  // each bank's offers must follow its refills, which take the lowest free cells of the next word
  // that holds any. A free of the bank holds the check, because a recycled cell or a late update
  // changes that order, until 400 cycles have passed and 128 more of the bank's cells were offered.
  function automatic void hold_order(int bank);
    order_buffer[bank].delete();
    order_hold[bank] = 1'b1;
    run_checked[bank] = 1'b0;
    hold_cycle[bank] = cycle;
    hold_offers[bank] = 0;
  endfunction

  function automatic void check_refill_step(int bank, int word);
    int last = run_word[bank];
    int skipped = 0;
    int lower = 0;

    // words passed over
    for (int w = (last + 1) % 128; w != word; w = (w + 1) % 128) begin
      skipped += model.free_in_word[bank][w];
    end
    if (skipped > 0) begin
      fail($sformatf("bank %0d offered word %0d after word %0d in cycle %0d, passing over %0d free cells in the words between",
                     bank, word, last, cycle, skipped));
    end
    if (run_length[bank] == 0) begin
      return;
    end

    // the word that was left
    if (run_length[bank] % 8 != 0) begin
      if (model.free_in_word[bank][last] > 0) begin
        fail($sformatf("bank %0d offered %0d cells of word %0d and then word %0d in cycle %0d, leaving %0d free cells in word %0d",
                       bank, run_length[bank], last, word, cycle, model.free_in_word[bank][last], last));
      end
    end else begin
      for (int n = 0; n < run_highest[bank]; n++) begin
        if (model.state[bank * 2048 + last * 16 + n] == CELL_FREE) begin
          lower++;
        end
      end
      if (lower > 0) begin
        fail($sformatf("bank %0d offered %0d cells of word %0d up to cell %0d and then word %0d in cycle %0d, passing over %0d lower free cells in word %0d",
                       bank, run_length[bank], last, run_highest[bank], word, cycle, lower, last));
      end
    end
  endfunction

  function automatic void check_order(int cell_id);
    int bank = slice_model::bank_of(cell_id);
    int word = slice_model::state_word_of(cell_id);
    int nibble = cell_id & 15;

    if (word != run_word[bank]) begin
      if (run_checked[bank]) begin
        check_refill_step(bank, word);
      end
      run_word[bank] = word;
      run_length[bank] = 0;
      run_highest[bank] = 0;
      run_checked[bank] = !order_hold[bank];
    end
    run_length[bank]++;
    if (nibble > run_highest[bank]) begin
      run_highest[bank] = nibble;
    end

    // a word is refilled twice in a row only when no other word holds a free cell
    if (run_checked[bank] && run_length[bank] > 8 && run_length[bank] % 8 == 1) begin
      int elsewhere = model.free_in_bank[bank] - model.free_in_word[bank][word];
      if (elsewhere > 0) begin
        fail($sformatf("bank %0d offered %0d cells of word %0d in a row by cycle %0d, passing over %0d free cells in other words",
                       bank, run_length[bank], word, cycle, elsewhere));
      end
    end
  endfunction

  // the sweep resumes after the largest gap between the keys held back
  function automatic void resume_order(int bank);
    int keys [$];
    int widest;
    order_hold[bank] = 1'b0;
    foreach (order_buffer[bank][k]) begin
      keys.push_back(order_buffer[bank][k].cell_id & 2047);
    end
    if (keys.size() == 0) begin
      return;
    end
    keys.sort();
    widest = keys[0] + 2048 - keys[keys.size() - 1];
    sweep_key[bank] = keys[0] - 1;
    for (int k = 1; k < keys.size(); k++) begin
      if (keys[k] - keys[k - 1] > widest) begin
        widest = keys[k] - keys[k - 1];
        sweep_key[bank] = keys[k] - 1;
      end
    end
  endfunction

  // the slice offers a bank's cells in turn over the bank's 16 slots, and the bank sends a cell into
  // any free slot, so a cell can come up to 17 offers early or late. The bench holds 32 offers of each
  // bank back and passes on the one next in the refill sweep, or one that it has held for 64 offers.
  function automatic void hold_back(int cell_id);
    int bank = slice_model::bank_of(cell_id);
    held_offer_t entry;
    int next = 0;
    int nearest = 2048;

    entry.cell_id = cell_id;
    entry.number = offer_count[bank];
    offer_count[bank]++;
    order_buffer[bank].push_back(entry);
    if (order_hold[bank] && cycle - hold_cycle[bank] >= 400) begin
      hold_offers[bank]++;
      if (hold_offers[bank] == 128) begin
        resume_order(bank);
      end
    end
    if (order_buffer[bank].size() <= 32) begin
      return;
    end

    if (offer_count[bank] - order_buffer[bank][0].number <= 64) begin
      foreach (order_buffer[bank][k]) begin
        int ahead = ((order_buffer[bank][k].cell_id & 2047) - sweep_key[bank] - 1) & 2047;
        if (ahead < nearest) begin
          nearest = ahead;
          next = k;
        end
      end
      sweep_key[bank] = order_buffer[bank][next].cell_id & 2047;
    end
    entry = order_buffer[bank][next];
    order_buffer[bank].delete(next);
    check_order(entry.cell_id);
  endfunction

  function automatic void monitor_alloc();
    bit [7:0] new_banks = '0;
    for (int i = 0; i < LANES; i++) begin
      int cell_id = lane_field(alloc_cell, i);
      bit taken = alloc_valid[i] && alloc_ready[i];
      if (lane_offered[i] && !lane_taken[i]) begin
        if (!alloc_valid[i]) begin
          fail($sformatf("allocate lane %0d dropped cell 0x%04h before it was taken", i, lane_cell[i]));
        end else if (cell_id != lane_cell[i]) begin
          fail($sformatf("allocate lane %0d changed its cell from 0x%04h to 0x%04h before it was taken",
                         i, lane_cell[i], cell_id));
        end
      end else if (alloc_valid[i]) begin
        int bank = slice_model::bank_of(cell_id);
        string message;
        if (new_banks[bank]) begin
          fail($sformatf("allocate lane %0d: cell 0x%04h is a second new cell from bank %0d in one cycle",
                         i, cell_id, bank));
        end
        new_banks[bank] = 1'b1;
        lane_since[i] = cycle;
        if (first_word[bank] < 0) begin
          first_word[bank] = slice_model::state_word_of(cell_id);
        end
        front_word[bank] = slice_model::state_word_of(cell_id);
        message = model.offer(cell_id);
        if (message != "") begin
          fail($sformatf("allocate lane %0d: %s", i, message));
        end
        hold_back(cell_id);
        offer_total++;
        if (timing_offers) begin
          timed_offer_t entry;
          entry.cell_id = cell_id;
          entry.cycle = cycle;
          timed_offers[bank].push_back(entry);
        end
      end
      if (taken) begin
        string message = model.take(cell_id);
        if (message != "") begin
          fail($sformatf("allocate lane %0d: %s", i, message));
        end
        if (divert_taken) begin
          fresh.push_back(cell_id);
        end else begin
          held.push_back(cell_id);
        end
      end
      lane_offered[i] = alloc_valid[i];
      lane_taken[i] = taken;
      lane_cell[i] = cell_id;
    end
  endfunction

  function automatic void monitor_enqueues();
    if (!enq_ready[0] || enq_drive.valid == '0) begin
      return;
    end
    for (int i = 0; i < LANES; i++) begin
      if (enq_drive.valid[i]) begin
        string message = model.enqueue(int'(enq_drive.cell_id[i]), int'(enq_drive.queue[i]), enq_drive.last[i],
                                       int'(enq_drive.copies[i]), cycle);
        if (message != "") begin
          fail($sformatf("enqueue lane %0d: %s", i, message));
        end
        enq_total++;
      end
    end
  endfunction

  // deq_avail[q] high, with no request on q in the two cycles before, promises an unclaimed cell
  function automatic void check_avail(longint request_cycle_seen);
    int slot = int'(request_cycle_seen % 8);
    int before1 = int'((request_cycle_seen + 7) % 8);
    int before2 = int'((request_cycle_seen + 6) % 8);
    logic [31:0] promised;
    if (request_cycle[slot] != request_cycle_seen) begin
      return;
    end
    promised = avail_ring[slot] & ~named_ring[before1] & ~named_ring[before2];
    for (int q = 0; q < 32; q++) begin
      if (promised[q] && !model.visible(q, request_cycle_seen)) begin
        fail($sformatf("deq_avail[%0d] high in cycle %0d without an unclaimed cell in the queue",
                       q, request_cycle_seen));
      end
    end
  endfunction

  function automatic void take_claim(int cell_id);
    if (free_wheel) begin
      for (int k = 0; k < model.copies_total[cell_id]; k++) begin
        longint due = cycle + pick(free_delay_min, free_delay_max);
        wheel[due % WHEEL_SLOTS].push_back(cell_id);
        wheel_count++;
      end
    end else if (reader_auto) begin
      int copies = model.copies_total[cell_id];
      longint due = cycle + pick(free_delay_min, free_delay_max);
      for (int k = 0; k < copies; k++) begin
        pending_free_t item;
        item.cell_id = cell_id;
        item.due = (k > 0 && chance(0.5)) ? due : cycle + pick(free_delay_min, free_delay_max);
        pending_free.push_back(item);
      end
    end else begin
      out_cells.push_back(cell_id);
    end
  endfunction

  function automatic void monitor_responses();
    longint request_cycle_seen = cycle - RSP_LATENCY;
    int slot = int'(request_cycle_seen % 8);
    request_record_t record = '0;
    int claimed_now [32];
    bit [31:0] emptied = '0;
    if (request_cycle_seen >= 0 && request_cycle[slot] == request_cycle_seen) begin
      record = request_ring[slot];
    end
    for (int q = 0; q < 32; q++) begin
      claimed_now[q] = 0;
    end
    for (int i = 0; i < LANES; i++) begin
      int q = int'(record.queue[i]);
      int cell_id = lane_field(deq_rsp_cell, i);
      if (deq_rsp_valid[i] !== record.valid[i]) begin
        fail($sformatf("dequeue lane %0d: deq_rsp_valid %b, expected %b for the request of cycle %0d",
                       i, deq_rsp_valid[i], record.valid[i], request_cycle_seen));
        continue;
      end
      if (!record.valid[i]) begin
        continue;
      end
      if (deq_rsp_empty[i]) begin
        empty_total++;
        if (deq_refund) begin
          deq_credit += 1.0;
        end
        if (cell_id != 0 || deq_rsp_last[i] != 1'b0) begin
          fail($sformatf("dequeue lane %0d: empty response carries cell 0x%04h last %b", i, cell_id, deq_rsp_last[i]));
        end
        if (record.required[i]) begin
          fail($sformatf("dequeue lane %0d: empty response for queue %0d although deq_avail was high in cycle %0d, the lane was the lowest on it and no request came in the two cycles before (queue holds %0d cells)",
                         i, q, request_cycle_seen, model.length(q)));
        end
        emptied[q] = 1'b1;
      end else begin
        string message;
        if (emptied[q]) begin
          fail($sformatf("dequeue lane %0d: queue %0d gave cell 0x%04h after a lower lane was empty", i, q, cell_id));
        end
        if (claimed_now[q] == 2) begin
          fail($sformatf("dequeue lane %0d: queue %0d gave a third cell 0x%04h in one cycle", i, q, cell_id));
        end
        message = model.claim(q, request_cycle_seen, cell_id, deq_rsp_last[i]);
        if (message != "") begin
          fail($sformatf("dequeue lane %0d, request of cycle %0d: %s (%s)", i, request_cycle_seen, message,
                         model.history(cell_id)));
        end else begin
          if (relink_active && q == relink_from) begin
            pending_free_t item;
            item.cell_id = cell_id;
            item.due = cycle;
            pending_free.push_front(item);
            relink_watch[cell_id] = 1'b1;
            relink_freed[cell_id] = cycle;
            if (relink_last >= 0 && cycle - relink_last > relink_gap) begin
              relink_gap = int'(cycle - relink_last);
            end
            relink_last = cycle;
          end else begin
            take_claim(cell_id);
          end
          if (log_claims) begin
            claim_t entry;
            entry.q = q;
            entry.cell_id = cell_id;
            entry.cycle = cycle;
            claim_log.push_back(entry);
          end
        end
        claimed_now[q]++;
        deq_total++;
      end
    end
  endfunction

  function automatic void monitor_requests();
    int slot = int'(cycle % 8);
    int before1 = int'((cycle + 7) % 8);
    int before2 = int'((cycle + 6) % 8);
    request_record_t record = '0;
    logic [31:0] named = '0;
    if (deq_ready[0] && deq_drive.valid != '0) begin
      for (int i = 0; i < LANES; i++) begin
        if (deq_drive.valid[i]) begin
          int q = int'(deq_drive.queue[i]);
          record.valid[i] = 1'b1;
          record.queue[i] = deq_drive.queue[i];
          record.required[i] = deq_avail[q] && !named[q] && !named_ring[before1][q] && !named_ring[before2][q];
          if (record.required[i]) begin
            required_total++;
          end
          named[q] = 1'b1;
          last_request[q] = cycle;
          if (cycle == open_cycle) begin
            probe_taken = 1'b1;
          end
        end
      end
    end
    request_ring[slot] = record;
    request_cycle[slot] = cycle;
    named_ring[slot] = named;
    avail_ring[slot] = deq_avail;
  endfunction

  function automatic void monitor_frees();
    if (!free_ready[0] || free_drive.valid == '0) begin
      return;
    end
    for (int i = 0; i < LANES; i++) begin
      if (free_drive.valid[i]) begin
        int cell_id = int'(free_drive.cell_id[i]);
        string message;
        if (unclaimed_pending.exists(cell_id)) begin
          message = model.release_unclaimed(cell_id);
          unclaimed_pending[cell_id] = unclaimed_pending[cell_id] - 1;
          if (unclaimed_pending[cell_id] == 0) begin
            unclaimed_pending.delete(cell_id);
          end
        end else begin
          message = model.release_copy(cell_id);
        end
        if (message != "") begin
          fail($sformatf("free lane %0d: %s", i, message));
        end
        // a free of a claimed cell changes no order
        if (!model.claimed[int'(free_drive.cell_id[i])]) begin
          hold_order(slice_model::bank_of(int'(free_drive.cell_id[i])));
        end
        free_total++;
      end
    end
  endfunction

  // writer, scheduler and readers

  function automatic int pick_queue(ref int used [32]);
    for (int k = 0; k < 8; k++) begin
      int port = (port_next + k) % 8;
      int choices [$];
      for (int j = 0; j < 4; j++) begin
        int q = port * 4 + j;
        if (enq_allowed[q] && token[q] >= 1.0 && used[q] < 2) begin
          choices.push_back(q);
        end
      end
      if (choices.size() > 0) begin
        port_next = (port + 1) % 8;
        return choices[pick(0, choices.size() - 1)];
      end
    end
    return -1;
  endfunction

  function automatic enq_bundle_t writer_bundle();
    enq_bundle_t bundle = '0;
    int used [32];
    int lanes [$];
    int count = int'($floor(enq_credit));
    if (count > LANES) begin
      count = LANES;
    end
    if (count > held.size()) begin
      count = held.size();
    end
    for (int q = 0; q < 32; q++) begin
      used[q] = 0;
    end
    shuffle_lanes(lanes, count);
    foreach (lanes[k]) begin
      int lane = lanes[k];
      int q = pick_queue(used);
      int copies;
      if (q < 0) begin
        break;
      end
      if (packet_left[q] == 0) begin
        packet_left[q] = pick(1, packet_max);
      end
      if (chance(multicast_share)) begin
        copies = pick(2, copies_max);
      end else begin
        copies = chance(0.25) ? 0 : 1;
      end
      bundle.valid[lane] = 1'b1;
      bundle.cell_id[lane] = CELL_W'(held.pop_front());
      bundle.queue[lane] = QUEUE_W'(q);
      bundle.last[lane] = packet_left[q] == 1;
      bundle.copies[lane] = 4'(copies);
      packet_left[q]--;
      token[q] -= 1.0;
      used[q]++;
      // a queue with a quota closes once it is spent
      if (enq_quota[q] > 0) begin
        enq_quota[q]--;
        enq_allowed[q] = enq_quota[q] > 0;
      end
      enq_credit -= 1.0;
    end
    return bundle;
  endfunction

  function automatic deq_bundle_t scheduler_bundle();
    deq_bundle_t bundle = '0;
    int chosen [$];
    int lanes [$];
    int limit = deq_lanes;
    // below eight a cycle the scheduler spends a credit a request
    if (deq_rate < real'(LANES) && int'($floor(deq_credit)) < limit) begin
      limit = int'($floor(deq_credit));
    end
    for (int k = 0; k < 32 && chosen.size() < limit; k++) begin
      int q = (deq_next + k) % 32;
      if (deq_allowed[q] && deq_avail[q] && last_request[q] <= cycle - 2) begin
        chosen.push_back(q);
      end
    end
    deq_next = (deq_next + pick(1, deq_step_max)) % 32;
    if (deq_rate < real'(LANES)) begin
      deq_credit -= real'(chosen.size());
    end
    shuffle_lanes(lanes, chosen.size());
    foreach (lanes[k]) begin
      bundle.valid[lanes[k]] = 1'b1;
      bundle.queue[lanes[k]] = QUEUE_W'(chosen[k]);
    end
    return bundle;
  endfunction

  function automatic free_bundle_t reader_bundle();
    free_bundle_t bundle = '0;
    int cells [$];
    int lanes [$];
    int i = 0;
    while (due_frees.size() > 0 && cells.size() < free_lanes) begin
      cells.push_back(due_frees.pop_front());
    end
    while (i < pending_free.size() && cells.size() < free_lanes) begin
      if (pending_free[i].due <= cycle + 1) begin
        cells.push_back(pending_free[i].cell_id);
        pending_free.delete(i);
      end else begin
        i++;
      end
    end
    shuffle_lanes(lanes, cells.size());
    foreach (lanes[k]) begin
      bundle.valid[lanes[k]] = 1'b1;
      bundle.cell_id[lanes[k]] = CELL_W'(cells[k]);
    end
    return bundle;
  endfunction

  function automatic void drive_next();
    bit enq_done = enq_drive.valid == '0 || enq_ready[0];
    bit deq_done = deq_drive.valid == '0 || deq_ready[0];
    bit free_done = free_drive.valid == '0 || free_ready[0];
    bit [LANES-1:0] ready_next = take_mask;

    for (int q = 0; q < 32; q++) begin
      token[q] = (token[q] + queue_rate > token_cap) ? token_cap : token[q] + queue_rate;
    end
    if (enq_auto) begin
      enq_credit = (enq_credit + enq_rate > 16.0) ? 16.0 : enq_credit + enq_rate;
    end
    if (deq_auto) begin
      deq_credit = (deq_credit + deq_rate > 16.0) ? 16.0 : deq_credit + deq_rate;
    end

    // frees that fall due in the next cycle
    if (wheel_count > 0) begin
      int slot = int'((cycle + 1) % WHEEL_SLOTS);
      for (int k = 0; k < wheel[slot].size(); k++) begin
        due_frees.push_back(wheel[slot][k]);
      end
      wheel_count -= wheel[slot].size();
      wheel[slot].delete();
    end

    if (held.size() + LANES > held_limit) begin
      ready_next = '0;
    end
    alloc_ready <= ready_next;

    if (enq_done) begin
      enq_bundle_t bundle = '0;
      if (enq_script.size() > 0) begin
        bundle = enq_script.pop_front();
      end else if (enq_auto) begin
        bundle = writer_bundle();
      end
      enq_drive <= bundle;
    end

    if (deq_done) begin
      deq_bundle_t bundle = '0;
      if (deq_script.size() > 0) begin
        bundle = deq_script.pop_front();
      end else if (deq_auto) begin
        bundle = scheduler_bundle();
      end
      deq_drive <= bundle;
    end

    if (free_done) begin
      free_bundle_t bundle = '0;
      if (free_script.size() > 0) begin
        bundle = free_script.pop_front();
      end else if (stale_probe && alloc_valid[stale_lane] && !alloc_ready[stale_lane]) begin
        int lane = pick(0, LANES - 1);
        bundle.valid[lane] = 1'b1;
        bundle.cell_id[lane] = CELL_W'(lane_field(alloc_cell, stale_lane));
        stale_probe = 1'b0;
        stale_frees++;
        stale_cell = lane_field(alloc_cell, stale_lane);
        stale_cycle = cycle + 1;
        $display("cycle %0d: stale free of cell 0x%04h on free lane %0d, offered on allocate lane %0d since cycle %0d",
                 cycle + 1, lane_field(alloc_cell, stale_lane), lane, stale_lane, lane_since[stale_lane]);
      end else begin
        bundle = reader_bundle();
      end
      free_drive <= bundle;
    end
  endfunction

  // the cycle

  always @(posedge clk) begin
    cycle++;
    if (rst_n !== 1'b1) begin
      if (phase != PH_HOLD && phase != PH_RESET) begin
        flush_core();
        phase = PH_HOLD;
        reset_edges = 0;
      end
      reset_edges++;
      // the reset takes hold within four cycles of the fall
      if (reset_edges > 4) begin
        phase = PH_RESET;
        check_closed("core reset");
      end
      drive_idle();
    end else if (phase == PH_PRE) begin
      drive_idle();
    end else begin
      if (phase == PH_HOLD || phase == PH_RESET) begin
        phase = PH_CLEAR;
        rise_edges = 0;
      end
      if (phase == PH_CLEAR) begin
        // edge 1 is the first edge at which rst_n is high
        rise_edges++;
        if (enq_ready !== '0 || deq_ready !== '0 || free_ready !== '0) begin
          if (enq_ready !== '1 || deq_ready !== '1 || free_ready !== '1) begin
            fail($sformatf("lanes did not open together: enq_ready %b deq_ready %b free_ready %b",
                           enq_ready, deq_ready, free_ready));
          end
          if (rise_edges < OPEN_EARLIEST || rise_edges > OPEN_LATEST) begin
            fail($sformatf("lanes opened at edge %0d after rst_n rose, expected edge %0d to %0d",
                           rise_edges, OPEN_EARLIEST, OPEN_LATEST));
          end
          if (opens == 0 || rise_edges < fastest_open) begin
            fastest_open = rise_edges;
          end
          if (rise_edges > slowest_open) begin
            slowest_open = rise_edges;
          end
          phase = PH_OPEN;
          open_cycle = cycle;
          opens++;
        end else begin
          check_closed("clear after core reset");
          if (rise_edges == OPEN_LATEST + 1) begin
            fail($sformatf("lanes still closed at edge %0d after rst_n rose, expected open by edge %0d",
                           rise_edges, OPEN_LATEST));
          end
        end
      end
      if (phase == PH_OPEN) begin
        check_ready_lanes();
        monitor_alloc();
        check_avail(cycle - RSP_LATENCY);
        monitor_responses();
        monitor_enqueues();
        monitor_requests();
        monitor_frees();
        if (cycle == open_cycle) begin
          probe_reset = 1'b0;
        end
        drive_next();
      end else begin
        drive_idle();
      end
    end
  end

  // APB monitor

  always @(posedge pclk) begin
    if (presetn !== 1'b1) begin
      apb_reset_edges++;
      // three edges of synchronizer and stages, then the slave must hold pready low
      if (apb_reset_edges > 4 && apb_pready !== 1'b0) begin
        fail("apb_pready high while presetn is low");
      end
    end else begin
      apb_reset_edges = 0;
    end
  end

  // clocks

  initial begin
    int phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    #(real'((phase_seed * 7919) % 1000) / 1000.0 * pclk_period);
    forever begin
      #(pclk_period / 2.0);
      pclk = ~pclk;
    end
  end

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    #(0.1);
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // test helpers

  task automatic tick(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_open();
    while (phase != PH_OPEN) begin
      tick();
    end
    tick();
  endtask

  task automatic pause_random(real span_ns);
    #(real'($urandom % 10000) / 10000.0 * span_ns);
  endtask

  function automatic int queued_cells();
    int total = 0;
    for (int q = 0; q < 32; q++) begin
      total += model.length(q);
    end
    return total;
  endfunction

  // cells that the writer holds, drives on the enqueue lanes or has queued
  function automatic int taken_cells();
    return held.size() + $countones(enq_drive.valid) + queued_cells();
  endfunction

  function automatic bit lanes_idle();
    return enq_script.size() == 0 && deq_script.size() == 0 && free_script.size() == 0 &&
           enq_drive.valid == '0 && deq_drive.valid == '0 && free_drive.valid == '0 &&
           pending_free.size() == 0 && wheel_count == 0 && due_frees.size() == 0;
  endfunction

  function automatic int overdue_frees();
    return due_frees.size() + $countones(free_drive.valid);
  endfunction

  task automatic quiesce(int extra = 48);
    int waited = 0;
    enq_auto = 1'b0;
    deq_auto = 1'b0;
    while (!lanes_idle()) begin
      tick();
      waited++;
      if (waited > 20000) begin
        fail("lanes did not go idle");
        return;
      end
    end
    tick(extra);
  endtask

  // every held cell goes into a queue, then every queue is drained and every copy freed
  task automatic drain(int limit = 20000);
    int waited = 0;
    take_mask = '0;
    tick(2);
    enq_allowed = '1;
    queue_rate = 1.0;
    enq_rate = 8.0;
    // a large hoard goes back by one free a cell, which is quicker than the queues
    if (held.size() > 256) begin
      free_held();
    end
    enq_auto = held.size() > 0;
    reader_auto = 1'b1;
    // frees in random order, so the banks share them
    out_cells.shuffle();
    foreach (out_cells[i]) begin
      pending_free_t item;
      item.cell_id = out_cells[i];
      item.due = cycle + pick(1, 8);
      for (int k = 0; k < model.copies_left[out_cells[i]]; k++) begin
        pending_free.push_back(item);
      end
    end
    out_cells.delete();
    deq_allowed = '1;
    deq_auto = 1'b1;
    while (held.size() > 0 || queued_cells() > 0 || !lanes_idle()) begin
      if (held.size() == 0) begin
        enq_auto = 1'b0;
      end
      tick();
      waited++;
      if (waited == limit) begin
        for (int q = 0; q < 32; q++) begin
          if (model.length(q) > 0) begin
            fail($sformatf("drain stuck: queue %0d holds %0d cells, deq_avail %b", q, model.length(q), deq_avail[q]));
          end
        end
        fail($sformatf("drain did not finish: %0d cells held, %0d frees waiting, enq_ready %b deq_ready %b free_ready %b",
                       held.size(), pending_free.size(), enq_ready[0], deq_ready[0], free_ready[0]));
        break;
      end
    end
    enq_auto = 1'b0;
    deq_auto = 1'b0;
    tick(48);
  endtask

  // frees of every held cell, ordered so that each cycle's frees reach eight banks
  function automatic void free_held();
    int by_bank [8][$];
    int longest = 0;
    foreach (held[i]) begin
      by_bank[slice_model::bank_of(held[i])].push_back(held[i]);
    end
    held.delete();
    for (int b = 0; b < 8; b++) begin
      by_bank[b].shuffle();
      if (by_bank[b].size() > longest) begin
        longest = by_bank[b].size();
      end
    end
    for (int k = 0; k < longest; k++) begin
      for (int b = 0; b < 8; b++) begin
        if (k < by_bank[b].size()) begin
          pending_free_t item;
          item.cell_id = by_bank[b][k];
          item.due = cycle;
          pending_free.push_back(item);
        end
      end
    end
  endfunction

  // a request on every queue, which must all be empty
  task automatic probe_empty_queues();
    for (int k = 0; k < 4; k++) begin
      deq_bundle_t bundle = '0;
      for (int i = 0; i < LANES; i++) begin
        bundle.valid[i] = 1'b1;
        bundle.queue[i] = QUEUE_W'(k * LANES + i);
      end
      deq_script.push_back(bundle);
    end
    wait_scripts();
    if (deq_avail !== '0) begin
      fail($sformatf("deq_avail %h with every queue empty", deq_avail));
    end
  endtask

  // takes every cell of the slice; a cell that is offered twice fails in the model.
  // Eight lanes need 2,048 cycles for all cells, and the bound allows twice that.
  task automatic collect_all(int limit = 4096, bit uneven = 1'b0);
    int waited = 0;
    int stalled = 0;
    int last_count = 0;
    longint start = cycle;
    held_limit = 16384 + 64;
    take_mask = '1;
    while (taken_cells() < 16384) begin
      // lanes that take at random shift the refills of each bank against one another
      if (uneven) begin
        take_mask = LANES'($urandom) | LANES'($urandom);
      end
      tick();
      waited++;
      stalled = (taken_cells() == last_count) ? stalled + 1 : 0;
      last_count = taken_cells();
      // when nothing has been taken for 48 cycles, a held cell of a bank without free cells
      // goes back, so that more than one bank has cells to offer
      if (stalled == 48) begin
        bit [7:0] missing_banks = '0;
        for (int c = 0; c < 16384; c++) begin
          if (model.state[c] == CELL_FREE) begin
            missing_banks[slice_model::bank_of(c)] = 1'b1;
          end
        end
        foreach (held[i]) begin
          if (!missing_banks[slice_model::bank_of(held[i])]) begin
            pending_free_t item;
            item.cell_id = held[i];
            item.due = cycle;
            pending_free.push_back(item);
            held.delete(i);
            fallback_cycle = cycle;
            break;
          end
        end
        stalled = 0;
        last_count = taken_cells();
      end
      if (waited == limit) begin
        int missing [8];
        string listed = "";
        for (int b = 0; b < 8; b++) begin
          missing[b] = 0;
        end
        for (int c = 0; c < 16384; c++) begin
          if (model.state[c] == CELL_FREE) begin
            missing[slice_model::bank_of(c)]++;
            if (missing[slice_model::bank_of(c)] <= 2) begin
              listed = {listed, $sformatf(" 0x%04h", c)};
            end
          end
        end
        fail($sformatf("writer took %0d of 16384 cells after %0d cycles; never offered by bank: %0d %0d %0d %0d %0d %0d %0d %0d, such as%s",
                       taken_cells(), limit, missing[0], missing[1], missing[2], missing[3],
                       missing[4], missing[5], missing[6], missing[7], listed));
        break;
      end
    end
    $display("cycle %0d: all cells taken in %0d cycles", cycle, cycle - start);
    tick(32);
    if (alloc_valid !== '0) begin
      fail($sformatf("alloc_valid %b with every cell held by the writer", alloc_valid));
    end
    take_mask = '0;
  endtask

  // frees every held cell and waits for the lanes to go idle
  task automatic release_held(int limit = 4096);
    int waited = 0;
    longint start = cycle;
    take_mask = '0;
    reader_auto = 1'b1;
    free_held();
    while (!lanes_idle()) begin
      tick();
      waited++;
      if (waited == limit) begin
        fail($sformatf("%0d frees still waiting after %0d cycles", pending_free.size(), limit));
        break;
      end
    end
    $display("cycle %0d: all cells freed in %0d cycles", cycle, cycle - start);
    tick(48);
  endtask

  // end of every run: queues drained and copies freed, then every cell is offered once more
  task automatic final_check(int queue_count = 8, bit copy_updates = 1'b0, int event_banks = 8, bit free_all = 1'b1);
    int offered = 0;
    enq_auto = 1'b0;
    deq_auto = 1'b0;
    stale_probe = 1'b0;
    drain();
    probe_empty_queues();
    tick(16);
    // with nothing queued or held, the only cells in use are the ones on the allocate lanes
    for (int i = 0; i < LANES; i++) begin
      offered += alloc_valid[i];
    end
    if (model.cells_in_use != offered) begin
      fail($sformatf("after the drain the model has %0d cells in use, and %0d are offered", model.cells_in_use, offered));
    end

    // the multicast run enqueues held cells with two copies while the writer takes the cells.
    // Once the refills sweep the banks a second time, each copy update rewrites a full state word
    // beside them, which must not lead a refill past a word with free cells.
    if (copy_updates) begin
      enq_rate = 1.0;
      multicast_share = 1.0;
      copies_max = 2;
      enq_auto = 1'b1;
    end
    // without the frees the registers are read while the writer takes the cells, which
    // changes no queue length and no event count
    if (free_all) begin
      collect_all();
      enq_auto = 1'b0;
      release_held();
      check_registers(queue_count, event_banks);
    end else begin
      fork
        collect_all();
        check_registers(queue_count, event_banks);
      join
      enq_auto = 1'b0;
    end
  endtask

  // APB master

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output int waits,
                            output bit aborted, input bit at_edge = 1'b0);
    while (apb_busy) begin
      @(posedge pclk);
    end
    apb_busy = 1'b1;
    if (!at_edge) begin
      @(posedge pclk);
    end
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= wdata;
    apb_active = 1'b1;
    aborted = 1'b0;
    waits = 0;
    rdata = '0;
    error = 1'b0;
    @(posedge pclk);
    apb_penable <= 1'b1;
    forever begin
      @(posedge pclk);
      if (apb_abort) begin
        aborted = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        break;
      end
      waits++;
      if (waits == apb_wait_limit) begin
        fail($sformatf("APB access to 0x%03h did not end", addr));
        break;
      end
    end
    apb_active = 1'b0;
    apb_abort = 1'b0;
    apb_done_time = $realtime;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_busy = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data, output bit error, output int waits);
    bit aborted;
    apb_access(1'b0, addr, '0, data, error, waits, aborted);
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, output bit error, output int waits);
    logic [31:0] unused;
    bit aborted;
    apb_access(1'b1, addr, data, unused, error, waits, aborted);
    if (!error) begin
      model.write_register(addr, data);
    end
  endtask

  task automatic expect_read(logic [11:0] addr, logic [31:0] expected, string name);
    logic [31:0] data;
    bit error;
    int waits;
    apb_read(addr, data, error, waits);
    if (error) begin
      fail($sformatf("read of %s (0x%03h) ended with pslverr", name, addr));
    end else if (data !== expected) begin
      fail($sformatf("read of %s (0x%03h) gave 0x%08h, expected 0x%08h", name, addr, data, expected));
    end
  endtask

  task automatic expect_error_read(logic [11:0] addr);
    logic [31:0] data;
    bit error;
    int waits;
    apb_read(addr, data, error, waits);
    if (!error || data !== '0) begin
      fail($sformatf("read of 0x%03h gave pslverr %b data 0x%08h, expected pslverr with data 0", addr, error, data));
    end
  endtask

  task automatic check_status();
    logic [31:0] data;
    bit error;
    int waits;
    apb_read(12'h008, data, error, waits);
    if (error || data[1:0] !== 2'b01) begin
      fail($sformatf("STATUS read gave pslverr %b data 0x%08h, expected ready without parity error", error, data));
    end
  endtask

  task automatic check_queue_lengths(int count = 32);
    for (int k = 0; k < count; k++) begin
      int q = (count == 32) ? k : pick(0, 31);
      expect_read(slice_model::qlen_address(q), 32'(model.length(q)), $sformatf("QLEN[%0d]", q));
    end
  endtask

  // all banks, a run of banks that starts with the seed, or one bank, up to a given code
  task automatic check_events(int banks = 8, string when = "", int only_bank = -1, int codes = 7);
    string prefix = (when == "") ? "" : {when, ", "};
    for (int k = 0; k < banks; k++) begin
      int b = (only_bank >= 0) ? only_bank : (banks == 8) ? k : (seed * 2 + k) % 8;
      logic [31:0] count [8];
      longint start = cycle;
      for (int c = 1; c <= codes; c++) begin
        bit error;
        int waits;
        apb_read(slice_model::event_address(b, c), count[c], error, waits);
        if (error) begin
          fail($sformatf("%sread of EVENT[%0d][%0d] ended with pslverr", prefix, b, c));
        end
      end
      // a cell that the writer gave back while the counters were read moves them: read again
      if (fallback_cycle + 32 > start) begin
        tick(32);
        k--;
        continue;
      end
      if (count[1] + count[2] !== 32'(model.events[b][1])) begin
        fail($sformatf("%sbank %0d: EVENT codes 1 and 2 sum to %0d, expected %0d last frees",
                       prefix, b, count[1] + count[2], model.events[b][1]));
      end
      for (int c = 3; c <= codes; c++) begin
        if (count[c] !== 32'(model.events[b][c])) begin
          fail($sformatf("%sbank %0d: EVENT code %0d is %0d, expected %0d", prefix, b, c, count[c], model.events[b][c]));
        end
      end
    end
  endtask

  task automatic check_registers(int queue_count = 32, int event_banks = 8);
    check_queue_lengths(queue_count);
    check_events(event_banks);
    check_status();
  endtask

  // resets at their minimum lengths

  task automatic pulse_core_reset();
    rst_n = 1'b0;
    #(core_reset_ns);
    rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset();
    presetn = 1'b0;
    model.reset_apb();
    #(apb_reset_ns);
    presetn = 1'b1;
  endtask

  task automatic pulse_both_resets();
    rst_n = 1'b0;
    presetn = 1'b0;
    model.reset_apb();
    #(core_reset_ns);
    rst_n = 1'b1;
    presetn = 1'b1;
  endtask

  // traffic profiles

  task automatic traffic_profile(real rate, real multicast, int copies);
    take_mask = '1;
    held_limit = 64;
    enq_rate = rate;
    queue_rate = 0.28;
    token_cap = 2.0;
    multicast_share = multicast;
    copies_max = copies;
    packet_max = 8;
    enq_allowed = '1;
    deq_allowed = '1;
    deq_lanes = 8;
    deq_rate = 8.0;
    deq_step_max = 5;
    deq_refund = 1'b0;
    reader_auto = 1'b1;
    free_delay_min = 1;
    free_delay_max = 10;
    enq_auto = 1'b1;
    deq_auto = 1'b1;
  endtask

  task automatic random_traffic(int cycles);
    traffic_profile(real'(pick(20, 75)) / 10.0, real'(pick(0, 30)) / 100.0, pick(2, 15));
    tick(cycles);
  endtask

  // takes cells until the writer holds the given number
  task automatic collect(int count, int limit = 20000);
    int waited = 0;
    held_limit = count + 16;
    take_mask = '1;
    while (held.size() < count) begin
      tick();
      waited++;
      if (waited == limit) begin
        fail($sformatf("writer holds %0d cells after %0d cycles, wanted %0d", held.size(), limit, count));
        return;
      end
    end
    take_mask = '0;
    tick(2);
  endtask

  function automatic enq_bundle_t one_enqueue(int lane, int cell_id, int q, bit last, int copies = 1);
    enq_bundle_t bundle = '0;
    bundle.valid[lane] = 1'b1;
    bundle.cell_id[lane] = CELL_W'(cell_id);
    bundle.queue[lane] = QUEUE_W'(q);
    bundle.last[lane] = last;
    bundle.copies[lane] = 4'(copies);
    return bundle;
  endfunction

  function automatic deq_bundle_t one_request(int lane, int q);
    deq_bundle_t bundle = '0;
    bundle.valid[lane] = 1'b1;
    bundle.queue[lane] = QUEUE_W'(q);
    return bundle;
  endfunction

  // puts a list of held cells into queue q as packets, up to lanes_per_cycle a cycle
  task automatic script_packets(int q, int count, int lanes_per_cycle, int packet_length);
    enq_bundle_t bundle = '0;
    int placed = 0;
    int in_packet = 0;
    while (placed < count) begin
      int lane = placed % lanes_per_cycle;
      int cell_id = held.pop_front();
      in_packet++;
      bundle.valid[lane] = 1'b1;
      bundle.cell_id[lane] = CELL_W'(cell_id);
      bundle.queue[lane] = QUEUE_W'(q);
      bundle.last[lane] = in_packet == packet_length || placed == count - 1;
      bundle.copies[lane] = 4'd1;
      if (bundle.last[lane]) begin
        in_packet = 0;
      end
      placed++;
      if (lane == lanes_per_cycle - 1 || placed == count) begin
        enq_script.push_back(bundle);
        bundle = '0;
      end
    end
  endtask

  task automatic wait_scripts(int limit = 5000);
    int waited = 0;
    while (enq_script.size() > 0 || deq_script.size() > 0 || free_script.size() > 0) begin
      tick();
      waited++;
      if (waited == limit) begin
        fail("scripted transfers were not accepted");
        return;
      end
    end
    tick(RSP_LATENCY + 2);
  endtask

  // tests

  task automatic test_workload();
    longint enq_start;
    longint deq_start;
    longint cycle_start;
    real enq_per_cycle;
    real deq_per_cycle;
    traffic_profile(6.5, 0.02, 3);
    free_delay_min = 2;
    free_delay_max = 12;
    tick(400);
    enq_start = enq_total;
    deq_start = deq_total;
    cycle_start = cycle;
    tick(2000);
    enq_per_cycle = real'(enq_total - enq_start) / real'(cycle - cycle_start);
    deq_per_cycle = real'(deq_total - deq_start) / real'(cycle - cycle_start);
    $display("FIGURE enq_per_cycle %0.3f", enq_per_cycle);
    $display("FIGURE deq_per_cycle %0.3f", deq_per_cycle);
    $display("FIGURE cycles %0d", cycle - cycle_start);
    if (enq_per_cycle < 6.0) begin
      fail($sformatf("sustained enqueue rate %0.3f a cycle is below 6.0", enq_per_cycle));
    end
    if (deq_per_cycle < 6.0) begin
      fail($sformatf("sustained dequeue rate %0.3f a cycle is below 6.0", deq_per_cycle));
    end
    backlog_drain();
    mixed_workload();
  endtask

  // Every queue is filled to 120 cells at eight enqueues a cycle, and 200 cycles later the
  // scheduler drains them in a queue order that rotates by one each cycle. Nearly every dequeue
  // then needs a link read, which the short queues of the sustained workload seldom do.
  task automatic backlog_drain();
    int fill = 120;
    int waited = 0;
    longint deq_start;
    longint cycle_start;
    real deq_per_cycle;
    enq_auto = 1'b0;
    deq_auto = 1'b0;
    drain();

    // fill
    held_limit = 16384 + 64;
    take_mask = '1;
    enq_rate = 8.0;
    queue_rate = 1.0;
    token_cap = 2.0;
    multicast_share = 0.0;
    packet_max = 8;
    enq_allowed = '1;
    for (int q = 0; q < 32; q++) begin
      enq_quota[q] = fill;
    end
    enq_auto = 1'b1;
    while (queued_cells() < 32 * fill && waited < 2000) begin
      tick();
      waited++;
    end
    enq_auto = 1'b0;
    take_mask = '0;
    for (int q = 0; q < 32; q++) begin
      enq_quota[q] = 0;
    end
    enq_allowed = '1;
    $display("backlog drain: %0d cells queued by cycle %0d, %0d cycles of filling", queued_cells(), cycle, waited);
    if (queued_cells() < 32 * fill) begin
      fail($sformatf("backlog drain: the queues hold %0d cells after %0d cycles of eight enqueues a cycle, expected %0d",
                     queued_cells(), waited, 32 * fill));
    end
    tick(200);

    // drain
    deq_allowed = '1;
    deq_lanes = 8;
    deq_rate = 8.0;
    deq_step_max = 1;
    reader_auto = 1'b1;
    free_delay_min = 10;
    free_delay_max = 60;
    deq_auto = 1'b1;
    tick(RSP_LATENCY);
    deq_start = deq_total;
    cycle_start = cycle;
    tick(400);
    deq_per_cycle = real'(deq_total - deq_start) / real'(cycle - cycle_start);
    $display("FIGURE backlog_deq_per_cycle %0.3f", deq_per_cycle);
    waited = 0;
    while (queued_cells() > 0 && waited < 4000) begin
      tick();
      waited++;
    end
    deq_auto = 1'b0;
    deq_step_max = 5;
    quiesce();
  endtask

  // The sustained mix with the writer's queues drawn at random and the scheduler held to 6.5
  // cells a cycle, so that queues can grow. An empty response gives its request back, as it costs
  // the egress port no cell time. Once queues hold a backlog, a slice that then dequeues more
  // slowly than the writer enqueues keeps falling behind.
  task automatic mixed_workload();
    longint enq_start;
    longint deq_start;
    longint cycle_start;
    int queued_start;
    int queued_middle;
    int queued_end;
    real enq_per_cycle;
    real deq_per_cycle;
    traffic_profile(6.5, 0.02, 3);
    queue_rate = 1.0;
    token_cap = 8.0;
    deq_rate = 6.5;
    deq_step_max = 1;
    deq_refund = 1'b1;
    free_delay_min = 10;
    free_delay_max = 60;
    tick(MIXED_WARMUP);
    enq_start = enq_total;
    deq_start = deq_total;
    cycle_start = cycle;
    queued_start = queued_cells();
    for (int k = 0; k < 8; k++) begin
      tick(MIXED_WINDOW / 8);
      $display("mixed workload: %0d cells queued at cycle %0d", queued_cells(), cycle);
      if (k == 3) begin
        queued_middle = queued_cells();
      end
    end
    queued_end = queued_cells();
    enq_per_cycle = real'(enq_total - enq_start) / real'(cycle - cycle_start);
    deq_per_cycle = real'(deq_total - deq_start) / real'(cycle - cycle_start);
    $display("FIGURE mixed_enq_per_cycle %0.3f", enq_per_cycle);
    $display("FIGURE mixed_deq_per_cycle %0.3f", deq_per_cycle);
    $display("FIGURE mixed_queued_cells %0d", queued_end);
    if (deq_per_cycle < 6.0) begin
      fail($sformatf("mixed workload: %0.3f dequeues a cycle over %0d cycles with 6.5 enqueues and 6.5 requests a cycle offered, expected at least 6.0",
                     deq_per_cycle, cycle - cycle_start));
    end
    if (queued_end > queued_middle + MIXED_GROWTH) begin
      fail($sformatf("mixed workload: the queues kept growing, from %0d cells to %0d and then %0d over %0d cycles",
                     queued_start, queued_middle, queued_end, cycle - cycle_start));
    end
    enq_auto = 1'b0;
    deq_auto = 1'b0;
    deq_rate = 8.0;
    deq_step_max = 5;
    deq_refund = 1'b0;
  endtask

  // Nothing orders the banks of the frees that the readers send, so the slice must take six
  // frees a cycle in any bank order. The held cells go back in random order, six a cycle, and
  // then the sustained unicast mix frees each cell 10 to 600 cycles after its response.
  task automatic test_free_order();
    free_handover();
    free_order_workload();
  endtask

  task automatic free_handover();
    int cells [$];
    int waiting;
    int waited = 0;
    longint free_start;
    longint cycle_start;
    real free_per_cycle;
    collect(HANDOVER_CELLS);
    cells = held;
    held.delete();
    cells.shuffle();

    // hand-over
    free_start = free_total;
    cycle_start = cycle;
    while (cells.size() > 0) begin
      for (int k = 0; k < HANDOVER_RATE && cells.size() > 0; k++) begin
        due_frees.push_back(cells.pop_front());
      end
      tick();
    end
    free_per_cycle = real'(free_total - free_start) / real'(cycle - cycle_start);
    waiting = overdue_frees();
    $display("FIGURE free_order_handover_per_cycle %0.3f", free_per_cycle);
    $display("FIGURE free_order_handover_waiting %0d", waiting);
    // 64 is the last cycle's six and a late stall as deep as the 32 lane queue entries, the lane registers and two cycles in flight
    if (waiting > HANDOVER_WAITING) begin
      fail($sformatf("free hand-over: %0d frees still waiting after %0d cycles of six frees a cycle in random bank order, %0.3f taken a cycle, expected at most %0d waiting",
                     waiting, cycle - cycle_start, free_per_cycle, HANDOVER_WAITING));
    end

    // backlog
    while (overdue_frees() > 0 && waited < 8000) begin
      tick();
      waited++;
    end
    $display("cycle %0d: the last free taken %0d cycles after the hand-over", cycle, waited);
    quiesce();
  endtask

  task automatic free_order_workload();
    longint enq_start;
    longint deq_start;
    longint free_start;
    longint cycle_start;
    real enq_per_cycle;
    real deq_per_cycle;
    real free_per_cycle;
    real overdue_mean [2];
    int overdue;
    traffic_profile(6.5, 0.0, 1);
    deq_rate = 6.5;
    free_delay_min = 10;
    free_delay_max = 600;
    free_wheel = 1'b1;
    tick(FREE_ORDER_WARMUP);
    enq_start = enq_total;
    deq_start = deq_total;
    free_start = free_total;
    cycle_start = cycle;
    overdue_mean = '{0.0, 0.0};
    for (int n = 0; n < FREE_ORDER_WINDOW; n++) begin
      tick();
      overdue = overdue_frees();
      overdue_mean[2 * n / FREE_ORDER_WINDOW] += real'(overdue) * 2.0 / real'(FREE_ORDER_WINDOW);
      if ((n + 1) % (FREE_ORDER_WINDOW / 8) == 0) begin
        $display("free order workload: %0d frees overdue at cycle %0d", overdue, cycle);
      end
    end
    enq_per_cycle = real'(enq_total - enq_start) / real'(cycle - cycle_start);
    deq_per_cycle = real'(deq_total - deq_start) / real'(cycle - cycle_start);
    free_per_cycle = real'(free_total - free_start) / real'(cycle - cycle_start);
    $display("FIGURE free_order_enq_per_cycle %0.3f", enq_per_cycle);
    $display("FIGURE free_order_deq_per_cycle %0.3f", deq_per_cycle);
    $display("FIGURE free_order_free_per_cycle %0.3f", free_per_cycle);
    $display("FIGURE free_order_overdue_frees %0d", overdue);
    $display("free order workload: %0.1f frees overdue on average in the first half of the window, %0.1f in the second",
             overdue_mean[0], overdue_mean[1]);

    // rates and steady state. Bursts on one bank move the mean of a half window by tens of
    // frees, and a shortfall of 0.1 frees a cycle moves it by 160.
    if (enq_per_cycle < 6.0) begin
      fail($sformatf("free order workload: %0.3f enqueues a cycle, expected at least 6.0", enq_per_cycle));
    end
    if (deq_per_cycle < 6.0) begin
      fail($sformatf("free order workload: %0.3f dequeues a cycle, expected at least 6.0", deq_per_cycle));
    end
    if (free_per_cycle < 6.0) begin
      fail($sformatf("free order workload: %0.3f frees a cycle in random bank order, expected at least 6.0", free_per_cycle));
    end
    if (overdue_mean[1] > overdue_mean[0] + real'(FREE_ORDER_GROWTH)) begin
      fail($sformatf("free order workload: the overdue frees kept growing, from %0.1f on average in the first half of %0d cycles to %0.1f in the second",
                     overdue_mean[0], FREE_ORDER_WINDOW, overdue_mean[1]));
    end

    // the frees still delayed go out before the final check
    quiesce();
    free_wheel = 1'b0;
    deq_rate = 8.0;
  endtask

  // a cell of the bank half a sweep ahead of every word that its refills can have reached since
  // the reset, which holds only while no cell has been freed. Up to 48 claimed cells are not yet
  // offered, so with at most 8 words between the first and the latest offer the cell is out of
  // reach even if every refill claimed a single cell.
  function automatic int unclaimed_cell(int bank);
    int span = (front_word[bank] - first_word[bank] + 128) % 128;
    int word = (front_word[bank] + 64) % 128;
    int cell_id = bank * 2048 + word * 16 + pick(0, 15);
    if (first_word[bank] < 0 || span > 8 || model.state[cell_id] != CELL_FREE) begin
      fail($sformatf("bank %0d offered cells of words %0d to %0d since the reset, so no free cell is known to be unclaimed",
                     bank, first_word[bank], front_word[bank]));
      return -1;
    end
    return cell_id;
  endfunction

  // frees for the readers to send in the next cycle
  function automatic void free_now(int cell_id, bit unclaimed = 1'b0);
    pending_free_t item;
    item.cell_id = cell_id;
    item.due = cycle;
    pending_free.push_back(item);
    if (unclaimed) begin
      unclaimed_pending[cell_id] = unclaimed_pending.exists(cell_id) ? unclaimed_pending[cell_id] + 1 : 1;
      unclaimed_frees++;
    end
  endfunction

  function automatic int take_held(int bank);
    foreach (held[i]) begin
      if (slice_model::bank_of(held[i]) == bank) begin
        int cell_id = held[i];
        held.delete(i);
        return cell_id;
      end
    end
    return held.pop_front();
  endfunction

  // frees of cells that are free and not claimed, which every bank drops: cells far ahead of
  // the refills, alone and beside other traffic, and cells just returned
  task automatic test_unclaimed_frees();
    int banks [$];
    int cells [8];
    int returned [$];
    logic [31:0] recycled_before [$];
    int q_side = pick(0, 31);
    int waited = 0;
    int again = 0;
    collect(48);
    tick(64);
    for (int b = 0; b < 8; b++) begin
      banks.push_back(b);
      cells[b] = unclaimed_cell(b);
      if (cells[b] < 0) begin
        return;
      end
    end
    banks.shuffle();

    // four banks at once
    for (int k = 0; k < 4; k++) begin
      free_now(cells[banks[k]], 1'b1);
    end
    quiesce(8);

    // three beside returns, an enqueue and a dequeue
    script_packets(q_side, 4, 4, 4);
    wait_scripts();
    free_now(cells[banks[4]], 1'b1);
    free_now(cells[banks[4]] ^ 1, 1'b1);
    free_now(cells[banks[5]], 1'b1);
    free_now(take_held(banks[4]));
    for (int k = 0; k < 4; k++) begin
      free_now(held.pop_front());
    end
    script_packets(q_side, 4, 4, 4);
    deq_script.push_back(one_request(pick(0, 7), q_side));
    wait_scripts();
    while (model.length(q_side) > 0 && waited < 400) begin
      if (deq_script.size() < 2) begin
        deq_script.push_back(one_request(pick(0, 7), q_side));
      end
      tick();
      waited++;
    end
    deq_script.delete();
    if (model.length(q_side) > 0) begin
      fail($sformatf("queue %0d still holds %0d cells beside the frees of free cells", q_side, model.length(q_side)));
    end
    quiesce(8);

    // one cell twice in a cycle
    free_now(cells[banks[6]], 1'b1);
    free_now(cells[banks[6]], 1'b1);
    quiesce();

    // a second free of a cell that the writer returned. It is sent only where the bank's code 2
    // did not move, because a recycled cell is claimed.
    returned.push_back(take_held(banks[7]));
    returned.push_back(take_held(banks[0]));
    foreach (returned[k]) begin
      logic [31:0] count;
      bit error;
      int waits;
      apb_read(slice_model::event_address(slice_model::bank_of(returned[k]), 2), count, error, waits);
      recycled_before.push_back(count);
    end
    foreach (returned[k]) begin
      free_now(returned[k]);
    end
    quiesce();
    foreach (returned[k]) begin
      logic [31:0] count;
      bit error;
      int waits;
      apb_read(slice_model::event_address(slice_model::bank_of(returned[k]), 2), count, error, waits);
      if (!error && count === recycled_before[k]) begin
        free_now(returned[k], 1'b1);
        again++;
      end
    end
    quiesce();

    $display("unclaimed frees: %0d frees of free cells, %0d of them after a return, queue %0d beside them",
             unclaimed_frees, again, q_side);
    if (again == 0) begin
      fail("both returned cells were recycled, so no cell was freed a second time");
    end
    check_events(8, "after frees of free cells");
  endtask

  task automatic test_deq_loop();
    int q = pick(0, 31);
    int count = 120;
    int worst = 0;
    real mean = 0.0;
    real rate;
    int waited = 0;
    test_unclaimed_frees();
    collect(count);
    script_packets(q, count, 8, 5);
    wait_scripts();
    tick(40);
    log_claims = 1'b1;
    claim_log.delete();
    while (claim_log.size() < count) begin
      if (deq_script.size() < 4) begin
        deq_script.push_back(one_request(pick(0, 7), q));
      end
      tick();
      waited++;
      if (waited == count * 12) begin
        fail($sformatf("queue %0d gave %0d of %0d cells", q, claim_log.size(), count));
        break;
      end
    end
    deq_script.delete();
    log_claims = 1'b0;
    if (claim_log.size() == count) begin
      for (int k = 2; k < count; k++) begin
        int interval = int'(claim_log[k].cycle - claim_log[k - 2].cycle);
        mean += real'(interval);
        if (interval > worst) begin
          worst = interval;
        end
      end
      mean /= real'(count - 2);
      rate = real'(count - 1) / real'(claim_log[count - 1].cycle - claim_log[0].cycle);
      $display("FIGURE deq_refetch_cycles %0d", worst);
      $display("FIGURE deq_refetch_mean_cycles %0.2f", mean);
      $display("FIGURE deq_single_queue_per_cycle %0.3f", rate);
      if (worst > 10) begin
        fail($sformatf("a list of queue %0d took %0d cycles between two cells, limit 10", q, worst));
      end
    end
  endtask

  // a stale free of the cell on one allocate lane, which stays there until the bank has counted the drop
  task automatic stale_arm();
    stale_lane = pick(0, 7);
    take_mask[stale_lane] = 1'b0;
    stale_sent = stale_frees;
    tick(3);
    stale_probe = 1'b1;
  endtask

  task automatic stale_confirm(int limit = 2000);
    int waited = 0;
    int bank;
    logic [31:0] count = '0;
    bit error = 1'b0;
    int waits;
    while (stale_frees == stale_sent && waited < 50) begin
      tick();
      waited++;
    end
    stale_probe = 1'b0;
    if (stale_frees != stale_sent) begin
      bank = slice_model::bank_of(stale_cell);
      waited = 0;
      while (waited < limit) begin
        apb_read(slice_model::event_address(bank, 5), count, error, waits);
        if (error || count === 32'(model.events[bank][5])) begin
          break;
        end
        tick(20);
        waited += 84;
      end
      if (error || count !== 32'(model.events[bank][5])) begin
        fail($sformatf("stale free of cell 0x%04h in cycle %0d, offered on allocate lane %0d since cycle %0d: EVENT[%0d][5] is %0d, expected %0d",
                       stale_cell, stale_cycle, stale_lane, lane_since[stale_lane], bank, count, model.events[bank][5]));
      end
    end
    take_mask[stale_lane] = 1'b1;
  endtask

  task automatic test_multicast();
    traffic_profile(2.5, 0.5, 15);
    for (int round = 0; round < 16; round++) begin
      tick(pick(20, 80));
      stale_arm();
      stale_confirm();
    end
    if (stale_frees < 8) begin
      fail($sformatf("only %0d stale frees were sent", stale_frees));
    end
  endtask

  task automatic test_full();
    int waited = 0;
    traffic_profile(8.0, 0.0, 1);
    deq_auto = 1'b0;
    held_limit = 16384 + 64;
    queue_rate = 1.0;
    token_cap = 8.0;
    packet_max = 16;
    while (model.cells_in_use < 16384 || held.size() > 0) begin
      tick();
      waited++;
      if (waited == 6000) begin
        fail($sformatf("only %0d cells were allocated", model.cells_in_use));
        break;
      end
    end
    tick(100);
    if (alloc_valid !== '0) begin
      fail($sformatf("alloc_valid %b with every cell allocated", alloc_valid));
    end
    $display("all %0d cells allocated by cycle %0d, %0d queued", model.cells_in_use, cycle, queued_cells());
    check_queue_lengths();
    drain(8000);
    // dequeues of empty queues
    for (int k = 0; k < 12; k++) begin
      deq_bundle_t bundle = '0;
      for (int i = 0; i < LANES; i++) begin
        bundle.valid[i] = 1'b1;
        bundle.queue[i] = QUEUE_W'(pick(0, 31));
      end
      deq_script.push_back(bundle);
    end
    wait_scripts();
    if (deq_avail !== '0) begin
      fail($sformatf("deq_avail %h with every queue empty", deq_avail));
    end
    check_queue_lengths(8);
    check_status();
    occupied_workload();
  endtask

  // the sustained traffic with nine tenths of the cells held aside
  task automatic occupied_workload();
    int reserve [$];
    longint enq_start;
    longint deq_start;
    longint cycle_start;
    collect(14746);
    reserve = held;
    held.delete();
    traffic_profile(6.5, 0.02, 3);
    tick(300);
    enq_start = enq_total;
    deq_start = deq_total;
    cycle_start = cycle;
    tick(1000);
    $display("FIGURE occupied_cells %0d", model.cells_in_use);
    $display("FIGURE occupied_enq_per_cycle %0.3f", real'(enq_total - enq_start) / real'(cycle - cycle_start));
    $display("FIGURE occupied_deq_per_cycle %0.3f", real'(deq_total - deq_start) / real'(cycle - cycle_start));
    foreach (reserve[i]) begin
      held.push_back(reserve[i]);
    end
  endtask

  task automatic test_lanes();
    int q_a = pick(0, 7);
    int q_b = q_a + 8;
    int q_c = q_a + 16;
    int q_d = q_a + 24;
    int remaining [32];
    collect(300);
    // eight lanes on one queue, then two queues interleaved
    script_packets(q_a, 24, 8, 6);
    for (int k = 0; k < 3; k++) begin
      enq_bundle_t bundle = '0;
      for (int i = 0; i < LANES; i++) begin
        bundle.valid[i] = 1'b1;
        bundle.cell_id[i] = CELL_W'(held.pop_front());
        bundle.queue[i] = QUEUE_W'((i % 2 == 0) ? q_b : q_c);
        bundle.last[i] = (k == 2 && i >= 6);
        bundle.copies[i] = 4'd1;
      end
      enq_script.push_back(bundle);
    end
    wait_scripts();
    tick(20);
    // every lane on one queue: at most two cells, then empty
    for (int k = 0; k < 3; k++) begin
      deq_bundle_t bundle = '0;
      for (int i = 0; i < LANES; i++) begin
        bundle.valid[i] = 1'b1;
        bundle.queue[i] = QUEUE_W'(q_a);
      end
      deq_script.push_back(bundle);
      deq_script.push_back('0);
      deq_script.push_back('0);
      deq_script.push_back('0);
    end
    // two queues on alternate lanes
    for (int k = 0; k < 4; k++) begin
      deq_bundle_t bundle = '0;
      for (int i = 0; i < LANES; i++) begin
        bundle.valid[i] = 1'b1;
        bundle.queue[i] = QUEUE_W'((i % 2 == 0) ? q_b : q_c);
      end
      deq_script.push_back(bundle);
      deq_script.push_back('0);
    end
    wait_scripts();
    // enqueue and dequeue of an empty queue in one cycle
    for (int k = 0; k < 4; k++) begin
      enq_script.push_back(one_enqueue(pick(0, 7), held.pop_front(), q_d, 1'b1));
      deq_script.push_back(one_request(pick(0, 7), q_d));
      enq_script.push_back('0);
      deq_script.push_back('0);
    end
    wait_scripts();
    tick(20);
    // random lanes over four queues, with packets kept whole
    for (int q = 0; q < 32; q++) begin
      remaining[q] = 0;
    end
    // twelve cells stay back to close the packets
    for (int k = 0; k < 150 && held.size() >= LANES + 12; k++) begin
      enq_bundle_t enq_bundle = '0;
      deq_bundle_t deq_bundle = '0;
      int queues [4];
      queues[0] = q_a;
      queues[1] = q_b;
      queues[2] = q_c;
      queues[3] = q_d;
      for (int i = 0; i < LANES; i++) begin
        int q = queues[pick(0, 3)];
        if (chance(0.3)) begin
          if (remaining[q] == 0) begin
            remaining[q] = pick(1, 4);
          end
          enq_bundle.valid[i] = 1'b1;
          enq_bundle.cell_id[i] = CELL_W'(held.pop_front());
          enq_bundle.queue[i] = QUEUE_W'(q);
          enq_bundle.last[i] = remaining[q] == 1;
          enq_bundle.copies[i] = 4'd1;
          remaining[q]--;
        end
        if (chance(0.5)) begin
          deq_bundle.valid[i] = 1'b1;
          deq_bundle.queue[i] = QUEUE_W'(queues[pick(0, 3)]);
        end
      end
      enq_script.push_back(enq_bundle);
      deq_script.push_back(deq_bundle);
    end
    // close open packets
    foreach (remaining[q]) begin
      if (remaining[q] > 0) begin
        script_packets(q, remaining[q], 1, remaining[q]);
      end
    end
    wait_scripts();

    // idle lanes carry stray fields on every queue
    collect(64);
    for (int pass = 0; pass < 2; pass++) begin
      for (int q = 0; q < 32; q++) begin
        enq_bundle_t bundle = '0;
        enq_bundle_t stray = '0;
        for (int i = 1; i < LANES; i++) begin
          stray.cell_id[i] = CELL_W'($urandom);
          stray.queue[i] = QUEUE_W'(q);
          stray.last[i] = chance(0.5);
          stray.copies[i] = 4'(pick(1, 15));
        end
        bundle = stray;
        // in the second pass the valid lane shares the stray queue
        bundle.valid[0] = 1'b1;
        bundle.cell_id[0] = CELL_W'(held.pop_front());
        bundle.queue[0] = QUEUE_W'((pass == 0) ? (q + 1) % 32 : q);
        bundle.last[0] = 1'b1;
        bundle.copies[0] = 4'd1;
        enq_script.push_back(bundle);
        enq_script.push_back(stray);
      end
    end
    wait_scripts();
  endtask

  task automatic test_apb();
    logic [31:0] data;
    bit error;
    int waits;
    logic [31:0] pattern;
    int addresses [$];

    apb_read(12'h000, data, error, waits);
    if (error || data !== ID_VALUE || waits != 0) begin
      fail($sformatf("ID read gave 0x%08h pslverr %b after %0d wait states", data, error, waits));
    end
    for (int k = 0; k < 4; k++) begin
      pattern = $urandom;
      apb_write(12'h004, pattern, error, waits);
      if (error || waits != 0) begin
        fail($sformatf("SCRATCH write ended with pslverr %b after %0d wait states", error, waits));
      end
      apb_read(12'h004, data, error, waits);
      if (error || data !== pattern || waits != 0) begin
        fail($sformatf("SCRATCH read gave 0x%08h pslverr %b after %0d wait states, expected 0x%08h",
                       data, error, waits, pattern));
      end
    end
    expect_read(12'h00C, 32'h0, "CONTROL");
    check_status();

    // errors
    addresses = '{12'h001, 12'h002, 12'h007, 12'h105, 12'h20A, 12'h27F,
                  12'h010, 12'h014, 12'h0FC, 12'h100, 12'h120, 12'h1E0, 12'h280, 12'h2FC, 12'h300, 12'h800, 12'hFFC};
    foreach (addresses[k]) begin
      expect_error_read(12'(addresses[k]));
    end
    addresses = '{12'h000, 12'h008, 12'h124, 12'h1FC, 12'h200, 12'h27C};
    foreach (addresses[k]) begin
      apb_write(12'(addresses[k]), 32'hFFFF_FFFF, error, waits);
      if (!error) begin
        fail($sformatf("write to read-only 0x%03h ended without pslverr", addresses[k]));
      end
    end
    // writes outside the map must have no effect
    addresses = '{12'h005, 12'h010, 12'h100, 12'h280, 12'hFFC};
    foreach (addresses[k]) begin
      apb_write(12'(addresses[k]), 32'h0000_0001, error, waits);
    end
    expect_read(12'h000, ID_VALUE, "ID");
    expect_read(12'h004, model.scratch, "SCRATCH");

    // counters and lengths after traffic
    traffic_profile(5.0, 0.3, 6);
    for (int round = 0; round < 4; round++) begin
      tick(150);
      stale_arm();
      stale_confirm();
    end
    // counters read under traffic never run ahead of the model or back, and spare codes stay 0
    for (int b = 0; b < 8; b++) begin
      logic [31:0] count [8];
      logic [31:0] again;
      bit error;
      int waits;
      for (int c = 3; c < 8; c++) begin
        apb_read(slice_model::event_address(b, c), count[c], error, waits);
        if (error || count[c] > 32'(model.events[b][c]) || (c > 5 && count[c] != 0)) begin
          fail($sformatf("EVENT[%0d][%0d] read under traffic gave %0d pslverr %b, the model has %0d",
                         b, c, count[c], error, model.events[b][c]));
        end
      end
      apb_read(slice_model::event_address(b, 3), again, error, waits);
      if (error || again < count[3] || again > 32'(model.events[b][3])) begin
        fail($sformatf("EVENT[%0d][3] went from %0d to %0d under traffic, the model has %0d",
                       b, count[3], again, model.events[b][3]));
      end
    end
    // stop the scheduler first, so the queues keep cells
    deq_auto = 1'b0;
    tick(40);
    take_mask = '0;
    quiesce();
    check_queue_lengths(32);
    check_status();
    apb_write(12'h00C, 32'h0000_0002, error, waits);
    if (error) begin
      fail("CONTROL write ended with pslverr");
    end
    check_events(2);
    apb_write(12'h00C, 32'h0000_0001, error, waits);
    if (error) begin
      fail("CONTROL write ended with pslverr");
    end
    check_events();

    // core registers with clk four times slower than pclk, since the clocks are asynchronous
    // and the handshake must not depend on their ratio
    begin
      real func_period = clk_period;
      clk_period = 4.0 * pclk_period;
      tick(4);
      for (int q = 0; q < 32; q += 8) begin
        expect_read(slice_model::qlen_address(q), 32'(model.length(q)), $sformatf("QLEN[%0d] on a slow clk", q));
        check_status();
      end
      clk_period = func_period;
      tick(4);
    end
    random_traffic(400);
  endtask

  // the core reset falls in cycle 'edges' of an APB transfer to a core register
  task automatic core_reset_in_transfer(int edges, logic [11:0] addr, bit write);
    logic [31:0] data;
    bit error;
    int waits;
    bit aborted;
    bit cut = 1'b0;
    realtime fall_time = 0;
    realtime rise_time = 0;
    fork
      apb_access(write, addr, 32'h0, data, error, waits, aborted);
      begin
        wait (apb_active);
        repeat (edges) @(posedge pclk);
        pause_random(pclk_period * 0.98);
        cut = apb_active && apb_pready !== 1'b1;
        probe_reset = 1'b1;
        fall_time = $realtime;
        pulse_core_reset();
        rise_time = $realtime;
      end
    join
    // an access that the core acknowledged before its reset took hold ends normally, within
    // four pclk cycles of the fall, because the reset reaches the APB block through a synchronizer
    if (cut && !error && apb_done_time - fall_time <= 4.0 * pclk_period) begin
      cut = 1'b0;
    end
    if (cut && !error) begin
      fail($sformatf("APB %s of 0x%03h cut by rst_n in its cycle %0d ended without pslverr",
                     write ? "write" : "read", addr, edges));
    end
    if (cut && apb_done_time < rise_time) begin
      fail($sformatf("APB access to 0x%03h cut by rst_n in its cycle %0d ended while rst_n was low", addr, edges));
    end
    wait_open();
  endtask

  task automatic after_core_reset();
    wait_open();
    // a core access right after the lanes open
    check_status();
    if (!probe_taken) begin
      fail("no dequeue request was taken in the first cycle after the core reset");
    end
    random_traffic(pick(50, 200));
  endtask

  function automatic void held_by_bank(ref int counts [8]);
    for (int b = 0; b < 8; b++) begin
      counts[b] = 0;
    end
    foreach (held[i]) begin
      counts[slice_model::bank_of(held[i])]++;
    end
  endfunction

  // Stale frees of cells that the banks still hold, from a core reset with the writer not taking.
  // Without frees a bank then claims the lowest eight cells of words 0, 1, 2 and onward. Once n of
  // its cells are taken and the bank has settled, the slots hold the rest of the first n + 16
  // claims, and the pool at least the next 25, because it refills while it holds 24 or fewer. Each
  // round frees every such cell that is not on a lane, and then the writer takes 20 cells of each
  // bank, more than two refills, until in every bank the freed cells of the pool came from eight
  // refills in a row, one for each of the pool's eight entries.
  task automatic stale_pool_frees();
    int taken [8];
    int target [8];
    int sent [8];
    bit [7:0] entries [8];
    int freed [$];
    int rounds = 0;
    int waited = 0;
    bit covered = 1'b0;
    enq_auto = 1'b0;
    deq_auto = 1'b0;
    take_mask = '0;
    held_limit = 16384 + 64;
    probe_reset = 1'b1;
    pulse_core_reset();
    wait_open();
    for (int b = 0; b < 8; b++) begin
      entries[b] = '0;
      sent[b] = 0;
    end

    while (!covered) begin
      int by_bank [8][$];
      tick(64);
      held_by_bank(taken);
      for (int b = 0; b < 8; b++) begin
        for (int claim = 0; claim <= taken[b] + 40; claim++) begin
          int cell_id = b * 2048 + (claim / 8) * 16 + claim % 8;
          if (claim >= taken[b] + 16 && model.state[cell_id] != CELL_FREE) begin
            fail($sformatf("bank %0d gave out cell 0x%04h, claim %0d after the reset, with %0d of its cells taken, expected it still in the pool behind the 16 slots",
                           b, cell_id, claim, taken[b]));
          end
          if (model.state[cell_id] != CELL_FREE) begin
            continue;
          end
          if (claim >= taken[b] + 16) begin
            entries[b][(claim / 8) % 8] = 1'b1;
          end
          model.claimed[cell_id] = 1'b1;
          by_bank[b].push_back(cell_id);
          freed.push_back(cell_id);
          sent[b]++;
        end
      end
      for (int k = 0; k < 48; k++) begin
        for (int b = 0; b < 8; b++) begin
          if (k < by_bank[b].size()) begin
            pending_free_t item;
            item.cell_id = by_bank[b][k];
            item.due = cycle;
            pending_free.push_back(item);
          end
        end
      end
      waited = 0;
      while (!lanes_idle() && waited < 2000) begin
        tick();
        waited++;
      end
      // the frees wait in the slice's lane queues and the banks' update queues
      tick(48);
      rounds++;
      covered = 1'b1;
      for (int b = 0; b < 8; b++) begin
        covered &= entries[b] == '1;
      end
      if (!covered && rounds == 8) begin
        fail($sformatf("stale frees reached pool entries %b %b %b %b %b %b %b %b of banks 0 to 7 in %0d rounds, expected all eight",
                       entries[0], entries[1], entries[2], entries[3], entries[4], entries[5], entries[6], entries[7], rounds));
        break;
      end
      if (covered) begin
        break;
      end

      // the pools move on
      for (int b = 0; b < 8; b++) begin
        target[b] = taken[b] + 20;
      end
      take_mask = '1;
      waited = 0;
      while (waited < 400) begin
        bit behind = 1'b0;
        tick();
        waited++;
        held_by_bank(taken);
        for (int b = 0; b < 8; b++) begin
          behind |= taken[b] < target[b];
        end
        if (!behind) begin
          break;
        end
      end
      take_mask = '0;
    end

    // every freed cell is offered once more while the counters are read, and the pools then run
    // on past their 48 claims, which would bring out a cell that a free had pushed in again
    fork
      begin
        take_mask = '1;
        waited = 0;
        while (waited < 400) begin
          bit pending = 1'b0;
          tick();
          waited++;
          foreach (freed[k]) begin
            pending |= model.claimed[freed[k]];
          end
          if (!pending) begin
            break;
          end
        end
        tick(64);
        take_mask = '0;
      end
      for (int b = 0; b < 8; b++) begin
        logic [31:0] count;
        bit error;
        int waits;
        apb_read(slice_model::event_address(b, 5), count, error, waits);
        if (error) begin
          fail($sformatf("read of EVENT[%0d][5] ended with pslverr", b));
        end else if (count !== 32'(model.events[b][5])) begin
          fail($sformatf("bank %0d: EVENT code 5 is %0d after %0d stale frees of claimed cells in its pool and slots, expected %0d",
                         b, count, sent[b], model.events[b][5]));
        end
      end
    join
    foreach (freed[k]) begin
      if (model.claimed[freed[k]]) begin
        fail($sformatf("cell 0x%04h of bank %0d got a stale free in its pool or slot and was not offered again",
                       freed[k], slice_model::bank_of(freed[k])));
        model.claimed[freed[k]] = 1'b0;
      end
    end
    $display("stale pool frees: %0d frees of claimed cells in %0d rounds, cells taken by bank %0d %0d %0d %0d %0d %0d %0d %0d",
             freed.size(), rounds, taken[0], taken[1], taken[2], taken[3], taken[4], taken[5], taken[6], taken[7]);
  endtask

  task automatic test_reset_core();
    logic [31:0] data;
    bit error;
    int waits;
    int length;
    logic [11:0] targets [4];
    apb_write(12'h004, 32'hC0DE_0001, error, waits);
    // rst_n alone in mid-traffic, lanes probed in the first open cycle
    for (int round = 0; round < 3; round++) begin
      random_traffic(pick(100, 500));
      stale_arm();
      pause_random(clk_period);
      probe_reset = 1'b1;
      pulse_core_reset();
      wait_open();
      stale_confirm();
      after_core_reset();
      expect_read(12'h004, 32'hC0DE_0001, "SCRATCH after a core reset");
    end
    // stale frees of claimed cells after rst_n in mid-traffic
    stale_pool_frees();
    after_core_reset();
    // rst_n in each cycle of a core access
    apb_read(slice_model::qlen_address(3), data, error, waits);
    length = waits + 2;
    targets[0] = 12'h008;
    targets[1] = slice_model::event_address(pick(0, 7), 1);
    targets[2] = slice_model::qlen_address(pick(0, 31));
    targets[3] = 12'h00C;
    for (int edges = 0; edges <= length; edges++) begin
      random_traffic(pick(20, 120));
      core_reset_in_transfer(edges, targets[edges % 4], edges % 4 == 3);
      after_core_reset();
    end
    core_reset_sweep();
    expect_read(12'h004, 32'hC0DE_0001, "SCRATCH after core resets");
  endtask

  // A read of QLEN of a queue that holds three cells, set up just after a pclk edge, with rst_n
  // falling at every half clk period from the first edge of the access phase to the end of an
  // undisturbed read. A read that ends without pslverr must give the length, and one that ends
  // with pslverr must end after the core has left reset.
  task automatic core_reset_sweep();
    int q = pick(0, 31);
    int length;
    real step = clk_period / 2.0;
    realtime setup_time = 0;
    realtime span;
    logic [31:0] data;
    bit error;
    int waits;
    bit aborted;
    int normal_ends = 0;
    int error_ends = 0;
    int falls = 0;
    quiesce();

    // the undisturbed read
    collect(3);
    script_packets(q, 3, 3, 3);
    wait_scripts();
    length = model.length(q);
    fork
      apb_access(1'b0, slice_model::qlen_address(q), 32'h0, data, error, waits, aborted);
      begin
        wait (apb_active);
        setup_time = $realtime;
      end
    join
    span = apb_done_time - setup_time;
    if (error || data !== 32'(length)) begin
      fail($sformatf("QLEN[%0d] read without a reset gave 0x%08h pslverr %b, expected %0d", q, data, error, length));
    end

    for (real offset = pclk_period; offset < span; offset += step) begin
      realtime fall_time = 0;
      realtime rise_time = 0;
      if (model.length(q) == 0) begin
        collect(3);
        script_packets(q, 3, 3, 3);
        while (model.length(q) == 0) begin
          tick();
        end
      end
      length = model.length(q);
      fork
        apb_access(1'b0, slice_model::qlen_address(q), 32'h0, data, error, waits, aborted);
        begin
          wait (apb_active);
          #(offset);
          fall_time = $realtime;
          pulse_core_reset();
          rise_time = $realtime;
        end
      join
      falls++;
      if (!error) begin
        normal_ends++;
        if (data !== 32'(length)) begin
          fail($sformatf("QLEN[%0d] read with rst_n falling %0.3f ns after its setup edge ended %0.3f ns after the fall without pslverr and gave %0d, expected %0d",
                         q, offset, apb_done_time - fall_time, data, length));
        end
      end else begin
        error_ends++;
        if (apb_done_time < rise_time) begin
          fail($sformatf("QLEN[%0d] read with rst_n falling %0.3f ns after its setup edge ended with pslverr while rst_n was low",
                         q, offset));
        end
      end
      wait_open();
    end
    $display("core reset sweep: QLEN[%0d] read of %0.2f ns, %0d falls of rst_n %0.3f ns apart, %0d normal ends and %0d error ends",
             q, span, falls, step, normal_ends, error_ends);
  endtask

  task automatic apb_reset_in_transfer(int edges, bit hold, int q, int length_expected);
    logic [31:0] data;
    bit error;
    int waits;
    bit aborted;
    bit cut = 1'b0;
    fork
      apb_access(1'b0, slice_model::qlen_address(q), 32'h0, data, error, waits, aborted);
      begin
        wait (apb_active);
        repeat (edges) @(posedge pclk);
        pause_random(pclk_period * 0.98);
        cut = apb_active && apb_pready !== 1'b1;
        if (!hold && cut) begin
          apb_abort = 1'b1;
        end
        pulse_apb_reset();
      end
    join
    if (!aborted && (error || data !== 32'(length_expected))) begin
      fail($sformatf("QLEN[%0d] read with presetn in its cycle %0d gave 0x%08h pslverr %b, expected %0d",
                     q, edges, data, error, length_expected));
    end
    if (aborted) begin
      // a new access in the first pclk cycle after presetn rises
      while (presetn !== 1'b1) begin
        @(posedge pclk);
      end
      @(posedge pclk);
      apb_access(1'b0, slice_model::qlen_address(q), 32'h0, data, error, waits, aborted, 1'b1);
      if (error || data !== 32'(length_expected)) begin
        fail($sformatf("QLEN[%0d] read in the first cycle after presetn gave 0x%08h pslverr %b, expected %0d",
                       q, data, error, length_expected));
      end
    end
  endtask

  task automatic test_reset_apb();
    logic [31:0] data;
    bit error;
    int waits;
    bit aborted;
    int q_static = 31;
    int length;
    longint opens_before = opens;
    collect(7);
    script_packets(q_static, 7, 2, 3);
    wait_scripts();
    traffic_profile(5.0, 0.2, 4);
    enq_allowed[q_static] = 1'b0;
    deq_allowed[q_static] = 1'b0;
    tick(100);
    apb_write(12'h004, 32'h5A5A_0001, error, waits);
    // presetn alone in mid-traffic, then an access in the first pclk cycle after it
    for (int round = 0; round < 3; round++) begin
      tick(pick(20, 200));
      pause_random(pclk_period);
      pulse_apb_reset();
      @(posedge pclk);
      case (round)
        0: begin
          apb_access(1'b0, 12'h000, 32'h0, data, error, waits, aborted, 1'b1);
          if (error || data !== ID_VALUE) begin
            fail($sformatf("ID read in the first cycle after presetn gave 0x%08h pslverr %b", data, error));
          end
        end
        1: begin
          apb_access(1'b0, slice_model::qlen_address(q_static), 32'h0, data, error, waits, aborted, 1'b1);
          if (error || data !== 32'd7) begin
            fail($sformatf("QLEN read in the first cycle after presetn gave 0x%08h pslverr %b", data, error));
          end
        end
        default: begin
          apb_access(1'b1, 12'h004, 32'h1234_5678, data, error, waits, aborted, 1'b1);
          if (error) begin
            fail("SCRATCH write in the first cycle after presetn ended with pslverr");
          end
          model.write_register(12'h004, 32'h1234_5678);
        end
      endcase
      expect_read(12'h004, model.scratch, "SCRATCH after presetn");
    end
    // presetn in each cycle of a core access
    apb_read(slice_model::qlen_address(q_static), data, error, waits);
    length = waits + 2;
    for (int edges = 0; edges <= length + 1; edges++) begin
      tick(pick(10, 60));
      apb_reset_in_transfer(edges, edges % 2 == 0, q_static, 7);
    end
    if (opens != opens_before) begin
      fail("the core went through a reset during APB resets alone");
    end
  endtask

  task automatic test_reset_both();
    logic [31:0] data;
    bit error;
    int waits;
    bit aborted;
    for (int round = 0; round < 6; round++) begin
      apb_write(12'h004, 32'hB0B0_0000 + round, error, waits);
      random_traffic(pick(100, 300));
      probe_reset = 1'b1;
      if (round % 2 == 1) begin
        // both resets while a core access is under way
        fork
          apb_access(1'b0, slice_model::event_address(pick(0, 7), 3), 32'h0, data, error, waits, aborted);
          begin
            wait (apb_active);
            repeat (pick(0, 6)) @(posedge pclk);
            pause_random(pclk_period);
            pulse_both_resets();
          end
        join
      end else begin
        pause_random(pclk_period);
        if (round == 4) begin
          // test_mode high in the middle of the reset takes rst_n and presetn past the
          // synchronizer stages, which changes nothing while both are low
          rst_n = 1'b0;
          presetn = 1'b0;
          model.reset_apb();
          #(core_reset_ns / 3.0);
          test_mode = 1'b1;
          #(core_reset_ns / 3.0);
          test_mode = 1'b0;
          #(core_reset_ns / 3.0);
          rst_n = 1'b1;
          presetn = 1'b1;
        end else begin
          pulse_both_resets();
        end
        @(posedge pclk);
        apb_access(1'b0, 12'h000, 32'h0, data, error, waits, aborted, 1'b1);
        if (error || data !== ID_VALUE) begin
          fail($sformatf("ID read in the first cycle after both resets gave 0x%08h pslverr %b", data, error));
        end
      end
      expect_read(12'h004, 32'h0, "SCRATCH after both resets");
      after_core_reset();
    end
  endtask

  // frees of cells in a state word while the refill sweep reaches that word
  task automatic test_state_word();
    int front [8];
    int lead [8];
    int word_cells [1024][$];
    int waited = 0;
    longint quiet = 0;
    longint offers = 0;
    longint chase_from = 8192 + 256;
    longint chase_to = 8192 + 6000;
    int chased = 0;
    traffic_profile(8.0, 0.0, 1);
    held_limit = 16384 + 64;
    queue_rate = 1.0;
    token_cap = 8.0;
    reader_auto = 1'b0;
    for (int b = 0; b < 8; b++) begin
      front[b] = 0;
      lead[b] = pick(1, 3);
    end
    // the first sweep takes half of every word, and the frees then run just ahead of the second sweep
    while (quiet < 300 && waited < 6000) begin
      tick();
      waited++;
      quiet = (offer_total == offers) ? quiet + 1 : 0;
      offers = offer_total;
      foreach (out_cells[k]) begin
        word_cells[out_cells[k] >> 4].push_back(out_cells[k]);
      end
      out_cells.delete();
      for (int i = 0; i < LANES; i++) begin
        if (alloc_valid[i]) begin
          front[slice_model::bank_of(lane_field(alloc_cell, i))] = slice_model::state_word_of(lane_field(alloc_cell, i));
        end
      end
      if (offer_total < chase_from || offer_total > chase_to) begin
        continue;
      end
      // one free a bank and cycle, of a cell in the word that the refills reach next
      for (int b = 0; b < 8; b++) begin
        int target = b * 128 + (front[b] + lead[b]) % 128;
        if (word_cells[target].size() > 0) begin
          pending_free_t item;
          item.cell_id = word_cells[target].pop_front();
          item.due = cycle;
          pending_free.push_back(item);
          chased++;
        end
        if (chance(0.05)) begin
          lead[b] = pick(1, 3);
        end
      end
    end
    $display("state word run: %0d offers, %0d frees ahead of the refills, %0d cells in use at cycle %0d",
             offer_total, chased, model.cells_in_use, cycle);
    if (offer_total < 16384 || chased < 500) begin
      fail($sformatf("the run offered %0d cells and freed %0d ahead of the refills", offer_total, chased));
    end
    foreach (word_cells[w]) begin
      foreach (word_cells[w][k]) begin
        out_cells.push_back(word_cells[w][k]);
      end
    end
    drain();
    sparse_sweep();
    lone_free_sweep();
    stale_head_sweep();
    drain();
    collect_all();
    refill_step_sweep();
    pace_sweep();
    one_bank_drain();
  endtask

  // With every cell taken, 100 cells of one bank are freed, eight a cycle, and then every lane
  // takes. Consecutive cells on a lane may come from one bank, so all 100 must be offered although
  // no other bank has a free cell.
  task automatic one_bank_drain();
    int bank = pick(0, 7);
    int cells [$];
    int kept [$];
    int offered = 0;
    int waited = 0;
    if (taken_cells() < 16384) begin
      fail($sformatf("one bank drain: the writer holds %0d of 16384 cells at the start, expected all", taken_cells()));
      return;
    end
    take_mask = '0;
    held.shuffle();
    foreach (held[i]) begin
      if (cells.size() < 100 && slice_model::bank_of(held[i]) == bank) begin
        cells.push_back(held[i]);
      end else begin
        kept.push_back(held[i]);
      end
    end
    held = kept;
    foreach (cells[k]) begin
      free_now(cells[k]);
    end
    settle(16);

    held_limit = 16384 + 64;
    take_mask = '1;
    while (taken_cells() < 16384 && waited < 2000) begin
      tick();
      waited++;
    end
    take_mask = '0;
    tick(8);
    foreach (cells[k]) begin
      offered += model.state[cells[k]] != CELL_FREE;
    end
    $display("one bank drain: bank %0d offered %0d of %0d freed cells in %0d cycles", bank, offered, cells.size(), waited);
    if (offered < cells.size()) begin
      fail($sformatf("one bank drain: with free cells in bank %0d alone, the lanes offered %0d of its %0d freed cells in %0d cycles with every lane taking, and alloc_valid is %b",
                     bank, offered, cells.size(), waited, alloc_valid));
    end
  endtask

  // words freed whole so that the refills skip words at each step and wrap from the last group
  // of eight words to the first. In every bank the first freed word of a group lies at each
  // position from 0 to 7 in two of its 16 groups, and a group whose first freed word lies in its
  // lower half frees the word four places on as well. Word 127 stays taken, so that the wrap
  // needs the search across groups.
  task automatic sparse_sweep();
    int kept [$];
    int first [8][$];
    int freed = 0;
    int waited = 0;
    for (int b = 0; b < 8; b++) begin
      for (int k = 0; k < 16; k++) begin
        first[b].push_back(k % 8);
      end
      first[b].shuffle();
      // the last group must not free word 127
      if (first[b][15] % 4 == 3) begin
        int swap = pick(0, 14);
        int position = first[b][15];
        while (first[b][swap] % 4 == 3) begin
          swap = (swap + 1) % 15;
        end
        first[b][15] = first[b][swap];
        first[b][swap] = position;
      end
    end
    collect_all();
    take_mask = '0;
    held.shuffle();
    foreach (held[i]) begin
      int word = slice_model::state_word_of(held[i]);
      int position = first[slice_model::bank_of(held[i])][word / 8];
      if (word % 8 == position || (position < 4 && word % 8 == position + 4)) begin
        pending_free_t item;
        item.cell_id = held[i];
        item.due = cycle + freed / 8;
        pending_free.push_back(item);
        freed++;
      end else begin
        kept.push_back(held[i]);
      end
    end
    held = kept;
    while (!lanes_idle() && waited < 2000) begin
      tick();
      waited++;
    end
    // the order check resumes 400 cycles after the last free, before the first wrap
    tick(400);
    $display("sparse sweep: %0d cells of %0d words freed", freed, freed / 16);
    collect_all(4096, 1'b1);
  endtask

  // frees of the chosen held cells, one of each bank in turn, each bank's in cell order
  function automatic void free_chosen();
    int by_bank [8][$];
    int kept [$];
    int longest = 0;
    foreach (held[i]) begin
      if (chosen[held[i]]) begin
        by_bank[slice_model::bank_of(held[i])].push_back(held[i]);
      end else begin
        kept.push_back(held[i]);
      end
    end
    held = kept;
    for (int c = 0; c < 16384; c++) begin
      chosen[c] = 1'b0;
    end
    for (int b = 0; b < 8; b++) begin
      by_bank[b].sort();
      if (by_bank[b].size() > longest) begin
        longest = by_bank[b].size();
      end
    end
    for (int k = 0; k < longest; k++) begin
      for (int b = 0; b < 8; b++) begin
        if (k < by_bank[b].size()) begin
          pending_free_t item;
          item.cell_id = by_bank[b][k];
          item.due = cycle;
          pending_free.push_back(item);
        end
      end
    end
  endfunction

  task automatic settle(int extra);
    int waited = 0;
    while (!lanes_idle() && waited < 2000) begin
      tick();
      waited++;
    end
    tick(extra);
  endtask

  // every lane takes in every cycle until the writer holds every cell again
  task automatic timed_drain(int limit = 2000);
    int waited = 0;
    for (int b = 0; b < 8; b++) begin
      timed_offers[b].delete();
    end
    held_limit = 16384 + 64;
    take_mask = '1;
    timing_offers = 1'b1;
    while (taken_cells() < 16384) begin
      tick();
      waited++;
      if (waited == limit) begin
        fail($sformatf("timed drain: the writer holds %0d of 16384 cells after %0d cycles", taken_cells(), limit));
        break;
      end
    end
    timing_offers = 1'b0;
    take_mask = '0;
    tick(8);
  endtask

  // Single free cells, one a word, are drained with every lane taking in every cycle, so that
  // each refill claims one cell and, once the cells claimed ahead are gone, each offer waits for
  // its own refill. Each round first frees two whole words of one group, so that the pools hold
  // cells and the single frees are written to the state words rather than recycled, and that
  // group moves on by one each round. The lower freed word of each other group moves on by one
  // position each round from a start of its own, so that the search across groups lands on most
  // positions of every group, and the wrap from the last group to the first on each of words 0 to 7.
  // The positions are the same in every bank, so that the banks keep in step and no lane waits
  // long for a cell of another bank. Word 127 stays taken, so that the wrap needs the search
  // across groups.
  task automatic refill_step_sweep();
    int start [$];
    int longest = 0;
    int spaced = 0;
    for (int g = 0; g < 16; g++) begin
      start.push_back(g % 8);
    end
    start.shuffle();
    for (int round = 0; round < 8; round++) begin
      int reserve_group = round + 1;
      int wrap_word = (start[0] + round) % 8;

      // two whole words of the reserve group
      for (int b = 0; b < 8; b++) begin
        int positions [$];
        for (int p = 0; p < 8; p++) begin
          positions.push_back(p);
        end
        positions.shuffle();
        for (int k = 0; k < 2; k++) begin
          for (int n = 0; n < 16; n++) begin
            chosen[b * 2048 + (reserve_group * 8 + positions[k]) * 16 + n] = 1'b1;
          end
        end
      end
      free_chosen();
      settle(16);

      // one cell in the lower word of every other group and in a second word up to position 6
      for (int g = 0; g < 16; g++) begin
        int low = (start[g] + round) % 8;
        if (g == reserve_group) begin
          continue;
        end
        if (g == 15 && low == 7) begin
          low = 6;
        end
        for (int b = 0; b < 8; b++) begin
          chosen[b * 2048 + (g * 8 + low) * 16 + pick(0, 15)] = 1'b1;
          if (low < 6) begin
            chosen[b * 2048 + (g * 8 + pick(low + 1, 6)) * 16 + pick(0, 15)] = 1'b1;
          end
        end
      end
      free_chosen();
      settle(16);
      timed_drain();

      // A bank can start a refill every four cycles, and each refill reaches the next word with a
      // free cell, so offers that wait for their refills are at most four cycles apart. A cell can
      // also wait up to two cycles in its slot for a lane. A refill of a word without a free cell
      // costs four cycles more.
      for (int b = 0; b < 8; b++) begin
        bit wrap_seen = 1'b0;
        for (int k = 1; k < timed_offers[b].size(); k++) begin
          int cell_id = timed_offers[b][k].cell_id;
          int previous = timed_offers[b][k - 1].cell_id;
          int gap = int'(timed_offers[b][k].cycle - timed_offers[b][k - 1].cycle);
          if (gap > longest) begin
            longest = gap;
          end
          if (gap > 1) begin
            spaced++;
          end
          if (gap > REFILL_INTERVAL + 2) begin
            fail($sformatf("bank %0d offered cell 0x%04h %0d cycles after cell 0x%04h with every lane taking, more than the %0d that its refills allow",
                           b, cell_id, gap, previous, REFILL_INTERVAL + 2));
          end
          // the wrap is measured only where neither offer came from cells claimed ahead
          if (slice_model::state_word_of(cell_id) == wrap_word) begin
            wrap_seen = 1'b1;
            if (k < 2 || gap < 2 || timed_offers[b][k - 1].cycle - timed_offers[b][k - 2].cycle < 2) begin
              fail($sformatf("bank %0d offered cell 0x%04h of word %0d from cells claimed ahead, so the refill after the wrap was not timed",
                             b, cell_id, wrap_word));
            end
          end
        end
        if (!wrap_seen) begin
          fail($sformatf("bank %0d offered no cell of word %0d in round %0d of the refill step sweep", b, wrap_word, round));
        end
      end
    end
    $display("refill step sweep: 8 rounds, %0d offers spaced by their refills, longest gap between two offers of one bank %0d cycles",
             spaced, longest);
  endtask

  // Whole words freed sparsely over every bank, so that each word holds no free cell or sixteen,
  // are drained with every lane taking in every cycle, and each bank must send a cell a cycle.
  // Two whole words of each bank are freed first, so that the pools hold cells and the pattern's
  // frees are written to the state words rather than recycled. A bank is measured from its first
  // offer of the drain to its last before the first bank runs out, because each bank gets a lane
  // in every cycle until then. The cells of the two words that the bank had not claimed when the
  // pattern was freed can leave each word with fewer than eight, and each refill of such a word
  // can cost a refill interval.
  task automatic pace_sweep();
    int first [8][$];
    bit pattern [16384];
    longint finish;
    string figures = "";
    for (int b = 0; b < 8; b++) begin
      int spare [$];
      for (int k = 0; k < 16; k++) begin
        first[b].push_back(k % 8);
      end
      first[b].shuffle();
      for (int w = 0; w < 128; w++) begin
        int position = first[b][w / 8];
        if (w % 8 == position || (position < 4 && w % 8 == position + 4)) begin
          for (int n = 0; n < 16; n++) begin
            pattern[b * 2048 + w * 16 + n] = 1'b1;
          end
        end else begin
          spare.push_back(w);
        end
      end
      spare.shuffle();
      for (int k = 0; k < 2; k++) begin
        for (int n = 0; n < 16; n++) begin
          chosen[b * 2048 + spare[k] * 16 + n] = 1'b1;
        end
      end
    end
    free_chosen();
    settle(16);
    for (int c = 0; c < 16384; c++) begin
      chosen[c] = pattern[c];
    end
    free_chosen();
    settle(16);
    timed_drain();

    finish = cycle;
    for (int b = 0; b < 8; b++) begin
      if (timed_offers[b].size() == 0) begin
        fail($sformatf("bank %0d offered no cell in the pace drain", b));
        return;
      end
      if (timed_offers[b][$].cycle < finish) begin
        finish = timed_offers[b][$].cycle;
      end
    end
    for (int b = 0; b < 8; b++) begin
      int count = 0;
      longint span = 0;
      foreach (timed_offers[b][k]) begin
        if (timed_offers[b][k].cycle <= finish) begin
          count++;
          span = timed_offers[b][k].cycle - timed_offers[b][0].cycle + 1;
        end
      end
      figures = {figures, $sformatf(" %0d/%0d", count, span)};
      if (span > count + 2 * REFILL_INTERVAL) begin
        fail($sformatf("bank %0d offered %0d cells in %0d cycles with every lane taking, slower than a cell a cycle",
                       b, count, span));
      end
    end
    $display("pace drain: cells over cycles of banks 0 to 7:%s", figures);
  endtask

  // Single cells of words that the writer holds whole are freed at a steady rate in every bank,
  // while the writer takes unevenly and the refills take half words from a run of 40 words after
  // the word that the bank refilled last. These frees meet refills of other words in the state
  // pipeline, and the pools stay full enough that nearly all of them are written to the state
  // memory rather than recycled. The writer then waits until the order check resumes, which it does within the run
  // of half words, so that the refills are checked as they take the single cells in word order.
  // The last four words of the sweep are half words as well, because the order check holds back
  // the last 32 offers of each bank.
  task automatic lone_free_sweep();
    int kept [$];
    int lone [8][$];
    int first [8];
    int offset [8];
    bit leaving [16384];
    int supply = 0;
    int sent = 0;
    int remaining = 0;
    int waited = 0;
    take_mask = '0;
    for (int b = 0; b < 8; b++) begin
      first[b] = (front_word[b] + 1) % 128;
      offset[b] = pick(0, 2);
      for (int k = 40; k < 124; k++) begin
        int word = (first[b] + k) % 128;
        int word_held = 0;
        for (int n = 0; n < 16; n++) begin
          word_held += model.state[b * 2048 + word * 16 + n] == CELL_HELD;
        end
        if (word_held == 16) begin
          lone[b].push_back(b * 2048 + word * 16 + pick(0, 15));
          leaving[lone[b][$]] = 1'b1;
        end
      end
      lone[b].shuffle();
      remaining += lone[b].size();
    end

    // the half words in word order, so that the refills keep to the run
    for (int k = 0; k < 128; k++) begin
      if (k >= 40 && k < 124) begin
        continue;
      end
      for (int b = 0; b < 8; b++) begin
        int base = b * 2048 + (first[b] + k) % 128 * 16 + pick(0, 1) * 8;
        for (int n = 0; n < 8; n++) begin
          if (model.state[base + n] == CELL_HELD) begin
            free_now(base + n);
            leaving[base + n] = 1'b1;
            supply++;
          end
        end
      end
    end
    foreach (held[i]) begin
      if (!leaving[held[i]]) begin
        kept.push_back(held[i]);
      end
    end
    held = kept;
    while (!lanes_idle() && waited < 2000) begin
      tick();
      waited++;
    end
    tick(64);

    // one free a bank every three cycles
    for (int t = 0; remaining > 0; t++) begin
      take_mask = LANES'($urandom) & (LANES'($urandom) | LANES'($urandom));
      for (int b = 0; b < 8; b++) begin
        if ((t + offset[b]) % 3 == 0 && lone[b].size() > 0) begin
          free_now(lone[b].pop_front());
          remaining--;
          sent++;
        end
      end
      tick();
    end
    take_mask = '0;
    waited = 0;
    while (!lanes_idle() && waited < 2000) begin
      tick();
      waited++;
    end
    tick(400);
    $display("lone free sweep: %0d cells of half words freed, then %0d single cells of full words beside the refills",
             supply, sent);
    if (sent < 8 * 84) begin
      fail($sformatf("%0d words were held whole for single frees beside the refills, expected %0d", sent, 8 * 84));
    end
    collect_all(4096, 1'b1);
  endtask

  // An update queue that fills up keeps its oldest entry after it drains, and the idle state
  // pipeline still looks at that entry. For every state word of every bank that holds free cells,
  // two copy updates of cells of the word lead a full update queue, and eight stale frees of the
  // cell that the bank offers, which lies in a word that a refill filled, take the rest. The frees
  // are sent three cycles after the copy updates, so that they wait behind them in the slice and
  // reach the bank one cycle later. The refills must still reach every free cell afterwards. A
  // second pass covers the words that were full or sat in the pools during the first. A bank
  // claims at most 48 cells ahead of its offers, six words, so the words from two before the
  // offered cell's word to seven after it are taken again.
  task automatic stale_head_sweep();
    int lower [1024][$];
    int kept [$];
    bit again [1024];
    int lane_cell_of [8];
    longint last_round [8];
    int rounds = 0;
    take_mask = '0;
    foreach (held[i]) begin
      if ((held[i] & 15) < 8) begin
        lower[held[i] >> 4].push_back(held[i]);
      end else begin
        kept.push_back(held[i]);
      end
    end
    held = kept;
    for (int pass = 0; pass < 2; pass++) begin
      int waited = 0;

      // the upper half of every word is freed, after the cells that the pools hold are taken
      if (pass > 0) begin
        take_mask = '1;
        tick(64);
        take_mask = '0;
        tick(100);
      end
      kept.delete();
      held.shuffle();
      foreach (held[i]) begin
        if ((held[i] & 15) >= 8) begin
          pending_free_t item;
          item.cell_id = held[i];
          item.due = cycle;
          pending_free.push_back(item);
        end else begin
          kept.push_back(held[i]);
        end
      end
      held = kept;
      while (!lanes_idle() && waited < 4000) begin
        tick();
        waited++;
      end
      tick(100);

      // cells that the frees recycled are taken, so that each bank offers a cell of a full word
      take_mask = '1;
      tick(64);
      take_mask = '0;
      tick(100);
      for (int b = 0; b < 8; b++) begin
        lane_cell_of[b] = -1;
      end
      for (int i = 0; i < LANES; i++) begin
        if (alloc_valid[i]) begin
          lane_cell_of[slice_model::bank_of(lane_field(alloc_cell, i))] = lane_field(alloc_cell, i);
        end
      end

      if (pass == 0) begin
        for (int b = 0; b < 8; b++) begin
          for (int k = -2; k <= 7 && lane_cell_of[b] >= 0; k++) begin
            again[b * 128 + (slice_model::state_word_of(lane_cell_of[b]) + k + 128) % 128] = 1'b1;
          end
        end
      end

      // one word of each bank in turn, each bank's queue drained and its credits back before the next
      for (int b = 0; b < 8; b++) begin
        last_round[b] = cycle - 20;
      end
      for (int w = 0; w < 128; w++) begin
        for (int b = 0; b < 8; b++) begin
          int key = b * 128 + w;
          if (pass == 0 && model.free_in_word[b][w] == 0) begin
            again[key] = 1'b1;
          end
          if (lane_cell_of[b] < 0 || lower[key].size() < 2 || model.free_in_word[b][w] == 0 ||
              (pass > 0 && !again[key])) begin
            continue;
          end
          while (cycle - last_round[b] < 20) begin
            tick();
          end
          last_round[b] = cycle;
          enq_script.push_back(enq_bundle_t'(one_enqueue(0, lower[key][0], (b * 4 + w) % 32, 1'b1, 2)
                                             | one_enqueue(1, lower[key][1], (b * 4 + w) % 32, 1'b1, 2)));
          enq_script.push_back('0);
          lower[key].delete(0);
          lower[key].delete(0);
          for (int k = 0; k < 8; k++) begin
            pending_free_t item;
            item.cell_id = lane_cell_of[b];
            item.due = cycle + 3;
            pending_free.push_back(item);
          end
          rounds++;
          tick(2);
        end
      end

      // a stale free still on its way when the writer takes the cell would count as a valid free
      waited = 0;
      while (!lanes_idle() && waited < 1000) begin
        tick();
        waited++;
      end
      tick(50);
    end
    foreach (lower[key]) begin
      foreach (lower[key][k]) begin
        held.push_back(lower[key][k]);
      end
    end
    $display("stale head sweep: %0d words led a full update queue", rounds);
    if (rounds < 1024) begin
      fail($sformatf("the stale head sweep led %0d update queues, fewer than one a word", rounds));
    end
    wait_scripts();
    tick(400);
    collect_all(4096, 1'b1);
  endtask

  // An update queue that fills up keeps its oldest entry after it drains, and the idle state
  // pipeline still looks at that entry, which must write no summary bit. With every cell taken,
  // each bank gets 20 frees of two other words, which its pool recycles into the 16 slots and
  // four entries, and then frees of 15 cells of word 37. The pool recycles the first of these,
  // and a refill of the word takes its last entry, so the rest stay free as the only free cells
  // of the bank. A copy update of the word's 16th cell then leads a burst of copy updates of a
  // word that the writer holds whole, which is the last word read. The slice does not show the
  // depth of its update queues, and only a burst of exactly that depth leaves its first entry at
  // the head, so every depth from 4 to 16 gets a round. Every lane then takes, and every bank
  // must offer all of its free cells.
  task automatic test_update_head();
    int longest = 0;
    collect_all();
    for (int depth = 4; depth <= 16 && errors == 0; depth++) begin
      update_head_round(37, depth, longest);
    end
    $display("update head: bursts of 4 to 16 copy updates led by word 37 of every bank, all free cells offered within %0d cycles",
             longest);
  endtask

  task automatic update_head_round(int word, int depth, ref int longest);
    int fillers [8][$];
    int freed [8][$];
    int lead [8];
    int companions [8][$];
    int kept [$];
    int companion_word = (word + 64) % 128;
    int waited = 0;
    take_mask = '0;
    reader_auto = 1'b0;
    held_limit = 16384 + 64;
    if (taken_cells() < 16384) begin
      fail($sformatf("update head: the writer holds %0d of 16384 cells before the burst of %0d", taken_cells(), depth));
      return;
    end

    // the word's cells, a whole word for the burst and fillers from two other words
    held.shuffle();
    foreach (held[i]) begin
      int cell_id = held[i];
      int bank = slice_model::bank_of(cell_id);
      int w = slice_model::state_word_of(cell_id);
      if (w == word) begin
        freed[bank].push_back(cell_id);
      end else if (w == companion_word && companions[bank].size() < depth - 1) begin
        companions[bank].push_back(cell_id);
      end else if ((w == (word + 32) % 128 || w == (word + 33) % 128) && fillers[bank].size() < 20) begin
        fillers[bank].push_back(cell_id);
      end else begin
        kept.push_back(cell_id);
      end
    end
    held = kept;
    for (int b = 0; b < 8; b++) begin
      if (freed[b].size() != 16 || companions[b].size() != depth - 1 || fillers[b].size() != 20) begin
        fail($sformatf("update head: bank %0d lacks held cells for the burst of %0d", b, depth));
        return;
      end
      lead[b] = freed[b].pop_front();
    end

    // one free of each bank a cycle, fillers first
    for (int k = 0; k < 35; k++) begin
      free_bundle_t bundle = '0;
      for (int b = 0; b < 8; b++) begin
        bundle.valid[b] = 1'b1;
        bundle.cell_id[b] = CELL_W'((k < 20) ? fillers[b][k] : freed[b][k - 20]);
      end
      free_script.push_back(bundle);
    end
    wait_scripts();
    tick(32);

    // bank by bank, the lead on lane 0 and each queue two lanes a cycle
    for (int b = 0; b < 8; b++) begin
      enq_bundle_t bundle = '0;
      for (int k = 0; k < depth; k++) begin
        int cell_id = (k == 0) ? lead[b] : companions[b][k - 1];
        bundle = enq_bundle_t'(bundle | one_enqueue(k % 8, cell_id, b * 4 + (k % 8) / 2, 1'b1, 2));
        if (k % 8 == 7 || k == depth - 1) begin
          enq_script.push_back(bundle);
          bundle = '0;
        end
      end
    end
    wait_scripts();
    tick(32);

    // A bank with free cells offers one at least every six cycles while every lane takes, and
    // each bank has at most 48 claimed cells and 15 free ones to offer here.
    take_mask = '1;
    while (taken_cells() < 16384 && waited < 400) begin
      tick();
      waited++;
    end
    take_mask = '0;
    if (waited > longest) begin
      longest = waited;
    end
    for (int b = 0; b < 8; b++) begin
      string words = "";
      for (int w = 0; w < 128; w++) begin
        if (model.free_in_word[b][w] > 0) begin
          words = {words, $sformatf(" %0d (%0d)", w, model.free_in_word[b][w])};
        end
      end
      if (words != "") begin
        fail($sformatf("update head: after a burst of %0d copy updates led by cell 0x%04h, bank %0d still holds free cells in words%s after %0d cycles with every lane taking",
                       depth, lead[b], b, words, waited));
      end
    end
    if (errors > 0) begin
      return;
    end

    // the burst's cells are dequeued and freed, and every cell is taken again
    reader_auto = 1'b1;
    deq_allowed = '1;
    deq_auto = 1'b1;
    take_mask = '1;
    waited = 0;
    while ((queued_cells() > 0 || !lanes_idle() || taken_cells() < 16384) && waited < 2000) begin
      if (queued_cells() == 0) begin
        deq_auto = 1'b0;
      end
      tick();
      waited++;
    end
    deq_auto = 1'b0;
    take_mask = '0;
    if (waited == 2000) begin
      fail($sformatf("update head: %0d cells queued and %0d of 16384 taken 2000 cycles after the burst of %0d",
                     queued_cells(), taken_cells(), depth));
    end
    tick(16);
  endtask

  // a link read and a link write of two cells in one link word
  task automatic test_link_word();
    int pairs_a [$];
    int pairs_b [$];
    int trial = 0;
    collect(600);
    // pairs of held cells with the same bank, sub-bank and word
    for (int i = 0; i < held.size() && pairs_a.size() < 17; i++) begin
      for (int j = i + 1; j < held.size(); j++) begin
        if ((held[i] >> 4) == (held[j] >> 4) && slice_model::subbank_of(held[i]) == slice_model::subbank_of(held[j])) begin
          pairs_a.push_back(held[i]);
          pairs_b.push_back(held[j]);
          held.delete(j);
          held.delete(i);
          i--;
          break;
        end
      end
    end
    $display("link word run: %0d pairs", pairs_a.size());
    if (pairs_a.size() < 17) begin
      fail("too few cells share a link word");
      return;
    end
    for (int offset = -8; offset <= 8; offset++) begin
      int cell_a = pairs_a[trial];
      int cell_b = pairs_b[trial];
      int q_a = trial % 16;
      int q_b = 16 + trial % 16;
      int others [$];
      deq_bundle_t request = one_request(pick(0, 7), q_a);
      enq_bundle_t tail_bundle = '0;
      for (int k = 0; k < 6; k++) begin
        others.push_back(held.pop_front());
      end
      trial++;
      // list 0 of q_a holds filler, A and filler, and list 0 of q_b holds filler and B
      enq_script.push_back(one_enqueue(0, others[0], q_a, 1'b0));
      enq_script.push_back(one_enqueue(1, others[1], q_a, 1'b0));
      enq_script.push_back(one_enqueue(2, cell_a, q_a, 1'b0));
      enq_script.push_back(one_enqueue(3, others[2], q_a, 1'b0));
      enq_script.push_back(one_enqueue(4, others[3], q_a, 1'b1));
      enq_script.push_back(one_enqueue(5, others[4], q_b, 1'b0));
      enq_script.push_back(one_enqueue(6, others[5], q_b, 1'b0));
      enq_script.push_back(one_enqueue(7, cell_b, q_b, 1'b0));
      wait_scripts();
      tick(30);
      // the request makes A the head and fetches its link, and the enqueue behind B writes the link of B
      tail_bundle.valid = 8'b0000_0011;
      tail_bundle.cell_id[0] = CELL_W'(held.pop_front());
      tail_bundle.queue[0] = QUEUE_W'(q_b);
      tail_bundle.copies[0] = 4'd1;
      tail_bundle.cell_id[1] = CELL_W'(held.pop_front());
      tail_bundle.queue[1] = QUEUE_W'(q_b);
      tail_bundle.last[1] = 1'b1;
      tail_bundle.copies[1] = 4'd1;
      for (int k = 0; k < 17; k++) begin
        enq_script.push_back((k == 8 + offset) ? tail_bundle : enq_bundle_t'('0));
        deq_script.push_back((k == 8) ? request : deq_bundle_t'('0));
      end
      wait_scripts();
      tick(20);
      for (int k = 0; k < 6; k++) begin
        deq_script.push_back(one_request(pick(0, 7), q_a));
        deq_script.push_back(one_request(pick(0, 7), q_b));
        deq_script.push_back('0);
        deq_script.push_back('0);
        deq_script.push_back('0);
        deq_script.push_back('0);
      end
      wait_scripts();
    end
  endtask

  function automatic int cells_in_queues(int queues [$]);
    int total = 0;
    foreach (queues[k]) begin
      total += model.length(queues[k]);
    end
    return total;
  endfunction

  // held cells of one bank, or of one bank and sub-bank, into cells
  function automatic void take_cells(int bank, int sub, int count, ref int cells [$]);
    int kept [$];
    cells.delete();
    foreach (held[i]) begin
      if (cells.size() < count && slice_model::bank_of(held[i]) == bank &&
          (sub < 0 || slice_model::subbank_of(held[i]) == sub)) begin
        cells.push_back(held[i]);
      end else begin
        kept.push_back(held[i]);
      end
    end
    held = kept;
  endfunction

  // Eight requests for one request queue of one bank in one cycle, for each kind of request:
  // frees, copy updates of multicast enqueues, and link writes into one sub-bank. The slice must
  // hold back what its credits do not cover, so that nothing is lost at any REQ_DEPTH.
  task automatic request_queue_bursts();
    int cells [$];
    int empty [$];
    int copies [8];
    int bank;
    int sub;
    int waited = 0;
    string when;
    quiesce();
    for (int q = 0; q < 32; q++) begin
      if (model.length(q) == 0) begin
        empty.push_back(q);
      end
    end
    if (empty.size() < 2 * LANES) begin
      drain();
      empty.delete();
      for (int q = 0; q < 32; q++) begin
        empty.push_back(q);
      end
    end
    collect(480);

    // eight frees of cells that the writer took
    bank = pick(0, 7);
    take_cells(bank, -1, LANES, cells);
    if (cells.size() < LANES) begin
      fail($sformatf("request queue bursts: the writer holds %0d cells of bank %0d, expected 8", cells.size(), bank));
      return;
    end
    foreach (cells[k]) begin
      free_now(cells[k]);
    end
    quiesce();
    check_events(1, $sformatf("eight frees of bank %0d in one cycle", bank), bank, 2);

    // eight multicast enqueues, each on an empty queue of its own
    bank = pick(0, 7);
    take_cells(bank, -1, LANES, cells);
    if (cells.size() < LANES) begin
      fail($sformatf("request queue bursts: the writer holds %0d cells of bank %0d, expected 8", cells.size(), bank));
      return;
    end
    begin
      enq_bundle_t bundle = '0;
      deq_bundle_t request = '0;
      for (int i = 0; i < LANES; i++) begin
        bundle.valid[i] = 1'b1;
        bundle.cell_id[i] = CELL_W'(cells[i]);
        bundle.queue[i] = QUEUE_W'(empty[i]);
        bundle.last[i] = 1'b1;
        bundle.copies[i] = 4'(pick(2, 15));
        request.valid[i] = 1'b1;
        request.queue[i] = QUEUE_W'(empty[i]);
      end
      enq_script.push_back(bundle);
      wait_scripts();

      // every copy but the last is freed, which must leave each cell out
      reader_auto = 1'b0;
      deq_script.push_back(request);
      wait_scripts();
    end
    when = $sformatf("eight multicast enqueues of bank %0d in one cycle", bank);
    if (out_cells.size() != LANES) begin
      fail($sformatf("%s: the requests on their queues gave %0d cells, expected 8", when, out_cells.size()));
    end
    foreach (out_cells[k]) begin
      for (int n = 1; n < model.copies_left[out_cells[k]]; n++) begin
        free_now(out_cells[k]);
      end
    end
    quiesce();
    check_events(1, {when, ", all copies but the last freed"}, bank, 4);
    foreach (out_cells[k]) begin
      free_now(out_cells[k]);
    end
    out_cells.delete();
    reader_auto = 1'b1;
    quiesce();
    check_events(1, {when, ", every copy freed"}, bank, 4);

    // Eight empty queues get four cells each, where the third cell, the tail of list 0, lies in
    // one sub-bank. A fifth cell on each queue in one cycle writes eight links into that sub-bank.
    bank = pick(0, 7);
    sub = pick(0, 3);
    take_cells(bank, sub, LANES, cells);
    if (cells.size() < LANES) begin
      fail($sformatf("request queue bursts: the writer holds %0d cells of bank %0d sub-bank %0d, expected 8",
                     cells.size(), bank, sub));
      return;
    end
    for (int position = 0; position < 5; position++) begin
      enq_bundle_t bundle = '0;
      if (position == 4) begin
        repeat (8) enq_script.push_back('0);
      end
      for (int i = 0; i < LANES; i++) begin
        bundle.valid[i] = 1'b1;
        bundle.cell_id[i] = CELL_W'((position == 2) ? cells[i] : held.pop_front());
        bundle.queue[i] = QUEUE_W'(empty[LANES + i]);
        bundle.last[i] = position == 4;
        bundle.copies[i] = 4'd1;
      end
      enq_script.push_back(bundle);
    end
    wait_scripts();
    quiesce(16);
    when = $sformatf("eight link writes into bank %0d sub-bank %0d in one cycle", bank, sub);
    for (int i = 0; i < LANES; i++) begin
      int q = empty[LANES + i];
      expect_read(slice_model::qlen_address(q), 32'(model.length(q)), $sformatf("QLEN[%0d] after %s", q, when));
    end
    while (waited < 400 && cells_in_queues(empty[LANES:2 * LANES - 1]) > 0) begin
      if (deq_script.size() < 2) begin
        deq_bundle_t request = '0;
        for (int i = 0; i < LANES; i++) begin
          request.valid[i] = 1'b1;
          request.queue[i] = QUEUE_W'(empty[LANES + i]);
        end
        deq_script.push_back(request);
      end
      tick();
      waited++;
    end
    deq_script.delete();
    if (cells_in_queues(empty[LANES:2 * LANES - 1]) > 0) begin
      fail($sformatf("%s: %0d cells still queued after 400 cycles of requests, expected none",
                     when, cells_in_queues(empty[LANES:2 * LANES - 1])));
    end
    quiesce();
  endtask

  // Frees of one bank on free lane 0 alone, sent whenever free_ready is high, while multicast
  // enqueues of that bank fill its update queue with copy updates. The frees then wait at the top,
  // and free_ready must fall on the room of lane 0's queue alone, or a free is lost.
  task automatic free_lane_backlog();
    int counts [8];
    int bank = 0;
    int cells [$];
    int queues [$];
    int held_back = 0;
    int waited = 0;
    string when;
    quiesce();
    for (int q = 0; q < 32 && queues.size() < LANES; q++) begin
      if (model.length(q) == 0) begin
        queues.push_back(q);
      end
    end
    if (queues.size() < LANES) begin
      fail($sformatf("free lane backlog: %0d empty queues, expected 8", queues.size()));
      return;
    end

    // 32 cells for the copy updates and 8 for the frees, all of one bank
    for (int round = 0; round < 4; round++) begin
      held_by_bank(counts);
      for (int b = 0; b < 8; b++) begin
        if (counts[b] > counts[bank]) begin
          bank = b;
        end
      end
      if (counts[bank] >= 5 * LANES) begin
        break;
      end
      collect(held.size() + 128);
    end
    take_cells(bank, -1, 5 * LANES, cells);
    if (cells.size() < 5 * LANES) begin
      fail($sformatf("free lane backlog: the writer holds %0d cells of bank %0d, expected 40", cells.size(), bank));
      return;
    end
    reader_auto = 1'b1;
    for (int k = 0; k < 4; k++) begin
      enq_bundle_t bundle = '0;
      for (int i = 0; i < LANES; i++) begin
        bundle.valid[i] = 1'b1;
        bundle.cell_id[i] = CELL_W'(cells.pop_front());
        bundle.queue[i] = QUEUE_W'(queues[i]);
        bundle.last[i] = 1'b1;
        bundle.copies[i] = 4'(pick(2, 4));
      end
      enq_script.push_back(bundle);
    end
    // the frees start once the first copy updates wait at the top
    repeat (3) free_script.push_back('0);
    while (cells.size() > 0) begin
      free_bundle_t bundle = '0;
      bundle.valid[0] = 1'b1;
      bundle.cell_id[0] = CELL_W'(cells.pop_front());
      free_script.push_back(bundle);
    end
    while (free_script.size() > 0 || free_drive.valid != '0) begin
      tick();
      held_back += free_drive.valid[0] && !free_ready[0];
    end
    wait_scripts();
    when = $sformatf("eight frees of bank %0d on free lane 0 behind copy updates (%0d cycles held back)",
                     bank, held_back);
    $display("cycle %0d: %s", cycle, when);

    // the queued cells leave, and the readers free every copy
    while (waited < 400 && cells_in_queues(queues) > 0) begin
      if (deq_script.size() < 2) begin
        deq_bundle_t request = '0;
        for (int i = 0; i < LANES; i++) begin
          request.valid[i] = 1'b1;
          request.queue[i] = QUEUE_W'(queues[i]);
        end
        deq_script.push_back(request);
      end
      tick();
      waited++;
    end
    deq_script.delete();
    if (cells_in_queues(queues) > 0) begin
      fail($sformatf("%s: %0d cells still queued after 400 cycles of requests", when, cells_in_queues(queues)));
    end
    quiesce();
    check_events(1, when, bank, 5);
  endtask

  // link writes whose cells all lie in one bank and sub-bank, with dequeues right behind them
  task automatic test_link_credit();
    int group_count [64];
    int best;
    for (int round = 0; round < 2; round++) begin
      int cells [$];
      int queues = (round == 0) ? 8 : 4;
      int waited = 0;
      collect(2200);
      for (int g = 0; g < 64; g++) begin
        group_count[g] = 0;
      end
      foreach (held[i]) begin
        group_count[slice_model::bank_of(held[i]) * 4 + slice_model::subbank_of(held[i])]++;
      end
      best = 0;
      for (int g = 0; g < 64; g++) begin
        if (group_count[g] > group_count[best]) begin
          best = g;
        end
      end
      for (int i = 0; i < held.size(); ) begin
        if (slice_model::bank_of(held[i]) * 4 + slice_model::subbank_of(held[i]) == best && cells.size() < 64) begin
          cells.push_back(held[i]);
          held.delete(i);
        end else begin
          i++;
        end
      end
      while (cells.size() % LANES != 0) begin
        held.push_back(cells.pop_back());
      end
      $display("link credit run: %0d cells of bank %0d sub-bank %0d", cells.size(), best >> 2, best & 3);
      if (cells.size() < 40) begin
        fail("too few cells in one sub-bank");
      end
      // every lane enqueues each cycle, and every queue is requested each cycle
      while (cells.size() > 0) begin
        enq_bundle_t bundle = '0;
        deq_bundle_t request = '0;
        for (int i = 0; i < LANES && cells.size() > 0; i++) begin
          bundle.valid[i] = 1'b1;
          bundle.cell_id[i] = CELL_W'(cells.pop_front());
          bundle.queue[i] = QUEUE_W'(i % queues);
          bundle.last[i] = chance(0.3);
          bundle.copies[i] = 4'd1;
        end
        // close every packet in the last bundle
        if (cells.size() == 0) begin
          for (int i = 0; i < LANES; i++) begin
            bundle.last[i] = bundle.valid[i];
          end
        end
        for (int q = 0; q < queues; q++) begin
          request.valid[q] = 1'b1;
          request.queue[q] = QUEUE_W'(q);
        end
        enq_script.push_back(bundle);
        deq_script.push_back(request);
      end
      wait_scripts();
      while (queued_cells() > 0 && waited < 2000) begin
        if (deq_script.size() < 2) begin
          deq_bundle_t request = '0;
          for (int q = 0; q < queues; q++) begin
            request.valid[q] = 1'b1;
            request.queue[q] = QUEUE_W'(q);
          end
          deq_script.push_back(request);
        end
        tick();
        waited++;
      end
      deq_script.delete();
      if (queued_cells() > 0) begin
        fail($sformatf("%0d cells stuck in the queues after a burst on one sub-bank", queued_cells()));
      end
      if (round == 1) begin
        // the read and write queues of every sub-bank of every bank, four at a time, each of the
        // four in another bank and sub-bank. A credit that is counted against another queue of
        // the same bank or sub-bank number then waits for traffic that does not come.
        collect_groups(3 * 16 + 64);
        for (int batch = 0; batch < 8; batch++) begin
          int groups [$];
          for (int sub = 0; sub < 4; sub++) begin
            groups.push_back(((batch + sub * 3) % 8) * 4 + sub);
          end
          link_read_wait(groups);
          link_backlog(groups);
        end
      end
      drain();
    end
    test_relink();
    request_queue_bursts();
    free_lane_backlog();
  endtask

  // one cell on each of a run of queues, each cell a packet
  // the cells are taken by value and the caller drops them, because a reference to one
  // queue of an array of queues stops the simulator's generated code from compiling
  function automatic enq_bundle_t spread_cells(int cells [$], int queues, int first = 0);
    enq_bundle_t bundle = '0;
    for (int i = 0; i < queues; i++) begin
      bundle.valid[i] = 1'b1;
      bundle.cell_id[i] = CELL_W'(cells[i]);
      bundle.queue[i] = QUEUE_W'(first + i);
      bundle.last[i] = 1'b1;
      bundle.copies[i] = 4'd1;
    end
    return bundle;
  endfunction

  function automatic int group_of(int cell_id);
    return slice_model::bank_of(cell_id) * 4 + slice_model::subbank_of(cell_id);
  endfunction

  // takes cells until the writer holds count cells of every bank and sub-bank
  task automatic collect_groups(int count);
    for (int attempt = 0; attempt < 4; attempt++) begin
      int have [32];
      int shortfall = 0;
      for (int g = 0; g < 32; g++) begin
        have[g] = 0;
      end
      foreach (held[i]) begin
        have[group_of(held[i])]++;
      end
      for (int g = 0; g < 32; g++) begin
        if (count - have[g] > shortfall) begin
          shortfall = count - have[g];
        end
      end
      if (shortfall == 0) begin
        return;
      end
      collect(held.size() + 40 * shortfall);
    end
  endtask

  // held cells of each group into cells, in the order of the groups and up to count each
  function automatic void take_groups(int groups [$], int count, ref int cells [4][$]);
    int kept [$];
    foreach (held[i]) begin
      int k = -1;
      foreach (groups[j]) begin
        if (groups[j] == group_of(held[i])) begin
          k = j;
        end
      end
      if (k >= 0 && cells[k].size() < count) begin
        cells[k].push_back(held[i]);
      end else begin
        kept.push_back(held[i]);
      end
    end
    held = kept;
  endfunction

  function automatic string groups_text(int groups [$]);
    string text = "";
    foreach (groups[k]) begin
      text = {text, (k > 0) ? ", " : "", $sformatf("bank %0d sub-bank %0d", groups[k] >> 2, groups[k] & 3)};
    end
    return text;
  endfunction

  // requests on queues 0 to count - 1, eight lanes a cycle
  function automatic void request_queues(int count);
    for (int first = 0; first < count; first += LANES) begin
      deq_bundle_t request = '0;
      for (int q = first; q < count && q < first + LANES; q++) begin
        request.valid[q - first] = 1'b1;
        request.queue[q - first] = QUEUE_W'(q);
      end
      deq_script.push_back(request);
    end
  endfunction

  // link reads of one sub-bank that wait in the bank behind the link writes of their own words.
  // Three queues keep two cells on each list, and in each round every queue gets one more cell,
  // which writes the link of a list's tail. A request in the next cycle makes that list read the
  // link while the write still waits. A round reads three links, so the first read of each round
  // moves on by three entries of the read queue, and twelve rounds start one at every entry.
  // Up to four groups of a bank and sub-bank take their turns one cycle apart, each on three
  // queues of its own.
  task automatic link_read_wait(int groups [$]);
    int cells [4][$];
    int queues = 3;
    int rounds = 12;
    int waited = 0;
    deq_bundle_t request [4];

    take_groups(groups, queues * (rounds + 4), cells);
    foreach (groups[k]) begin
      $display("link read wait run: %0d cells of bank %0d sub-bank %0d", cells[k].size(), groups[k] >> 2, groups[k] & 3);
      if (cells[k].size() < queues * (rounds + 4)) begin
        fail($sformatf("link read wait run: %0d held cells of bank %0d sub-bank %0d, expected %0d",
                       cells[k].size(), groups[k] >> 2, groups[k] & 3, queues * (rounds + 4)));
        return;
      end
      request[k] = '0;
      for (int i = 0; i < queues; i++) begin
        request[k].valid[i] = 1'b1;
        request[k].queue[i] = QUEUE_W'(queues * k + i);
      end
    end

    // two cells on each list
    for (int n = 0; n < 4; n++) begin
      foreach (groups[k]) begin
        enq_script.push_back(spread_cells(cells[k], queues, queues * k));
        cells[k] = cells[k][queues:$];
      end
    end
    wait_scripts();

    // a round of 18 cycles or more lets its reads end before the next cells arrive
    for (int round = 0; round < rounds; round++) begin
      deq_script.push_back('0);
      foreach (groups[k]) begin
        enq_script.push_back(spread_cells(cells[k], queues, queues * k));
        cells[k] = cells[k][queues:$];
        deq_script.push_back(request[k]);
      end
      wait_scripts(400);
      if (enq_script.size() > 0) begin
        fail($sformatf("link read wait run on %s: %0d cycles of enqueues of round %0d still wait after 400 cycles, expected all accepted",
                       groups_text(groups), enq_script.size(), round));
        enq_script.delete();
        deq_script.delete();
        return;
      end
      tick(10);
    end

    while (queued_cells() > 0 && waited < 400) begin
      if (deq_script.size() < 2) begin
        request_queues(queues * groups.size());
      end
      tick();
      waited++;
    end
    deq_script.delete();
    if (queued_cells() > 0) begin
      fail($sformatf("%0d cells stuck in the queues after link reads behind link writes on %s, expected none",
                     queued_cells(), groups_text(groups)));
    end
  endtask

  // a burst on one sub-bank with no requests until it is in, so that every cell after the
  // first two of a list writes a link and the sub-bank's write queue backs up. Up to four
  // groups of a bank and sub-bank burst one after another, each on eight queues of its own.
  task automatic link_backlog(int groups [$]);
    int cells [4][$];
    int waited = 0;
    take_groups(groups, 64, cells);
    foreach (groups[k]) begin
      while (cells[k].size() % LANES != 0) begin
        held.push_back(cells[k].pop_back());
      end
      $display("link backlog run: %0d cells of bank %0d sub-bank %0d", cells[k].size(), groups[k] >> 2, groups[k] & 3);
      if (cells[k].size() < 40) begin
        fail($sformatf("link backlog run: %0d held cells of bank %0d sub-bank %0d, expected 40 or more",
                       cells[k].size(), groups[k] >> 2, groups[k] & 3));
      end
    end

    foreach (groups[k]) begin
      // idle cycles let the link writes of the burst before leave the lanes' queues, which
      // would otherwise hold the writes of the next burst back to the pace of the earlier queue
      if (k > 0) begin
        repeat (12) enq_script.push_back('0);
      end
      while (cells[k].size() > 0) begin
        enq_bundle_t bundle = '0;
        for (int i = 0; i < LANES; i++) begin
          bundle.valid[i] = 1'b1;
          bundle.cell_id[i] = CELL_W'(cells[k].pop_front());
          bundle.queue[i] = QUEUE_W'(LANES * k + i);
          bundle.last[i] = cells[k].size() < LANES || chance(0.3);
          bundle.copies[i] = 4'd1;
        end
        enq_script.push_back(bundle);
      end
    end
    wait_scripts();
    if (enq_script.size() > 0) begin
      fail($sformatf("link backlog run on %s: %0d cycles of enqueues still wait, expected all accepted",
                     groups_text(groups), enq_script.size()));
      enq_script.delete();
      return;
    end

    while (queued_cells() > 0 && waited < 2000) begin
      if (deq_script.size() < 2) begin
        request_queues(LANES * groups.size());
      end
      tick();
      waited++;
    end
    deq_script.delete();
    if (queued_cells() > 0) begin
      fail($sformatf("%0d cells stuck in the queues after link backlogs on %s, expected none",
                     queued_cells(), groups_text(groups)));
    end
  endtask

  // The counterexample of the link protocol model. Queue q_test is drained while the link
  // reads of its sub-bank wait behind the fetches of 29 other queues and the link writes
  // that their refills bring. Every cell that q_test gives is freed at once, taken again
  // and enqueued on q_relink with a second cell behind it, which writes its link. The
  // model then checks that both queues give their own cells in order.
  task automatic test_relink();
    int bank = pick(0, 7);
    int sub = pick(0, 3);
    int q_test = pick(0, 31);
    int q_relink = (q_test + pick(1, 31)) % 32;
    int load_queues [$];
    int group [$];
    int others [$];
    int test_cells = 48;
    int relinked = 0;
    int next_load = 0;
    int next_request = 0;
    int waited = 0;
    int emptied = 0;
    longint retake_sum = 0;
    bit in_group [16384];
    int in_packet = 0;
    enq_bundle_t bundle = '0;
    int lane = 0;

    collect_all();
    for (int c = 0; c < 16384; c++) begin
      in_group[c] = 1'b0;
      relink_watch[c] = 1'b0;
    end
    foreach (held[i]) begin
      if (slice_model::bank_of(held[i]) == bank && slice_model::subbank_of(held[i]) == sub) begin
        group.push_back(held[i]);
        in_group[held[i]] = 1'b1;
      end else begin
        others.push_back(held[i]);
      end
    end
    held = others;
    group.shuffle();
    // cells of the other banks go back as well, and these keep going round while the lanes
    // take them
    held.shuffle();
    for (int k = 0; k < 512; k++) begin
      pending_free_t item;
      item.cell_id = held.pop_front();
      item.due = cycle + k / 8;
      pending_free.push_back(item);
    end
    for (int q = 0; q < 32; q++) begin
      if (q != q_test && q != q_relink) begin
        load_queues.push_back(q);
      end
    end

    // q_test first, in packets of one to three cells, then twelve cells on every other queue
    for (int k = 0; k < test_cells; k++) begin
      if (in_packet == 0) begin
        in_packet = pick(1, 3);
      end
      bundle.valid[lane] = 1'b1;
      bundle.cell_id[lane] = CELL_W'(group.pop_front());
      bundle.queue[lane] = QUEUE_W'(q_test);
      bundle.last[lane] = in_packet == 1 || k == test_cells - 1;
      bundle.copies[lane] = 4'd1;
      in_packet--;
      lane++;
      if (lane == LANES || k == test_cells - 1) begin
        enq_script.push_back(bundle);
        bundle = '0;
        lane = 0;
      end
    end
    for (int k = 0; k < 12; k++) begin
      foreach (load_queues[j]) begin
        bundle.valid[lane] = 1'b1;
        bundle.cell_id[lane] = CELL_W'(group.pop_front());
        bundle.queue[lane] = QUEUE_W'(load_queues[j]);
        bundle.last[lane] = 1'b1;
        bundle.copies[lane] = 4'd1;
        lane++;
        if (lane == LANES) begin
          enq_script.push_back(bundle);
          bundle = '0;
          lane = 0;
        end
      end
    end
    if (lane != 0) begin
      enq_script.push_back(bundle);
      bundle = '0;
      lane = 0;
    end
    wait_scripts();

    // q_test on lane 0 every other cycle, q_relink every third, load queues on the rest
    relink_from = q_test;
    relink_active = 1'b1;
    divert_taken = 1'b1;
    reader_auto = 1'b1;
    free_delay_min = 1;
    free_delay_max = 4;
    take_mask = '1;
    relink_last = -1;
    relink_gap = 0;
    // a freed cell can take long to be offered again while the traffic keeps its bank busy,
    // so the loop ends 600 cycles after q_test has given its last cell
    while ((model.length(q_test) > 0 || (relinked < test_cells && emptied < 600)) && waited < 8000) begin
      deq_bundle_t request = '0;
      int fed = 0;
      if (waited % 2 == 0) begin
        request.valid[0] = 1'b1;
        request.queue[0] = QUEUE_W'(q_test);
      end
      if (waited % 3 == 0) begin
        request.valid[1] = 1'b1;
        request.queue[1] = QUEUE_W'(q_relink);
      end
      for (int i = 2; i < LANES; i++) begin
        request.valid[i] = 1'b1;
        request.queue[i] = QUEUE_W'(load_queues[next_request]);
        next_request = (next_request + 1) % load_queues.size();
      end
      if (deq_script.size() < 2) begin
        deq_script.push_back(request);
      end

      // cells taken again: a relinked cell and one behind it on q_relink, a cell of the
      // group back onto a load queue, anything else to the writer
      while (fresh.size() > 0 && lane < LANES) begin
        int cell_id = fresh.pop_front();
        if (relink_watch[cell_id]) begin
          int behind;
          if (lane > LANES - 2) begin
            fresh.push_front(cell_id);
            break;
          end
          relink_watch[cell_id] = 1'b0;
          retake_sum += cycle - relink_freed[cell_id];
          behind = (group.size() > 0) ? group.pop_front() : held.pop_front();
          bundle.valid[lane] = 1'b1;
          bundle.cell_id[lane] = CELL_W'(cell_id);
          bundle.queue[lane] = QUEUE_W'(q_relink);
          bundle.last[lane] = 1'b0;
          bundle.copies[lane] = 4'd1;
          bundle.valid[lane + 1] = 1'b1;
          bundle.cell_id[lane + 1] = CELL_W'(behind);
          bundle.queue[lane + 1] = QUEUE_W'(q_relink);
          bundle.last[lane + 1] = 1'b1;
          bundle.copies[lane + 1] = 4'd1;
          lane += 2;
          relinked++;
        end else if (in_group[cell_id]) begin
          bundle.valid[lane] = 1'b1;
          bundle.cell_id[lane] = CELL_W'(cell_id);
          bundle.queue[lane] = QUEUE_W'(load_queues[next_load]);
          bundle.last[lane] = 1'b1;
          bundle.copies[lane] = 4'd1;
          next_load = (next_load + 1) % load_queues.size();
          lane++;
        end else begin
          pending_free_t item;
          item.cell_id = cell_id;
          item.due = cycle + pick(1, 8);
          pending_free.push_back(item);
        end
      end
      if (lane > 0 && enq_script.size() == 0) begin
        enq_script.push_back(bundle);
        bundle = '0;
        lane = 0;
      end

      tick();
      waited++;
      if (model.length(q_test) == 0) begin
        emptied++;
      end
    end
    if (lane > 0) begin
      enq_script.push_back(bundle);
      bundle = '0;
      lane = 0;
    end
    relink_active = 1'b0;
    wait_scripts();
    divert_taken = 1'b0;
    foreach (fresh[i]) begin
      held.push_back(fresh[i]);
    end
    fresh.delete();
    foreach (group[i]) begin
      held.push_back(group[i]);
    end
    $display("relink run: bank %0d sub-bank %0d, queue %0d to queue %0d, %0d cells relinked in %0d cycles, %0.1f cycles from free to take, at most %0d cycles between two cells of queue %0d",
             bank, sub, q_test, q_relink, relinked, waited, (relinked > 0) ? real'(retake_sum) / real'(relinked) : 0.0,
             relink_gap, q_test);
    if (model.length(q_test) > 0 || relinked < test_cells * 3 / 4) begin
      fail($sformatf("queue %0d still holds %0d cells and %0d of %0d were relinked after %0d cycles",
                     q_test, model.length(q_test), relinked, test_cells, waited));
    end
  endtask

  function automatic int held_in(int bank, int sub);
    int count = 0;
    foreach (held[i]) begin
      if (slice_model::bank_of(held[i]) == bank && slice_model::subbank_of(held[i]) == sub) begin
        count++;
      end
    end
    return count;
  endfunction

  // Link responses of one sub-bank that wait at the top behind the choice of their fetch groups.
  // Queues 0 to 3 keep three loaded cells on each list, all in bank 5 sub-bank 3, and each round
  // appends one cell to one list of each, which writes the link of that list's tail, and takes
  // that list's head in the next cycle. The four lists, in four fetch groups, then read the links
  // of their tails behind the writes of their own words, and the lane order puts the write of the
  // lowest group last, so the reads wait together and leave the bank one a cycle. Queues 4 to 31
  // drain a backlog from the other sub-banks meanwhile, which keeps every fetch group busy, so a
  // response of sub-bank 3 can lose its group's choice while the next one arrives behind it.
  task automatic test_link_hold();
    int bank = 5;
    int sub = 3;
    int backlog = 120;
    int rounds = 40;
    int needed = 24 + 4 * rounds;
    int spacing = 14;
    int target [$];
    int others [$];
    int remaining [32];
    int next_queue = 4;
    int waited = 0;

    // a refill claims as many cells of each sub-bank, so about a 32nd of the cells taken lie in one
    for (int attempt = 0; attempt < 8 && held_in(bank, sub) < needed; attempt++) begin
      collect(held.size() + 32 * (needed - held_in(bank, sub)) + 64);
    end
    take_cells(bank, sub, needed, target);
    while (held.size() > 0 && others.size() < 28 * backlog) begin
      others.push_back(held.pop_front());
    end
    if (target.size() < needed || others.size() < 28 * backlog) begin
      fail($sformatf("link hold run: the writer holds %0d cells of bank %0d sub-bank %0d and %0d for the backlog, expected %0d and %0d",
                     target.size(), bank, sub, others.size(), needed, 28 * backlog));
      foreach (target[i]) begin
        held.push_back(target[i]);
      end
      foreach (others[i]) begin
        held.push_back(others[i]);
      end
      return;
    end
    target.shuffle();
    others.shuffle();

    // three cells on each list of queues 0 to 3, and the backlog of queues 4 to 31
    for (int k = 0; k < 3; k++) begin
      enq_bundle_t bundle = '0;
      for (int i = 0; i < LANES; i++) begin
        bundle.valid[i] = 1'b1;
        bundle.cell_id[i] = CELL_W'(target.pop_front());
        bundle.queue[i] = QUEUE_W'(i / 2);
        bundle.last[i] = 1'b1;
        bundle.copies[i] = 4'd1;
      end
      enq_script.push_back(bundle);
    end
    for (int q = 0; q < 32; q++) begin
      remaining[q] = backlog;
    end
    for (int k = 0; k < 28 * backlog / LANES; k++) begin
      enq_bundle_t bundle = '0;
      for (int i = 0; i < LANES; i++) begin
        bundle.valid[i] = 1'b1;
        bundle.cell_id[i] = CELL_W'(others.pop_front());
        bundle.queue[i] = QUEUE_W'(next_queue);
        bundle.last[i] = remaining[next_queue] == 1 || chance(0.3);
        bundle.copies[i] = 4'd1;
        remaining[next_queue]--;
        next_queue = (next_queue == 31) ? 4 : next_queue + 1;
      end
      enq_script.push_back(bundle);
    end
    wait_scripts();
    $display("link hold run: %0d cells of bank %0d sub-bank %0d on queues 0 to 3, %0d cells of other sub-banks on queues 4 to 31",
             cells_in_queues('{0, 1, 2, 3}), bank, sub, queued_cells() - cells_in_queues('{0, 1, 2, 3}));

    // the scheduler drains queues 4 to 31, and each round's requests take the place of one of its cycles
    reader_auto = 1'b1;
    free_delay_min = 10;
    free_delay_max = 60;
    deq_allowed = ~32'hf;
    deq_lanes = 8;
    deq_rate = 8.0;
    deq_step_max = 1;
    deq_auto = 1'b1;
    for (int round = 0; round < rounds; round++) begin
      enq_bundle_t bundle = '0;
      deq_bundle_t request = '0;
      int lane = 0;
      // now and then fewer than four, so that the first response of a round moves round the
      // sub-bank's four held entries
      int count = chance(0.8) ? 4 : pick(1, 3);
      for (int q = 3; q >= 0; q--) begin
        if (chance(real'(count - lane) / real'(q + 1))) begin
          bundle.valid[lane] = 1'b1;
          bundle.cell_id[lane] = CELL_W'(target.pop_front());
          bundle.queue[lane] = QUEUE_W'(q);
          bundle.last[lane] = 1'b1;
          bundle.copies[lane] = 4'd1;
          request.valid[lane] = 1'b1;
          request.queue[lane] = QUEUE_W'(q);
          lane++;
        end
      end
      enq_script.push_back(bundle);
      while (enq_script.size() > 0) begin
        tick();
      end
      deq_script.push_back(request);
      tick(spacing);
    end
    deq_auto = 1'b0;
    deq_allowed = '1;
    deq_step_max = 5;

    // every queue must give its cells
    while (queued_cells() > 0 && waited < 400) begin
      if (deq_script.size() < 2) begin
        request_queues(32);
      end
      tick();
      waited++;
    end
    deq_script.delete();
    if (queued_cells() > 0) begin
      fail($sformatf("link hold run: %0d cells of queues 0 to 3 and %0d of queues 4 to 31 still queued after 400 cycles of requests",
                     cells_in_queues('{0, 1, 2, 3}), queued_cells() - cells_in_queues('{0, 1, 2, 3})));
    end
    foreach (target[i]) begin
      held.push_back(target[i]);
    end
    foreach (others[i]) begin
      held.push_back(others[i]);
    end
  endtask

  // run control

  initial begin
    real watchdog_ns;
    string tests [$];
    int start;
    model = new();
    flush_core();
    for (int q = 0; q < 32; q++) begin
      token[q] = 0.0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    core_reset_ns = (32.0 * clk_period > 4.0 * pclk_period) ? 32.0 * clk_period : 4.0 * pclk_period;
    apb_reset_ns = 4.0 * pclk_period;
    $display("test %s seed %0d", test_name, seed);

    // a run may name several tests, each one after a core reset and with the next seed
    start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        tests.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    end
    watchdog_ns = 0.0;
    foreach (tests[k]) begin
      watchdog_ns += (tests[k] == "full" || tests[k] == "state_word" || tests[k] == "apb") ? 100000.0 : 60000.0;
    end
    fork
      begin
        #(watchdog_ns);
        fail("watchdog expired");
        finish_bench();
      end
    join_none

    // first reset of both domains
    #(1.0 + real'($urandom % 1000) / 1000.0);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(core_reset_ns + 10.0);
    pause_random(pclk_period);
    presetn = 1'b1;
    pause_random(pclk_period);
    rst_n = 1'b1;
    wait_open();

    foreach (tests[k]) begin
      if (k > 0) begin
        seed++;
        void'($urandom(seed));
        $display("test %s seed %0d", tests[k], seed);
        pulse_core_reset();
        wait_open();
      end
      run_test(tests[k]);
    end
    finish_bench();
  end

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "deq_loop": test_deq_loop();
      "multicast": test_multicast();
      "full": test_full();
      "lanes": test_lanes();
      "apb": test_apb();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_both": test_reset_both();
      "state_word": test_state_word();
      "link_word": test_link_word();
      "link_credit": test_link_credit();
      "update_head": test_update_head();
      "free_order": test_free_order();
      "link_hold": test_link_hold();
      default: fail($sformatf("unknown test %s", name));
    endcase
    case (name)
      "workload": final_check(8, 1'b0, 8, 1'b1);
      "multicast": final_check(8, 1'b1, 2, 1'b1);
      default: final_check(8, 1'b0, 2, 1'b0);
    endcase
  endtask

endmodule
