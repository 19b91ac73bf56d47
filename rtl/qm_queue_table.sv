module qm_queue_table
  import qm_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic [LANES-1:0]                    enq_valid,
  input  logic [LANES-1:0][CELL_W-1:0]        enq_cell,
  input  logic [LANES-1:0][QUEUE_W-1:0]       enq_queue,
  input  logic [LANES-1:0]                    enq_last,
  input  logic [LANES-1:0][COPIES_W-1:0]      enq_copies,
  input  logic [LANES-1:0][2:0]               enq_rank,
  input  logic [LANES-1:0]                    enq_tail,
  input  logic [LANES-1:0][2:0]               enq_prev,

  output logic                                row_write,
  output logic [LANES-1:0]                    row_link_valid,
  output logic [LANES-1:0][CELL_W-1:0]        row_link_cell,
  output logic [LANES-1:0][LINK_W-1:0]        row_link,
  output logic [LANES-1:0]                    row_copy_valid,
  output logic [LANES-1:0][OP_W-1:0]          row_copy_op,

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

  input  logic [BANKS-1:0]                    resp_valid,
  input  logic [BANKS-1:0][TAG_W-1:0]         resp_tag,
  input  logic [BANKS-1:0][LINK_W-1:0]        resp_link,

  input  logic [QUEUE_W-1:0]                  length_queue,
  output logic [LENGTH_W-1:0]                 length_value
);

  localparam int LISTS = 2 * QUEUES;
  localparam int MEMBERS = LISTS / FETCH_GROUPS;
  localparam int MEMBER_W = $clog2(MEMBERS);
  localparam int GROUP_W = $clog2(FETCH_GROUPS);

  // list state, list l of queue q at index 2q+l
  logic [LISTS-1:0][CELL_W-1:0] head_cell;
  logic [LISTS-1:0]             head_last;
  logic [LISTS-1:0][CELL_W-1:0] next_cell;
  logic [LISTS-1:0]             next_last;
  logic [LISTS-1:0][1:0]        loaded;
  logic [LISTS-1:0][CELL_W-1:0] unloaded;
  logic [LISTS-1:0][CELL_W-1:0] tail_cell;
  logic [LISTS-1:0]             fetching;
  logic [QUEUES-1:0]            enq_select;
  logic [QUEUES-1:0]            deq_select;
  logic [MEMBER_W-1:0]          fetch_pointer;

  // enqueue
  logic [LANES-1:0][TAG_W-1:0]  enq_list;
  logic [LANES-1:0][LISTS-1:0]  enq_hot;
  logic [LANES-1:0]             enq_first;
  logic [LISTS-1:0]             direct_ok;
  logic [LISTS-1:0]             direct_load;
  logic [LISTS-1:0][2:0]        enq_count;
  logic [LISTS-1:0][CELL_W-1:0] first_cell;
  logic [LISTS-1:0]             first_last;
  logic [LISTS-1:0]             first_any;
  logic [LISTS-1:0][CELL_W-1:0] last_cell;
  logic [QUEUES-1:0]            enq_flip;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      enq_list[i]  = {enq_queue[i], enq_select[enq_queue[i]] ^ enq_rank[i][0]};
      enq_first[i] = enq_rank[i][2:1] == 2'd0;
      for (int l = 0; l < LISTS; l++) begin
        enq_hot[i][l] = enq_valid[i] && enq_list[i] == TAG_W'(l);
      end
    end
  end

  // an empty-enough list with no unloaded cell takes its first new cell directly
  always_comb begin
    for (int l = 0; l < LISTS; l++) begin
      direct_ok[l]  = unloaded[l] == '0 && loaded[l] != 2'd2;
      enq_count[l]  = '0;
      first_cell[l] = '0;
      first_last[l] = 1'b0;
      first_any[l]  = 1'b0;
      last_cell[l]  = '0;
      for (int i = 0; i < LANES; i++) begin
        if (enq_hot[i][l]) begin
          enq_count[l] = enq_count[l] + 3'd1;
        end
        if (enq_hot[i][l] && enq_first[i]) begin
          first_cell[l] = first_cell[l] | enq_cell[i];
          first_last[l] = first_last[l] | enq_last[i];
          first_any[l]  = 1'b1;
        end
        if (enq_hot[i][l] && enq_tail[i]) begin
          last_cell[l] = last_cell[l] | enq_cell[i];
        end
      end
      direct_load[l] = direct_ok[l] && first_any[l];
    end
  end

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      enq_flip[q] = 1'b0;
      for (int i = 0; i < LANES; i++) begin
        enq_flip[q] = enq_flip[q] ^ (enq_valid[i] && enq_queue[i] == QUEUE_W'(q));
      end
    end
  end

  // staging row: link of the previous cell of the list, copy update of the new cell
  always_comb begin
    row_write = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      row_link_valid[i] = enq_valid[i] && !(enq_first[i] && direct_ok[enq_list[i]]);
      if (enq_first[i]) begin
        row_link_cell[i] = tail_cell[enq_list[i]];
      end else begin
        row_link_cell[i] = enq_cell[enq_prev[i]];
      end
      row_link[i]       = {^{enq_last[i], enq_cell[i]}, enq_last[i], enq_cell[i]};
      row_copy_valid[i] = enq_valid[i] && enq_copies[i] > COPIES_W'(1);
      row_copy_op[i]    = OP_W'(enq_copies[i] - COPIES_W'(1));
      row_write         = row_write | row_link_valid[i] | row_copy_valid[i];
    end
  end

  // dequeue claims: the select list first, then the other list, stopping at a gap
  logic [LANES-1:0][QUEUES-1:0] deq_hot;
  logic [LANES-1:0][1:0]        deq_rank;
  logic [QUEUES-1:0]            deq_one;
  logic [QUEUES-1:0]            deq_two;
  logic [QUEUES-1:0]            claim_first;
  logic [QUEUES-1:0]            claim_second;
  logic [LISTS-1:0]             pop;
  logic [LANES-1:0]             lane_hit;
  logic [LANES-1:0][TAG_W-1:0]  lane_list;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      deq_rank[i] = '0;
      for (int q = 0; q < QUEUES; q++) begin
        deq_hot[i][q] = deq_valid[i] && deq_queue[i] == QUEUE_W'(q);
      end
      for (int k = 0; k < i; k++) begin
        if (deq_valid[k] && deq_queue[k] == deq_queue[i] && deq_rank[i] != 2'd2) begin
          deq_rank[i] = deq_rank[i] + 2'd1;
        end
      end
    end
  end

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      logic [3:0] lanes_on_queue;
      lanes_on_queue = '0;
      for (int i = 0; i < LANES; i++) begin
        lanes_on_queue = lanes_on_queue + {3'd0, deq_hot[i][q]};
      end
      deq_one[q]      = lanes_on_queue != 4'd0;
      deq_two[q]      = lanes_on_queue > 4'd1;
      claim_first[q]  = deq_one[q] && loaded[2*q + int'(deq_select[q])] != 2'd0;
      claim_second[q] = deq_two[q] && claim_first[q] && loaded[2*q + int'(!deq_select[q])] != 2'd0;
      pop[2*q + int'(deq_select[q])]  = claim_first[q];
      pop[2*q + int'(!deq_select[q])] = claim_second[q];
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

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      queue_avail[q] = loaded[2*q + int'(deq_select[q])] != 2'd0;
    end
  end

  // link responses, one channel a bank
  logic [LISTS-1:0]             resp_hit;
  logic [LISTS-1:0][CELL_W-1:0] resp_cell;
  logic [LISTS-1:0]             resp_last;

  always_comb begin
    for (int l = 0; l < LISTS; l++) begin
      resp_hit[l]  = 1'b0;
      resp_cell[l] = '0;
      resp_last[l] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        if (resp_valid[b] && resp_tag[b] == TAG_W'(l)) begin
          resp_hit[l]  = 1'b1;
          resp_cell[l] = resp_cell[l] | resp_link[b][CELL_W-1:0];
          resp_last[l] = resp_last[l] | resp_link[b][CELL_W];
        end
      end
    end
  end

  // fetch of the link of the last loaded cell, one list a group each cycle
  logic [LISTS-1:0]                             fetch_ready;
  logic [FETCH_GROUPS-1:0][MEMBER_W-1:0]        fetch_member;
  logic [LISTS-1:0]                             fetch_start;

  always_comb begin
    for (int l = 0; l < LISTS; l++) begin
      fetch_ready[l] = unloaded[l] != '0 && loaded[l] != 2'd2 && !fetching[l];
    end
  end

  always_comb begin
    for (int g = 0; g < FETCH_GROUPS; g++) begin
      fetch_valid[g]  = 1'b0;
      fetch_member[g] = '0;
      for (int k = 0; k < MEMBERS; k++) begin
        logic [MEMBER_W-1:0] member;
        member = fetch_pointer + MEMBER_W'(k);
        if (!fetch_valid[g] && fetch_ready[{member, GROUP_W'(g)}]) begin
          fetch_valid[g]  = 1'b1;
          fetch_member[g] = member;
        end
      end
      fetch_tag[g]  = {fetch_member[g], GROUP_W'(g)};
      fetch_cell[g] = head_cell[fetch_tag[g]];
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_pointer <= '0;
    end else begin
      fetch_pointer <= fetch_pointer + MEMBER_W'(1);
    end
  end

  // list update: pop, then the response or a direct load, then the new tail
  logic [LISTS-1:0][1:0]        remaining;
  logic [LISTS-1:0]             push;
  logic [LISTS-1:0][CELL_W-1:0] push_cell;
  logic [LISTS-1:0]             push_last;

  always_comb begin
    for (int l = 0; l < LISTS; l++) begin
      remaining[l] = loaded[l] - {1'b0, pop[l]};
      push[l]      = resp_hit[l] || direct_load[l];
      push_cell[l] = resp_hit[l] ? resp_cell[l] : first_cell[l];
      push_last[l] = resp_hit[l] ? resp_last[l] : first_last[l];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded     <= '0;
      unloaded   <= '0;
      fetching   <= '0;
      enq_select <= '0;
      deq_select <= '0;
    end else begin
      for (int l = 0; l < LISTS; l++) begin
        loaded[l]   <= remaining[l] + {1'b0, push[l]};
        unloaded[l] <= unloaded[l] + CELL_W'(enq_count[l]) - CELL_W'(direct_load[l]) - CELL_W'(resp_hit[l]);
        fetching[l] <= (fetching[l] && !resp_hit[l]) || fetch_start[l];
      end
      enq_select <= enq_select ^ enq_flip;
      deq_select <= deq_select ^ claim_first ^ claim_second;
    end
  end

  // the head keeps the last popped cell, whose link gives the next cell to load
  always_ff @(posedge clk) begin
    for (int l = 0; l < LISTS; l++) begin
      if (push[l] && remaining[l] == 2'd0) begin
        head_cell[l] <= push_cell[l];
        head_last[l] <= push_last[l];
      end else if (pop[l] && loaded[l] == 2'd2) begin
        head_cell[l] <= next_cell[l];
        head_last[l] <= next_last[l];
      end
      if (push[l] && remaining[l] == 2'd1) begin
        next_cell[l] <= push_cell[l];
        next_last[l] <= push_last[l];
      end
      if (enq_count[l] != 3'd0) begin
        tail_cell[l] <= last_cell[l];
      end
    end
  end

  // queue length for the register block
  logic [CELL_W-1:0] length_unloaded_even;
  logic [CELL_W-1:0] length_unloaded_odd;
  logic [1:0]        length_loaded_even;
  logic [1:0]        length_loaded_odd;

  always_ff @(posedge clk) begin
    length_unloaded_even <= unloaded[{length_queue, 1'b0}];
    length_unloaded_odd  <= unloaded[{length_queue, 1'b1}];
    length_loaded_even   <= loaded[{length_queue, 1'b0}];
    length_loaded_odd    <= loaded[{length_queue, 1'b1}];
    length_value         <= LENGTH_W'(length_unloaded_even) + LENGTH_W'(length_unloaded_odd) +
                            LENGTH_W'(length_loaded_even) + LENGTH_W'(length_loaded_odd);
  end

endmodule
