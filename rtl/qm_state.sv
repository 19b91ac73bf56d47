module qm_state
  import qm_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      update_valid,
  input  logic [UPDATE_ENTRY_W-1:0] update_entry,
  output logic                      update_pop,

  input  logic                      found_valid,
  input  logic [WORD_W-1:0]         found_word,
  output logic                      summary_claim,
  output logic [WORD_W-1:0]         summary_claim_word,
  output logic                      summary_set,
  output logic [WORD_W-1:0]         summary_set_word,
  output logic                      summary_set_value,

  output logic [LOCAL_W-1:0]        check_cell,
  input  logic                      claimed,
  input  logic                      refill_allowed,
  input  logic                      recycle_allowed,
  input  logic                      pool_low,
  output logic                      push_valid,
  output logic [WORD_W-1:0]         push_word,
  output logic [15:0]               push_mask,
  output logic [3:0]                push_count,

  output logic                      credit_upd,
  output logic [2:0]                evt_code,
  output logic                      bank_ready
);

  function automatic logic [3:0] count_ones(input logic [7:0] bits);
    logic [1:0] pair [4];
    logic [2:0] quad [2];
    for (int i = 0; i < 4; i++) begin
      pair[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      quad[i] = {1'b0, pair[2*i]} + {1'b0, pair[2*i+1]};
    end
    return {1'b0, quad[0]} + {1'b0, quad[1]};
  endfunction

  // state clear after reset
  logic              clearing;
  logic [WORD_W-1:0] clear_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing   <= 1'b1;
      clear_word <= '0;
      bank_ready <= 1'b0;
    end else if (clearing) begin
      clear_word <= clear_word + 1'b1;
      if (clear_word == WORD_W'(STATE_WORDS - 1)) begin
        clearing   <= 1'b0;
        bank_ready <= 1'b1;
      end
    end
  end

  // pipeline registers
  logic               read_stage_valid;
  logic               read_stage_refill;
  logic [LOCAL_W-1:0] read_stage_cell;
  logic [OP_W-1:0]    read_stage_op;
  logic [2:0]         read_stage_hit;
  logic [63:0]        read_word;
  logic               modify_valid;
  logic               modify_refill;
  logic [LOCAL_W-1:0] modify_cell;
  logic [OP_W-1:0]    modify_op;
  logic [2:0]         modify_hit;
  logic               write_valid;
  logic               write_refill;
  logic               write_enable;
  logic [WORD_W-1:0]  write_word;
  logic [63:0]        write_data;
  logic [15:0]        write_mask;
  logic [63:0]        history_data [2];

  // issue: a refill or the head of the update queue
  logic               issue_refill;
  logic               issue_update;
  logic               issue;
  logic [LOCAL_W-1:0] issue_cell;
  logic [WORD_W-1:0]  issue_word;
  logic [2:0]         issue_hit;
  logic [63:0]        ram_data;
  logic [63:0]        ram_mask;

  always_comb begin
    issue_refill = bank_ready && found_valid && refill_allowed
                && !(read_stage_valid && read_stage_refill)
                && !(modify_valid && modify_refill)
                && !write_refill
                && (pool_low || !update_valid);
    issue_update = bank_ready && update_valid && !issue_refill;
    issue = issue_refill || issue_update;
    issue_cell = issue_refill ? {found_word, 4'd0} : update_entry[UPDATE_ENTRY_W-1 -: LOCAL_W];
    issue_word = issue_cell[LOCAL_W-1 -: WORD_W];
    issue_hit[0] = read_stage_valid && read_stage_cell[LOCAL_W-1 -: WORD_W] == issue_word;
    issue_hit[1] = modify_valid && modify_cell[LOCAL_W-1 -: WORD_W] == issue_word;
    issue_hit[2] = write_valid && write_word == issue_word;
  end

  assign update_pop = issue_update;
  assign summary_claim = issue_refill;
  assign summary_claim_word = found_word;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      ram_mask[i*4 +: 4] = {4{write_mask[i]}};
    end
  end

  // a word still in the pipeline is forwarded, so its read is skipped
  qm_ram_128x64 u_ram (
    .clk     (clk),
    .rd_en   (issue && !(|issue_hit)),
    .rd_addr (issue_word),
    .rd_data (ram_data),
    .wr_en   (clearing || write_enable),
    .wr_addr (clearing ? clear_word : write_word),
    .wr_data (clearing ? '0 : write_data),
    .wr_mask (clearing ? '1 : ram_mask)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage_valid <= 1'b0;
      modify_valid     <= 1'b0;
      credit_upd       <= 1'b0;
    end else begin
      read_stage_valid <= issue;
      modify_valid     <= read_stage_valid;
      credit_upd       <= issue_update;
    end
  end

  always_ff @(posedge clk) begin
    read_stage_refill <= issue_refill;
    read_stage_cell   <= issue_cell;
    read_stage_op     <= update_entry[OP_W-1:0];
    read_stage_hit    <= issue_hit;
    read_word         <= ram_data;
    modify_refill     <= read_stage_refill;
    modify_cell       <= read_stage_cell;
    modify_op         <= read_stage_op;
    modify_hit        <= read_stage_hit;
  end

  // modify: forwarded word, youngest write first
  logic [WORD_W-1:0] modify_word;
  logic [3:0]        modify_nibble;
  logic [63:0]       base;
  logic [15:0]       zero;
  logic [3:0]        low_zeros;
  logic [3:0]        high_zeros;
  logic [4:0]        all_zeros;
  logic [15:0]       claim;
  logic [3:0]        claim_count;
  logic [3:0]        state;
  logic              is_free;
  logic              state_zero;
  logic              state_one;
  logic              recycle;
  logic              change;
  logic [3:0]        new_state;
  logic [15:0]       nibble_select;
  logic [15:0]       mask;
  logic [3:0]        fill;
  logic [63:0]       new_word;
  logic [15:0]       new_zero;
  logic [2:0]        event_code;

  assign {modify_word, modify_nibble} = modify_cell;
  assign check_cell = modify_cell;

  always_comb begin
    if (modify_hit[0]) begin
      base = write_data;
    end else if (modify_hit[1]) begin
      base = history_data[0];
    end else if (modify_hit[2]) begin
      base = history_data[1];
    end else begin
      base = read_word;
    end

    // refill claims the lowest eight free cells of the word
    for (int i = 0; i < 16; i++) begin
      zero[i] = base[i*4 +: 4] == 4'd0;
    end
    low_zeros = count_ones(zero[7:0]);
    high_zeros = count_ones(zero[15:8]);
    all_zeros = {1'b0, low_zeros} + {1'b0, high_zeros};
    claim_count = (all_zeros > 5'd8) ? 4'd8 : all_zeros[3:0];
    for (int i = 0; i < 8; i++) begin
      claim[i] = zero[i];
      claim[i+8] = zero[i+8] && ({1'b0, low_zeros} + {1'b0, count_ones(zero[15:8] & 8'((1 << i) - 1))}) < 5'd8;
    end

    // update of one cell
    state = base[modify_nibble*4 +: 4];
    is_free = modify_op == OP_FREE;
    state_zero = state == 4'd0;
    state_one = state == 4'd1;
    recycle = is_free && !claimed && state_one && recycle_allowed;
    change = !is_free || (!claimed && !state_zero && !recycle);
    new_state = state + (is_free ? 4'hF : modify_op);
    nibble_select = 16'(1) << modify_nibble;

    if (modify_refill) begin
      mask = claim;
      fill = 4'd1;
    end else begin
      mask = change ? nibble_select : '0;
      fill = new_state;
    end
    for (int i = 0; i < 16; i++) begin
      new_word[i*4 +: 4] = mask[i] ? fill : base[i*4 +: 4];
      new_zero[i] = mask[i] ? fill == 4'd0 : zero[i];
    end

    if (modify_refill) begin
      event_code = EVT_IDLE;
    end else if (!is_free) begin
      event_code = EVT_COPY_UPDATE;
    end else if (claimed) begin
      event_code = EVT_FREE_CLAIMED;
    end else if (state_zero) begin
      event_code = EVT_IDLE;
    end else if (state_one) begin
      event_code = recycle ? EVT_FREE_RECYCLE : EVT_FREE_RELEASE;
    end else begin
      event_code = EVT_FREE_SHARED;
    end
  end

  // the summary bit follows the forwarded word unless a younger refill of it is under way
  assign summary_set = modify_valid
                    && !(read_stage_valid && read_stage_refill
                         && read_stage_cell[LOCAL_W-1 -: WORD_W] == modify_word);
  assign summary_set_word = modify_word;
  assign summary_set_value = |new_zero;

  // write stage and forwarding history
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid      <= 1'b0;
      write_refill     <= 1'b0;
      write_enable     <= 1'b0;
      push_valid       <= 1'b0;
      evt_code         <= EVT_IDLE;
    end else begin
      write_valid      <= modify_valid;
      write_refill     <= modify_valid && modify_refill;
      write_enable     <= modify_valid && (|mask);
      push_valid       <= modify_valid && (modify_refill ? (|claim) : recycle);
      evt_code         <= modify_valid ? event_code : EVT_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    write_word      <= modify_word;
    write_data      <= new_word;
    write_mask      <= mask;
    push_mask       <= modify_refill ? claim : nibble_select;
    push_count      <= modify_refill ? claim_count : {3'd0, recycle};
    history_data[0] <= write_data;
    history_data[1] <= history_data[0];
  end

  assign push_word = write_word;

endmodule
