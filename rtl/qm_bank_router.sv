module qm_bank_router
  import qm_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         scan_en,

  input  logic [LANES-1:0]                             push_link_valid,
  input  logic [LANES-1:0]                             push_copy_valid,
  input  logic [LANES-1:0][CELL_W-1:0]                 push_cell,
  input  logic [LANES-1:0][LINK_W-1:0]                 push_link,
  input  logic [LANES-1:0][OP_W-1:0]                   push_op,
  input  logic [LANES-1:0]                             enq_stage_valid,
  input  logic [LANES-1:0]                             enq_batch_valid,
  output logic                                         enq_room,

  input  logic [LANES-1:0]                             free_valid,
  input  logic [LANES-1:0][CELL_W-1:0]                 free_cell,
  output logic                                         free_room,

  input  logic [FETCH_GROUPS-1:0]                      fetch_valid,
  input  logic [FETCH_GROUPS-1:0][CELL_W-1:0]          fetch_cell,
  input  logic [FETCH_GROUPS-1:0][TAG_W-1:0]           fetch_tag,
  output logic [FETCH_GROUPS-1:0]                      fetch_grant,

  output logic [FETCH_GROUPS-1:0]                      resp_valid,
  output logic [FETCH_GROUPS-1:0][2:0]                 resp_member,
  output logic [FETCH_GROUPS-1:0][LINK_W-1:0]          resp_link,
  output logic                                         parity_error,

  output logic [BANKS-1:0][LANES-1:0]                  lrd_valid,
  output logic [BANKS-1:0][LANES-1:0][LOCAL_W-1:0]     lrd_cell,
  output logic [BANKS-1:0][LANES-1:0][TAG_W-1:0]       lrd_tag,
  input  logic [BANKS-1:0][SUBBANKS-1:0]               lrs_valid,
  input  logic [BANKS-1:0][SUBBANKS-1:0][LINK_W-1:0]   lrs_link,
  input  logic [BANKS-1:0][SUBBANKS-1:0][TAG_W-1:0]    lrs_tag,
  output logic [BANKS-1:0][LANES-1:0]                  lwr_valid,
  output logic [BANKS-1:0][LANES-1:0][LOCAL_W-1:0]     lwr_cell,
  output logic [BANKS-1:0][LANES-1:0][LINK_W-1:0]      lwr_link,
  output logic [BANKS-1:0][LANES-1:0]                  upd_valid,
  output logic [BANKS-1:0][LANES-1:0][LOCAL_W-1:0]     upd_cell,
  output logic [BANKS-1:0][LANES-1:0][OP_W-1:0]        upd_op,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [BANKS-1:0][SUBBANKS-1:0]               credit_lrd,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [BANKS-1:0][SUBBANKS-1:0]               credit_lwr,
  input  logic [BANKS-1:0]                             credit_upd
);

  localparam int QUEUE_ID_W = BANK_W + 2;
  localparam int LINK_QUEUES = BANKS * SUBBANKS;
  localparam int ENQ_PTR_W = $clog2(ENQ_FIFO_DEPTH);
  localparam int FREE_PTR_W = $clog2(FREE_FIFO_DEPTH);
  localparam int HOLD_W = $clog2(FETCH_LIMIT + 1);
  localparam int COUNT_W = (CREDIT_W > 4) ? CREDIT_W : 4;
  localparam int STAGE_DEPTH = 16;
  localparam int STAGE_PTR_W = $clog2(STAGE_DEPTH);
  localparam int STAGE_WRITES = 4;

  // verilator lint_off UNUSEDSIGNAL
  function automatic logic [QUEUE_ID_W-1:0] link_queue(input logic [CELL_W-1:0] pointer);
    return {pointer[CELL_W-1 -: BANK_W], pointer[1:0]};
  endfunction

  function automatic logic [BANK_W-1:0] bank_of(input logic [CELL_W-1:0] pointer);
    return pointer[CELL_W-1 -: BANK_W];
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  // summed as a tree of pairs, which keeps the grant and credit paths short
  function automatic logic [3:0] count_ones(input logic [LANES-1:0] bits);
    logic [3:0][1:0] pairs;
    logic [1:0][2:0] quads;
    for (int k = 0; k < 4; k++) begin
      pairs[k] = {1'b0, bits[2*k]} + {1'b0, bits[2*k + 1]};
    end
    for (int k = 0; k < 2; k++) begin
      quads[k] = {1'b0, pairs[2*k]} + {1'b0, pairs[2*k + 1]};
    end
    return {1'b0, quads[0]} + {1'b0, quads[1]};
  endfunction

  // credits of the bank request queues; link reads need none, because a
  // sub-bank never has more than FETCH_LIMIT reads outstanding, no more than
  // any REQ_DEPTH, and a read holds its place until its response is delivered
  logic [LINK_QUEUES-1:0][CREDIT_W-1:0] write_credit;
  logic [BANKS-1:0][CREDIT_W-1:0]       update_credit;

  // enqueue lane queues: a link write and a copy update per entry
  logic [LANES-1:0][ENQ_FIFO_DEPTH-1:0]             link_wait;
  logic [LANES-1:0][ENQ_FIFO_DEPTH-1:0]             copy_wait;
  logic [LANES-1:0][ENQ_FIFO_DEPTH-1:0][CELL_W-1:0] entry_cell;
  logic [LANES-1:0][ENQ_FIFO_DEPTH-1:0][LINK_W-1:0] entry_link;
  logic [LANES-1:0][ENQ_FIFO_DEPTH-1:0][OP_W-1:0]   entry_op;
  logic [LANES-1:0][ENQ_PTR_W-1:0]                  enq_head;
  logic [LANES-1:0][ENQ_PTR_W-1:0]                  enq_tail;
  logic [LANES-1:0][ENQ_PTR_W:0]                    enq_count;
  logic [LANES-1:0]                                 enq_push;
  logic [LANES-1:0]                                 enq_pop;

  // free lane queues
  logic [LANES-1:0][FREE_FIFO_DEPTH-1:0][CELL_W-1:0] free_entry;
  logic [LANES-1:0][FREE_PTR_W-1:0]                  free_head;
  logic [LANES-1:0][FREE_PTR_W-1:0]                  free_tail;
  logic [LANES-1:0][FREE_PTR_W:0]                    free_count;

  // heads of the lane queues
  logic [LANES-1:0]                    head_link;
  logic [LANES-1:0]                    head_copy;
  logic [LANES-1:0][CELL_W-1:0]        head_cell;
  logic [LANES-1:0][LINK_W-1:0]        head_data;
  logic [LANES-1:0][OP_W-1:0]          head_op;
  logic [LANES-1:0]                    head_free;
  logic [LANES-1:0][CELL_W-1:0]        head_free_cell;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      head_link[i]      = link_wait[i][enq_head[i]];
      head_copy[i]      = copy_wait[i][enq_head[i]];
      head_cell[i]      = entry_cell[i][enq_head[i]];
      head_data[i]      = entry_link[i][enq_head[i]];
      head_op[i]        = entry_op[i][enq_head[i]];
      head_free[i]      = free_count[i] != '0;
      head_free_cell[i] = free_entry[i][free_head[i]];
    end
  end

  // free staging, one queue a bank, filled from the heads of the free lane
  // queues; a lane head moves on unless its own bank's staging is full
  logic [BANKS-1:0][STAGE_DEPTH-1:0][LOCAL_W-1:0] stage_entry;
  logic [BANKS-1:0][STAGE_DEPTH-1:0]              stage_occupied;
  logic [BANKS-1:0][STAGE_PTR_W-1:0]              stage_head;
  logic [BANKS-1:0][STAGE_PTR_W-1:0]              stage_tail;
  logic [BANKS-1:0][STAGE_PTR_W:0]                stage_count;
  logic [BANKS-1:0]                               stage_valid;
  logic [BANKS-1:0][LOCAL_W-1:0]                  stage_cell;
  logic [LANES-1:0]                               free_pop;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      stage_valid[b] = stage_occupied[b][stage_head[b]];
      stage_cell[b]  = stage_entry[b][stage_head[b]];
    end
  end

  // waiting copy updates by bank
  logic [BANKS-1:0] copy_pending;

  always_comb begin
    copy_pending = '0;
    for (int i = 0; i < LANES; i++) begin
      for (int e = 0; e < ENQ_FIFO_DEPTH; e++) begin
        if (copy_wait[i][e]) begin
          copy_pending[bank_of(entry_link[i][e][CELL_W-1:0])] = 1'b1;
        end
      end
    end
  end

  // a credit that a bank returns can be spent in the cycle in which it
  // arrives; the returned bit comes late from the bank pins, so it only
  // selects between two comparisons formed from the registered counter

  // link writes: lane i on slot i, granted in lane order within the credits
  logic [LANES-1:0][QUEUE_ID_W-1:0] write_queue;
  logic [LANES-1:0]                 link_grant;
  logic [LINK_QUEUES-1:0][3:0]      write_requests;
  logic [LINK_QUEUES-1:0]           write_returned;

  always_comb begin
    for (int q = 0; q < LINK_QUEUES; q++) begin
      write_returned[q] = credit_lwr[q / SUBBANKS][q % SUBBANKS];
    end
    for (int i = 0; i < LANES; i++) begin
      write_queue[i] = link_queue(head_cell[i]);
    end
    for (int i = 0; i < LANES; i++) begin
      logic [LANES-1:0] lower_hits;
      logic [COUNT_W-1:0] ahead;
      logic [COUNT_W-1:0] credit;
      lower_hits = '0;
      for (int j = 0; j < i; j++) begin
        lower_hits[j] = head_link[j] && write_queue[j] == write_queue[i];
      end
      ahead  = COUNT_W'(count_ones(lower_hits));
      credit = COUNT_W'(write_credit[write_queue[i]]);
      link_grant[i] = head_link[i] && (write_returned[write_queue[i]] ? ahead <= credit : ahead < credit);
    end
    for (int q = 0; q < LINK_QUEUES; q++) begin
      logic [LANES-1:0] hit;
      for (int i = 0; i < LANES; i++) begin
        hit[i] = head_link[i] && write_queue[i] == QUEUE_ID_W'(q);
      end
      write_requests[q] = count_ones(hit);
    end
  end

  // updates: slot i takes the copy update at the head of enqueue lane i, or
  // else the head of the free staging of bank i; a bank's frees wait while a
  // copy update of that bank waits, so that a copy update always reaches the
  // bank ahead of the frees that it covers
  logic [LANES-1:0][BANK_W-1:0]  update_bank;
  logic [LANES-1:0]              update_grant;
  logic [LANES-1:0]              copy_grant;
  logic [BANKS-1:0]              free_grant;
  logic [BANKS-1:0]              free_request;
  logic [BANKS-1:0][3:0]         update_requests;
  logic [BANKS-1:0]              update_returned;

  always_comb begin
    update_returned = credit_upd;
    for (int i = 0; i < LANES; i++) begin
      logic [LANES-1:0] lower_hits;
      logic [COUNT_W-1:0] ahead;
      logic [COUNT_W-1:0] credit;
      logic [BANK_W-1:0] bank;
      bank = bank_of(head_data[i][CELL_W-1:0]);
      lower_hits = '0;
      for (int j = 0; j < i; j++) begin
        lower_hits[j] = head_copy[j] && bank_of(head_data[j][CELL_W-1:0]) == bank;
      end
      ahead  = COUNT_W'(count_ones(lower_hits));
      credit = COUNT_W'(update_credit[bank]);
      copy_grant[i] = head_copy[i] && (update_returned[bank] ? ahead <= credit : ahead < credit);
    end
    for (int b = 0; b < BANKS; b++) begin
      logic [LANES-1:0] hit;
      for (int i = 0; i < LANES; i++) begin
        hit[i] = head_copy[i] && bank_of(head_data[i][CELL_W-1:0]) == BANK_W'(b);
      end
      free_request[b] = stage_valid[b] && !copy_pending[b] && !head_copy[b];
      free_grant[b]   = free_request[b] && (update_credit[b] != '0 || update_returned[b]);
      update_requests[b] = count_ones(hit) + 4'(free_request[b]);
    end
    for (int i = 0; i < LANES; i++) begin
      update_bank[i]  = head_copy[i] ? bank_of(head_data[i][CELL_W-1:0]) : BANK_W'(i);
      update_grant[i] = copy_grant[i] || free_grant[i];
    end
  end

  // lane queue pointers; an entry leaves once its link write and copy update have gone
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      enq_push[i] = push_link_valid[i] || push_copy_valid[i];
      enq_pop[i]  = enq_count[i] != '0 && !(head_link[i] && !link_grant[i]) && !(head_copy[i] && !copy_grant[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_head   <= '0;
      enq_tail   <= '0;
      enq_count  <= '0;
      link_wait  <= '0;
      copy_wait  <= '0;
      free_head  <= '0;
      free_tail  <= '0;
      free_count <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        enq_head[i]  <= enq_head[i] + ENQ_PTR_W'(enq_pop[i]);
        enq_tail[i]  <= enq_tail[i] + ENQ_PTR_W'(enq_push[i]);
        enq_count[i] <= enq_count[i] + (ENQ_PTR_W + 1)'(enq_push[i]) - (ENQ_PTR_W + 1)'(enq_pop[i]);
        if (link_grant[i]) begin
          link_wait[i][enq_head[i]] <= 1'b0;
        end
        if (copy_grant[i]) begin
          copy_wait[i][enq_head[i]] <= 1'b0;
        end
        if (enq_push[i]) begin
          link_wait[i][enq_tail[i]] <= push_link_valid[i];
          copy_wait[i][enq_tail[i]] <= push_copy_valid[i];
        end
        free_head[i]  <= free_head[i] + FREE_PTR_W'(free_pop[i]);
        free_tail[i]  <= free_tail[i] + FREE_PTR_W'(free_valid[i]);
        free_count[i] <= free_count[i] + (FREE_PTR_W + 1)'(free_valid[i]) - (FREE_PTR_W + 1)'(free_pop[i]);
      end
    end
  end

  // entry storage, one clock gate an entry
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    for (genvar e = 0; e < ENQ_FIFO_DEPTH; e++) begin : g_enq_entry
      logic entry_clk;

      qm_clock_gate u_gate (
        .clk         (clk),
        .enable      (enq_push[i] && enq_tail[i] == ENQ_PTR_W'(e)),
        .test_enable (scan_en),
        .clk_gated   (entry_clk)
      );

      logic [CELL_W-1:0] stored_cell;
      logic [LINK_W-1:0] stored_link;
      logic [OP_W-1:0]   stored_op;

      always_ff @(posedge entry_clk) begin
        stored_cell <= push_cell[i];
        stored_link <= push_link[i];
        stored_op   <= push_op[i];
      end

      assign entry_cell[i][e] = stored_cell;
      assign entry_link[i][e] = stored_link;
      assign entry_op[i][e]   = stored_op;
    end

    for (genvar e = 0; e < FREE_FIFO_DEPTH; e++) begin : g_free_entry
      logic entry_clk;

      qm_clock_gate u_gate (
        .clk         (clk),
        .enable      (free_valid[i] && free_tail[i] == FREE_PTR_W'(e)),
        .test_enable (scan_en),
        .clk_gated   (entry_clk)
      );

      logic [CELL_W-1:0] stored_cell;

      always_ff @(posedge entry_clk) begin
        stored_cell <= free_cell[i];
      end

      assign free_entry[i][e] = stored_cell;
    end
  end

  // free staging: the lane heads of one bank enter in lane order, at most
  // STAGE_WRITES a cycle and as far as the room counted at the start of the
  // cycle reaches; each bank's limit comes from registers alone, so that only
  // the lane ranks wait for the lane heads
  logic [BANKS-1:0][LANES-1:0] stage_hit;
  logic [LANES-1:0][3:0]       stage_rank;
  logic [BANKS-1:0][3:0]       stage_limit;
  logic [BANKS-1:0][3:0]       stage_arrivals;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [STAGE_PTR_W:0] room;
      logic [3:0]           hits;
      room = (STAGE_PTR_W + 1)'(STAGE_DEPTH) - stage_count[b];
      stage_limit[b] = (room < (STAGE_PTR_W + 1)'(STAGE_WRITES)) ? 4'(room) : 4'(STAGE_WRITES);
      for (int i = 0; i < LANES; i++) begin
        stage_hit[b][i] = head_free[i] && bank_of(head_free_cell[i]) == BANK_W'(b);
      end
      hits = count_ones(stage_hit[b]);
      stage_arrivals[b] = (hits < stage_limit[b]) ? hits : stage_limit[b];
    end
    for (int i = 0; i < LANES; i++) begin
      logic [BANK_W-1:0] bank;
      bank = bank_of(head_free_cell[i]);
      stage_rank[i] = count_ones(stage_hit[bank] & LANES'((1 << i) - 1));
      free_pop[i] = head_free[i] && stage_rank[i] < stage_limit[bank];
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_stage
    logic [STAGE_WRITES-1:0]              port_valid;
    logic [STAGE_WRITES-1:0][LOCAL_W-1:0] port_cell;
    logic [STAGE_DEPTH-1:0]               load;

    // write ports in rank order
    always_comb begin
      port_cell = '0;
      for (int p = 0; p < STAGE_WRITES; p++) begin
        port_valid[p] = 4'(p) < stage_arrivals[b];
        for (int i = 0; i < LANES; i++) begin
          if (stage_hit[b][i] && stage_rank[i] == 4'(p)) begin
            port_cell[p] = port_cell[p] | head_free_cell[i][LOCAL_W-1:0];
          end
        end
      end
    end

    for (genvar e = 0; e < STAGE_DEPTH; e++) begin : g_entry
      logic [STAGE_PTR_W-1:0] offset;
      logic [LOCAL_W-1:0]     entry_next;
      logic                   entry_clk;
      logic [LOCAL_W-1:0]     stored_cell;

      always_comb begin
        offset     = STAGE_PTR_W'(e) - stage_tail[b];
        entry_next = '0;
        load[e]    = 1'b0;
        for (int p = 0; p < STAGE_WRITES; p++) begin
          if (port_valid[p] && offset == STAGE_PTR_W'(p)) begin
            entry_next = port_cell[p];
            load[e]    = 1'b1;
          end
        end
      end

      // an arrival opens every free entry, so the enable skips the ranking
      qm_clock_gate u_gate (
        .clk         (clk),
        .enable      ((|stage_hit[b]) && !stage_occupied[b][e]),
        .test_enable (scan_en),
        .clk_gated   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored_cell <= entry_next;
      end

      assign stage_entry[b][e] = stored_cell;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_occupied[b] <= '0;
        stage_head[b]     <= '0;
        stage_tail[b]     <= '0;
        stage_count[b]    <= '0;
      end else begin
        stage_occupied[b] <= (stage_occupied[b] & ~(STAGE_DEPTH'(free_grant[b]) << stage_head[b])) | load;
        stage_head[b]     <= stage_head[b] + STAGE_PTR_W'(free_grant[b]);
        stage_tail[b]     <= stage_tail[b] + STAGE_PTR_W'(stage_arrivals[b]);
        stage_count[b]    <= stage_count[b] + (STAGE_PTR_W + 1)'(stage_arrivals[b]) - (STAGE_PTR_W + 1)'(free_grant[b]);
      end
    end
  end

  // room for every transfer that can still arrive before the next ready
  // update: the stages in flight and two more cycles of lanes; the answers
  // with and without this cycle's pop are formed first, because the pop comes
  // late from the grants
  always_comb begin
    enq_room  = 1'b1;
    free_room = 1'b1;
    for (int i = 0; i < LANES; i++) begin
      logic [ENQ_PTR_W+2:0]  enq_need;
      logic [FREE_PTR_W+2:0] free_need;
      logic                  enq_fits;
      logic                  enq_fits_after_pop;
      logic                  free_fits;
      logic                  free_fits_after_pop;
      enq_need  = (ENQ_PTR_W + 3)'(enq_count[i]) + (ENQ_PTR_W + 3)'(enq_batch_valid[i]) +
                  (ENQ_PTR_W + 3)'(enq_stage_valid[i]) + (ENQ_PTR_W + 3)'(2);
      free_need = (FREE_PTR_W + 3)'(free_count[i]) + (FREE_PTR_W + 3)'(free_valid[i]) + (FREE_PTR_W + 3)'(2);
      enq_fits            = enq_need <= (ENQ_PTR_W + 3)'(ENQ_FIFO_DEPTH);
      enq_fits_after_pop  = enq_need <= (ENQ_PTR_W + 3)'(ENQ_FIFO_DEPTH + 1);
      free_fits           = free_need <= (FREE_PTR_W + 3)'(FREE_FIFO_DEPTH);
      free_fits_after_pop = free_need <= (FREE_PTR_W + 3)'(FREE_FIFO_DEPTH + 1);
      if (!(enq_pop[i] ? enq_fits_after_pop : enq_fits)) begin
        enq_room = 1'b0;
      end
      if (!(free_pop[i] ? free_fits_after_pop : free_fits)) begin
        free_room = 1'b0;
      end
    end
  end

  // request registers, one set a slot, decoded onto the banks
  logic [LANES-1:0]                     write_out_valid;
  logic [LANES-1:0][BANK_W-1:0]         write_out_bank;
  logic [LANES-1:0][LOCAL_W-1:0]        write_out_cell_n;
  logic [LANES-1:0][LINK_W-1:0]         write_out_link_n;
  logic [LANES-1:0]                     update_out_valid;
  logic [LANES-1:0][BANK_W-1:0]         update_out_bank;
  logic [LANES-1:0][LOCAL_W-1:0]        update_out_cell_n;
  logic [LANES-1:0][OP_W-1:0]           update_out_op_n;
  logic [FETCH_GROUPS-1:0]              read_out_valid;
  logic [FETCH_GROUPS-1:0][BANK_W-1:0]  read_out_bank;
  logic [FETCH_GROUPS-1:0][LOCAL_W-1:0] read_out_cell_n;
  logic [FETCH_GROUPS-1:0][TAG_W-1:0]   read_out_tag_n;

  // link reads: one a sub-bank each cycle, and at most FETCH_LIMIT a
  // sub-bank from the grant until the response is delivered
  logic [LINK_QUEUES-1:0][HOLD_W-1:0] outstanding;
  logic [LINK_QUEUES-1:0]             read_issued;
  logic [LINK_QUEUES-1:0]             read_full;
  logic [LINK_QUEUES-1:0]             read_delivered;

  // the counter takes a read one cycle after its grant, decoded from the
  // request registers, so that the grant path ends at those registers
  always_comb begin
    read_issued = '0;
    for (int g = 0; g < FETCH_GROUPS; g++) begin
      if (read_out_valid[g]) begin
        read_issued[{read_out_bank[g], ~read_out_cell_n[g][1:0]}] = 1'b1;
      end
    end
    for (int q = 0; q < LINK_QUEUES; q++) begin
      read_full[q] = outstanding[q] == HOLD_W'(FETCH_LIMIT) ||
                     (outstanding[q] == HOLD_W'(FETCH_LIMIT - 1) && read_issued[q]);
    end
  end

  // link writes that may stay in a lane queue after this cycle: every one
  // behind a lane head, and the heads of a queue whose counted credits do not
  // cover them, leaving out a credit returned in this cycle, which arrives too
  // late for the fetch grants; a fetch may go with a write granted in the same
  // cycle, because the bank orders a read behind a write of its word that
  // arrives with it
  logic [LINK_QUEUES-1:0] write_waiting;

  always_comb begin
    write_waiting = '0;
    for (int i = 0; i < LANES; i++) begin
      for (int e = 0; e < ENQ_FIFO_DEPTH; e++) begin
        if (link_wait[i][e] && enq_head[i] != ENQ_PTR_W'(e)) begin
          write_waiting[link_queue(entry_cell[i][e])] = 1'b1;
        end
      end
    end
    for (int q = 0; q < LINK_QUEUES; q++) begin
      if (COUNT_W'(write_requests[q]) > COUNT_W'(write_credit[q])) begin
        write_waiting[q] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int g = 0; g < FETCH_GROUPS; g++) begin
      logic [QUEUE_ID_W-1:0] queue;
      logic                  blocked;
      queue   = link_queue(fetch_cell[g]);
      blocked = read_full[queue] || write_waiting[queue];
      for (int g2 = 0; g2 < g; g2++) begin
        if (fetch_valid[g2] && link_queue(fetch_cell[g2]) == queue) begin
          blocked = 1'b1;
        end
      end
      fetch_grant[g] = fetch_valid[g] && !blocked;
    end
  end

  // credit counters; the grants of a queue in one cycle are the fewer of its
  // requests and its credits with the returned one, and counts are compared
  // at full width, because eight requests do not fit the counter width of a
  // small REQ_DEPTH
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_credit  <= {LINK_QUEUES{CREDIT_W'(REQ_DEPTH)}};
      update_credit <= {BANKS{CREDIT_W'(REQ_DEPTH)}};
    end else begin
      for (int q = 0; q < LINK_QUEUES; q++) begin
        logic [COUNT_W-1:0] credit;
        credit = COUNT_W'(write_credit[q]) + COUNT_W'(write_returned[q]);
        if (COUNT_W'(write_requests[q]) >= credit) begin
          write_credit[q] <= '0;
        end else begin
          write_credit[q] <= CREDIT_W'(credit - COUNT_W'(write_requests[q]));
        end
      end
      for (int b = 0; b < BANKS; b++) begin
        logic [COUNT_W-1:0] credit;
        credit = COUNT_W'(update_credit[b]) + COUNT_W'(update_returned[b]);
        if (COUNT_W'(update_requests[b]) >= credit) begin
          update_credit[b] <= '0;
        end else begin
          update_credit[b] <= CREDIT_W'(credit - COUNT_W'(update_requests[b]));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_out_valid  <= '0;
      update_out_valid <= '0;
      read_out_valid   <= '0;
    end else begin
      write_out_valid  <= link_grant;
      update_out_valid <= update_grant;
      read_out_valid   <= fetch_grant;
    end
  end

  // slot data is held inverted, so that the bank pins take the flops'
  // inverted outputs without an inverter
  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      write_out_bank[i]    <= bank_of(head_cell[i]);
      write_out_cell_n[i]  <= ~head_cell[i][LOCAL_W-1:0];
      write_out_link_n[i]  <= ~head_data[i];
      update_out_bank[i]   <= update_bank[i];
      if (head_copy[i]) begin
        update_out_cell_n[i] <= ~head_data[i][LOCAL_W-1:0];
        update_out_op_n[i]   <= ~head_op[i];
      end else begin
        update_out_cell_n[i] <= ~stage_cell[i];
        update_out_op_n[i]   <= ~OP_FREE;
      end
    end
    for (int g = 0; g < FETCH_GROUPS; g++) begin
      read_out_bank[g]   <= bank_of(fetch_cell[g]);
      read_out_cell_n[g] <= ~fetch_cell[g][LOCAL_W-1:0];
      read_out_tag_n[g]  <= ~fetch_tag[g];
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < LANES; i++) begin
        lrd_valid[b][i] = read_out_valid[i] && read_out_bank[i] == BANK_W'(b);
        lrd_cell[b][i]  = ~read_out_cell_n[i];
        lrd_tag[b][i]   = ~read_out_tag_n[i];
        lwr_valid[b][i] = write_out_valid[i] && write_out_bank[i] == BANK_W'(b);
        lwr_cell[b][i]  = ~write_out_cell_n[i];
        lwr_link[b][i]  = ~write_out_link_n[i];
        upd_valid[b][i] = update_out_valid[i] && update_out_bank[i] == BANK_W'(b);
        upd_cell[b][i]  = ~update_out_cell_n[i];
        upd_op[b][i]    = ~update_out_op_n[i];
      end
    end
  end

  // link responses: FETCH_LIMIT held a sub-bank in arrival order, the oldest
  // of every sub-bank offered to its fetch group, one delivered a group each
  // cycle; parity is checked as they arrive
  localparam int HOLD_PTR_W = $clog2(FETCH_LIMIT);

  logic [BANKS-1:0][SUBBANKS-1:0][HOLD_W-1:0]                  hold_count;
  logic [BANKS-1:0][SUBBANKS-1:0][HOLD_PTR_W-1:0]              hold_read;
  logic [BANKS-1:0][SUBBANKS-1:0][HOLD_PTR_W-1:0]              hold_write;
  logic [BANKS-1:0][SUBBANKS-1:0][FETCH_LIMIT-1:0][LINK_W-1:0] hold_link;
  logic [BANKS-1:0][SUBBANKS-1:0][FETCH_LIMIT-1:0][TAG_W-1:0]  hold_tag;
  logic [BANKS-1:0][SUBBANKS-1:0]                              hold_pop;
  logic [BANKS-1:0][SUBBANKS-1:0]                              offer_valid;
  logic [BANKS-1:0][SUBBANKS-1:0][TAG_W-1:0]                   offer_tag;
  logic [BANKS-1:0][SUBBANKS-1:0][LINK_W-1:0]                  offer_link;
  logic [FETCH_GROUPS-1:0]                                     pick_valid;
  logic [FETCH_GROUPS-1:0][2:0]                                pick_member;
  logic [FETCH_GROUPS-1:0][LINK_W-1:0]                         pick_link;

  function automatic logic [HOLD_PTR_W-1:0] hold_next(input logic [HOLD_PTR_W-1:0] pointer);
    return (pointer == HOLD_PTR_W'(FETCH_LIMIT - 1)) ? '0 : pointer + HOLD_PTR_W'(1);
  endfunction

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < SUBBANKS; k++) begin
        offer_valid[b][k] = hold_count[b][k] != '0;
        offer_tag[b][k]   = hold_tag[b][k][hold_read[b][k]];
        offer_link[b][k]  = hold_link[b][k][hold_read[b][k]];
      end
    end
  end

  // each group takes one offer a cycle, first by bank and then by sub-bank,
  // each from a position that a counter advances every cycle, so that an
  // offer waits at most one turn of the counter over the 32 sub-banks
  localparam int SOURCE_W = $clog2(BANKS * SUBBANKS);

  logic [SOURCE_W-1:0] offer_pointer;
  logic [BANKS-1:0]    bank_ahead;
  logic [SUBBANKS-1:0] sub_ahead;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_ahead[b] = BANK_W'(b) >= offer_pointer[SOURCE_W-1:2];
    end
    for (int k = 0; k < SUBBANKS; k++) begin
      sub_ahead[k] = 2'(k) >= offer_pointer[1:0];
    end
  end

  always_comb begin
    hold_pop = '0;
    for (int g = 0; g < FETCH_GROUPS; g++) begin
      logic [BANKS-1:0][SUBBANKS-1:0] sub_pick;
      logic [BANKS-1:0]               bank_wants;
      logic [BANKS-1:0]               first_ahead;
      logic [BANKS-1:0]               first_any;
      logic [BANKS-1:0]               bank_pick;
      logic                           seen_ahead;
      logic                           seen_any;
      for (int b = 0; b < BANKS; b++) begin
        logic [SUBBANKS-1:0] sub_first_ahead;
        logic [SUBBANKS-1:0] sub_first_any;
        logic                sub_seen_ahead;
        logic                sub_seen_any;
        sub_seen_ahead = 1'b0;
        sub_seen_any   = 1'b0;
        for (int k = 0; k < SUBBANKS; k++) begin
          logic wants;
          wants              = offer_valid[b][k] && offer_tag[b][k][2:0] == 3'(g);
          sub_first_ahead[k] = wants && sub_ahead[k] && !sub_seen_ahead;
          sub_first_any[k]   = wants && !sub_seen_any;
          sub_seen_ahead     = sub_seen_ahead || (wants && sub_ahead[k]);
          sub_seen_any       = sub_seen_any || wants;
        end
        sub_pick[b]   = sub_seen_ahead ? sub_first_ahead : sub_first_any;
        bank_wants[b] = sub_seen_any;
      end
      seen_ahead = 1'b0;
      seen_any   = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        first_ahead[b] = bank_wants[b] && bank_ahead[b] && !seen_ahead;
        first_any[b]   = bank_wants[b] && !seen_any;
        seen_ahead     = seen_ahead || (bank_wants[b] && bank_ahead[b]);
        seen_any       = seen_any || bank_wants[b];
      end
      bank_pick      = seen_ahead ? first_ahead : first_any;
      pick_valid[g]  = seen_any;
      pick_member[g] = '0;
      pick_link[g]   = '0;
      for (int b = 0; b < BANKS; b++) begin
        for (int k = 0; k < SUBBANKS; k++) begin
          if (bank_pick[b] && sub_pick[b][k]) begin
            pick_member[g] = pick_member[g] | offer_tag[b][k][TAG_W-1:3];
            pick_link[g]   = pick_link[g] | offer_link[b][k];
            hold_pop[b][k] = 1'b1;
          end
        end
      end
    end
    read_delivered = hold_pop;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_pointer <= '0;
    end else begin
      offer_pointer <= offer_pointer + SOURCE_W'(1);
    end
  end

  // a taken response is registered on its way to the queue table, which the
  // strip is too wide to reach in the cycle of the choice; the sub-bank's
  // read counts as delivered once it is taken here
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_valid <= '0;
    end else begin
      resp_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    resp_member <= pick_member;
    resp_link   <= pick_link;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count    <= '0;
      hold_read     <= '0;
      hold_write    <= '0;
      outstanding   <= '0;
      parity_error  <= 1'b0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        for (int s = 0; s < SUBBANKS; s++) begin
          hold_count[b][s] <= hold_count[b][s] + HOLD_W'(lrs_valid[b][s]) - HOLD_W'(hold_pop[b][s]);
          if (hold_pop[b][s]) begin
            hold_read[b][s] <= hold_next(hold_read[b][s]);
          end
          if (lrs_valid[b][s]) begin
            hold_write[b][s] <= hold_next(hold_write[b][s]);
          end
        end
      end
      for (int q = 0; q < LINK_QUEUES; q++) begin
        outstanding[q] <= outstanding[q] + HOLD_W'(read_issued[q]) - HOLD_W'(read_delivered[q]);
      end
      for (int b = 0; b < BANKS; b++) begin
        for (int s = 0; s < SUBBANKS; s++) begin
          if (lrs_valid[b][s] && ^lrs_link[b][s]) begin
            parity_error <= 1'b1;
          end
        end
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar s = 0; s < SUBBANKS; s++) begin : g_sub
      for (genvar k = 0; k < FETCH_LIMIT; k++) begin : g_hold
        logic              hold_clk;
        logic [LINK_W-1:0] stored_link;
        logic [TAG_W-1:0]  stored_tag;

        qm_clock_gate u_gate (
          .clk         (clk),
          .enable      (lrs_valid[b][s] && hold_write[b][s] == HOLD_PTR_W'(k)),
          .test_enable (scan_en),
          .clk_gated   (hold_clk)
        );

        always_ff @(posedge hold_clk) begin
          stored_link <= lrs_link[b][s];
          stored_tag  <= lrs_tag[b][s];
        end

        assign hold_link[b][s][k] = stored_link;
        assign hold_tag[b][s][k]  = stored_tag;
      end
    end
  end

endmodule
