module qm_queue_table
  import qm_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic [LANES-1:0]                    enq_valid,
  input  logic [LANES-1:0][CELL_W-1:0]        enq_cell,
  input  logic [LANES-1:0][QUEUE_W-1:0]       enq_queue,
  input  logic [LANES-1:0]                    enq_last,
  input  logic [LANES-1:0][COPIES_W-1:0]      enq_copies,
  input  logic [LANES-1:0]                    enq_parity,

  output logic [LANES-1:0]                    push_link_valid,
  output logic [LANES-1:0]                    push_copy_valid,
  output logic [LANES-1:0][CELL_W-1:0]        push_cell,
  output logic [LANES-1:0][LINK_W-1:0]        push_link,
  output logic [LANES-1:0][OP_W-1:0]          push_op,

  input  logic [LANES-1:0]                    deq_valid,
  input  logic [LANES-1:0][QUEUE_W-1:0]       deq_queue,
  output logic [LANES-1:0]                    claim_valid,
  output logic [LANES-1:0]                    claim_hit,
  output logic [LANES-1:0][CELL_W-1:0]        claim_cell,
  output logic [LANES-1:0]                    claim_last,
  output logic [QUEUES-1:0]                   queue_avail,

  output logic [FETCH_GROUPS-1:0]             fetch_valid,
  output logic [FETCH_GROUPS-1:0][CELL_W-1:0] fetch_cell,
  output logic [FETCH_GROUPS-1:0][TAG_W-1:0]  fetch_tag,
  input  logic [FETCH_GROUPS-1:0]             fetch_grant,

  input  logic [FETCH_GROUPS-1:0]             resp_valid,
  input  logic [FETCH_GROUPS-1:0][2:0]        resp_member,
  input  logic [FETCH_GROUPS-1:0][LINK_W-1:0] resp_link,

  input  logic [QUEUE_W-1:0]                  length_queue,
  output logic [LENGTH_W-1:0]                 length_value
);

  localparam int LISTS = 2 * QUEUES;
  localparam int MEMBERS = LISTS / FETCH_GROUPS;
  localparam int MEMBER_W = $clog2(MEMBERS);
  localparam int GROUP_W = $clog2(FETCH_GROUPS);

  // list state, list l of queue q at index 2q+l, with up to three loaded
  // cells in head, next and third; the head register keeps the last loaded
  // cell while the next head is empty, and the last loaded cell is the fetch
  // pointer, whose link gives the next cell to load
  logic [LISTS-1:0][CELL_W-1:0] head_cell;
  logic [LISTS-1:0]             head_last;
  logic [LISTS-1:0][CELL_W-1:0] next_cell;
  logic [LISTS-1:0]             next_last;
  logic [LISTS-1:0][CELL_W-1:0] third_cell;
  logic [LISTS-1:0]             third_last;
  logic [LISTS-1:0][1:0]        loaded;
  logic [LISTS-1:0][CELL_W-1:0] tail_cell;
  logic [LISTS-1:0]             fetching;
  logic [QUEUES-1:0]            enq_select;
  logic [QUEUES-1:0]            deq_select;
  logic [QUEUES-1:0][LENGTH_W-1:0] queue_length;
  logic [QUEUES-1:0][1:0]       length_add;
  logic [QUEUES-1:0][1:0]       length_take;
  logic [MEMBER_W-1:0]          fetch_pointer;

  // a list has cells to fetch while its fetch pointer is not its tail; the
  // flag is kept in a register, so that a fetch issue starts at registers
  logic [LISTS-1:0] caught_up;
  logic [LISTS-1:0] direct_ok;

  always_comb begin
    for (int l = 0; l < LISTS; l++) begin
      direct_ok[l] = caught_up[l] && loaded[l] != 2'd3;
    end
  end

  // enqueue: every lane of a table cycle is the only one on its list
  logic [LANES-1:0][TAG_W-1:0]  enq_list;
  logic [LANES-1:0][LISTS-1:0]  enq_hot;
  logic [LISTS-1:0]             list_write;
  logic [LISTS-1:0]             direct_load;
  logic [LISTS-1:0][CELL_W-1:0] new_cell;
  logic [LISTS-1:0]             new_last;
  logic [QUEUES-1:0]            enq_flip;
  logic [QUEUES-1:0][1:0]       enq_count;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      enq_list[i] = {enq_queue[i], enq_select[enq_queue[i]] ^ enq_parity[i]};
      for (int l = 0; l < LISTS; l++) begin
        enq_hot[i][l] = enq_valid[i] && enq_list[i] == TAG_W'(l);
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LISTS; l++) begin
      new_cell[l]   = '0;
      new_last[l]   = 1'b0;
      list_write[l] = 1'b0;
      for (int i = 0; i < LANES; i++) begin
        if (enq_hot[i][l]) begin
          new_cell[l]   = new_cell[l] | enq_cell[i];
          new_last[l]   = new_last[l] | enq_last[i];
          list_write[l] = 1'b1;
        end
      end
      direct_load[l] = direct_ok[l] && list_write[l];
    end
  end

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      enq_flip[q]  = list_write[2*q] ^ list_write[2*q + 1];
      enq_count[q] = {1'b0, list_write[2*q]} + {1'b0, list_write[2*q + 1]};
    end
  end

  // link of the old tail, copy update of the new cell; a cell loaded directly
  // sends no link write, because its list reads links only from the fetch
  // pointer on and the old tail lies before it
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      push_link_valid[i] = enq_valid[i] && !direct_ok[enq_list[i]];
      push_cell[i]       = tail_cell[enq_list[i]];
      push_link[i]       = {^{enq_last[i], enq_cell[i]}, enq_last[i], enq_cell[i]};
      push_copy_valid[i] = enq_valid[i] && enq_copies[i] > COPIES_W'(1);
      push_op[i]         = OP_W'(enq_copies[i] - COPIES_W'(1));
    end
  end

  // a list gives its last loaded cell only when nothing is left to fetch behind
  // it, so that the cell cannot be freed and linked again while its own link
  // read is still waiting in the bank
  logic [LISTS-1:0] givable;

  always_comb begin
    for (int l = 0; l < LISTS; l++) begin
      givable[l] = loaded[l][1] || (loaded[l] == 2'd1 && caught_up[l]);
    end
  end

  // dequeue claims: the select list first, then the other list, stopping at a gap
  logic [LANES-1:0][1:0]        deq_rank;
  logic [QUEUES-1:0]            claim_first;
  logic [QUEUES-1:0]            claim_second;
  logic [QUEUES-1:0]            named;
  logic [LISTS-1:0]             pop;
  logic [LANES-1:0]             lane_hit;
  logic [LANES-1:0][TAG_W-1:0]  lane_list;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      deq_rank[i] = '0;
      for (int k = 0; k < i; k++) begin
        if (deq_valid[k] && deq_queue[k] == deq_queue[i] && deq_rank[i] != 2'd2) begin
          deq_rank[i] = deq_rank[i] + 2'd1;
        end
      end
    end
  end

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      logic one;
      logic two;
      one = 1'b0;
      two = 1'b0;
      for (int i = 0; i < LANES; i++) begin
        if (deq_valid[i] && deq_queue[i] == QUEUE_W'(q)) begin
          two = two || one;
          one = 1'b1;
        end
      end
      named[q]        = one;
      claim_first[q]  = one && givable[2*q + int'(deq_select[q])];
      claim_second[q] = two && claim_first[q] && givable[2*q + int'(!deq_select[q])];
      pop[2*q]     = deq_select[q] ? claim_second[q] : claim_first[q];
      pop[2*q + 1] = deq_select[q] ? claim_first[q] : claim_second[q];
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_list[i] = {deq_queue[i], deq_select[deq_queue[i]] ^ deq_rank[i][0]};
      lane_hit[i]  = deq_valid[i] && ((deq_rank[i] == 2'd0 && claim_first[deq_queue[i]]) ||
                                      (deq_rank[i] == 2'd1 && claim_second[deq_queue[i]]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_valid <= '0;
      claim_hit   <= '0;
      claim_cell  <= '0;
      claim_last  <= '0;
    end else begin
      claim_valid <= deq_valid;
      claim_hit   <= lane_hit;
      for (int i = 0; i < LANES; i++) begin
        claim_cell[i] <= lane_hit[i] ? head_cell[lane_list[i]] : '0;
        claim_last[i] <= lane_hit[i] && head_last[lane_list[i]];
      end
    end
  end

  // a queue named in this cycle shows no cell, because its claim reaches the
  // list state only at the end of the cycle; a scheduler that acts on the
  // hint one cycle late then still finds the cell that it was shown
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      queue_avail[q] = givable[2*q + int'(deq_select[q])] && !named[q];
    end
  end

  // link responses, one channel a fetch group; each channel compares its
  // cell with the tail of the list that it serves
  logic [LISTS-1:0]        resp_hit;
  logic [FETCH_GROUPS-1:0] resp_at_tail;

  always_comb begin
    for (int g = 0; g < FETCH_GROUPS; g++) begin
      resp_at_tail[g] = resp_link[g][CELL_W-1:0] == tail_cell[{resp_member[g], GROUP_W'(g)}];
    end
  end

  always_comb begin
    for (int l = 0; l < LISTS; l++) begin
      resp_hit[l] = resp_valid[l % FETCH_GROUPS] && resp_member[l % FETCH_GROUPS] == 3'(l / FETCH_GROUPS);
    end
  end

  // fetch of the link of the fetch pointer, one list a group each cycle
  logic [LISTS-1:0]                      fetch_ready;
  logic [FETCH_GROUPS-1:0][MEMBER_W-1:0] fetch_member;
  logic [LISTS-1:0]                      fetch_start;
  logic [LISTS-1:0][CELL_W-1:0]          pointer_cell;

  always_comb begin
    for (int l = 0; l < LISTS; l++) begin
      pointer_cell[l] = (loaded[l] == 2'd2) ? next_cell[l] : head_cell[l];
      fetch_ready[l]  = !caught_up[l] && loaded[l] != 2'd3 && !fetching[l];
    end
  end

  // first ready member from the rotating pointer on, else the first one
  always_comb begin
    for (int g = 0; g < FETCH_GROUPS; g++) begin
      logic [MEMBERS-1:0] first_ahead;
      logic [MEMBERS-1:0] first_ready;
      logic [MEMBERS-1:0] pick;
      logic               seen_ahead;
      logic               seen_ready;
      seen_ahead = 1'b0;
      seen_ready = 1'b0;
      for (int m = 0; m < MEMBERS; m++) begin
        logic ready;
        ready          = fetch_ready[{MEMBER_W'(m), GROUP_W'(g)}];
        first_ahead[m] = ready && MEMBER_W'(m) >= fetch_pointer && !seen_ahead;
        first_ready[m] = ready && !seen_ready;
        seen_ahead     = seen_ahead || (ready && MEMBER_W'(m) >= fetch_pointer);
        seen_ready     = seen_ready || ready;
      end
      pick            = seen_ahead ? first_ahead : first_ready;
      fetch_valid[g]  = seen_ready;
      fetch_member[g] = '0;
      fetch_cell[g]   = '0;
      for (int m = 0; m < MEMBERS; m++) begin
        if (pick[m]) begin
          fetch_member[g] = fetch_member[g] | MEMBER_W'(m);
          fetch_cell[g]   = fetch_cell[g] | pointer_cell[{MEMBER_W'(m), GROUP_W'(g)}];
        end
      end
      fetch_tag[g] = {fetch_member[g], GROUP_W'(g)};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_pointer <= '0;
    end else begin
      fetch_pointer <= fetch_pointer + MEMBER_W'(1);
    end
  end

  always_comb begin
    fetch_start = '0;
    for (int g = 0; g < FETCH_GROUPS; g++) begin
      if (fetch_grant[g]) begin
        fetch_start[fetch_tag[g]] = 1'b1;
      end
    end
  end

  // list update: pop, then the response or a direct load, then the new tail
  logic [LISTS-1:0][1:0]        remaining;
  logic [LISTS-1:0]             push;
  logic [LISTS-1:0][CELL_W-1:0] push_value;
  logic [LISTS-1:0]             push_value_last;

  always_comb begin
    for (int l = 0; l < LISTS; l++) begin
      remaining[l] = loaded[l] - {1'b0, pop[l]};
      push[l]      = resp_hit[l] || direct_load[l];
      if (resp_hit[l]) begin
        push_value[l]      = resp_link[l % FETCH_GROUPS][CELL_W-1:0];
        push_value_last[l] = resp_link[l % FETCH_GROUPS][CELL_W];
      end else begin
        push_value[l]      = new_cell[l];
        push_value_last[l] = new_last[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded       <= '0;
      fetching     <= '0;
      caught_up    <= '1;
      enq_select   <= '0;
      deq_select   <= '0;
      queue_length <= '0;
      length_add   <= '0;
      length_take  <= '0;
    end else begin
      for (int l = 0; l < LISTS; l++) begin
        loaded[l]   <= remaining[l] + {1'b0, push[l]};
        fetching[l] <= (fetching[l] && !resp_hit[l]) || fetch_start[l];
        if (list_write[l]) begin
          caught_up[l] <= direct_load[l];
        end else if (resp_hit[l]) begin
          caught_up[l] <= resp_at_tail[l % FETCH_GROUPS];
        end
      end
      for (int q = 0; q < QUEUES; q++) begin
        queue_length[q] <= queue_length[q] + LENGTH_W'(length_add[q]) - LENGTH_W'(length_take[q]);
        length_take[q]  <= {1'b0, claim_first[q]} + {1'b0, claim_second[q]};
      end
      length_add <= enq_count;
      enq_select <= enq_select ^ enq_flip;
      deq_select <= deq_select ^ claim_first ^ claim_second;
    end
  end

  // head, next head, third cell and tail, one clock gate each; they take no
  // reset, because a list leaves reset caught up and empty and loads its
  // first cell directly, so none is read before it is written
  for (genvar l = 0; l < LISTS; l++) begin : g_list
    logic head_enable;
    logic next_enable;
    logic third_enable;
    logic tail_enable;
    logic head_clk;
    logic next_clk;
    logic third_clk;
    logic tail_clk;
    logic [CELL_W-1:0] head_stored;
    logic              head_stored_last;
    logic [CELL_W-1:0] next_stored;
    logic              next_stored_last;
    logic [CELL_W-1:0] third_stored;
    logic              third_stored_last;
    logic [CELL_W-1:0] tail_stored;

    assign head_enable  = (push[l] && remaining[l] == 2'd0) || (pop[l] && loaded[l][1]);
    assign next_enable  = (push[l] && remaining[l] == 2'd1) || (pop[l] && loaded[l] == 2'd3);
    assign third_enable = push[l] && remaining[l] == 2'd2;
    assign tail_enable  = list_write[l];

    qm_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_enable),
      .test_enable (scan_en),
      .clk_gated   (head_clk)
    );

    qm_clock_gate u_next_gate (
      .clk         (clk),
      .enable      (next_enable),
      .test_enable (scan_en),
      .clk_gated   (next_clk)
    );

    qm_clock_gate u_third_gate (
      .clk         (clk),
      .enable      (third_enable),
      .test_enable (scan_en),
      .clk_gated   (third_clk)
    );

    qm_clock_gate u_tail_gate (
      .clk         (clk),
      .enable      (tail_enable),
      .test_enable (scan_en),
      .clk_gated   (tail_clk)
    );

    always_ff @(posedge head_clk) begin
      if (push[l] && remaining[l] == 2'd0) begin
        head_stored      <= push_value[l];
        head_stored_last <= push_value_last[l];
      end else begin
        head_stored      <= next_cell[l];
        head_stored_last <= next_last[l];
      end
    end

    always_ff @(posedge next_clk) begin
      if (push[l] && remaining[l] == 2'd1) begin
        next_stored      <= push_value[l];
        next_stored_last <= push_value_last[l];
      end else begin
        next_stored      <= third_cell[l];
        next_stored_last <= third_last[l];
      end
    end

    always_ff @(posedge third_clk) begin
      third_stored      <= push_value[l];
      third_stored_last <= push_value_last[l];
    end

    always_ff @(posedge tail_clk) begin
      tail_stored <= new_cell[l];
    end

    assign head_cell[l] = head_stored;
    assign head_last[l] = head_stored_last;
    assign next_cell[l] = next_stored;
    assign next_last[l] = next_stored_last;
    assign third_cell[l] = third_stored;
    assign third_last[l] = third_stored_last;
    assign tail_cell[l] = tail_stored;
  end

  // queue length for the register block, a cycle behind the lanes
  always_ff @(posedge clk) begin
    length_value <= queue_length[length_queue];
  end

endmodule
