module qm_bank_router
  import qm_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,

  input  logic                                         row_write,
  input  logic [LANES-1:0]                             row_link_valid,
  input  logic [LANES-1:0][CELL_W-1:0]                 row_link_cell,
  input  logic [LANES-1:0][LINK_W-1:0]                 row_link,
  input  logic [LANES-1:0]                             row_copy_valid,
  input  logic [LANES-1:0][OP_W-1:0]                   row_copy_op,
  output logic                                         enq_room,

  input  logic [LANES-1:0]                             free_valid,
  input  logic [LANES-1:0][CELL_W-1:0]                 free_cell,
  output logic                                         free_room,

  input  logic [FETCH_GROUPS-1:0]                      fetch_valid,
  input  logic [FETCH_GROUPS-1:0][CELL_W-1:0]          fetch_cell,
  input  logic [FETCH_GROUPS-1:0][TAG_W-1:0]           fetch_tag,
  output logic [FETCH_GROUPS-1:0]                      fetch_grant,

  output logic [BANKS-1:0]                             resp_valid,
  output logic [BANKS-1:0][TAG_W-1:0]                  resp_tag,
  output logic [BANKS-1:0][LINK_W-1:0]                 resp_link,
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
  input  logic [BANKS-1:0][SUBBANKS-1:0]               credit_lrd,
  input  logic [BANKS-1:0][SUBBANKS-1:0]               credit_lwr,
  input  logic [BANKS-1:0]                             credit_upd
);

  localparam int WINDOW = 2;
  localparam int QUEUE_ID_W = BANK_W + 2;
  localparam int LINK_QUEUES = BANKS * SUBBANKS;
  localparam int ENQ_PTR_W = $clog2(ENQ_ROWS);
  localparam int FREE_PTR_W = $clog2(FREE_ROWS);
  localparam int WAIT_W = $clog2(ENQ_ROWS * LANES + 1);
  localparam int HOLD_W = $clog2(FETCH_LIMIT + 1);
  localparam int RANK_LIMIT = 4;

  // verilator lint_off UNUSEDSIGNAL
  function automatic logic [QUEUE_ID_W-1:0] link_queue(input logic [CELL_W-1:0] pointer);
    return {pointer[CELL_W-1 -: BANK_W], pointer[1:0]};
  endfunction

  function automatic logic [BANK_W-1:0] bank_of(input logic [CELL_W-1:0] pointer);
    return pointer[CELL_W-1 -: BANK_W];
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  // credits of the bank request queues
  logic [LINK_QUEUES-1:0][CREDIT_W-1:0] read_credit;
  logic [LINK_QUEUES-1:0][CREDIT_W-1:0] write_credit;
  logic [BANKS-1:0][CREDIT_W-1:0]       update_credit;

  // enqueue staging: link writes and copy updates, one row a cycle
  logic [ENQ_ROWS-1:0][LANES-1:0]             link_pending;
  logic [ENQ_ROWS-1:0][LANES-1:0]             copy_pending;
  logic [ENQ_ROWS-1:0][LANES-1:0][CELL_W-1:0] link_cell_mem;
  logic [ENQ_ROWS-1:0][LANES-1:0][LINK_W-1:0] link_mem;
  logic [ENQ_ROWS-1:0][LANES-1:0][OP_W-1:0]   op_mem;
  logic [ENQ_PTR_W-1:0]                       enq_head;
  logic [ENQ_PTR_W-1:0]                       enq_tail;
  logic [ENQ_PTR_W:0]                         enq_count;
  logic [ENQ_PTR_W:0]                         enq_count_next;

  logic [WINDOW-1:0][ENQ_PTR_W-1:0]           enq_row;
  logic [WINDOW-1:0][LANES-1:0]               window_link;
  logic [WINDOW-1:0][LANES-1:0]               window_copy;
  logic [WINDOW-1:0][LANES-1:0][CELL_W-1:0]   window_link_cell;
  logic [WINDOW-1:0][LANES-1:0][LINK_W-1:0]   window_link_data;
  logic [WINDOW-1:0][LANES-1:0][OP_W-1:0]     window_op;
  logic [WINDOW-1:0][LANES-1:0]               link_issue;
  logic [WINDOW-1:0][LANES-1:0]               copy_issue;
  logic [WINDOW-1:0]                          enq_row_done;
  logic [1:0]                                 enq_pops;

  // free staging
  logic [FREE_ROWS-1:0][LANES-1:0]             free_pending;
  logic [FREE_ROWS-1:0][LANES-1:0][CELL_W-1:0] free_cell_mem;
  logic [FREE_PTR_W-1:0]                       free_head;
  logic [FREE_PTR_W-1:0]                       free_tail;
  logic [FREE_PTR_W:0]                         free_count;
  logic [FREE_PTR_W:0]                         free_count_next;
  logic                                        free_write;

  logic [WINDOW-1:0][FREE_PTR_W-1:0]           free_row;
  logic [WINDOW-1:0][LANES-1:0]                window_free;
  logic [WINDOW-1:0][LANES-1:0][CELL_W-1:0]    window_free_cell;
  logic [WINDOW-1:0][LANES-1:0]                free_issue;
  logic [WINDOW-1:0]                           free_row_done;
  logic [1:0]                                  free_pops;

  // staged entries per request queue
  logic [LINK_QUEUES-1:0][WAIT_W-1:0] link_waiting;
  logic [BANKS-1:0][WAIT_W-1:0]       copy_waiting;
  logic [LINK_QUEUES-1:0][3:0]        link_arriving;
  logic [BANKS-1:0][3:0]              copy_arriving;
  logic [LINK_QUEUES-1:0]             link_leaving;
  logic [BANKS-1:0][2:0]              copy_leaving;
  logic [BANKS-1:0][2:0]              free_leaving;

  // window of the two oldest rows
  always_comb begin
    for (int r = 0; r < WINDOW; r++) begin
      enq_row[r]          = enq_head + ENQ_PTR_W'(r);
      window_link[r]      = enq_count > (ENQ_PTR_W + 1)'(r) ? link_pending[enq_row[r]] : '0;
      window_copy[r]      = enq_count > (ENQ_PTR_W + 1)'(r) ? copy_pending[enq_row[r]] : '0;
      window_link_cell[r] = link_cell_mem[enq_row[r]];
      window_link_data[r] = link_mem[enq_row[r]];
      window_op[r]        = op_mem[enq_row[r]];
      free_row[r]         = free_head + FREE_PTR_W'(r);
      window_free[r]      = free_count > (FREE_PTR_W + 1)'(r) ? free_pending[free_row[r]] : '0;
      window_free_cell[r] = free_cell_mem[free_row[r]];
    end
  end

  // link writes: one a sub-bank each cycle, oldest first, lane i on slot i
  always_comb begin
    for (int r = 0; r < WINDOW; r++) begin
      for (int i = 0; i < LANES; i++) begin
        logic [QUEUE_ID_W-1:0] queue;
        logic                  blocked;
        queue   = link_queue(window_link_cell[r][i]);
        blocked = write_credit[queue] == '0;
        for (int r2 = 0; r2 <= r; r2++) begin
          for (int i2 = 0; i2 < LANES; i2++) begin
            if ((r2 < r || i2 < i) && window_link[r2][i2] &&
                link_queue(window_link_cell[r2][i2]) == queue) begin
              blocked = 1'b1;
            end
          end
        end
        if (r != 0 && window_link[0][i] && bank_of(window_link_cell[0][i]) == bank_of(window_link_cell[r][i])) begin
          blocked = 1'b1;
        end
        link_issue[r][i] = window_link[r][i] && !blocked;
      end
    end
  end

  // copy updates and frees: up to four a bank each cycle, within its credit
  always_comb begin
    for (int r = 0; r < WINDOW; r++) begin
      for (int i = 0; i < LANES; i++) begin
        logic [BANK_W-1:0] copy_bank;
        logic [BANK_W-1:0] free_bank;
        logic [2:0]        copy_rank;
        logic [2:0]        free_rank;
        logic              copy_slot;
        logic              free_slot;
        copy_bank = bank_of(window_link_data[r][i][CELL_W-1:0]);
        free_bank = bank_of(window_free_cell[r][i]);
        copy_rank = '0;
        free_rank = '0;
        for (int r2 = 0; r2 <= r; r2++) begin
          for (int i2 = 0; i2 < LANES; i2++) begin
            if (r2 < r || i2 < i) begin
              if (window_copy[r2][i2] && bank_of(window_link_data[r2][i2][CELL_W-1:0]) == copy_bank &&
                  copy_rank != 3'(RANK_LIMIT)) begin
                copy_rank = copy_rank + 3'd1;
              end
              if (window_free[r2][i2] && bank_of(window_free_cell[r2][i2]) == free_bank &&
                  free_rank != 3'(RANK_LIMIT)) begin
                free_rank = free_rank + 3'd1;
              end
            end
          end
        end
        copy_slot = r != 0 && window_copy[0][i] && bank_of(window_link_data[0][i][CELL_W-1:0]) == copy_bank;
        free_slot = r != 0 && window_free[0][i] && bank_of(window_free_cell[0][i]) == free_bank;
        copy_issue[r][i] = window_copy[r][i] && !copy_slot && copy_rank != 3'(RANK_LIMIT) &&
                           update_credit[copy_bank] > CREDIT_W'(copy_rank);
        // a free waits while a copy update of its bank is staged, so that the
        // copy update of a cell always reaches the bank ahead of its frees
        free_issue[r][i] = window_free[r][i] && !free_slot && free_rank != 3'(RANK_LIMIT) &&
                           copy_waiting[free_bank] == '0 &&
                           update_credit[free_bank] > CREDIT_W'(free_rank);
      end
    end
  end

  // rows leave once every entry has issued
  always_comb begin
    for (int r = 0; r < WINDOW; r++) begin
      enq_row_done[r]  = (window_link[r] & ~link_issue[r]) == '0 && (window_copy[r] & ~copy_issue[r]) == '0;
      free_row_done[r] = (window_free[r] & ~free_issue[r]) == '0;
    end
    enq_pops = '0;
    if (enq_count != '0 && enq_row_done[0]) begin
      enq_pops = (enq_count > (ENQ_PTR_W + 1)'(1) && enq_row_done[1]) ? 2'd2 : 2'd1;
    end
    free_pops = '0;
    if (free_count != '0 && free_row_done[0]) begin
      free_pops = (free_count > (FREE_PTR_W + 1)'(1) && free_row_done[1]) ? 2'd2 : 2'd1;
    end
    free_write      = free_valid != '0;
    enq_count_next  = enq_count + (ENQ_PTR_W + 1)'(row_write) - (ENQ_PTR_W + 1)'(enq_pops);
    free_count_next = free_count + (FREE_PTR_W + 1)'(free_write) - (FREE_PTR_W + 1)'(free_pops);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_head   <= '0;
      enq_tail   <= '0;
      enq_count  <= '0;
      free_head  <= '0;
      free_tail  <= '0;
      free_count <= '0;
      enq_room   <= 1'b0;
      free_room  <= 1'b0;
    end else begin
      enq_head   <= enq_head + ENQ_PTR_W'(enq_pops);
      enq_tail   <= enq_tail + ENQ_PTR_W'(row_write);
      enq_count  <= enq_count_next;
      free_head  <= free_head + FREE_PTR_W'(free_pops);
      free_tail  <= free_tail + FREE_PTR_W'(free_write);
      free_count <= free_count_next;
      enq_room   <= enq_count_next <= (ENQ_PTR_W + 1)'(ENQ_ROWS - ENQ_ROWS_AHEAD);
      free_room  <= free_count_next <= (FREE_PTR_W + 1)'(FREE_ROWS - FREE_ROWS_AHEAD);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_pending <= '0;
      copy_pending <= '0;
      free_pending <= '0;
    end else begin
      for (int r = 0; r < WINDOW; r++) begin
        link_pending[enq_row[r]] <= link_pending[enq_row[r]] & ~link_issue[r];
        copy_pending[enq_row[r]] <= copy_pending[enq_row[r]] & ~copy_issue[r];
        free_pending[free_row[r]] <= free_pending[free_row[r]] & ~free_issue[r];
      end
      if (row_write) begin
        link_pending[enq_tail] <= row_link_valid;
        copy_pending[enq_tail] <= row_copy_valid;
      end
      if (free_write) begin
        free_pending[free_tail] <= free_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_write) begin
      link_cell_mem[enq_tail] <= row_link_cell;
      link_mem[enq_tail]      <= row_link;
      op_mem[enq_tail]        <= row_copy_op;
    end
    if (free_write) begin
      free_cell_mem[free_tail] <= free_cell;
    end
  end

  // staged entries per queue, for the fetch order and the copy-before-free order
  always_comb begin
    link_arriving = '0;
    copy_arriving = '0;
    link_leaving  = '0;
    copy_leaving  = '0;
    free_leaving  = '0;
    for (int i = 0; i < LANES; i++) begin
      if (row_link_valid[i]) begin
        link_arriving[link_queue(row_link_cell[i])] = link_arriving[link_queue(row_link_cell[i])] + 4'd1;
      end
      if (row_copy_valid[i]) begin
        copy_arriving[bank_of(row_link[i][CELL_W-1:0])] = copy_arriving[bank_of(row_link[i][CELL_W-1:0])] + 4'd1;
      end
      for (int r = 0; r < WINDOW; r++) begin
        if (link_issue[r][i]) begin
          link_leaving[link_queue(window_link_cell[r][i])] = 1'b1;
        end
        if (copy_issue[r][i]) begin
          copy_leaving[bank_of(window_link_data[r][i][CELL_W-1:0])] =
            copy_leaving[bank_of(window_link_data[r][i][CELL_W-1:0])] + 3'd1;
        end
        if (free_issue[r][i]) begin
          free_leaving[bank_of(window_free_cell[r][i])] = free_leaving[bank_of(window_free_cell[r][i])] + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_waiting <= '0;
      copy_waiting <= '0;
    end else begin
      for (int q = 0; q < LINK_QUEUES; q++) begin
        link_waiting[q] <= link_waiting[q] + WAIT_W'(link_arriving[q]) - WAIT_W'(link_leaving[q]);
      end
      for (int b = 0; b < BANKS; b++) begin
        copy_waiting[b] <= copy_waiting[b] + WAIT_W'(copy_arriving[b]) - WAIT_W'(copy_leaving[b]);
      end
    end
  end

  // link reads: one a sub-bank each cycle, only once no link write of that
  // sub-bank waits here, so that a fetch never overtakes the write of its link
  logic [LINK_QUEUES-1:0][HOLD_W-1:0] outstanding;
  logic [LINK_QUEUES-1:0]             read_granted;
  logic [LINK_QUEUES-1:0]             read_delivered;

  always_comb begin
    read_granted = '0;
    for (int g = 0; g < FETCH_GROUPS; g++) begin
      logic [QUEUE_ID_W-1:0] queue;
      logic                  blocked;
      queue   = link_queue(fetch_cell[g]);
      blocked = read_credit[queue] == '0 || outstanding[queue] == HOLD_W'(FETCH_LIMIT) ||
                link_waiting[queue] != '0;
      for (int g2 = 0; g2 < g; g2++) begin
        if (fetch_valid[g2] && link_queue(fetch_cell[g2]) == queue) begin
          blocked = 1'b1;
        end
      end
      fetch_grant[g] = fetch_valid[g] && !blocked;
      if (fetch_grant[g]) begin
        read_granted[queue] = 1'b1;
      end
    end
  end

  // credit counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_credit   <= {LINK_QUEUES{CREDIT_W'(REQ_DEPTH)}};
      write_credit  <= {LINK_QUEUES{CREDIT_W'(REQ_DEPTH)}};
      update_credit <= {BANKS{CREDIT_W'(REQ_DEPTH)}};
    end else begin
      for (int q = 0; q < LINK_QUEUES; q++) begin
        read_credit[q]  <= read_credit[q] + CREDIT_W'(credit_lrd[q / SUBBANKS][q % SUBBANKS]) -
                           CREDIT_W'(read_granted[q]);
        write_credit[q] <= write_credit[q] + CREDIT_W'(credit_lwr[q / SUBBANKS][q % SUBBANKS]) -
                           CREDIT_W'(link_leaving[q]);
      end
      for (int b = 0; b < BANKS; b++) begin
        update_credit[b] <= update_credit[b] + CREDIT_W'(credit_upd[b]) - CREDIT_W'(copy_leaving[b]) -
                            CREDIT_W'(free_leaving[b]);
      end
    end
  end

  // request registers, one set a lane or group, decoded onto the bank slots
  logic [WINDOW-1:0][LANES-1:0]                 write_out_valid;
  logic [WINDOW-1:0][LANES-1:0][BANK_W-1:0]     write_out_bank;
  logic [WINDOW-1:0][LANES-1:0][LOCAL_W-1:0]    write_out_cell;
  logic [WINDOW-1:0][LANES-1:0][LINK_W-1:0]     write_out_link;
  logic [WINDOW-1:0][LANES-1:0]                 copy_out_valid;
  logic [WINDOW-1:0][LANES-1:0][BANK_W-1:0]     copy_out_bank;
  logic [WINDOW-1:0][LANES-1:0][LOCAL_W-1:0]    copy_out_cell;
  logic [WINDOW-1:0][LANES-1:0][OP_W-1:0]       copy_out_op;
  logic [WINDOW-1:0][LANES-1:0]                 free_out_valid;
  logic [WINDOW-1:0][LANES-1:0][BANK_W-1:0]     free_out_bank;
  logic [WINDOW-1:0][LANES-1:0][LOCAL_W-1:0]    free_out_cell;
  logic [FETCH_GROUPS-1:0]                      read_out_valid;
  logic [FETCH_GROUPS-1:0][BANK_W-1:0]          read_out_bank;
  logic [FETCH_GROUPS-1:0][LOCAL_W-1:0]         read_out_cell;
  logic [FETCH_GROUPS-1:0][TAG_W-1:0]           read_out_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_out_valid <= '0;
      copy_out_valid  <= '0;
      free_out_valid  <= '0;
      read_out_valid  <= '0;
    end else begin
      write_out_valid <= link_issue;
      copy_out_valid  <= copy_issue;
      free_out_valid  <= free_issue;
      read_out_valid  <= fetch_grant;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < WINDOW; r++) begin
      for (int i = 0; i < LANES; i++) begin
        write_out_bank[r][i] <= bank_of(window_link_cell[r][i]);
        write_out_cell[r][i] <= window_link_cell[r][i][LOCAL_W-1:0];
        write_out_link[r][i] <= window_link_data[r][i];
        copy_out_bank[r][i]  <= bank_of(window_link_data[r][i][CELL_W-1:0]);
        copy_out_cell[r][i]  <= window_link_data[r][i][LOCAL_W-1:0];
        copy_out_op[r][i]    <= window_op[r][i];
        free_out_bank[r][i]  <= bank_of(window_free_cell[r][i]);
        free_out_cell[r][i]  <= window_free_cell[r][i][LOCAL_W-1:0];
      end
    end
    for (int g = 0; g < FETCH_GROUPS; g++) begin
      read_out_bank[g] <= bank_of(fetch_cell[g]);
      read_out_cell[g] <= fetch_cell[g][LOCAL_W-1:0];
      read_out_tag[g]  <= fetch_tag[g];
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < LANES; i++) begin
        lrd_valid[b][i] = read_out_valid[i] && read_out_bank[i] == BANK_W'(b);
        lrd_cell[b][i]  = read_out_cell[i];
        lrd_tag[b][i]   = read_out_tag[i];
        lwr_valid[b][i] = 1'b0;
        lwr_cell[b][i]  = '0;
        lwr_link[b][i]  = '0;
        upd_valid[b][i] = 1'b0;
        upd_cell[b][i]  = '0;
        upd_op[b][i]    = '0;
        for (int r = 0; r < WINDOW; r++) begin
          if (write_out_valid[r][i] && write_out_bank[r][i] == BANK_W'(b)) begin
            lwr_valid[b][i] = 1'b1;
            lwr_cell[b][i]  = lwr_cell[b][i] | write_out_cell[r][i];
            lwr_link[b][i]  = lwr_link[b][i] | write_out_link[r][i];
          end
          if (copy_out_valid[r][i] && copy_out_bank[r][i] == BANK_W'(b)) begin
            upd_valid[b][i] = 1'b1;
            upd_cell[b][i]  = upd_cell[b][i] | copy_out_cell[r][i];
            upd_op[b][i]    = upd_op[b][i] | copy_out_op[r][i];
          end
          if (free_out_valid[r][i] && free_out_bank[r][i] == BANK_W'(b)) begin
            upd_valid[b][i] = 1'b1;
            upd_cell[b][i]  = upd_cell[b][i] | free_out_cell[r][i];
          end
        end
      end
    end
  end

  // link responses: two held a sub-bank, one delivered a bank each cycle
  logic [BANKS-1:0][SUBBANKS-1:0][HOLD_W-1:0]             hold_count;
  logic [BANKS-1:0][SUBBANKS-1:0][FETCH_LIMIT-1:0][LINK_W-1:0] hold_link;
  logic [BANKS-1:0][SUBBANKS-1:0][FETCH_LIMIT-1:0][TAG_W-1:0]  hold_tag;
  logic [BANKS-1:0][SUBBANKS-1:0]                          hold_pop;
  logic [1:0]                                              deliver_pointer;

  always_comb begin
    hold_pop = '0;
    for (int b = 0; b < BANKS; b++) begin
      logic [1:0] sub;
      resp_valid[b] = 1'b0;
      resp_tag[b]   = '0;
      resp_link[b]  = '0;
      for (int k = 0; k < SUBBANKS; k++) begin
        sub = deliver_pointer + 2'(k);
        if (!resp_valid[b] && hold_count[b][sub] != '0) begin
          resp_valid[b]    = 1'b1;
          resp_tag[b]      = hold_tag[b][sub][0];
          resp_link[b]     = hold_link[b][sub][0];
          hold_pop[b][sub] = 1'b1;
        end
      end
    end
    read_delivered = hold_pop;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count      <= '0;
      outstanding     <= '0;
      deliver_pointer <= '0;
      parity_error    <= 1'b0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        for (int s = 0; s < SUBBANKS; s++) begin
          hold_count[b][s] <= hold_count[b][s] + HOLD_W'(lrs_valid[b][s]) - HOLD_W'(hold_pop[b][s]);
        end
      end
      for (int q = 0; q < LINK_QUEUES; q++) begin
        outstanding[q] <= outstanding[q] + HOLD_W'(read_granted[q]) - HOLD_W'(read_delivered[q]);
      end
      deliver_pointer <= deliver_pointer + 2'd1;
      for (int b = 0; b < BANKS; b++) begin
        if (resp_valid[b] && ^resp_link[b]) begin
          parity_error <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < SUBBANKS; s++) begin
        if (hold_pop[b][s]) begin
          hold_link[b][s][0] <= hold_link[b][s][1];
          hold_tag[b][s][0]  <= hold_tag[b][s][1];
        end
        if (lrs_valid[b][s]) begin
          if (hold_count[b][s] == HOLD_W'(hold_pop[b][s])) begin
            hold_link[b][s][0] <= lrs_link[b][s];
            hold_tag[b][s][0]  <= lrs_tag[b][s];
          end else begin
            hold_link[b][s][1] <= lrs_link[b][s];
            hold_tag[b][s][1]  <= lrs_tag[b][s];
          end
        end
      end
    end
  end

endmodule
