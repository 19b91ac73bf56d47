package qm_ref_model;

  localparam int CELLS = 16384;
  localparam int QUEUES = 32;
  localparam int BANKS = 8;
  localparam int CODES = 8;

  localparam logic [31:0] ID_VALUE = 32'h514D0100;

  typedef enum logic [2:0] {
    CELL_FREE,
    CELL_OFFERED,
    CELL_HELD,
    CELL_QUEUED,
    CELL_OUT
  } cell_state_e;

  typedef enum logic [3:0] {
    REG_ID,
    REG_SCRATCH,
    REG_STATUS,
    REG_CONTROL,
    REG_EVENT,
    REG_QLEN,
    REG_UNMAPPED,
    REG_UNALIGNED
  } register_e;

  typedef struct {
    int     cell_id;
    bit     last;
    int     copies;
    longint enq_cycle;
  } entry_t;

  class slice_model;

    cell_state_e state [CELLS];
    int          copies_left [CELLS];
    int          copies_total [CELLS];
    entry_t      queue [QUEUES][$];

    // expected event counts, code 1 holds the sum of codes 1 and 2
    longint      events [BANKS][CODES];

    int          cells_in_use;
    bit [31:0]   scratch;

    // cells in state CELL_FREE, by bank and state word
    int          free_in_word [BANKS][128];
    int          free_in_bank [BANKS];

    // cells in state CELL_FREE that the bench knows a bank has claimed
    bit          claimed [CELLS];

    // history for failure reports; the lists of a queue take alternate cells
    int          recent [QUEUES][2];
    int          list_before [CELLS];
    int          enq_queue_of [CELLS];
    longint      enq_cycle_of [CELLS];
    int          claim_queue_of [CELLS];
    longint      claim_cycle_of [CELLS];

    function new();
      reset_core();
      reset_apb();
    endfunction

    function void reset_core();
      for (int c = 0; c < CELLS; c++) begin
        state[c] = CELL_FREE;
        copies_left[c] = 0;
        copies_total[c] = 0;
        claimed[c] = 1'b0;
      end
      for (int q = 0; q < QUEUES; q++) begin
        queue[q].delete();
        recent[q][0] = -1;
        recent[q][1] = -1;
      end
      for (int c = 0; c < CELLS; c++) begin
        list_before[c] = -1;
        enq_queue_of[c] = -1;
        claim_queue_of[c] = -1;
      end
      for (int b = 0; b < BANKS; b++) begin
        for (int w = 0; w < 128; w++) begin
          free_in_word[b][w] = 16;
        end
        free_in_bank[b] = 2048;
      end
      clear_events();
      cells_in_use = 0;
    endfunction

    function void reset_apb();
      scratch = 0;
    endfunction

    function void clear_events();
      for (int b = 0; b < BANKS; b++) begin
        for (int c = 0; c < CODES; c++) begin
          events[b][c] = 0;
        end
      end
    endfunction

    static function int bank_of(int cell_id);
      return (cell_id >> 11) & 7;
    endfunction

    static function int state_word_of(int cell_id);
      return (cell_id >> 4) & 127;
    endfunction

    static function int subbank_of(int cell_id);
      return cell_id & 3;
    endfunction

    // allocate lanes

    function string offer(int cell_id);
      if (state[cell_id] != CELL_FREE) begin
        return $sformatf("cell 0x%04h offered while %s", cell_id, state[cell_id].name());
      end
      state[cell_id] = CELL_OFFERED;
      claimed[cell_id] = 1'b0;
      cells_in_use++;
      free_in_word[bank_of(cell_id)][state_word_of(cell_id)]--;
      free_in_bank[bank_of(cell_id)]--;
      return "";
    endfunction

    function string take(int cell_id);
      if (state[cell_id] != CELL_OFFERED) begin
        return $sformatf("cell 0x%04h taken while %s", cell_id, state[cell_id].name());
      end
      state[cell_id] = CELL_HELD;
      return "";
    endfunction

    // enqueue lanes

    function string enqueue(int cell_id, int q, bit last, int copies, longint cycle);
      entry_t entry;
      int count;
      if (state[cell_id] != CELL_HELD) begin
        return $sformatf("bench enqueued cell 0x%04h while %s", cell_id, state[cell_id].name());
      end
      count = (copies == 0) ? 1 : copies;
      state[cell_id] = CELL_QUEUED;
      copies_total[cell_id] = count;
      entry.cell_id = cell_id;
      entry.last = last;
      entry.copies = count;
      entry.enq_cycle = cycle;
      queue[q].push_back(entry);
      list_before[cell_id] = recent[q][1];
      recent[q][1] = recent[q][0];
      recent[q][0] = cell_id;
      enq_queue_of[cell_id] = q;
      enq_cycle_of[cell_id] = cycle;
      if (count > 1) begin
        events[bank_of(cell_id)][4]++;
      end
      return "";
    endfunction

    // dequeue responses

    function bit visible(int q, longint request_cycle);
      return queue[q].size() > 0 && queue[q][0].enq_cycle < request_cycle;
    endfunction

    function int length(int q);
      return queue[q].size();
    endfunction

    function string claim(int q, longint request_cycle, int cell_id, bit last);
      entry_t head;
      if (queue[q].size() == 0) begin
        return $sformatf("queue %0d returned cell 0x%04h but holds no cell", q, cell_id);
      end
      head = queue[q][0];
      if (head.enq_cycle >= request_cycle) begin
        return $sformatf("queue %0d returned cell 0x%04h enqueued in cycle %0d, not before the request in cycle %0d",
                         q, cell_id, head.enq_cycle, request_cycle);
      end
      if (head.cell_id != cell_id || head.last != last) begin
        return $sformatf("queue %0d returned cell 0x%04h last %0d, expected cell 0x%04h last %0d",
                         q, cell_id, last, head.cell_id, head.last);
      end
      void'(queue[q].pop_front());
      claim_queue_of[cell_id] = q;
      claim_cycle_of[cell_id] = request_cycle;
      state[cell_id] = CELL_OUT;
      copies_left[cell_id] = head.copies;
      return "";
    endfunction

    // where a cell was last enqueued, and what happened to the cell ahead of it in its list
    function string history(int cell_id);
      int ahead;
      string text;
      if (enq_queue_of[cell_id] < 0) begin
        return $sformatf("cell 0x%04h was not enqueued since the reset", cell_id);
      end
      text = $sformatf("cell 0x%04h was last enqueued on queue %0d in cycle %0d", cell_id, enq_queue_of[cell_id],
                       enq_cycle_of[cell_id]);
      ahead = list_before[cell_id];
      if (ahead >= 0) begin
        text = {text, $sformatf(" two places behind cell 0x%04h", ahead)};
        if (claim_queue_of[ahead] >= 0) begin
          text = {text, $sformatf(", which queue %0d last gave for the request of cycle %0d", claim_queue_of[ahead],
                                  claim_cycle_of[ahead])};
        end
      end
      return text;
    endfunction

    // free lanes

    function void make_free(int cell_id);
      state[cell_id] = CELL_FREE;
      cells_in_use--;
      free_in_word[bank_of(cell_id)][state_word_of(cell_id)]++;
      free_in_bank[bank_of(cell_id)]++;
    endfunction

    function string release_copy(int cell_id);
      int bank = bank_of(cell_id);
      if (claimed[cell_id]) begin
        events[bank][5]++;
        return "";
      end
      case (state[cell_id])
        CELL_OUT: begin
          copies_left[cell_id]--;
          if (copies_left[cell_id] == 0) begin
            make_free(cell_id);
            events[bank][1]++;
          end else begin
            events[bank][3]++;
          end
        end
        CELL_HELD: begin
          make_free(cell_id);
          events[bank][1]++;
        end
        CELL_OFFERED: begin
          events[bank][5]++;
        end
        default: begin
          return $sformatf("bench freed cell 0x%04h while %s", cell_id, state[cell_id].name());
        end
      endcase
      return "";
    endfunction

    // a free of a cell that the bench knows to be free and not claimed, dropped without an event
    function string release_unclaimed(int cell_id);
      if (state[cell_id] != CELL_FREE) begin
        return $sformatf("bench freed cell 0x%04h as free and unclaimed while %s", cell_id, state[cell_id].name());
      end
      return "";
    endfunction

    // registers

    static function register_e decode(logic [11:0] addr, output int bank, output int code, output int q);
      bank = 0;
      code = 0;
      q = 0;
      if (addr[1:0] != 2'b00) begin
        return REG_UNALIGNED;
      end
      if (addr == 12'h000) begin
        return REG_ID;
      end
      if (addr == 12'h004) begin
        return REG_SCRATCH;
      end
      if (addr == 12'h008) begin
        return REG_STATUS;
      end
      if (addr == 12'h00C) begin
        return REG_CONTROL;
      end
      if (addr >= 12'h100 && addr < 12'h200) begin
        bank = (addr - 12'h100) >> 5;
        code = (addr >> 2) & 7;
        if (code == 0) begin
          return REG_UNMAPPED;
        end
        return REG_EVENT;
      end
      if (addr >= 12'h200 && addr < 12'h280) begin
        q = (addr - 12'h200) >> 2;
        return REG_QLEN;
      end
      return REG_UNMAPPED;
    endfunction

    static function logic [11:0] event_address(int bank, int code);
      return 12'h100 + 12'(bank * 32) + 12'(code * 4);
    endfunction

    static function logic [11:0] qlen_address(int q);
      return 12'h200 + 12'(q * 4);
    endfunction

    // an APB write that completed without error
    function void write_register(logic [11:0] addr, logic [31:0] data);
      int bank;
      int code;
      int q;
      register_e kind = decode(addr, bank, code, q);
      if (kind == REG_SCRATCH) begin
        scratch = data;
      end else if (kind == REG_CONTROL && data[0]) begin
        clear_events();
      end
    endfunction

  endclass

endpackage
