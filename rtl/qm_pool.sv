module qm_pool
  import qm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  push_valid,
  input  logic [WORD_W-1:0]     push_word,
  input  logic [15:0]           push_mask,
  input  logic [3:0]            push_count,

  input  logic [LOCAL_W-1:0]    check_cell,
  output logic                  claimed,
  output logic                  refill_allowed,
  output logic                  recycle_allowed,
  output logic                  pool_low,

  input  logic [POOL_SLOTS-1:0] pool_taken,
  output logic                  pool_valid,
  output logic [LOCAL_W-1:0]    pool_cell,
  output logic [SLOT_W-1:0]     pool_slot
);

  localparam int PTR_W = $clog2(POOL_ENTRIES);
  localparam int CELL_COUNT_W = $clog2(POOL_ENTRIES * 16 + 1);

  function automatic logic [15:0] lowest_one(input logic [15:0] bits);
    logic [15:0] lowest;
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < 16; i++) begin
      lowest[i] = bits[i] && !seen;
      seen = seen || bits[i];
    end
    return lowest;
  endfunction

  function automatic logic [3:0] encode(input logic [15:0] onehot);
    logic [3:0] index;
    index = '0;
    for (int i = 0; i < 16; i++) begin
      index = index | ({4{onehot[i]}} & 4'(i));
    end
    return index;
  endfunction

  logic [POOL_SLOTS-1:0]   taken_q;
  logic [PTR_W-1:0]        head;
  logic [PTR_W-1:0]        tail;
  logic [POOL_ENTRIES-1:0] occupied;
  logic [PTR_W:0]          used;
  logic [CELL_COUNT_W-1:0] cells;
  logic [WORD_W-1:0]       entry_word [POOL_ENTRIES];
  logic [15:0]             entry_mask [POOL_ENTRIES];
  logic [POOL_SLOTS-1:0]   slot_busy;
  logic [LOCAL_W-1:0]      slot_cell [POOL_SLOTS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_q <= '0;
    end else begin
      taken_q <= pool_taken;
    end
  end

  // stream the lowest cell of the head word into the lowest free slot
  logic [15:0]           head_mask;
  logic [15:0]           head_pick;
  logic [15:0]           head_rest;
  logic [POOL_SLOTS-1:0] slot_pick;
  logic                  stream;
  logic                  pop;
  logic [LOCAL_W-1:0]    stream_cell;

  always_comb begin
    head_mask = entry_mask[head];
    head_pick = lowest_one(head_mask);
    head_rest = head_mask & ~head_pick;
    slot_pick = lowest_one(~slot_busy);
    stream = occupied[head] && !(&slot_busy);
    pop = stream && head_rest == '0;
    stream_cell = {entry_word[head], encode(head_pick)};
  end

  // claimed words, one entry per refill or recycle
  logic [3:0] push_cells;

  assign push_cells = push_valid ? push_count : 4'd0;

  logic [POOL_ENTRIES-1:0] entry_load;
  logic [POOL_ENTRIES-1:0] entry_stream;
  logic [POOL_ENTRIES-1:0] entry_clk;

  for (genvar e = 0; e < POOL_ENTRIES; e++) begin : g_entry
    assign entry_load[e] = push_valid && tail == PTR_W'(e);
    assign entry_stream[e] = stream && head == PTR_W'(e);

    qm_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[e] || entry_stream[e]),
      .test_enable (scan_en),
      .clk_gated   (entry_clk[e])
    );

    logic [WORD_W-1:0] stored_word;
    logic [15:0]       stored_mask;

    always_ff @(posedge entry_clk[e]) begin
      if (entry_load[e]) begin
        stored_word <= push_word;
        stored_mask <= push_mask;
      end else begin
        stored_mask <= head_rest;
      end
    end

    assign entry_word[e] = stored_word;
    assign entry_mask[e] = stored_mask;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head     <= '0;
      tail     <= '0;
      occupied <= '0;
      used     <= '0;
      cells    <= '0;
    end else begin
      occupied <= (occupied & ~({POOL_ENTRIES{pop}} & entry_stream)) | entry_load;
      if (push_valid) begin
        tail <= tail + 1'b1;
      end
      if (pop) begin
        head <= head + 1'b1;
      end
      used <= used + (PTR_W+1)'(push_valid) - (PTR_W+1)'(pop);
      cells <= cells + CELL_COUNT_W'(push_cells) - CELL_COUNT_W'(stream);
    end
  end

  // the state pipeline reserves an entry before it pushes; the check waits for
  // a first reset, because the state is undefined before it, and its flag
  // feeds nothing else, so synthesis removes it
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(push_valid && occupied[tail]));
    end
  end

  // slots held by the slice until taken
  logic [POOL_SLOTS-1:0] slot_clk;

  for (genvar s = 0; s < POOL_SLOTS; s++) begin : g_slot
    qm_clock_gate u_gate (
      .clk         (clk),
      .enable      (stream && slot_pick[s]),
      .test_enable (scan_en),
      .clk_gated   (slot_clk[s])
    );

    logic [LOCAL_W-1:0] stored_cell;

    always_ff @(posedge slot_clk[s]) begin
      stored_cell <= stream_cell;
    end

    assign slot_cell[s] = stored_cell;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy  <= '0;
      pool_valid <= 1'b0;
      pool_cell  <= '0;
      pool_slot  <= '0;
    end else begin
      slot_busy  <= (slot_busy & ~taken_q) | ({POOL_SLOTS{stream}} & slot_pick);
      pool_valid <= stream;
      if (stream) begin
        pool_cell <= stream_cell;
        pool_slot <= encode(slot_pick);
      end
    end
  end

  // a free of a cell held here or in a slot is dropped
  logic [WORD_W-1:0]       check_word;
  logic [3:0]              check_nibble;
  logic [POOL_ENTRIES-1:0] entry_hit;
  logic [POOL_SLOTS-1:0]   slot_hit;
  logic                    push_hit;

  assign {check_word, check_nibble} = check_cell;

  always_comb begin
    for (int e = 0; e < POOL_ENTRIES; e++) begin
      entry_hit[e] = occupied[e] && entry_word[e] == check_word && entry_mask[e][check_nibble];
    end
    for (int s = 0; s < POOL_SLOTS; s++) begin
      slot_hit[s] = slot_busy[s] && slot_cell[s] == check_cell;
    end
    push_hit = push_valid && push_word == check_word && push_mask[check_nibble];
    claimed = (|entry_hit) || (|slot_hit) || push_hit;
  end

  // fill policy; one entry stays spare for a refill
  always_comb begin
    pool_low = cells < CELL_COUNT_W'(POOL_CELLS / 2);
    recycle_allowed = pool_low && (used + (PTR_W+1)'(push_valid) < (PTR_W+1)'(POOL_ENTRIES - 1));
  end

  // registered for timing; a refill is issued only when no other is under way
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_allowed <= 1'b0;
    end else begin
      refill_allowed <= (used + (PTR_W+1)'(push_valid) < (PTR_W+1)'(POOL_ENTRIES))
                     && ({1'b0, cells} + (CELL_COUNT_W+1)'(push_cells) <= (CELL_COUNT_W+1)'(POOL_CELLS - 8));
    end
  end

endmodule
